# DISPATCH PORT REGISTERS
# Each cluster's output and skid registers take disp_ready at their data
# input, inside the 610 ps that the input budget leaves. Global placement put
# cluster 3's registers 100 um west of its pins (run I at global route:
# -43.4 ps from disp_ready[3]). They are set here in a block at the spine's
# edge where the cluster's channel meets it, and held there while the rest is
# placed around them. The resizer's hook releases them to the detailed
# placer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "vrs_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "MX" } {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  } else {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
  }
}

# CLUSTER PINS
# Cluster c's ports are disp_ready[c] and the dispatch outputs nearest to it.
set clusters {}
for { set cluster 0 } { $cluster < 4 } { incr cluster } {
  set pin [[$block findBTerm "disp_ready\[$cluster\]"] getBBox]
  set north [expr { [$pin yMax] >= [$die yMax] }]
  lappend clusters [list [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $north]
}

proc nearest_cluster { clusters x y } {
  set best 0
  set best_distance ""
  set index 0
  foreach cluster $clusters {
    lassign $cluster cluster_x north
    set distance [expr { abs($x - $cluster_x) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# REGISTERS OF EACH CLUSTER
# The registers below the cluster's output and skid gates, and every register
# that drives a dispatch output port.
set members [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^u_dispatch\.g_cluster\\?\[([0-3])\\?\]\.u_(out|skid)_gate\.u_icg$} [$inst getName] -> cluster] } {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if { [$iterm isInputSignal] && [[$sink getMaster] isSequential] && ![string match ICG* [[$sink getMaster] getName]] } {
      dict set members [$sink getName] [list $sink $cluster]
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || ![string match disp_* [$bterm getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set cluster [nearest_cluster $clusters [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [$pin yMin]]
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [[$driver getMaster] isSequential] } {
      dict set members [$driver getName] [list $driver $cluster]
    }
  }
}

# FIXED CELLS
# Taps and other fixed cells in the spine keep their sites.
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    lappend fixed [$inst getBBox]
  }
}

proc overlaps_fixed { fixed x_min y_min x_max y_max } {
  foreach box $fixed {
    if { [$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min } {
      return 1
    }
  }
  return 0
}

# PLACEMENT
# Rows fill from the spine's edge inwards, inside a window of
# VRS_PORT_REGISTER_WIDTH centred on the cluster's channel, with a gap of two
# sites between cells for their pins' wiring.
set window [expr { round($::env(VRS_PORT_REGISTER_WIDTH) * $dbu) }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top } {
    lappend rows $row
  }
}
for { set cluster 0 } { $cluster < 4 } { incr cluster } {
  lassign [lindex $clusters $cluster] centre north
  set cells {}
  dict for {name member} $members {
    if { [lindex $member 1] == $cluster } {
      lappend cells [lindex $member 0]
    }
  }
  set ordered [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $rows]
  if { $north } {
    set ordered [lreverse $ordered]
  }
  set placed 0
  foreach row $ordered {
    if { $placed == [llength $cells] } {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x_start [expr { max([$box xMin], $centre - $window / 2) }]
    set x_start [expr { [$box xMin] + (($x_start - [$box xMin] + $site - 1) / $site) * $site }]
    set x_end [expr { min([$box xMax], $centre + $window / 2) }]
    set x $x_start
    while { $placed < [llength $cells] } {
      set inst [lindex $cells $placed]
      set width [[$inst getMaster] getWidth]
      if { $x + $width > $x_end } {
        break
      }
      if { [overlaps_fixed $fixed $x [$box yMin] [expr { $x + $width }] [$box yMax]] } {
        incr x $site
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr placed
      incr x [expr { $width + 2 * $site }]
    }
  }
  if { $placed < [llength $cells] } {
    utl::error FLW 1063 "Cluster $cluster: placed $placed of [llength $cells] port registers in the window."
  }
  utl::info FLW 1064 [format "Cluster %d: %d port registers at the %s edge of the spine, x %.1f um." $cluster $placed \
    [expr { $north ? "north" : "south" }] [expr { double($centre) / $dbu }]]
}
