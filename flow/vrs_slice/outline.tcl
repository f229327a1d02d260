source $::env(VRS_FLOW)/scripts/scan_swap.tcl

# MEASURED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_row_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_row_width [expr { $macro_row_width + [$master getWidth] / double($dbu) + 7.0 }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# OUTLINE
# Utilization is standard-cell area over the core less the macros, judged on
# the routed database. The scan netlist still grows by the clock tree and the
# repair buffers, so the core is sized for the routed cell area.
set utilization 0.50
set routed_growth $::env(VRS_ROUTED_GROWTH)
set aspect 1.6
set row_height 0.270
set site_width 0.054
set margin 1.080

set core_area [expr { $cell_area * $routed_growth / $utilization + $macro_area }]
set row_pairs [expr { int(ceil(sqrt($core_area / $aspect) / (2 * $row_height))) }]
set core_height [expr { $row_pairs * 2 * $row_height }]
set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]

# The macros stand in pairs along the back edge, each pair facing a channel
# of at least 14 um, counted above as 7 um a macro.
if { $core_width < $macro_row_width } {
  utl::error FLW 921 "Core width [format %.2f $core_width] um is below the macro row of [format %.2f $macro_row_width] um."
}

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 922 [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows)." \
  $cell_area $macro_area $core_width $core_height [expr { 2 * $row_pairs }]]
