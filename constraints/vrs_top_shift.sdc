# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]    ;# ps and fF throughout, as the libraries use
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# CLOCK CROSSINGS
# The two clocks come from separate pins in shift too. Each chain holds one
# clock, so shifting crosses nowhere. The functional crossings keep their
# bound of one core period, clock latency aside, and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]    ;# core to fabric
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]    ;# fabric to core
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]    ;# no common edge
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]    ;# no common edge

# TEST CONTROL
# Shift mode holds every scan flop on its scan input and every clock gate
# open, and test_mode lets the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]      ;# scan flops shift
set_case_analysis 1 [get_ports test_mode]    ;# reset pins bypass the synchronizers

# With test_mode the reset pins drive the registers' synchronous resets
# directly, so a reset pin that moved during shift would be a data input to
# every register. The tester holds both deasserted while it shifts, as the
# scan shift simulation does.
set_case_analysis 1 [get_ports rst_n]        ;# reset held off
set_case_analysis 1 [get_ports hresetn]      ;# reset held off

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
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan
# Chains 0 to 34 shift on clk, chain 35 on hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for { set chain 0 } { $chain < 35 } { incr chain } {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[35]}]

# Functional interfaces
# They keep their functional budgets, since in shift they still reach the
# register file pins and the clock gate enables.
set core_inputs [get_ports -filter "direction == input" {rst_n scan_en test_mode fetch_* disp_* cmpl_* prim_*}]
set_input_delay {*}$core -max 625 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {fetch_* disp_* cmpl_* prim_*}]
set_output_delay {*}$core -max 625 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set fabric_inputs [get_ports -filter "direction == input" {hresetn ahb_*}]
set_input_delay {*}$fabric -max 1100 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1100 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
