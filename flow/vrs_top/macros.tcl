# SLICE QUERY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "vrs_slice" && [regexp {([0-9]+)$} [$inst getName] -> stream] } {
    dict set slices $stream $inst
  } elseif { [$master isBlock] } {
    utl::error FLW 1011 "Macro [$inst getName] ([$master getName]) has no place in the top floorplan."
  }
}
if { [lsort -integer [dict keys $slices]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 1012 "Expected slices 0 to 7, found [lsort [dict keys $slices]]."
}

# SLICE ROWS
# Slice k serves stream k. Slices 0 to 3 form the north row from west to east,
# placed R0 so that their pin edge faces south onto the spine. Slices 4 to 7
# form the south row, placed MX so that their pin edge faces north.
# place_macro puts each slice's M5 pins on the top's M5 tracks.
set core [$block getCoreArea]
set channel [expr { round(6.0 * $dbu) }]
foreach stream [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $stream]
  set master [$inst getMaster]
  set column [expr { $stream % 4 }]
  set x [expr { [$core xMin] + $column * ([$master getWidth] + $channel) }]
  if { $stream < 4 } {
    set orientation R0
    set y [expr { [$core yMax] - [$master getHeight] }]
  } else {
    set orientation MX
    set y [$core yMin]
  }
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set box [$inst getBBox]
  utl::info FLW 1013 [format "%s (stream %d) %s at %.3f %.3f" [$inst getName] $stream $orientation \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
