source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [file rootname $::env(STAGE_ODB)].sdc

# GLOBAL ROUTE
# A look at the routing of the placed design, before the clock tree. The
# layer adjustments are the flow's own, and the result is not written back.
# Ten rounds of rip-up show where the overflow stays, and take about
# 40 to 80 s each on the top.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file [file rootname $::env(REPORT_FILE)].rpt

# CONGESTION VIEW
proc save_congestion_image { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $width / 900.0 }] $::env(IMAGE_FILE)
}
gui::show save_congestion_image false
