# BAND DENSITY
# The spine-facing band has no M6 straps, so its cells draw their supply
# through the M5 straps from the rows behind it. The final revision's wider
# lookup logic put more cells there, and sign-off read 6.15 mV of drop at the
# band's east end, over the slice's share of 0.8% (5.6 mV). Global placement
# therefore fills the band only to VRS_BAND_DENSITY percent of the density it
# gives the rest of the core. The blockage is taken out again after global
# placement (after_global_place.tcl here), so that legalization and the later
# stages see none.
set block [ord::get_db_block]
set band_top ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M6" } {
    set band_top [$box yMax]
  }
}
if { $band_top == "" } {
  utl::error FLW 1231 "The slice has no M6 blockage that marks the band."
}

set core [$block getCoreArea]
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]
$band setMaxDensity $::env(VRS_BAND_DENSITY)
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 1232 [format "Band up to %.3f um placed at %s%% of the core's density." \
  [expr { double($band_top) / $dbu }] $::env(VRS_BAND_DENSITY)]
