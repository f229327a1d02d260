# ONE CORNER
# Each timing view is written in a session that has loaded only its own
# corner. With two corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# CONSTRAINTS AND PARASITICS
# The model constraint has no set_driving_cell, since write_timing_model would
# count the clock driver into every arc. A routed slice is read with its
# extracted parasitics and its built tree, a placed one with estimates and an
# ideal clock.
read_sdc $::env(MODEL_SDC)
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# TIMING MODEL
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)
utl::info FLW 981 "Wrote the $corner timing model of $design from $::env(STAGE_ODB)."
