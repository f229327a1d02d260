# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the tree exists, so that every port delay
# counts from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(VRS_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at
# the fast one. With VRS_REPAIR_HOLD at 0 a level repairs setup alone.
if { $::env(VRS_REPAIR_HOLD) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
