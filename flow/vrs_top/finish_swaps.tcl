source $::env(VRS_FLOW)/scripts/vt_swap.tcl

# SLICE CLOCK BALANCE
# The tree set each slice's clock pin from placement estimates of the trunk's
# wires. Routed, slice 3's pin came 48.6 ps before the mean of the eight at SS
# (sign-off run 3), and flat timing read its port registers 73.5 ps ahead of
# the top's registers on its ports, against a bound of 62.5 ps. Each slice
# whose pin is more than VRS_SLICE_CLOCK_EARLY before the mean takes the next
# slower threshold flavour on the buffers of its clock path, from the pin
# toward the root, one buffer at a time, until it is within that. A buffer
# that also drives other slices delays them too. No wire moves.
proc slower { master } {
  if { [string match *_ASAP7_75t_SL $master] } {
    set name [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  } elseif { [string match *_ASAP7_75t_L $master] } {
    set name [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
  } else {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  return $name
}

proc slice_lag { pin pins } {
  set sum 0.0
  foreach other $pins {
    set sum [expr { $sum + [get_property $other arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] - [get_property $pin arrival_max_rise] }]
}

set slice_early $::env(VRS_SLICE_CLOCK_EARLY)
set slice_pins {}
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == vrs_slice" *] { get_full_name $cell }]] {
  lappend slice_pins [get_pins $slice/clk]
}
set balance_swaps 0
foreach pin $slice_pins {
  set net [get_nets -of_objects $pin]
  while { [slice_lag $pin $slice_pins] > $slice_early } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver eq "" } {
      utl::warn FLW 1070 [format "%s stays %.1f ps before the slices' mean with every buffer of its clock path slowed." \
        [get_full_name $pin] [slice_lag $pin $slice_pins]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { ![string match BUF* $master] } {
      utl::warn FLW 1070 "[get_full_name $pin] reaches [get_full_name $cell] ($master) on its clock path, which is no buffer."
      break
    }
    set name [slower $master]
    if { $name eq "" } {
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
      continue
    }
    replace_cell $cell $name
    incr balance_swaps
    utl::info FLW 1071 [format "%s: %s to %s, pin %.1f ps before the slices' mean." [get_full_name $pin] \
      [get_full_name $cell] $name [slice_lag $pin $slice_pins]]
  }
}
utl::info FLW 1087 [format "Slice clock balance: %d buffers slowed, setup %.1f ps, hold %.1f ps." $balance_swaps \
  [sta::worst_slack -max] [sta::worst_slack -min]]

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

source $::env(VRS_FLOW)/vrs_top/route_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
