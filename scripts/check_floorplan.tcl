read_db [file join $::env(RESULTS_DIR) $::env(STAGE_ODB)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

proc check { condition fault } {
  if { ![uplevel 1 [list expr $condition]] } {
    lappend ::faults [uplevel 1 [list subst $fault]]
  }
}

# UTILIZATION
# Standard-cell area over the core less the macros. Taps, fill and decap do
# not count. The plan sizes the core for 50% on the routed database, so no
# stage may exceed it, and a placed core below 40% is oversized.
source $::env(VRS_ROOT)/scripts/standard_cells.tcl
set cells [standard_cells $block]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set utilization [expr { 100.0 * [dict get $cells area] / ($core_area - [dict get $cells macro_area]) }]
check { $utilization <= 50.0 && $utilization >= 40.0 } \
  {utilization [format %.1f $utilization]% lies outside 40% to 50%}

# MACROS
# Six upright macros along the north edge, from west to east the index queue,
# tag banks 0 to 3 and the primitive queue. Pin edges face in pairs across a
# channel of at least 14 um, and backs meet.
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set macros [lsort -command {apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }}} $macros]
set roles [lmap inst $macros { [$inst getMaster] getName }]
check { [llength $macros] == 6 } {[llength $macros] macros instead of 6}
check { [lindex $roles 0] eq "fakeregfile_64x64" && [lsearch -all $roles fakeregfile_128x64] eq {1 2 3 4 5} } \
  {macro order from west to east is $roles}
check { [string match *prim* [[lindex $macros end] getName]] } {the east macro is not the primitive queue}
set banks [lmap inst [lrange $macros 1 4] { regexp -inline {bank[^0-9]*[0-9]+} [$inst getName] }]
check { [lsort $banks] eq $banks } {tag banks stand in the order $banks}
foreach inst $macros orientation {MY R0 MY R0 MY R0} {
  set box [$inst getBBox]
  check { [$inst getOrient] eq $orientation } {[$inst getName] is [$inst getOrient], not $orientation}
  check { [$core yMax] - [$box yMax] < 0.1 * $dbu && [$box yMax] <= [$core yMax] } \
    {[$inst getName] does not sit against the north core edge}
}
foreach {west east} $macros {
  if { $east eq "" } {
    continue
  }
  set channel [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]
  check { $channel >= 14 * $dbu } {channel of [microns $channel] um between [$west getName] and [$east getName]}
}
foreach west [lrange $macros 1 end-1] east [lrange $macros 2 end] {
  if { [$west getOrient] eq "R0" } {
    check { [[$east getBBox] xMin] == [[$west getBBox] xMax] } {[$west getName] and [$east getName] do not meet}
  }
}

# KEEP-OUTS
# No standard cell within 1.9 um of a macro, which leaves its pins free.
set halo [expr { round(1.9 * $dbu) }]
foreach macro $macros {
  set keepout [$macro getBBox]
  set intruders {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
         [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo } {
      lappend intruders [$inst getName]
    }
  }
  check { [llength $intruders] == 0 } \
    {[llength $intruders] cells inside the keep-out of [$macro getName], first [lindex $intruders 0]}
}

# PINS
# Every signal pin on M5 on the south edge, the clock within 5 um of its
# middle, and the supply pins on M6.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        check { $layer eq "M6" } {supply pin [$bterm getName] on $layer}
      } else {
        check { $layer eq "M5" && [$box yMin] == [$die yMin] } \
          {pin [$bterm getName] on $layer at y [microns [$box yMin]] um, not on the south edge}
      }
    }
  }
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [expr { abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
check { $clock_offset <= 5 * $dbu } {clk pin [microns $clock_offset] um from the middle of the edge}

# ROUTING LAYERS AND THE M6 BAND
# The flow's top routing layer equals the locked limit. An M6 blockage covers
# the south third over the whole width, and no supply shape lies on M6 there.
set limits [open $::env(VRS_ROOT)/signoff/vrs_slice.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
check { $::env(MAX_ROUTING_LAYER) eq $top_layer } {MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_layer}
set band_top [expr { [$die yMin] + [$die dy] / 3 }]
set band_covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
       && [$box yMin] <= [$die yMin] && [$box yMax] >= $band_top } {
    set band_covered 1
  }
}
check { $band_covered } {no M6 blockage over the south third}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      check { [$layer getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel] } \
        {[$net getName] has a shape on [$layer getName]}
      if { [$layer getName] eq "M6" && [$box yMin] < $band_top } {
        lappend faults "[$net getName] has M6 at y [microns [$box yMin]] um inside the band"
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[n] through SI and QN, across any buffers,
# to scan_out[n]. Every scan flop lies on exactly one chain, chains differ in
# length by at most one percent, and none ends on a synchronizer's first stage.
proc next_on_chain { net } {
  set seen {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return [list flop [$iterm getInst]]
      }
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chain_ports [lsort [lmap bterm [$block getBTerms] {
  expr { [string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue] }
}]]
check { [llength $chain_ports] == [llength $::env(VRS_SCAN_CHAINS)] } \
  {[llength $chain_ports] scan inputs, the flow builds [llength $::env(VRS_SCAN_CHAINS)] chains}
set on_chains 0
set lengths {}
foreach port $chain_ports {
  regexp {\[([0-9]+)\]} $port -> number
  set length 0
  set last ""
  set step [next_on_chain [[$block findBTerm $port] getNet]]
  while { [lindex $step 0] eq "flop" && $length <= $scan_flops } {
    set last [lindex $step 1]
    incr length
    set step [next_on_chain [[$last findITerm QN] getNet]]
  }
  check { $step eq [list port scan_out\[$number\]] } {chain $number does not reach scan_out\[$number\] ($step)}
  check { $last eq "" || ![string match *stage1_q* [$last getName]] } \
    {chain $number ends on the synchronizer stage [$last getName]}
  lappend lengths $length
  incr on_chains $length
}
check { $on_chains == $scan_flops } {$on_chains of $scan_flops scan flops lie on the chains}
if { [llength $lengths] } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check { $longest - $shortest <= max(1, $longest / 100) } {chain lengths $lengths are unbalanced}
}

# VERDICT
puts [format "utilization %.1f%%, macros %s, chains %s" $utilization $roles $lengths]
if { [llength $faults] } {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  error "[llength $faults] floorplan or scan faults in $::env(STAGE_ODB)"
}
puts "Floorplan and scan checks pass."
