# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of its drive and threshold voltage. Both have
# only QN, so the function is unchanged with SE low. The masters differ in
# their pin lists, so each instance is rebuilt under its own name. SE joins
# scan_en here, SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(ICG|SDFH)} $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> variant] } {
    if { [regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $master_name] } {
      utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin."
    }
    continue
  }
  set scan_master [$db findMaster SDFH$variant]
  if { $scan_master == "NULL" } {
    utl::error FLW 912 "No SDFH$variant for [$inst getName]."
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 913 "Scan flops swapped: $swapped."
