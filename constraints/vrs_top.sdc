# CORE CLOCK
create_clock -name clk -period 1250 [get_ports clk]    ;# ps and fF throughout, as the libraries use
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing is either a toggle into a
# two-stage synchronizer or data that the sender holds stable from its toggle
# until the receiver has synchronized that toggle. Each such path is bounded to
# one core period, clock latency aside, so that the data lands before the
# toggle. No hold check applies between unrelated edges.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]    ;# core to fabric
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]    ;# fabric to core
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]    ;# no common edge
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]    ;# no common edge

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

# Index fetch
set fetch_inputs [get_ports -filter "direction == input" fetch_*]
set_input_delay {*}$core -max 550 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 550 [get_ports fetch_ready]
set_output_delay {*}$core -min 0 [get_ports fetch_ready]

# Wave dispatch
set_input_delay {*}$core -max 600 [get_ports {disp_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {disp_ready[*]}]
set dispatch_outputs [get_ports -filter "direction == output" disp_*]
set_output_delay {*}$core -max 600 $dispatch_outputs
set_output_delay {*}$core -min 0 $dispatch_outputs

# Completion
set completion_inputs [get_ports -filter "direction == input" cmpl_*]
set_input_delay {*}$core -max 625 $completion_inputs
set_input_delay {*}$core -min 0 $completion_inputs
set_output_delay {*}$core -max 625 [get_ports {cmpl_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmpl_ready[*]}]

# Primitive
set_input_delay {*}$core -max 500 [get_ports {prim_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {prim_credit[*]}]
set primitive_outputs [get_ports -filter "direction == output" prim_*]
set_output_delay {*}$core -max 500 $primitive_outputs
set_output_delay {*}$core -min 0 $primitive_outputs

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Resets
# rst_n and hresetn are asynchronous at the pins. They enter two-stage
# synchronizers, or with test_mode reach the logic directly. Each is bounded to
# one core period from the pin, clock latency aside, and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hresetn}]    ;# asynchronous pins
set_false_path -hold -from [get_ports {rst_n hresetn}]    ;# asynchronous pins

# Test
# The implementation flow times scan_en and test_mode like the other core
# inputs, so they get buffer trees. The sign-off modes hold them constant.
set_input_delay {*}$core -max 625 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Scan data
# Scan data carries nothing in functional mode. A fifth of a core period keeps
# the scan ports timed there without taking time from the chains' long wires
# into the slices. Chain 35 shifts on hclk, the others on clk.
set core_scan_inputs {}
set core_scan_outputs {}
for { set chain 0 } { $chain < 35 } { incr chain } {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 250 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 250 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 250 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric -max 250 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[35]}]
