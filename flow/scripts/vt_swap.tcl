# ROUTED PARASITICS
# Extraction orders the wires of the database that it runs on and drops the
# router's patch shapes, so the routed database is extracted by a session of
# its own, which reads it from disk.
set spef $::env(OBJECTS_DIR)/vt_swap.spef
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_route.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -exit \
  $::env(VRS_FLOW)/scripts/extract_routed.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# THRESHOLD SWAPS
# The last setup misses after the ECO's reroute are closed on the routed
# database. Each cell of a data path under the margin takes the next faster
# threshold flavour of the same cell (R to L, L to SL). The flavours share
# their footprint and pins, so every wire stays as routed. Registers and clock
# gates keep their masters, and the clock paths are not searched, so the tree
# and its skew stay too.
set margin $::env(VRS_VT_SETUP_MARGIN)

proc swappable { inst } {
  set master [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_R $master] && ![string match *_ASAP7_75t_L $master] } {
    return ""
  }
  if { [[$inst getMaster] isSequential] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} $master] } {
    return ""
  }
  set name [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  return $name
}

set block [ord::get_db_block]
set swapped {}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
for { set round 1 } { $round <= 10 } { incr round } {
  set worst [sta::worst_slack -max]
  if { $worst >= $margin } {
    break
  }
  set changed 0
  set this_round {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set name [swappable $inst]
      if { $name eq "" || [dict exists $this_round $inst] } {
        continue
      }
      replace_cell $cell $name
      dict set this_round $inst 1
      lappend swapped [get_full_name $cell]
      incr changed
    }
  }
  utl::info FLW 1051 [format "VT swap round %d: %d cells to a faster flavour, setup before %.1f ps." \
    $round $changed $worst]
  if { $changed == 0 } {
    break
  }
}

# RESULT
# Setup may stay short only when no cell was left to swap, and faster cells
# must not take hold below zero at the fast corner.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slvt 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    incr slvt [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
  }
}
utl::info FLW 1052 [format "VT swap: %d cells in all, setup %.1f ps, hold %.1f ps, %d SLVT cells." \
  [llength [lsort -unique $swapped]] $setup $hold $slvt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if { $hold < 0 } {
  utl::error FLW 1053 [format "VT swap took hold to %.1f ps." $hold]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
