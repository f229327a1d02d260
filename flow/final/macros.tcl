source [file join [file dirname [info script]] base_database.tcl]

# MACRO PLACES
# Every macro takes the place, orientation and placement status of the base's
# instance of the same name and master size. A macro that either revision
# lacks stops the flow.
set base [base_block]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set base_inst [$base findInst $name]
  if { $base_inst == "NULL" } {
    utl::error FLW 1211 "Macro $name is not in the base database."
  }
  set base_master [$base_inst getMaster]
  if { [$base_master getName] ne [$master getName] || [$base_master getWidth] != [$master getWidth]
       || [$base_master getHeight] != [$master getHeight] } {
    utl::error FLW 1212 "Macro $name is a [$master getName] of another size or name than the base's."
  }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  set box [$inst getBBox]
  set base_box [$base_inst getBBox]
  foreach side {xMin yMin xMax yMax} {
    if { [$box $side] != [$base_box $side] } {
      utl::error FLW 1213 "Macro $name does not cover the base's box."
    }
  }
  lappend placed $name
  utl::info FLW 1214 [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

foreach base_inst [$base getInsts] {
  if { [[$base_inst getMaster] isBlock] && [$base_inst getName] ni $placed } {
    utl::error FLW 1215 "Base macro [$base_inst getName] is not in the final netlist."
  }
}
