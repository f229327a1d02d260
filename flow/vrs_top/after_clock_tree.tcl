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

# TREE BUILDER DELAY CHAINS
# The tree builder balances every clock gate and the register tree against
# the slices' internal insertion delay with chains of delay buffers, and puts
# the gates on one tree with the slices, which reaches their pins late. The
# top's registers then stood near 900 ps at SS, on paths that part at the
# root, so the 5% derate took most of it. The chains are taken out, and the
# balance below is rebuilt on a trunk that reaches the slices first.
set block [ord::get_db_block]
set chains 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf_* [$inst getName]] } {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr chains
}
utl::info FLW 1056 "Took out $chains delay buffers of the tree builder."

# SLICE CLOCK TRUNK
# Each slice's clock pin is at the middle of its spine edge, a north and a
# south slice at the same x. A trunk of strong buffers runs east along the
# spine's centre line from the clock port, one stage a slice column, and each
# stage drives its column's two pins.
set trunk_master [[ord::get_db] findMaster $::env(VRS_TRUNK_BUFFER)]
set columns [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "vrs_slice" } {
    continue
  }
  set clock_iterm [$inst findITerm clk]
  set box [$clock_iterm getBBox]
  dict lappend columns [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [list $clock_iterm [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set feed [[$block findBTerm clk] getNet]
set stage 0
foreach x [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $x]
  set y [expr { round(([lindex $pins 0 1] + [lindex $pins end 1]) / 2.0) }]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
  $buffer setLocation [expr { $x - [$trunk_master getWidth] / 2 }] [expr { $y - [$trunk_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_trunk_net_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    set clock_iterm [lindex $pin 0]
    $clock_iterm disconnect
    $clock_iterm connect $output
  }
  set feed $output
  incr stage
}
global_connect

# Tree buffers left without a load go, from the leaves back.
set removed 1
set idle 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if { $output_net == "NULL" || [$output_net getSigType] != "CLOCK" } {
      continue
    }
    if { [llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr idle
      set removed 1
    }
  }
}
estimate_parasitics -placement
utl::info FLW 1057 "Trunk of $stage stages to the slices, $idle idle tree buffers taken out."

# DISTANT LEAF SINKS
# The tree builder can give a leaf buffer a register that stands far from it.
# In run H the core reset synchronizer hung on a leaf buffer 97 um away, and
# its clock pin slew was 71.6 ps at TT against 60 ps. Sinks more than
# VRS_LEAF_REACH from their leaf buffer get a buffer of the same size beside
# them, fed from the leaf's own input, so that they keep the leaf's depth.
set reach [expr { round($::env(VRS_LEAF_REACH) * [$block getDbUnitsPerMicron]) }]
set distant_groups 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set distant {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if { [$iterm isOutputSignal] || [[$sink getMaster] isBlock] || [string match BUF* [[$sink getMaster] getName]] } {
      continue
    }
    lassign [$sink getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
      lappend distant [list $iterm $x $y]
    }
  }
  while { [llength $distant] } {
    lassign [lindex $distant 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $distant {
      lassign $sink iterm x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $reach / 2 } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set distant $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    incr distant_groups
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_near_$distant_groups]
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clock_near_${distant_groups}_[$net getName]"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 1062 [format "%s: %d sinks over %.0f um away, new leaf buffer %s." [$net getName] \
      [llength $group] $::env(VRS_LEAF_REACH) [$buffer getName]]
  }
}
global_connect
estimate_parasitics -placement

# BALANCE TARGET
# Every register group of the top, each gate's and the ungated tree's, and
# the registers inside each slice (its pin plus the middle of its model's
# insertion range) are brought to the latest of them.
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [clock_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc register_clock_pins { net } {
  set pins {}
  if { $net == "NULL" } {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      lappend pins {*}[register_clock_pins [[$inst findITerm Y] getNet]]
    } elseif { [string match *DF* $master] } {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

set gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $gate]/CLK]
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { $clocks eq "clk" } {
    set inst [sta::sta_to_db_inst $gate]
    lappend gates [list $pin [register_clock_pins [[$inst findITerm GCLK] getNet]]]
  }
}

set ungated {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { [string match *clk_regs [get_full_name [get_nets -of_objects $pin]]] } {
    lappend ungated $pin
  }
}
if { [llength $ungated] == 0 || [llength $gates] == 0 } {
  utl::error FLW 1054 "No register on the tree clk_regs, or no clock gate."
}

set model [open $::env(VRS_SLICE_SLOW_LIB)]
set text [read $model]
close $model
if { ![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> minimum]
     || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> maximum] } {
  utl::error FLW 1050 "No clock tree path in $::env(VRS_SLICE_SLOW_LIB)."
}
set insertion [expr { ($minimum + $maximum) / 2.0 }]
set slices [get_cells -filter "ref_name == vrs_slice" *]

set target [mean_arrival $ungated]
foreach gate $gates {
  set target [expr { max($target, [mean_arrival [lindex $gate 1]]) }]
}
foreach slice $slices {
  set target [expr { max($target, [clock_arrival [get_pins [get_full_name $slice]/clk]] + $insertion) }]
}
utl::info FLW 1051 [format "Clock target %.1f ps at SS. Slice insertion %.1f ps." $target $insertion]

# SHARED DELAY
# The gates and the ungated tree share the clock port's net with the trunk.
# Buffers there delay them all together until the latest register group nears
# the target, so that part of the balance lies on the common path.
proc latest_group { gates ungated } {
  set latest [mean_arrival $ungated]
  foreach gate $gates {
    set latest [expr { max($latest, [mean_arrival [lindex $gate 1]]) }]
  }
  return $latest
}

set tree_loads {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { ![string match clock_trunk_* [[$iterm getInst] getName]] } {
    lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set shared 0
while { [latest_group $gates $ungated] < $target - 30.0 && $shared < 24 } {
  incr shared
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $tree_loads \
    -buffer_name clock_shared_delay_$shared -net_name clock_shared_$shared]
  set tree_loads [get_pins -of_objects $buffer -filter "direction == input"]
}
utl::info FLW 1058 [format "%d shared delay buffers, latest register group at %.1f ps." $shared \
  [latest_group $gates $ungated]]

# CLOCK GATE BALANCE
# Clock buffers ahead of each gate bring the mean of its registers to the
# target, so neighbouring groups, and the scan paths between them, agree.
# A gate listed in VRS_LATE_GATES (pattern:ps) is brought that much later.
set gate_buffers 0
foreach gate $gates {
  set pin [lindex $gate 0]
  set name [get_full_name [get_cells -of_objects $pin]]
  set gate_target $target
  foreach late $::env(VRS_LATE_GATES) {
    lassign [split $late :] pattern lateness
    if { [string match $pattern $name] } {
      set gate_target [expr { $target + $lateness }]
    }
  }
  # Escaped names with dots and brackets did not match between the netlist and
  # the extracted parasitics, so the new cells take plain names.
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set delays 0
  while { [mean_arrival [lindex $gate 1]] < $gate_target - 6.0 && $delays < 32 } {
    incr delays
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${stem}_clock_delay_$delays -net_name ${stem}_clock_$delays
  }
  incr gate_buffers $delays
}
utl::info FLW 1053 [format "%d clock gates balanced with %d buffers." [llength $gates] $gate_buffers]

# REGISTER TREE BALANCE
# The ungated registers hang on their own tree (clk_regs). Buffers at its root
# bring their mean arrival to the target.
set root_buffers 0
while { [mean_arrival $ungated] < $target - 12.0 && $root_buffers < 16 } {
  incr root_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net clk_regs \
    -buffer_name clk_regs_delay_$root_buffers -net_name clk_regs_$root_buffers
}
utl::info FLW 1055 [format "Ungated registers at %.1f ps with %d buffers." [mean_arrival $ungated] $root_buffers]

# SLICE CLOCK BALANCE
# Clock buffers ahead of each slice's pin bring the middle of its internal
# insertion range to the target.
foreach slice $slices {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/clk]
  set delays 0
  while { [clock_arrival $clock_pin] + $insertion < $target - 12.0 && $delays < 24 } {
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
# The slice's timing models carry its clock tree (156 to 200 ps at FF) inside
# their arcs, where the top's 5% derate does not reach, so repair keeps
# VRS_SLICE_INPUT_HOLD_MARGIN more hold at every slice input, and
# VRS_SLICE_OUTPUT_HOLD_MARGIN at every output. The margins are minimum delays
# that are taken off again, so the written SDC never holds them.
set slice_inputs [get_pins -of_objects $slices -filter "direction == input && name != clk"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
set output_path [find_timing_paths -path_delay min -through $slice_outputs]
utl::info FLW 1060 [format "Slice outputs: hold slack %.1f ps without the margin." [get_property $output_path slack]]
set_min_delay $::env(VRS_SLICE_INPUT_HOLD_MARGIN) -to $slice_inputs
set_min_delay $::env(VRS_SLICE_OUTPUT_HOLD_MARGIN) -through $slice_outputs
set output_path [find_timing_paths -path_delay min -through $slice_outputs]
utl::info FLW 1061 [format "Slice outputs: hold slack %.1f ps with the margin." [get_property $output_path slack]]
repair_timing_helper -max_buffer_percent 50
unset_path_exceptions -to $slice_inputs
unset_path_exceptions -through $slice_outputs
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
