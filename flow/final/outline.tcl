source [file join [file dirname [info script]] base_database.tcl]

# NETLIST
# The level's own outline script swaps the scan flops and, at the top, joins
# the slice chains. The outline that it sizes from the final netlist is then
# replaced by the base's.
source $::env(VRS_OUTLINE_TCL)

# OUTLINE
set base [base_block]
set dbu [$base getDbUnitsPerMicron]
set die [$base getDieArea]
set core [$base getCoreArea]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr { double($value) / $dbu }
}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr { double($value) / $dbu }
}]]
utl::info FLW 1207 "Base outline: die $::env(DIE_AREA), core $::env(CORE_AREA) um."
