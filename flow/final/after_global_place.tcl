set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::info FLW 1233 "Placement blockages removed after global placement: $removed."

source $::env(VRS_FLOW)/scripts/after_global_place.tcl
