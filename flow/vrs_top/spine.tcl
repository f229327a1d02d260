# SPINE ROWS
# The top's own cells go in the spine alone. Rows beside and between the
# slices are removed, since the channels carry wires only and rows there would
# be too narrow for taps.
set block [ord::get_db_block]
set spine_bottom [[$block getCoreArea] yMin]
set spine_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "vrs_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
  } else {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  }
}

set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top } {
    incr kept
  } else {
    odb::dbRow_destroy $row
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 1021 [format "Spine rows: %d, from y %.3f to %.3f um." $kept \
  [expr { double($spine_bottom) / $dbu }] [expr { double($spine_top) / $dbu }]]
