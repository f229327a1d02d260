# BASE DATABASE
# The base revision's routed database is opened in a database of its own and
# only read. It must hold the same level as the flow.
proc base_block { } {
  if { [info exists ::base_block] } {
    return $::base_block
  }
  set path $::env(VRS_BASE_ODB)
  if { ![file readable $path] } {
    utl::error FLW 1201 "Cannot read the base database $path."
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set ::base_block [[$db getChip] getBlock]
  set block [ord::get_db_block]
  if { [$::base_block getName] ne [$block getName] } {
    utl::error FLW 1202 "$path holds [$::base_block getName], not [$block getName]."
  }
  if { [$::base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron] } {
    utl::error FLW 1203 "$path has other database units than the flow."
  }
  utl::info FLW 1204 "Floorplan read from $path."
  return $::base_block
}

# FLOORPLAN SHAPES
# Sorted descriptions of the shapes that the grid and blockage scripts build
# again, so that the final revision's result can be compared with the base's.
proc supply_shapes { block } {
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via == "NULL" } {
            set via [$box getTechVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc blockage_shapes { block } {
  set shapes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend shapes [list placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc row_shapes { block } {
  set shapes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend shapes [list [[$row getSite] getName] [$row getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc pin_shapes { bterm } {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Stops the flow when the final revision's shapes of one kind differ from the
# base's, naming the first shape that is missing and the first that is extra.
proc compare_with_base { kind final base } {
  set missing {}
  foreach shape $base {
    if { [lsearch -sorted -exact $final $shape] < 0 } {
      lappend missing $shape
    }
  }
  set extra {}
  foreach shape $final {
    if { [lsearch -sorted -exact $base $shape] < 0 } {
      lappend extra $shape
    }
  }
  if { [llength $missing] || [llength $extra] } {
    utl::error FLW 1205 "$kind differ from the base: [llength $missing] missing, [llength $extra] extra\
      (first missing {[lindex $missing 0]}, first extra {[lindex $extra 0]})."
  }
  utl::info FLW 1206 "$kind: [llength $final] shapes, as in the base."
}
