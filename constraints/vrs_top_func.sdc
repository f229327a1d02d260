# TEST CONTROL
# Functional operation holds scan shifting off and keeps the reset
# synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]      ;# no shifting
set_case_analysis 0 [get_ports test_mode]    ;# resets through the synchronizers

# Everything else is the implementation flow's constraint set, read from the
# project root.
source constraints/vrs_top.sdc
