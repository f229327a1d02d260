# ROUTED PARASITICS
# The routed database on disk is extracted by a session of its own, so that
# this session keeps its wires for the ECO below.
set spef $::env(OBJECTS_DIR)/far_loads.spef
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_route.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -exit \
  $::env(VRS_FLOW)/scripts/extract_routed.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# FAR SIGNAL LOADS
# Repair buffers a net by its own wire estimate. The scan enable net of the
# dispatch skid gates runs 100 um from its BUFx3 to three clock gate SE pins
# at the east end of the spine, which repair took as within the slew target
# while the routed wire gave them 364 ps at SS (top sign-off run 4, limit
# 320 ps). A signal net that repair leaves with loads over the target gets a
# repeater midway between its driver and those loads, which takes the far
# part of the wire off the driver. The far loads are those over the target
# that stand more than half as far from the driver as the farthest of them.
# Loads near the driver that are over the target only for the far wire's
# load stay on the driver. The ECO below then repairs and reroutes every net
# as usual.
set target [expr { [sta::max_slew_check_limit] - $::env(VRS_ECO_SLEW_MARGIN) }]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $::env(VRS_ECO_SLEW_MARGIN) -cap_margin $::env(VRS_ECO_SLEW_MARGIN)

set repeaters {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  set over {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "" && [get_property $pin slew_max] > $target } {
      lappend over $iterm
    }
  }
  if { ![llength $over] || $driver == "" } {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set distances [lmap iterm $over {
    lassign [[$iterm getInst] getLocation] x y
    expr { abs($x - $driver_x) + abs($y - $driver_y) }
  }]
  set reach [tcl::mathfunc::max {*}$distances]
  set far {}
  foreach iterm $over distance $distances {
    if { $distance > $reach / 2 } {
      lappend far $iterm
    }
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set place_x [expr { ($driver_x + $sum_x / [llength $far]) / 2 }]
  set place_y [expr { ($driver_y + $sum_y / [llength $far]) / 2 }]
  set master [[$driver getMaster] getName]
  if { ![string match BUF* $master] } {
    set master BUFx4f_ASAP7_75t_L
  }

  set name far_repeater_[expr { [llength $repeaters] + 1 }]
  set load_pins [lmap iterm $far { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set worst [tcl::mathfunc::max {*}[lmap pin $load_pins { get_property $pin slew_max }]]
  insert_buffer -buffer_cell $master -load_pins $load_pins \
    -location [list [expr { double($place_x) / $units }] [expr { double($place_y) / $units }]] \
    -buffer_name $name -net_name ${name}_[$net getName]
  set repeater [$block findInst $name]
  lappend repeaters $repeater
  utl::info FLW 1088 [format "%s: %d loads up to %.1f ps over %.1f ps, repeater %s at (%.1f, %.1f) um." \
    [$net getName] [llength $far] $worst $target $master [expr { double($place_x) / $units }] \
    [expr { double($place_y) / $units }]]
}
utl::info FLW 1089 "Far signal loads: [llength $repeaters] repeaters."

# LEGALIZATION
# Only new and resized cells move, then the changed nets get their global
# route, so that the ECO below finds every net with its guides.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

source $::env(VRS_FLOW)/scripts/routed_eco.tcl
