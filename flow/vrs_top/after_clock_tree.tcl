# FUNCTIONAL CONSTRAINTS AFTER THE TREE
# Repair works to the functional mode, in which scan_en and test_mode are held
# at 0. The implementation SDC times them at the core period, which across the
# die they can't meet and don't need, since they change only in shift at a
# period of 10 ns. The mode's SDC sources the implementation SDC from the
# project root.
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(VRS_ROOT)
read_sdc $::env(VRS_SDC)
cd $flow_directory
estimate_parasitics -placement

# CLOCK GATE BALANCE
# The tree builder puts the clock gates on one tree with the slices and leaves
# their clock pins spread over 200 ps at the slow corner, so the registers of
# neighbouring gates, and the scan paths between them, differ as much. Clock
# buffers ahead of each gate bring it to the latest gate's arrival.
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $gate]/CLK]
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { $clocks eq "clk" } {
    lappend gate_pins $pin
  }
}
set gate_target [tcl::mathfunc::max {*}[lmap pin $gate_pins { clock_arrival $pin }]]
set gate_buffers 0
foreach pin $gate_pins {
  set gate [get_full_name [get_cells -of_objects $pin]]
  # Escaped names with dots and brackets did not match between the netlist and
  # the extracted parasitics, so the new cells take plain names.
  regsub -all {[^A-Za-z0-9]+} $gate _ stem
  set delays 0
  while { [clock_arrival $pin] < $gate_target - 12.0 && $delays < 16 } {
    incr delays
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${stem}_clock_delay_$delays -net_name ${stem}_clock_$delays
  }
  incr gate_buffers $delays
}
utl::info FLW 1053 [format "%d clock gates brought to %.1f ps with %d buffers." \
  [llength $gate_pins] $gate_target $gate_buffers]

# REGISTER TREE BALANCE
# The ungated registers hang on their own tree (clk_regs). Buffers at its root
# bring their mean arrival to that of the gated registers.
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [clock_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

set ungated {}
set gated {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] eq "vrs_slice" } {
    continue
  }
  if { [string match *clk_regs [get_full_name [get_nets -of_objects $pin]]] } {
    lappend ungated $pin
  } else {
    lappend gated $pin
  }
}
if { [llength $ungated] == 0 || [llength $gated] == 0 } {
  utl::error FLW 1054 "No register on the tree clk_regs, or none behind a clock gate."
}
set root_buffers 0
while { [mean_arrival $ungated] < [mean_arrival $gated] - 12.0 && $root_buffers < 12 } {
  incr root_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net clk_regs \
    -buffer_name clk_regs_delay_$root_buffers -net_name clk_regs_$root_buffers
}
utl::info FLW 1055 [format "Ungated registers at %.1f ps with %d buffers, gated registers at %.1f ps." \
  [mean_arrival $ungated] $root_buffers [mean_arrival $gated]]

# SLICE CLOCK BALANCE
# The registers inside a slice sit between the minimum and maximum clock tree
# path of its timing model. Clock buffers ahead of each slice's pin bring the
# middle of that range to the mean arrival of the top's own registers.
set model [open $::env(VRS_SLICE_SLOW_LIB)]
set text [read $model]
close $model
if { ![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> minimum]
     || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> maximum] } {
  utl::error FLW 1050 "No clock tree path in $::env(VRS_SLICE_SLOW_LIB)."
}
set insertion [expr { ($minimum + $maximum) / 2.0 }]
set target [mean_arrival [concat $ungated $gated]]
utl::info FLW 1051 [format "Top registers: %d, mean clock arrival %.1f ps. Slice insertion %.1f ps." \
  [llength [concat $ungated $gated]] $target $insertion]

foreach slice [get_cells -filter "ref_name == vrs_slice" *] {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/clk]
  set delays 0
  while { [clock_arrival $clock_pin] + $insertion < $target - 12.0 && $delays < 16 } {
    incr delays
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name ${name}_clock_delay_$delays -net_name ${name}_clock_$delays
  }
  utl::info FLW 1052 [format "%s: %d clock buffers, registers at %.1f ps." $name $delays \
    [expr { [clock_arrival $clock_pin] + $insertion }]]
}

# SCAN PORT BUFFERS
# The chains are stitched after the port buffers are placed, so each scan port
# meets the end register of its chain directly, which leaves hold repair no
# net to work on.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if { ![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]] } {
    continue
  }
  set net [$port getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { !$buffered } {
    regsub -all {[^a-z0-9]+} [$port getName] _ stem
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${stem}buffer \
      -net_name ${stem}net
  }
}

# PORT BUDGETS AGAIN
# The port delays count from a register that stood at the mean arrival before
# the buffers above, so the SDC is read once more.
cd $::env(VRS_ROOT)
read_sdc $::env(VRS_SDC)
cd $flow_directory

# CLOCK WIRE RULES
# The tree builder gives its root nets double spacing. In the crowded spine the
# global router dropped those rules one net at a time, with a round of rip-up
# for each, so they are taken off here.
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# TIMING REPAIR
# The gates, the ungated registers and the slices now part at the root, so the
# 5% derate applies to most of 900 ps of clock path, and scan paths between
# neighbouring registers of different branches need hold buffers. The default
# limit of 20% new buffers stopped the first tree's repair (RSZ-0060).
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
