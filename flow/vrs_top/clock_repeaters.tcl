# ROUTED PARASITICS
# The routed database on disk is extracted by a session of its own, as the
# finish does it, so that this session keeps its wires for the ECO below.
set spef $::env(OBJECTS_DIR)/clock_repeaters.spef
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_route.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -exit \
  $::env(VRS_FLOW)/scripts/extract_routed.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# FAR CLOCK LOADS
# Repair leaves clock nets alone, so a clock net whose far loads see a slew
# over the target keeps it through the ECO. Such loads get a repeater of the
# net driver's master, standing at the remaining load nearest to them, so
# that both parts of the net are short. This puts one buffer more on the
# clock path of those loads, and the ECO's repair that follows times the
# registers behind them again.
set target $::env(VRS_CLOCK_SLEW_TARGET)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
global_route -start_incremental

set repeaters {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set far {}
  set near {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    if { [get_property $pin slew_max] > $target } {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if { ![llength $far] || $driver == "" } {
    continue
  }
  if { ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 1065 "[$net getName]: loads over $target ps behind [[$driver getMaster] getName], which is no buffer."
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set far_x [expr { $sum_x / [llength $far] }]
  set far_y [expr { $sum_y / [llength $far] }]
  lassign [$driver getLocation] place_x place_y
  set best [expr { abs($place_x - $far_x) + abs($place_y - $far_y) }]
  foreach iterm $near {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - $far_x) + abs($y - $far_y) }]
    if { $distance < $best } {
      set best $distance
      set place_x $x
      set place_y $y
    }
  }

  set name clock_repeater_[expr { [llength $repeaters] + 1 }]
  set load_pins [lmap iterm $far { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set worst [tcl::mathfunc::max {*}[lmap pin $load_pins { get_property $pin slew_max }]]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $load_pins \
    -location [list [expr { double($place_x) / $units }] [expr { double($place_y) / $units }]] \
    -buffer_name $name -net_name ${name}_[$net getName]
  set output [[lindex $far 0] getNet]
  $output setSigType CLOCK
  set repeater ""
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      set repeater [$iterm getInst]
    }
  }
  lappend repeaters $repeater
  utl::info FLW 1063 [format "%s: %d loads up to %.1f ps, repeater %s %.1f um from them." [$net getName] \
    [llength $far] $worst [$repeater getName] [expr { double($best) / $units }]]
}
utl::info FLW 1064 "Far clock loads: [llength $repeaters] repeaters."

# LEGALIZATION
# Only the repeaters move, then the changed nets get their global route, so
# that the ECO below finds every net with its guides.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $repeaters $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# FAR SIGNAL LOADS
# The signal nets then take the base top's far-load step, which ends with the
# routed ECO. That step reads the parasitics of the database on disk again, so
# each clock net split above keeps its old wire and warns (STA-1651) until the
# routed ECO extracts the session's wires. The step times only signal nets,
# whose wires the clock repeaters leave as they were.
source $::env(VRS_FLOW)/vrs_top/far_loads.tcl
