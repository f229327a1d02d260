source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] cell_table.tcl]
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

proc note { report text } {
  puts $text
  puts $report $text
}

# FIGURES
lassign [cell_table $block] table cells cell_area slvt
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu) }]
  }
}
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]

# At the top the rows cover the spine alone.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu) }]
}

# The last row of the placer's table holds its final overflow.
set overflow "not found"
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
foreach line [split [read $log] \n] {
  regexp {^\s*[0-9]+ \|\s+([0-9.]+) \|} $line -> overflow
}
close $log

note $report [format "stage            %s" $::env(STAGE_ODB)]
foreach corner {slow fast} {
  note $report [format "setup %-4s       WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
}
foreach corner {slow fast} {
  note $report [format "hold %-4s        WNS %8.1f ps  TNS %10.1f ps  (ideal clocks)" $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
note $report [format "cells            %d, %.1f um2 (taps and fill aside)" $cells $cell_area]
note $report [format "utilization      %.1f%% of %.1f um2 core less %.1f um2 of macros" \
  $utilization $core_area $macro_area]
note $report [format "row utilization  %.1f%% of %.1f um2 of rows" [expr { 100.0 * $cell_area / $row_area }] $row_area]
note $report [format "SLVT             %.1f%% of cells" [expr { 100.0 * $slvt / $cells }]]
note $report [format "placement overflow %s" $overflow]
note $report ""

# PATHS
set paths [sta::redirect_string_begin]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format end -digits 1
set paths [sta::redirect_string_end]
note $report $paths

# FUNCTIONAL MODE
# The flow's constraint leaves the test controls free, so that they get buffer
# trees, and their trees lead the paths above. Functional mode holds them at 0,
# as the sign-off mode does.
foreach control {scan_en test_mode} {
  if { [llength [get_ports -quiet $control]] } {
    set_case_analysis 0 [get_ports $control]
  }
}
note $report [format "functional setup slow  WNS %8.1f ps  TNS %10.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
note $report [format "functional hold fast   WNS %8.1f ps  TNS %10.1f ps  (ideal clocks)" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
set paths [sta::redirect_string_begin]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -corner slow -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
set paths [sta::redirect_string_end]
note $report $paths
note $report $table
close $report
