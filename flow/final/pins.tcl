source [file join [file dirname [info script]] base_database.tcl]

# BLOCK PINS
# Every pin takes the layer, shapes and placement status of the base's pin of
# the same name. The slice's supply pins, cut from its M6 straps after the
# grid, are copied like the signal pins. Supply pins that the grid has already
# made (the top's M9 pins) are compared with the base's instead. A port that
# either revision lacks, or that changed direction, stops the flow.
set base [base_block]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set copied 0
set compared 0
foreach base_bterm [$base getBTerms] {
  set name [$base_bterm getName]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" && [$base_bterm getSigType] in {POWER GROUND} } {
    set net [$block findNet [[$base_bterm getNet] getName]]
    if { $net == "NULL" } {
      utl::error FLW 1221 "No supply net [[$base_bterm getNet] getName] for the pin $name."
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$base_bterm getIoType]
    $bterm setSigType [$base_bterm getSigType]
    if { [$base_bterm isSpecial] } {
      $bterm setSpecial
    }
  }
  if { $bterm == "NULL" } {
    utl::error FLW 1222 "Base pin $name is not a port of the final netlist."
  }
  if { [$bterm getIoType] ne [$base_bterm getIoType] } {
    utl::error FLW 1223 "Pin $name is [$bterm getIoType] here and [$base_bterm getIoType] in the base."
  }

  if { [llength [$bterm getBPins]] } {
    compare_with_base "Pin $name" [pin_shapes $bterm] [pin_shapes $base_bterm]
    incr compared
    continue
  }
  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus [$base_bpin getPlacementStatus]
    foreach box [$base_bpin getBoxes] {
      odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  incr copied
}

foreach bterm [$block getBTerms] {
  if { [$base findBTerm [$bterm getName]] == "NULL" } {
    utl::error FLW 1224 "Pin [$bterm getName] is not in the base database."
  }
}
utl::info FLW 1225 "Pins copied from the base: $copied, compared with it: $compared."

# GRID, BLOCKAGES AND ROWS
# The level's own scripts built these again from the outline and macros
# above: pdn.tcl the grid, the slice's reservation.tcl its M6 blockage and the
# top's spine.tcl its rows. They must come out exactly as in the base.
compare_with_base "Supply shapes" [supply_shapes $block] [supply_shapes $base]
compare_with_base "Blockages" [blockage_shapes $block] [blockage_shapes $base]
compare_with_base "Rows" [row_shapes $block] [row_shapes $base]
