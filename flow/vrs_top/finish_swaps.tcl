source $::env(VRS_FLOW)/scripts/vt_swap.tcl

# SLEW SWAPS
# Sign-off run 2 of the final top read 320.3 ps against the 320 ps limit at
# the SE pins of cluster 3's clock gates, 93 um from the BUFx2 that drives
# their scan enable net. The driver of each signal net with a load over the
# target takes the next faster threshold flavour, which sharpens its edge
# without moving a wire. Clock nets keep their masters.
set slew_target $::env(VRS_VT_SLEW_TARGET)
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers {}
  set worst 0.0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    set over 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        set driver $pin
      } elseif { [get_property $pin slew_max] > $slew_target } {
        set over 1
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $over && $driver ne "" } {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  if { ![llength $drivers] } {
    break
  }
  set changed 0
  foreach cell $drivers {
    set name [swappable [sta::sta_to_db_inst $cell]]
    if { $name eq "" } {
      utl::warn FLW 1066 "[get_full_name $cell] drives a load over $slew_target ps and has no faster flavour."
      continue
    }
    replace_cell $cell $name
    lappend swapped [get_full_name $cell]
    incr changed
  }
  utl::info FLW 1067 [format "Slew swap round %d: %d of %d drivers to a faster flavour, worst load %.1f ps before." \
    $round $changed [llength $drivers] $worst]
  if { $changed == 0 } {
    break
  }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 1068 [format "Slew swaps: setup %.1f ps, hold %.1f ps." $setup $hold]
if { $hold < 0 } {
  utl::error FLW 1069 [format "Slew swaps took hold to %.1f ps." $hold]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
