# SUPPLY VIA CLEARANCE
# The SE pin of a scan flop is an M2 bar beside the cell's VSS rail. Where a
# spine strap's via stack lands on that rail, a via from the bar up to M3
# under the stack comes too close to the stack's M3 landing. The final top's
# ECO reroute ended with one such marker (sign-off runs 2 and 3), and a reroute
# of that net alone found no access point for another of its pins. Here the
# router's checker lists the spacing markers between a supply net and one
# signal net. Its corner and end-of-line markers, which the router itself
# does not report, are left alone. For each spacing marker, the signal net's via next to the marker moves along the pin's bar
# to the nearest M3 track where the checker finds the area clean, and the M3
# riser and the M2 feed of that via move with it. Where a via from above
# lands on the riser, the riser's lower part stays to carry it. Every other
# wire stays.
set repair_script [info script]

proc read_markers { file } {
  set markers {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $type [string trim $sources] $x1 $y1 $x2 $y2 $layer]
  }
  if { [regexp -all {violation type:} $text] != [llength $markers] } {
    utl::error FLW 1072 "Cannot read every marker of $file."
  }
  return $markers
}

# Decoded wire: a list of paths {layer type items}, each item {P x y},
# {E x y ext}, {V via} or {R dx1 dy1 dx2 dy2}. The decoder gives no access to
# a patch's size, so patches are read from the wire's own data.
proc wire_paths { wire } {
  set patches {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend patches [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
        [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $opcode == $odb::dbWireDecoder_PATH } {
      if { [llength $path] } {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] {}]
    } elseif { $opcode == $odb::dbWireDecoder_POINT } {
      lset path 2 end+1 [list P {*}[$decoder getPoint]]
    } elseif { $opcode == $odb::dbWireDecoder_POINT_EXT } {
      lset path 2 end+1 [list E {*}[$decoder getPoint_ext]]
    } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      lset path 2 end+1 [list V [$decoder getTechVia]]
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      lset path 2 end+1 [list R {*}[lindex $patches 0]]
      set patches [lrange $patches 1 end]
    } else {
      utl::error FLW 1073 "The wire of [[$wire getNet] getName] holds opcode $opcode, which the repair cannot keep."
    }
  }
  if { [llength $path] } {
    lappend paths $path
  }
  return $paths
}

proc write_paths { net paths } {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer type items
    $encoder newPath $layer $type
    foreach item $items {
      switch [lindex $item 0] {
        P { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        E { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        V { $encoder addTechVia [lindex $item 1] }
        R { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# A path of two points on one layer, as {x1 y1 x2 y2}, or nothing.
proc segment { path } {
  lassign $path layer type items
  if { [llength $items] != 2 || [lindex $items 0 0] ne "P" || [lindex $items 1 0] ne "P" } {
    return {}
  }
  return [list {*}[lrange [lindex $items 0] 1 2] {*}[lrange [lindex $items 1] 1 2]]
}

# A path that is only a via, as {x y via}, or nothing.
proc via_item { path } {
  lassign $path layer type items
  if { [llength $items] != 2 || [lindex $items 0 0] ne "P" || [lindex $items 1 0] ne "V" } {
    return {}
  }
  return [list {*}[lrange [lindex $items 0] 1 2] [lindex $items 1 1]]
}

proc touches { path x y } {
  foreach item [lindex $path 2] {
    if { [lindex $item 0] in {P E} && [lindex $item 1] == $x && [lindex $item 2] == $y } {
      return 1
    }
  }
  return 0
}

# The via to the upper layer on a pin's shape next to a marker, the riser
# from it, the via at the riser's foot and the feed on the lower layer that
# leaves that via. A via from the layer above that lands on the riser, the
# straight wire that ends on it and a patch on the riser are joints. Any
# other path that touches them stops the repair, since moving the riser
# would leave it open.
proc via_branch { net layer marker_x marker_y tolerance } {
  set paths [wire_paths [$net getWire]]
  set via_path -1
  set index 0
  foreach path $paths {
    set via [via_item $path]
    if { [llength $via] && [[[lindex $via 2] getTopLayer] getName] eq $layer
         && abs([lindex $via 0] - $marker_x) <= $tolerance && abs([lindex $via 1] - $marker_y) <= $tolerance } {
      if { $via_path >= 0 } {
        utl::error FLW 1075 "[$net getName] has two vias at the marker at ($marker_x, $marker_y)."
      }
      set via_path $index
    }
    incr index
  }
  if { $via_path < 0 } {
    utl::error FLW 1076 "[$net getName] has no via to $layer at the marker at ($marker_x, $marker_y)."
  }
  lassign [via_item [lindex $paths $via_path]] pin_x pin_y via
  set bottom [[$via getBottomLayer] getName]
  set bar {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      if { [$shape_layer getName] eq $bottom && [$rect xMin] <= $pin_x && $pin_x <= [$rect xMax]
           && [$rect yMin] <= $pin_y && $pin_y <= [$rect yMax] } {
        set bar [list $iterm [$rect xMin] [$rect xMax]]
      }
    }
  }
  if { ![llength $bar] } {
    utl::error FLW 1077 "The via of [$net getName] at ($pin_x, $pin_y) does not stand on a pin."
  }

  set riser -1
  set index 0
  foreach path $paths {
    set line [segment $path]
    if { [llength $line] && [[lindex $path 0] getName] eq $layer } {
      lassign $line ax ay bx by
      if { $ax == $pin_x && $bx == $pin_x && ($ay == $pin_y || $by == $pin_y) } {
        set riser $index
        set foot_y [expr { $ay == $pin_y ? $by : $ay }]
      }
    }
    incr index
  }
  if { $riser < 0 } {
    utl::error FLW 1078 "The via of [$net getName] at ($pin_x, $pin_y) has no riser on $layer."
  }
  set feed_via -1
  set feed -1
  set index 0
  foreach path $paths {
    set line [segment $path]
    set other [via_item $path]
    if { [llength $other] && [lindex $other 0] == $pin_x && [lindex $other 1] == $foot_y } {
      set feed_via $index
    } elseif { [llength $line] && [[lindex $path 0] getName] eq $bottom } {
      lassign $line ax ay bx by
      if { $ay == $foot_y && $by == $foot_y && ($ax == $pin_x || $bx == $pin_x) } {
        set feed $index
        set feed_end [expr { $ax == $pin_x ? $bx : $ax }]
      }
    }
    incr index
  }
  if { $feed_via < 0 || $feed < 0 } {
    utl::error FLW 1079 "The riser of [$net getName] at ($pin_x, $pin_y) ends in no via and feed on $bottom."
  }
  # JOINTS ON THE RISER
  set low_y [expr { min($pin_y, $foot_y) }]
  set high_y [expr { max($pin_y, $foot_y) }]
  set joint_vias {}
  set index 0
  foreach path $paths {
    set other [via_item $path]
    if { [llength $other] && [lindex $other 0] == $pin_x && $low_y < [lindex $other 1] && [lindex $other 1] < $high_y
         && [[[lindex $other 2] getBottomLayer] getName] eq $layer } {
      dict set joint_vias $index [list [lindex $other 1] [[[lindex $other 2] getTopLayer] getName]]
    }
    incr index
  }
  set joint_wires {}
  set joint_patches {}
  set index 0
  foreach path $paths {
    if { $index in [list $via_path $riser $feed_via $feed] || [dict exists $joint_vias $index] } {
      incr index
      continue
    }
    set on_riser 0
    foreach item [lindex $path 2] {
      if { [lindex $item 0] in {P E} && [lindex $item 1] == $pin_x && $low_y <= [lindex $item 2] && [lindex $item 2] <= $high_y } {
        set on_riser 1
      }
    }
    if { !$on_riser } {
      incr index
      continue
    }
    set line [segment $path]
    set joined 0
    set items [lindex $path 2]
    if { [[lindex $path 0] getName] eq $layer && [llength $items] == 2 && [lindex $items 0 0] eq "P" && [lindex $items 1 0] eq "R" } {
      dict set joint_patches $index [lindex $items 0 2]
      set joined 1
    }
    dict for {joint joint_data} $joint_vias {
      lassign $joint_data joint_y joint_layer
      if { [llength $line] && [[lindex $path 0] getName] eq $joint_layer } {
        lassign $line ax ay bx by
        if { $ay == $joint_y && $by == $joint_y && ($ax == $pin_x) != ($bx == $pin_x) } {
          dict set joint_wires $index [list $joint_y [expr { $ax == $pin_x ? $bx : $ax }]]
          set joined 1
        }
      }
    }
    if { !$joined } {
      utl::error FLW 1080 "Another path of [$net getName] joins the via or riser at ($pin_x, $pin_y), which the repair does not move."
    }
    incr index
  }
  return [dict create paths $paths via_path $via_path riser $riser feed_via $feed_via feed $feed pin_x $pin_x \
    pin_y $pin_y foot_y $foot_y feed_end $feed_end via $via iterm [lindex $bar 0] bar_x1 [lindex $bar 1] \
    bar_x2 [lindex $bar 2] joint_vias $joint_vias joint_wires $joint_wires joint_patches $joint_patches]
}

# Where joints land on the riser, the riser's part from its foot to the
# highest joint stays with the joints, the feed via and the feed. The moved
# via gets a riser, a feed via and a feed of its own to the old feed, which
# ends at a point of the old wire so that extraction joins them.
proc moved_paths { branch x } {
  dict with branch {
    set trial $paths
    lset trial $via_path 2 [list [list P $x $pin_y] [list V $via]]
    if { ![dict size $joint_vias] } {
      lset trial $riser 2 [list [list P $x $foot_y] [list P $x $pin_y]]
      lset trial $feed_via 2 [list [list P $x $foot_y] [lindex $paths $feed_via 2 1]]
      lset trial $feed 2 [list [list P $x $foot_y] [list P $feed_end $foot_y]]
      dict for {joint joint_y} $joint_patches {
        lset trial $joint 2 [list [list P $x $joint_y] [lindex $paths $joint 2 1]]
      }
    } else {
      set stub_y $foot_y
      dict for {joint joint_data} $joint_vias {
        set joint_y [lindex $joint_data 0]
        if { abs($joint_y - $foot_y) > abs($stub_y - $foot_y) } {
          set stub_y $joint_y
        }
      }
      dict for {joint joint_y} $joint_patches {
        if { abs($joint_y - $foot_y) > abs($stub_y - $foot_y) } {
          utl::error FLW 1234 "A patch at ($pin_x, $joint_y) lies above the joints on its riser."
        }
      }
      lset trial $riser 2 [list [list P $pin_x $foot_y] [list P $pin_x $stub_y]]
      set near_x [expr { abs($feed_end - $x) < abs($pin_x - $x) ? $feed_end : $pin_x }]
      lappend trial [list [lindex $paths $feed 0] [lindex $paths $feed 1] [list [list P $x $foot_y] [list P $near_x $foot_y]]]
      lappend trial [list [lindex $paths $riser 0] [lindex $paths $riser 1] [list [list P $x $foot_y] [list P $x $pin_y]]]
      lappend trial [list [lindex $paths $feed_via 0] [lindex $paths $feed_via 1] \
        [list [list P $x $foot_y] [lindex $paths $feed_via 2 1]]]
    }
  }
  return $trial
}

# TRIAL
# The checker keeps the wires that it read first in a session, so each trial
# position is checked by this script in a session of its own, on the routed
# database on disk. Threshold swaps leave its geometry as it is here.
if { [info exists ::env(VRS_REPAIR_TRIAL)] } {
  lassign $::env(VRS_REPAIR_TRIAL) database net_name layer marker_x marker_y tolerance x box report
  read_db $database
  set net [[ord::get_db_block] findNet $net_name]
  write_paths $net [moved_paths [via_branch $net $layer $marker_x $marker_y $tolerance] $x]
  drt::check_drc -box $box -output_file $report
  exit
}

# SUPPLY MARKERS
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
drt::check_drc -output_file $::env(OBJECTS_DIR)/route_repair_die.rpt
set supply_markers {}
foreach marker [read_markers $::env(OBJECTS_DIR)/route_repair_die.rpt] {
  if { [lindex $marker 0] ne "Metal Spacing" } {
    continue
  }
  set nets {}
  foreach source [regexp -all -inline {\S+} [lindex $marker 1]] {
    if { ![regexp {^net:(.+)$} $source -> name] } {
      set nets {}
      break
    }
    lappend nets [$block findNet $name]
  }
  set supplies {}
  set signals {}
  foreach net $nets {
    if { [$net getSigType] in {POWER GROUND} } {
      lappend supplies $net
    } else {
      lappend signals $net
    }
  }
  if { [llength $supplies] == 1 && [llength $signals] == 1 } {
    lappend supply_markers [list [lindex $signals 0] [lindex $supplies 0] {*}$marker]
  }
}
utl::info FLW 1074 "Supply via clearance: [llength $supply_markers] spacing markers between a supply and a signal net."

# VIA MOVES
# Tracks along the pin's shape, nearest first, leaving out those under the
# supply's shapes on the marker's layer beside the via or the riser's foot.
set tolerance [expr { $units / 10 }]
set moved 0
foreach marker $supply_markers {
  lassign $marker net supply type sources x1 y1 x2 y2 layer
  set marker_x [expr { round(($x1 + $x2) / 2.0 * $units) }]
  set marker_y [expr { round(($y1 + $y2) / 2.0 * $units) }]
  set branch [via_branch $net $layer $marker_x $marker_y $tolerance]
  dict with branch {}
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]

  set shadows {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set via_layers [list [[$box getTechLayer] getName]]
      }
      if { $layer ni $via_layers || [$box xMax] < $bar_x1 - $pitch || [$box xMin] > $bar_x2 + $pitch } {
        continue
      }
      foreach y [list $pin_y $foot_y] {
        if { [$box yMin] <= $y + 2 * $pitch && [$box yMax] >= $y - 2 * $pitch } {
          lappend shadows [list [expr { [$box xMin] - $pitch }] [expr { [$box xMax] + $pitch }]]
        }
      }
    }
  }
  set candidates {}
  for { set x [expr { $pin_x - $pitch }] } { $x >= $bar_x1 + $pitch / 2 } { incr x -$pitch } {
    lappend candidates $x
  }
  for { set x [expr { $pin_x + $pitch }] } { $x <= $bar_x2 - $pitch / 2 } { incr x $pitch } {
    lappend candidates $x
  }
  set open {}
  foreach x $candidates {
    set shaded 0
    foreach shadow $shadows {
      if { [lindex $shadow 0] <= $x && $x <= [lindex $shadow 1] } {
        set shaded 1
      }
    }
    if { !$shaded } {
      lappend open $x
    }
  }
  set open [lsort -command [list apply {{origin a b} { expr { abs($a - $origin) - abs($b - $origin) } }} $pin_x] $open]

  set box [list [expr { min($bar_x1, $feed_end) - $units }] [expr { min($pin_y, $foot_y) - $units }] \
    [expr { max($bar_x2, $feed_end) + $units }] [expr { max($pin_y, $foot_y) + $units }]]
  set report $::env(OBJECTS_DIR)/route_repair_box.rpt
  drt::check_drc -box $box -output_file $report
  set before [read_markers $report]
  if { [lsearch -exact -index 1 $before $sources] < 0 } {
    utl::error FLW 1081 "The checker no longer finds the marker of [$net getName] at ($x1, $y1) um."
  }
  set done 0
  foreach x $open {
    file delete $report
    exec env VRS_REPAIR_TRIAL=[list $::env(RESULTS_DIR)/5_route.odb [$net getName] $layer $marker_x $marker_y \
      $tolerance $x $box $report] $::env(OPENROAD_EXE) -no_init -threads 1 -exit $repair_script >@ stdout 2>@ stderr
    if { ![file exists $report] } {
      utl::error FLW 1085 "The trial of [$net getName] at x $x wrote no report."
    }
    set clean 1
    foreach marker [read_markers $report] {
      if { $marker ni $before || [lindex $marker 1] eq $sources } {
        set clean 0
      }
    }
    utl::info FLW 1086 [format "%s: via at x %.3f um, checker %s." [$net getName] [expr { double($x) / $units }] \
      [expr { $clean ? "clean" : "not clean" }]]
    if { $clean } {
      set done 1
      break
    }
  }
  if { !$done } {
    utl::error FLW 1082 "No track along the pin of [$net getName] clears the marker at ($x1, $y1) um."
  }
  write_paths $net [moved_paths $branch $x]
  incr moved
  utl::info FLW 1083 [format "%s: via on %s/%s moved from x %.3f to %.3f um, riser foot at y %.3f um." [$net getName] \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr { double($pin_x) / $units }] \
    [expr { double($x) / $units }] [expr { double($foot_y) / $units }]]
}
utl::info FLW 1084 "Supply via clearance: $moved vias moved."
