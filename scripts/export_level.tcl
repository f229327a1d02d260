source [file join [file dirname [info script]] asap7_libraries.tcl]
foreach library [asap7_libraries SS] {
  read_liberty $library
}
read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]

# NETLIST
# Taps, fill and decap have no signal pin and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr { [$term getSigType] in {POWER GROUND} ? [continue] : $term } }]
    if { ![llength $signals] } {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(LEVELS_NETLIST)]
write_verilog -remove_cells $physical $::env(LEVELS_NETLIST)

# ESTIMATED PARASITICS
# For development before routing. The wire RC has no corner, so one file
# serves both corners.
source $::env(LAYER_PARASITICS_FILE)
file mkdir [file dirname $::env(LEVELS_SPEF)]
estimate_parasitics -placement -spef_file $::env(LEVELS_SPEF)
puts "Wrote [$block getName] from $::env(LEVELS_ODB) as $::env(LEVELS_NETLIST) with placement estimates in $::env(LEVELS_SPEF)."
