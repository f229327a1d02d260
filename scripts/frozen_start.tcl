# SLICE PLACEMENT OF THE BASE TOP
# The final top keeps the base's slices where they are, while its own cells
# are placed again. The frozen check compares every cell of its start, so the
# start is the base top with its standard cells taken out: die, pins, rows,
# grid and the eight slices.
read_db $::env(FROZEN_BASE_ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set slices [llength [$block getInsts]]
if { $slices != 8 } {
  utl::error FLW 1121 "The base top holds $slices hardened blocks, not 8."
}
write_db $::env(FROZEN_START_ODB)
utl::info FLW 1122 "Kept $slices slices of [$block getName] and took out $removed standard cells."
