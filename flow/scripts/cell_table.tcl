# CELL TABLE
proc dict_value { dictionary key default } {
  if { [dict exists $dictionary $key] } {
    return [dict get $dictionary $key]
  }
  return $default
}

# Counts and areas by master, with the groups that the plan tracks: scan
# flops, clock gates, macros, physical cells and the threshold voltage mix.
proc cell_table { block } {
  set dbu [$block getDbUnitsPerMicron]
  set count {}
  set area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr count [$master getName]
    dict set area [$master getName] [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }

  set lines [list [format "%-28s %7s %10s" master count area_um2]]
  set groups {}
  foreach name [lsort [dict keys $count]] {
    set n [dict get $count $name]
    set total [expr { $n * [dict get $area $name] }]
    lappend lines [format "%-28s %7d %10.2f" $name $n $total]
    set master [[ord::get_db] findMaster $name]
    if { [$master isBlock] } {
      set group macro
    } elseif { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
      set group physical
    } elseif { [string match SDF* $name] || [string match DFF* $name] } {
      set group flop
    } elseif { [string match ICG* $name] } {
      set group clock_gate
    } else {
      set group logic
    }
    dict update groups $group entry {
      dict incr entry count $n
      dict set entry area [expr { [dict_value $entry area 0.0] + $total }]
    }
    if { $group in {flop clock_gate logic} } {
      regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
      dict incr groups vt_$vt $n
    }
  }

  lappend lines ""
  set cells 0
  set cell_area 0.0
  foreach group {logic flop clock_gate physical macro} {
    if { ![dict exists $groups $group] } {
      continue
    }
    set n [dict get $groups $group count]
    set a [dict get $groups $group area]
    lappend lines [format "%-28s %7d %10.2f" "total $group" $n $a]
    if { $group in {logic flop clock_gate} } {
      incr cells $n
      set cell_area [expr { $cell_area + $a }]
    }
  }
  lappend lines [format "%-28s %7d %10.2f" "standard cells" $cells $cell_area]
  foreach vt {L R SL} label {LVT RVT SLVT} {
    set n [dict_value $groups vt_$vt 0]
    lappend lines [format "%-28s %7d %9.1f%%" $label $n [expr { 100.0 * $n / max(1, $cells) }]]
  }
  return [list [join $lines \n] $cells $cell_area [dict_value $groups vt_SL 0]]
}
