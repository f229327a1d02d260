# TEST CONTROL
# Functional operation holds scan shifting off.
set_case_analysis 0 [get_ports scan_en]

# Everything else is the implementation flow's constraint set, read from the
# project root.
source constraints/vrs_slice.sdc
