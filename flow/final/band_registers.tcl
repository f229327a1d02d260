# REGISTERS OUT OF THE BAND
# The spine-facing band has no M6 straps and draws its supply through the M5
# straps from the rows behind it. Global placement pulls the primitive queue's
# in-flight FIFO and held counters into the band's east end, beside the
# primitive pins, and their free-running clock pins made most of the load
# behind the 6.15 mV that sign-off read there. They serve no port, so each is
# reflected about the band's north edge before legalization, and the clock
# tree then follows them.
set block [ord::get_db_block]
set band_top ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M6" } {
    set band_top [$box yMax]
  }
}
if { $band_top == "" } {
  utl::error FLW 1231 "The slice has no M6 blockage that marks the band."
}

set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set listed 0
  foreach pattern $::env(VRS_BAND_FREE_REGISTERS) {
    if { [string match $pattern $name] } {
      set listed 1
    }
  }
  lassign [$inst getLocation] x y
  if { $listed && $y < $band_top } {
    $inst setLocation $x [expr { 2 * $band_top - $y - [[$inst getMaster] getHeight] }]
    incr moved
  }
}
if { $moved == 0 } {
  utl::error FLW 1232 "No register of VRS_BAND_FREE_REGISTERS lies in the band."
}
utl::info FLW 1233 "Registers moved out of the band: $moved."

source $::env(VRS_FLOW)/scripts/after_global_place.tcl
