set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round(2.16 * $dbu) }]

proc chain_port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 961 "No scan port $name."
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The clock of a register is the port that its clock pin traces back to
# through clock gates and buffers, and its clock gate the first gate on that
# way ("" for an ungated register).
proc clock_source { net } {
  set gate ""
  while { $net != "NULL" } {
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [list [$port getName] $gate]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {
        if { $gate == "" } {
          set gate [$driver getName]
        }
        set net [[$driver findITerm CLK] getNet]
      }
      BUF* { set net [[$driver findITerm A] getNet] }
      default { break }
    }
  }
  return [list "" $gate]
}

# Rows of registers in bands of eight cell rows, alternately west to east and
# back, climbing or descending.
proc serpentine { flops band upward } {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr { $y / $band }] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if { !$upward } {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr { !$eastward }]
  }
  return $order
}

# REGISTERS BY CLOCK
set chains_of_clock {}
foreach chain $::env(VRS_SCAN_CHAINS) {
  lassign [split $chain :] number clock
  dict lappend chains_of_clock $clock $number
}
set flops_of_clock {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
  if { ![dict exists $chains_of_clock $clock] } {
    utl::error FLW 963 "No scan chain for clock $clock of [$inst getName]."
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of_clock $clock [list $inst $x $y $gate]
}

# STITCHING
# VRS_SCAN_CHAINS pairs each chain number with its clock (0:clk 1:clk ...).
# The registers of one clock are split between its chains in strips from west
# to east, by equal count. A chain climbs the western half of its strip and
# comes back down the eastern half, so that both ends lie near its pins on the
# south edge.
dict for {clock chains} $chains_of_clock {
  set flops [lsort -integer -index 1 [dict get $flops_of_clock $clock]]
  set count [llength $flops]
  set chain_count [llength $chains]
  set strip 0
  foreach number [lsort -integer $chains] {
    set first [expr { $strip * $count / $chain_count }]
    set last [expr { ($strip + 1) * $count / $chain_count - 1 }]
    set members [lrange $flops $first $last]
    if { [info exists ::env(VRS_SCAN_ORDER)] && $::env(VRS_SCAN_ORDER) eq "gate" } {
      # With VRS_SCAN_ORDER=gate the registers of each clock gate follow one
      # another, gates in order of their mean x, so that shift paths between
      # separate clock branches occur only where the chain changes gate.
      set groups {}
      foreach flop $members {
        dict lappend groups [lindex $flop 3] $flop
      }
      set placed_groups {}
      dict for {gate group} $groups {
        set sum 0
        foreach flop $group {
          incr sum [lindex $flop 1]
        }
        lappend placed_groups [list [expr { $sum / [llength $group] }] $group]
      }
      set order {}
      set upward 1
      foreach entry [lsort -integer -index 0 $placed_groups] {
        lappend order {*}[serpentine [lindex $entry 1] $band $upward]
        set upward [expr { !$upward }]
      }
    } else {
      set middle [lindex $members [expr { [llength $members] / 2 }] 1]
      set west {}
      set east {}
      foreach flop $members {
        if { [lindex $flop 1] < $middle } {
          lappend west $flop
        } else {
          lappend east $flop
        }
      }
      set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
    }

    # A chain must not end on the first stage of a synchronizer.
    set end [expr { [llength $order] - 1 }]
    while { $end > 0 && [string match *stage1_q* [[lindex $order $end 0] getName]] } {
      incr end -1
    }
    set order [concat [lrange $order 0 [expr { $end - 1 }]] [lrange $order [expr { $end + 1 }] end] \
      [list [lindex $order $end]]]

    set previous [chain_port_net $block scan_in\[$number\]]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set scan_out [$block findBTerm scan_out\[$number\]]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if { $tie != "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    utl::info FLW 964 "Scan chain $number ($clock): [llength $order] registers."
    incr strip
  }
}
