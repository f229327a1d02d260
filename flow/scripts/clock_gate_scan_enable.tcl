# CLOCK GATE TEST ENABLES
# Synthesis ties SE of the gates that it infers low. Join every gate's SE to
# scan_en, so that shift mode clocks all registers.
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 901 "No scan_en port to join the clock gates to."
}
set scan_enable [$scan_enable_port getNet]

set joined 0
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if { $tie == $scan_enable } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined

  # Remove the tie cell once it drives nothing else.
  if { $tie != "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0 } {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
utl::info FLW 902 "Clock gates: $gates, test enables joined to scan_en: $joined."
