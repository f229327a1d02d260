read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESERVED BAND
# The top routes on M6 over the spine-facing band that the slice keeps free.
# The band's depth is read from the slice's own M6 blockage.
set band_top ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M6" } {
    set band_top [$box yMax]
  }
}
if { $band_top == "" } {
  utl::error FLW 982 "The slice has no M6 blockage to keep free in its abstract."
}
set band_top_um [format %.3f [expr { double($band_top) / $dbu }]]

# ABSTRACT
# Every layer that the slice uses is covered whole, since the slice is not
# routed yet and its wires may go anywhere below M7. The M6 cover is then cut
# back to the rows behind the band.
set full_view $::env(VIEW_FILE).full
write_abstract_lef -bloat_occupied_layers $full_view
set file [open $full_view]
set text [read $file]
close $file
file delete $full_view

set obstruction_start [string first "\n  OBS\n" $text]
if { $obstruction_start < 0 } {
  utl::error FLW 983 "The abstract has no obstruction section."
}
set pins [string range $text 0 [expr { $obstruction_start - 1 }]]
set obstructions [string range $text $obstruction_start end]
set cover {(LAYER M6 ;\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)}
if { ![regexp $cover $obstructions -> prefix x0 y0 x1 y1] } {
  utl::error FLW 984 "The abstract has no M6 cover to cut back."
}
regsub $cover $obstructions "\\1$x0 $band_top_um $x1 $y1" obstructions

set file [open $::env(VIEW_FILE) w]
puts -nonewline $file $pins$obstructions
close $file
utl::info FLW 985 "Wrote the abstract of [$block getName] with M6 free below y $band_top_um um."
