source $::env(VRS_FLOW)/scripts/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLICE CHAINS
# The RTL ties every top scan output low. Each slice's four chains end on the
# top outputs of its stream, bits 4k to 4k+3.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vrs_slice" } {
    lappend slices $inst
  }
}
foreach slice $slices {
  regexp {([0-9]+)$} [$slice getName] -> stream
  for { set chain 0 } { $chain < 4 } { incr chain } {
    set net [[$slice findITerm "scan_out\[$chain\]"] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
      [$slice findITerm "scan_out\[$chain\]"] connect $net
    }
    set port [$block findBTerm "scan_out\[[expr { 4 * $stream + $chain }]\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $net
    if { $tie != "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
}
utl::info FLW 1001 "Slice chains joined to the top scan outputs: [expr { 4 * [llength $slices] }]."

# MEASURED AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}

# SLICE OUTLINE AND RESERVATION
# The reservation is the depth of the band that the slice abstract leaves free
# on M6 at its pin edge.
set slice_master [$db findMaster vrs_slice]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]
set reservation ""
foreach box [$slice_master getObstructions] {
  if { [[$box getTechLayer] getName] == "M6" } {
    set reservation [expr { [$box yMin] / double($dbu) }]
  }
}
if { $reservation == "" } {
  utl::error FLW 1002 "The slice abstract has no M6 cover to measure the reservation from."
}

# SPINE
# The spine carries about 949 wires across its worst cut, at the middle of the
# die, on M4 and M6 (the specification's Floorplan, Spine). Two fifths of the
# tracks of the spine and of both reserved bands are counted for them. The
# plan's two thirds gave a 15.12 um spine whose global route overflowed by
# about 100 horizontal tracks just east of the centre. Half gave 28.08 um,
# which routed after placement but overflowed by 228 edges on M2, M4 and M6
# in the middle third once the clock tree and 7,000 hold buffers stood there.
# The spine must also hold the top's own cells at half density.
set cut_wires 949
set through_share 0.4
set tech [ord::get_db_tech]
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set tracks_per_um [expr { $tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitch]) }]
}
set reserved_tracks [expr { 2 * $reservation * $dbu / double([[$tech findLayer M6] getPitch]) }]
set routing_height [expr { ($cut_wires / $through_share - $reserved_tracks) / $tracks_per_um }]

# The edge channel is 4.05 um rather than 4, so that the core starts on both
# the site and the row grid. place_macro may move a slice east by up to one M5
# pitch to put its pins on track, which the core width allows for.
set edge 4.05
set channel 6.0
set site_width 0.054
set row_height 0.270
set m5_pitch [expr { double([[$tech findLayer M5] getPitch]) / $dbu }]
set core_width [expr { ceil((4 * $slice_width + 3 * $channel + $m5_pitch) / $site_width) * $site_width }]
set utilization 0.50
set placement_height [expr { $cell_area * $::env(VRS_ROUTED_GROWTH) / $utilization / $core_width }]

set spine_rows [expr { 2 * int(ceil(max($routing_height, $placement_height) / (2 * $row_height))) }]
set spine_height [expr { $spine_rows * $row_height }]

# OUTLINE
# Two rows of four slices flank the spine, with 6 um channels between slices
# and 4 um to the die edge. The core is the die less the edge channel.
set core_height [expr { 2 * $slice_height + $spine_height }]
set die_width [expr { $core_width + 2 * $edge }]
set die_height [expr { $core_height + 2 * $edge }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge $edge \
  [expr { $edge + $core_width }] [expr { $edge + $core_height }]]

utl::info FLW 1003 [format "Spine %.2f um (%d rows): routing needs %.2f um with %.2f um reserved in each band, placement %.2f um for %.1f um2 of cells." \
  $spine_height $spine_rows $routing_height $reservation $placement_height $cell_area]
utl::info FLW 1004 [format "Die %.3f x %.3f um from slices of %.3f x %.3f um." \
  $die_width $die_height $slice_width $slice_height]
