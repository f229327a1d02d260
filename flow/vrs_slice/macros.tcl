# MACRO QUERY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index_queue {}
set tag_banks {}
set primitive_queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master == "fakeregfile_64x64" } {
    lappend index_queue $inst
  } elseif { $master == "fakeregfile_128x64" && [regexp {bank[^0-9]*([0-9]+)} $name -> bank] } {
    lappend tag_banks [list $bank $inst]
  } elseif { $master == "fakeregfile_128x64" && [string match *prim* $name] } {
    lappend primitive_queue $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 941 "Macro $name ($master) has no place in the slice floorplan."
  }
}
set tag_banks [lmap bank [lsort -integer -index 0 $tag_banks] { lindex $bank 1 }]
if { [llength $index_queue] != 1 || [llength $tag_banks] != 4 || [llength $primitive_queue] != 1 } {
  utl::error FLW 942 "Expected one index queue, four tag banks and one primitive queue."
}

# MACRO ROW
# The macros stand upright along the north edge, flush with the core. Their
# pins are on the west edge in R0, so MY turns them east. Each pair faces a
# shared channel and pairs meet back to back: index queue and bank 0, banks 1
# and 2, bank 3 and the primitive queue.
set row [concat $index_queue $tag_banks $primitive_queue]
set orientations {MY R0 MY R0 MY R0}
set core [$block getCoreArea]
set macro_width 0
foreach inst $row {
  incr macro_width [[$inst getMaster] getWidth]
}
set channel [expr { ([$core dx] - $macro_width) / 3 }]
if { $channel < 14 * $dbu } {
  utl::error FLW 943 "Macro channels of [expr { double($channel) / $dbu }] um are below 14 um."
}

# place_macro puts the pins on the M4 tracks, which may lift a macro past the
# core edge. It is then lowered by one track pitch at a time.
set pitch [expr { round(0.048 * $dbu) }]
set x [$core xMin]
foreach inst $row orientation $orientations {
  set y [expr { [$core yMax] - [[$inst getMaster] getHeight] }]
  while 1 {
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    if { [[$inst getBBox] yMax] <= [$core yMax] } {
      break
    }
    incr y -$pitch
    $inst setPlacementStatus UNPLACED
  }
  set box [$inst getBBox]
  utl::info FLW 944 [format "%s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
  set x [$box xMax]
  if { $orientation == "MY" } {
    incr x $channel
  }
}
