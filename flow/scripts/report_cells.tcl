source [file join [file dirname [info script]] cell_table.tcl]
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

set table [lindex [cell_table [ord::get_db_block]] 0]
puts $table
set report [open $::env(REPORTS_DIR)/cells_[file rootname $::env(STAGE_ODB)].txt w]
puts $report $table
close $report
