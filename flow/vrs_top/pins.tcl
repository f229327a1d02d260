set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_bits { block name } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name == $name } {
      lappend bits [list 0 $bterm_name]
    } elseif { [regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base bit] && $base == $name } {
      lappend bits [list $bit $bterm_name]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 1031 "No port $name on [$block getName]."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Bits first to last of each field of one cluster or channel, for fields that
# are packed with cluster or channel 0 in the low bits.
proc lane_bits { block names lane lanes } {
  set bits {}
  foreach name $names {
    set all [port_bits $block $name]
    set width [expr { [llength $all] / $lanes }]
    lappend bits {*}[lrange $all [expr { $lane * $width }] [expr { ($lane + 1) * $width - 1 }]]
  }
  return $bits
}

# Tracks of a layer between two coordinates, clear of the power straps on it.
# A pin under a strap could not leave the edge on its own layer.
proc free_tracks { block layer_name low high } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr { [$layer getDirection] == "VERTICAL" }]
  set tracks [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  set clearance [$layer getPitch]
  set straps {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $layer } {
          lappend straps [expr { $vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]] }]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    set clear 1
    foreach strap $straps {
      if { $track > [lindex $strap 0] - $clearance && $track < [lindex $strap 1] + $clearance } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $track
    }
  }
  return $free
}

# Pins spread evenly over the free tracks of one edge between two coordinates,
# in order from low to high, at most one on every second track.
proc spread_pins { block names edge layer_name low high } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [free_tracks $block $layer_name $low $high]
  set count [llength $names]
  if { [llength $tracks] < 2 * $count } {
    utl::error FLW 1032 "Only [llength $tracks] free $layer_name tracks on the $edge edge for $count pins."
  }
  set length 0.32
  set width [expr { double([$layer getWidth]) / $dbu }]
  set step [expr { double([llength $tracks]) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    set track [expr { double([lindex $tracks [expr { int(($i + 0.5) * $step) }]]) / $dbu }]
    switch $edge {
      west { set location [list [expr { $length / 2 }] $track] }
      east { set location [list [expr { double([$die xMax]) / $dbu - $length / 2 }] $track] }
      north { set location [list $track [expr { double([$die yMax]) / $dbu - $length / 2 }]] }
      south { set location [list $track [expr { $length / 2 }]] }
    }
    set size [expr { $edge in {west east} ? [list $length $width] : [list $width $length] }]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -pin_size $size
  }
}

# SLICE GEOMETRY
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vrs_slice" && [regexp {([0-9]+)$} [$inst getName] -> stream] } {
    dict set slices $stream [$inst getBBox]
  }
}
set spine_bottom [[dict get $slices 4] yMax]
set spine_top [[dict get $slices 0] yMin]
set centreline [expr { ($spine_bottom + $spine_top) / 2 }]
set reservation ""
foreach box [[[ord::get_db] findMaster vrs_slice] getObstructions] {
  if { [[$box getTechLayer] getName] == "M6" } {
    set reservation [$box yMin]
  }
}
if { $reservation == "" } {
  utl::error FLW 1035 "The slice abstract has no M6 cover to measure the reservation from."
}

# WEST EDGE
# Fetch and AHB-Lite enter here with the clocks, resets and test pins, on M6
# across the spine and both reserved bands, where M6 runs free to the east.
# From north to south: AHB-Lite with its clock and reset, the fetch port, then
# reset and test. clk is the middle pin of the edge, so it enters on the spine
# centreline.
set north_of_clock [concat \
  [port_bits $block hclk] [port_bits $block hresetn] \
  [port_bits $block ahb_hsel] [port_bits $block ahb_htrans] [port_bits $block ahb_hwrite] \
  [port_bits $block ahb_hsize] [port_bits $block ahb_haddr] [port_bits $block ahb_hwdata] \
  [port_bits $block ahb_hready] [port_bits $block ahb_hreadyout] [port_bits $block ahb_hresp] \
  [port_bits $block ahb_hrdata] \
  [port_bits $block fetch_ready] [port_bits $block fetch_valid] [port_bits $block fetch_first] \
  [port_bits $block fetch_last] [port_bits $block fetch_stream] [port_bits $block fetch_survive] \
  [port_bits $block fetch_instance] [port_bits $block fetch_index]]
set south_of_clock [concat \
  [port_bits $block rst_n] [port_bits $block scan_en] [port_bits $block test_mode] \
  [port_bits $block scan_in] [port_bits $block scan_out]]

# The fetch index bits are split around the clock so that the two sides hold
# the same count.
set move [expr { ([llength $north_of_clock] - [llength $south_of_clock]) / 2 }]
set south_of_clock [concat [lrange $north_of_clock end-[expr { $move - 1 }] end] $south_of_clock]
set north_of_clock [lrange $north_of_clock 0 end-$move]
# spread_pins fills from south to north, so the north group is reversed.
set west_order [concat [lreverse $south_of_clock] [port_bits $block clk] [lreverse $north_of_clock]]
set half [expr { $centreline - $spine_bottom + $reservation - round(1.0 * $dbu) }]
spread_pins $block $west_order west M6 [expr { $centreline - $half }] [expr { $centreline + $half }]

# EAST EDGE
# Primitives leave here, channels 0 to 3 of the north row above channels 4 to
# 7 of the south row.
set east_order {}
for { set channel 7 } { $channel >= 0 } { incr channel -1 } {
  lappend east_order {*}[lane_bits $block {prim_credit prim_valid prim_last prim_null prim_slot} $channel 8]
}
spread_pins $block $east_order east M6 [expr { $centreline - $half }] [expr { $centreline + $half }]

# CLUSTER EDGES
# Clusters 0 and 1 sit on the north edge at the mouths of the channels between
# slices 0 and 1 and between slices 2 and 3, clusters 2 and 3 on the south
# edge between slices 4 and 5 and between slices 6 and 7. Their pins run on M7
# over the channel and the slice edges beside it.
set cluster_fields {disp_valid disp_ready disp_last disp_slice disp_block disp_lane disp_instance disp_index
  cmpl_valid cmpl_ready cmpl_slice cmpl_block}
set cluster_pins 0
foreach cluster {0 1 2 3} west_slice {0 2 4 6} edge {north north south south} {
  set east_slice [expr { $west_slice + 1 }]
  set mouth [expr { ([[dict get $slices $west_slice] xMax] + [[dict get $slices $east_slice] xMin]) / 2 }]
  set names [lane_bits $block $cluster_fields $cluster 4]
  set half_width [expr { round([llength $names] * 2 * 0.064 * 0.8 * $dbu) }]
  incr cluster_pins [llength $names]
  spread_pins $block $names $edge M7 [expr { $mouth - $half_width }] [expr { $mouth + $half_width }]
}

# CHECK
set placed 0
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
  if { [$bterm getFirstPinPlacementStatus] != "NONE" } {
    incr placed
  }
}
if { $placed != $ports } {
  utl::error FLW 1033 "Placed $placed of $ports signal ports."
}
utl::info FLW 1034 "Placed $placed pins: [llength $west_order] west, [llength $east_order] east, $cluster_pins at the clusters."
