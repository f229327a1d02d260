# M6 RESERVATION
# The top routes across every slice on M6 over its spine-facing third, so the
# slice keeps off M6 there. Power reaches that band over M5 alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set band_top [expr { [$die yMin] + [$die dy] / 3 }]
set layer [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $band_top
utl::info FLW 951 [format "M6 blockage over y 0 to %.3f um." [expr { double($band_top) / [$block getDbUnitsPerMicron] }]]
