proc standard_cells { block } {
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create count 0 area 0.0 macro_area 0.0 L 0 R 0 SL 0 unknown {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    # Taps, fill and decap do not count.
    if { [$master isBlock] } {
      dict set cells macro_area [expr { [dict get $cells macro_area] + $area }]
    } elseif { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match DECAP* [$master getName]] } {
      dict incr cells count
      dict set cells area [expr { [dict get $cells area] + $area }]
      if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
        dict incr cells $vt
      } else {
        dict lappend cells unknown [$master getName]
      }
    }
  }
  return $cells
}
