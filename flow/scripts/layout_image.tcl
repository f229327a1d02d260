read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# PLACEMENT VIEW
# Cell density as a heat map under the macros, pins and the M6 blockage. The
# view is drawn by the GUI, which runs without a display for this one script.
proc save_placement_image { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement GridX 2.0
  gui::set_heatmap Placement GridY 2.0
  gui::set_heatmap Placement ShowLegend 0
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $width / 480.0 }] $::env(IMAGE_FILE)
}

# ROUTED VIEW
# Signal and clock wiring on every layer over the macros, without the power
# grid and fill, which would hide it.
proc save_routed_image { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $width / 480.0 }] $::env(IMAGE_FILE)
}

if { [string match 6_* $::env(STAGE_ODB)] } {
  gui::show save_routed_image false
} else {
  gui::show save_placement_image false
}
