# CORE CLOCK
create_clock -name clk -period 1250 [get_ports clk]    ;# ps and fF throughout, as the libraries use
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
# Every slice port meets a top register across the spine. The top keeps 500 ps
# of each cycle for its clock-to-output, the spine wire, its setup and the skew
# between the levels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 500

# Index fetch
set fetch_inputs [get_ports {fetch_valid fetch_index[*] fetch_survive[*] fetch_instance[*] fetch_first fetch_last}]
set_input_delay {*}$outside -max $top_share $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max $top_share [get_ports fetch_credit]
set_output_delay {*}$outside -min 0 [get_ports fetch_credit]

# Wave dispatch
set dispatch_outputs [get_ports {disp_valid disp_block[*] disp_lane[*] disp_instance[*] disp_index[*] disp_last}]
set_output_delay {*}$outside -max $top_share $dispatch_outputs
set_output_delay {*}$outside -min 0 $dispatch_outputs
set_input_delay {*}$outside -max $top_share [get_ports disp_credit]
set_input_delay {*}$outside -min 0 [get_ports disp_credit]

# Completion
set_input_delay {*}$outside -max $top_share [get_ports {cmpl_done[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmpl_done[*]}]

# Primitive
set primitive_outputs [get_ports {prim_valid prim_slot[*] prim_last prim_null}]
set_output_delay {*}$outside -max $top_share $primitive_outputs
set_output_delay {*}$outside -min 0 $primitive_outputs
set_input_delay {*}$outside -max $top_share [get_ports prim_credit]
set_input_delay {*}$outside -min 0 [get_ports prim_credit]

# Configuration and events
set_input_delay {*}$outside -max $top_share [get_ports {cfg_timeout[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_timeout[*]}]
set event_outputs [get_ports {evt_lookups[*] evt_misses[*] evt_wave evt_triangle evt_null evt_error}]
set_output_delay {*}$outside -max $top_share $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Reset, already synchronized in the top
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# The implementation flow times scan_en like any top-driven input, so the scan
# and clock gate enables get a buffer tree. The sign-off modes hold it constant.
set_input_delay {*}$outside -max $top_share [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
