source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# The committed SDC is read again with every object query checked, and every
# path exception is looked up as a path afterwards. OpenSTA reads the calling
# command of each frame as a list, so the wrappers avoid {*}.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::unchecked_QUERY]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
set exceptions {}
foreach exception {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$exception ::unchecked_$exception
  proc ::$exception { args } [string map [list EXCEPTION $exception] {
    lappend ::exceptions [list EXCEPTION $args]
    uplevel 1 [linsert $args 0 ::unchecked_EXCEPTION]
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $empty_queries {
  lappend faults "SDC query matches nothing: $query"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach exception $exceptions {
  lassign $exception command arguments
  set path_arguments {}
  set described {}
  foreach {key value} $arguments {
    if { $key in {-from -to -through} } {
      lappend path_arguments $key $value
      lappend described $key [lmap object $value { get_full_name $object }]
    }
  }
  if { [llength [find_timing_paths {*}$path_arguments -unconstrained -path_delay min_max]] == 0 } {
    lappend faults "$command matches no path: $described"
  }
}

# UNCONSTRAINED ENDPOINTS
if { ![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
         -multiple_clock -no_clock -loops -generated_clocks] } {
  lappend faults "check_setup reports unconstrained or unclocked logic (see above)"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]

# A level names the macro orientations of its floorplan, upright by default.
set orientations {R0 MY}
if { [info exists ::env(VRS_MACRO_ORIENTATIONS)] } {
  set orientations $::env(VRS_MACRO_ORIENTATIONS)
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED} } {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $grid > 0 && ($x % $grid || $y % $grid) } {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni $orientations } {
    lappend faults "macro $name is [$inst getOrient], not one of $orientations"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      incr floating
      if { $floating <= 10 } {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [llength [$net getBTerms]] == 0 } {
      lappend faults "supply net [$net getName] has no block pin"
    }
    if { [catch { check_power_grid -floorplanning -net [$net getName] } connected] || !$connected } {
      lappend faults "supply net [$net getName] has disconnected grid shapes"
    }
  }
}

# VERDICT
if { [llength $faults] } {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  utl::error FLW 971 "$::env(STAGE_ODB): [llength $faults] faults."
}
utl::info FLW 972 "$::env(STAGE_ODB): constraints, macros and supplies pass."
