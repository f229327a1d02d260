set corner $::env(LEVELS_CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set report [open $::env(LEVELS_REPORT) w]
set faults {}

proc note { text } {
  puts $text
  puts $::report $text
}

proc level_of { name } {
  set level top
  regexp {^(u_slice[0-9]+)/} $name -> level
  return $level
}

# LIBRARIES
# One corner a session, so that no figure mixes the slow and fast corners.
source [file join [file dirname [info script]] asap7_libraries.tcl]
suppress_msg 1212
foreach library [asap7_libraries $corner] {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(LEVELS_SLICE_NETLIST)
read_verilog $::env(LEVELS_TOP_NETLIST)
link_design vrs_top

# Each slice must link to the slice netlist. A timing model of the same name
# would hide every path inside it.
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vrs_slice" *] { get_full_name $cell }]]
if { $slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} } {
  error "the top holds the slices {$slices}, not u_slice0 to u_slice7"
}
foreach slice $slices {
  if { ![get_property [get_cells $slice] is_hierarchical] } {
    error "$slice is linked to a timing model, not to $::env(LEVELS_SLICE_NETLIST)"
  }
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# PARASITICS
set parasitics $::env(LEVELS_PARASITICS)
if { $parasitics eq "estimate" } {
  set parasitics_note "placement estimates, for development only and not a sign-off result"
} elseif { $parasitics eq "extracted" } {
  set parasitics_note "extracted"
} else {
  error "LEVELS_PARASITICS is $parasitics, neither extracted nor estimate"
}
read_spef $::env(LEVELS_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(LEVELS_SLICE_SPEF)
}

# Drivers without parasitics are allowed only where nothing is loaded, such as
# unused macro outputs and the dummy loads of the clock tree.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial] } {
  error "cannot read the parasitic annotation report:\n$annotation"
}
set loaded_unannotated {}
foreach line [split $annotation \n] {
  if { [string match "Found *" $line] || [string trim $line] eq "" } {
    continue
  }
  set name [string trim $line]
  if { [get_pins -quiet $name] ne "" } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set drivers 1
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
    set drivers 0
  } else {
    error "cannot find the unannotated driver $name"
  }
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] > $drivers } {
    lappend loaded_unannotated $name
  }
}
if { [llength $loaded_unannotated] } {
  lappend faults "[llength $loaded_unannotated] loaded drivers have no parasitics, first [lindex $loaded_unannotated 0]"
}
if { $partial } {
  lappend faults "$partial drivers are partly annotated"
}

# CONSTRAINTS
# The helper that the SDC sources propagates the clocks once it sees
# clock_tree_built, and places each port budget on the register nearest the
# mean clock arrival. The top's budgets count from the top's registers, as in
# its own sign-off, where a slice is a block. So the cells that take the clock
# into each slice pass no clock while the SDC is read, and pass it again after.
set slice_clock_inputs {}
foreach slice $slices {
  foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input"] {
    if { ![get_property $pin is_hierarchical] } {
      lappend slice_clock_inputs [get_cells -of_objects $pin]
    }
  }
}
if { [llength $slice_clock_inputs] < [llength $slices] } {
  error "found [llength $slice_clock_inputs] cells on the clock inputs of [llength $slices] slices"
}
set_disable_timing $slice_clock_inputs
set ::clock_tree_built 1
source $::env(LEVELS_SDC)
unset_disable_timing $slice_clock_inputs
set_propagated_clock [all_clocks]
set references [lsort [array names ::clock_arrival::chosen]]
if { ![llength $references] } {
  lappend faults "the SDC placed no port budget on a register"
}
foreach reference $references {
  lassign [split $reference ,] clock pin
  if { [level_of $pin] ne "top" } {
    lappend faults "the port budgets of $clock count from $pin, which is not a register of the top"
  }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
# shift mode's constant on scan_en would leave every register behind a gate
# without a clock. In shift the constant moves to the scan flops' SE pins, and
# the gates' SE pins, which it held, are left out of timing. The scan shift
# simulation holds scan_en at 1 for the whole shift, as the case analysis does.
set mode $::env(LEVELS_MODE)
if { $mode eq "shift" } {
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  if { ![llength $scan_enables] || ![llength $gate_enables] } {
    error "shift mode finds [llength $scan_enables] scan flop and [llength $gate_enables] clock gate SE pins"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  set_false_path -to $gate_enables
}

# HEADER
note "flat timing of vrs_top in $mode at $corner, $check"
note "top netlist    $::env(LEVELS_TOP_NETLIST)"
note "slice netlist  $::env(LEVELS_SLICE_NETLIST), linked as [join $slices {, }]"
note "top SPEF       $::env(LEVELS_TOP_SPEF)"
note "slice SPEF     $::env(LEVELS_SLICE_SPEF), read once for each slice"
note "parasitics     $parasitics_note"
note "constraints    $::env(LEVELS_SDC), clocks propagated"
foreach reference $references {
  lassign [split $reference ,] clock pin
  note "budget ref     $clock from $pin"
}
note [format "leaf cells     %d, %d drivers without parasitics of which %d are loaded" \
  $leaf_cells $unannotated [llength $loaded_unannotated]]
note ""

# SLACK
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
note [format "%s WNS %.1f ps, TNS %.1f ps" $check $worst $total]
if { $worst < 0 } {
  lappend faults [format "%s WNS %.1f ps at %s" $check $worst $corner]
}

# Endpoints by level
set levels [concat top $slices]
foreach level $levels {
  foreach field {endpoints unconstrained violating} {
    set endpoint_count($level,$field) 0
  }
  set level_tns($level) 0.0
}
foreach pin [sta::endpoints] {
  set level [level_of [get_full_name $pin]]
  set slack [get_property $pin slack_$side]
  incr endpoint_count($level,endpoints)
  if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
    incr endpoint_count($level,unconstrained)
  } else {
    if { ![info exists level_wns($level)] || $slack < $level_wns($level) } {
      set level_wns($level) $slack
    }
    if { $slack < 0 } {
      incr endpoint_count($level,violating)
      set level_tns($level) [expr { $level_tns($level) + $slack }]
    }
  }
}
note ""
note [format "%-10s %9s %13s %9s %11s %13s" level endpoints unconstrained violating "WNS ps" "TNS ps"]
foreach level $levels {
  note [format "%-10s %9d %13d %9d %11s %13.1f" $level $endpoint_count($level,endpoints) $endpoint_count($level,unconstrained) \
    $endpoint_count($level,violating) [expr { [info exists level_wns($level)] ? [format %.1f $level_wns($level)] : "none" }] \
    $level_tns($level)]
}

sta::redirect_string_begin
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1
set paths [sta::redirect_string_end]

# CLOCK ARRIVALS
# Sinks are the register clock pins and both clock pins of every register
# file. The arrival of a sink is the midpoint of its early and late rising
# arrivals at this corner, so that the derates do not move it.
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    if { ![get_property $pin is_register_clock] } {
      lappend sinks $pin
    }
  }
}
set arrivals_file [open $::env(LEVELS_ARRIVALS) w]
puts $arrivals_file [join {pin level kind clock early_ps late_ps} \t]
set unclocked {}
set arrival {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set level [level_of $name]
  set cell [get_cells -of_objects $pin]
  set kind [expr { [string match fakeregfile_* [get_property $cell ref_name]] ? "macro" : "register" }]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] != 1 } {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20 } {
    lappend unclocked "$name (no clock arrival)"
    continue
  }
  puts $arrivals_file [join [list $name $level $kind $clocks [format %.2f $early] [format %.2f $late]] \t]
  set time [expr { ($early + $late) / 2 }]
  dict lappend groups [list $clocks $level $kind] $time
  if { $level ne "top" } {
    dict lappend groups [list $clocks slices $kind] $time
  }
  if { $clocks eq "clk" } {
    dict set arrival [get_full_name $cell] $time
  }
}
close $arrivals_file
if { [llength $unclocked] } {
  lappend faults "[llength $unclocked] clock sinks have no single clock or no arrival, first [lindex $unclocked 0]"
}

proc statistics { times } {
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

note ""
note [format "%-6s %-10s %-9s %7s %9s %9s %9s" clock level kind sinks "min ps" "mean ps" "max ps"]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key clock level kind
  lassign [statistics [dict get $groups $key]] count low mean high
  note [format "%-6s %-10s %-9s %7d %9.1f %9.1f %9.1f" $clock $level $kind $count $low $mean $high]
}
foreach level $levels {
  set times {}
  dict for {key values} $groups {
    if { [lindex $key 0] eq "clk" && [lindex $key 1] eq $level } {
      lappend times {*}$values
    }
  }
  if { [llength $times] } {
    dict set level_mean $level [lindex [statistics $times] 2]
  }
}
note [format "clk mean arrival, top %.1f ps, slices %s ps" [dict get $level_mean top] \
  [join [lmap slice $slices { format %.1f [dict get $level_mean $slice] }] {, }]]

# BOUNDARY SKEW
# Registers that talk across a slice edge are held to the sign-off rule for
# port registers at ASAP7, 5% of the period or 30 ps, whichever is larger.
# The mean arrival of the top's registers on a slice's ports may differ from
# that of the slice's own port registers by at most that bound.
set period [get_property [get_clocks clk] period]
set bound [expr { max(0.05 * $period, 30.0) }]
proc arrivals_of { pins level } {
  set times {}
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [level_of $name] eq $level && [dict exists $::arrival $name] } {
      dict set times $name [dict get $::arrival $name]
    }
  }
  return [dict values $times]
}

note ""
note [format "boundary skew on clk, bound %.1f ps (5%% of %.0f ps or 30 ps)" $bound $period]
note [format "%-10s %11s %9s %13s %9s %9s %9s" slice "top regs" "mean ps" "slice regs" "mean ps" \
  "diff ps" "span ps"]
foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set leaf_clocks [lmap leaf [get_pins -quiet -of_objects $net] { get_property $leaf clocks }]
    if { [llength [join $leaf_clocks]] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set launch [get_fanin -to $inputs -flat -startpoints_only]
  set capture [get_fanout -from $inputs -flat -endpoints_only]
  lappend launch {*}[get_fanin -to $outputs -flat -startpoints_only]
  lappend capture {*}[get_fanout -from $outputs -flat -endpoints_only]
  set top_side [arrivals_of [concat $launch $capture] top]
  set slice_side [arrivals_of [concat $launch $capture] $slice]
  if { ![llength $top_side] || ![llength $slice_side] } {
    lappend faults "no registers found on one side of $slice's boundary"
    continue
  }
  lassign [statistics $top_side] top_count top_low top_mean top_high
  lassign [statistics $slice_side] slice_count slice_low slice_mean slice_high
  set difference [expr { $top_mean - $slice_mean }]
  set span [expr { max($top_high, $slice_high) - min($top_low, $slice_low) }]
  note [format "%-10s %11d %9.1f %13d %9.1f %9.1f %9.1f" $slice $top_count $top_mean $slice_count \
    $slice_mean $difference $span]
  if { abs($difference) > $bound } {
    lappend faults [format "top and %s port registers differ by %.1f ps in mean clock arrival" $slice $difference]
  }
}

# VERDICT
note ""
note $paths
if { [llength $faults] } {
  foreach fault $faults {
    note "FAULT: $fault"
  }
  close $report
  error "flat timing in $mode at $corner ($parasitics_note): [llength $faults] faults"
}
note "Flat timing in $mode at $corner passes ($parasitics_note)."
close $report
