# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]    ;# ps and fF throughout, as the libraries use
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROL
# Shift mode holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
# The top gives its scan ports 3 ns outside and adds up to 500 ps of spine
# wire between its edge and the slice.
set_input_delay {*}$outside -max 3500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional interfaces
# They keep their functional budgets, since in shift they still reach the
# register file pins and the clock gate enables.
set top_share 500
set functional_inputs [get_ports -filter "direction == input" {rst_n scan_en fetch_* disp_* cmpl_* prim_* cfg_*}]
set_input_delay {*}$outside -max $top_share $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {fetch_* disp_* prim_* evt_*}]
set_output_delay {*}$outside -max $top_share $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
