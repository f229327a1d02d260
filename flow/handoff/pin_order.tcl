read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN SHAPES
# A signal pin is on the one edge that its shape touches. Supply pins lie on
# straps inside the outline or across it, so they are listed as area pins, row
# by row from the south-west corner.
set shapes {}
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      set edges {}
      if { [$box xMin] <= [$die xMin] } {
        lappend edges west
      }
      if { [$box xMax] >= [$die xMax] } {
        lappend edges east
      }
      if { [$box yMin] <= [$die yMin] } {
        lappend edges south
      }
      if { [$box yMax] >= [$die yMax] } {
        lappend edges north
      }
      set edge [expr { [llength $edges] == 1 ? [lindex $edges 0] : "area" }]
      switch $edge {
        west - east { set position $y }
        north - south { set position $x }
        default { set position [expr { $y * [$die dx] + $x }] }
      }
      lappend shapes [list [$bterm getName] $direction $layer $edge $x $y $position]
    }
  }
}
if { [llength $shapes] == 0 } {
  utl::error FLW 1101 "[$block getName] has no placed pin shapes."
}

# ORDER ALONG EACH EDGE
# West and east edges count from south to north, north and south edges from
# west to east.
set rows {}
foreach edge {west north east south area} {
  set index 0
  foreach shape [lsort -real -index 6 [lsort -dictionary -index 0 $shapes]] {
    lassign $shape name direction layer shape_edge x y
    if { $shape_edge != $edge } {
      continue
    }
    incr index
    lappend rows [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" $name $direction $layer $edge \
      [expr { $x / $dbu }] [expr { $y / $dbu }] $index]
  }
}

set file [open $::env(PIN_ORDER_FILE) w]
puts $file "pin\tdirection\tlayer\tedge\tx_um\ty_um\torder"
puts $file [join $rows \n]
close $file
utl::info FLW 1102 "Wrote [llength $rows] pin shapes of [$block getName] to $::env(PIN_ORDER_FILE)."
