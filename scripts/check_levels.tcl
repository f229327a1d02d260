source [file join [file dirname [info script]] standard_cells.tcl]
set report [open $::env(LEVELS_REPORT) w]
set faults {}

proc note { text } {
  puts $text
  puts $::report $text
}

proc read_level { path name } {
  if { ![file readable $path] } {
    error "cannot read the $name database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if { [$block getName] ne $name } {
    error "$path holds [$block getName], not $name"
  }
  return $block
}

proc microns { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

# LEVELS
set slice [read_level $::env(LEVELS_SLICE_ODB) vrs_slice]
set top [read_level $::env(LEVELS_TOP_ODB) vrs_top]
set slice_insts [lmap inst [$top getInsts] { expr { [[$inst getMaster] getName] eq "vrs_slice" ? $inst : [continue] } }]
if { [llength $slice_insts] != 8 } {
  error "the top holds [llength $slice_insts] vrs_slice instances, not 8"
}

# UTILIZATION
# Standard-cell area over the core less the macros, which at the top are the
# slices. The target is a sizing figure for the partition on its routed
# database, so it is reported and not judged.
set target $::env(LEVELS_UTILIZATION_PCT)
foreach level {vrs_slice vrs_top} block [list $slice $top] path [list $::env(LEVELS_SLICE_ODB) $::env(LEVELS_TOP_ODB)] {
  set cells($level) [standard_cells $block]
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [microns $block [$core dx]] * [microns $block [$core dy]] }]
  set free_area [expr { $core_area - [dict get $cells($level) macro_area] }]
  if { [dict get $cells($level) count] == 0 || $free_area <= 0 } {
    error "$path has no standard cells or no free core area"
  }
  set utilization [expr { 100.0 * [dict get $cells($level) area] / $free_area }]
  note "$level  $path, [expr { $routed ? "routed" : "not routed" }]"
  note [format "  standard cells  %d, %.1f um2" [dict get $cells($level) count] [dict get $cells($level) area]]
  note [format "  utilization     %.1f%% of %.1f um2 core less %.1f um2 of macros" $utilization $core_area \
    [dict get $cells($level) macro_area]]
  if { $level eq "vrs_slice" } {
    note [format "  against target  %s%%, %s by %.1f points" $target \
      [expr { $utilization <= $target ? "met" : "exceeded" }] [expr { abs($utilization - $target) }]]
  }
}

# VT MIX
# SLVT is limited to a quarter of the standard cells at each level and over
# the whole chip, which counts the slice once for each instance.
set limit 25.0
set chip {}
foreach vt {L R SL} {
  dict set chip $vt [expr { [dict get $cells(vrs_top) $vt] + [llength $slice_insts] * [dict get $cells(vrs_slice) $vt] }]
}
dict set chip count [expr { [dict get $cells(vrs_top) count] + [llength $slice_insts] * [dict get $cells(vrs_slice) count] }]
dict set chip unknown {}
set cells(chip) $chip
note ""
note [format "%-10s %8s %8s %8s %8s  (SLVT limit %.0f%%)" "Vt mix" cells LVT RVT SLVT $limit]
foreach level {vrs_slice vrs_top chip} {
  set count [dict get $cells($level) count]
  set shares [lmap vt {L R SL} { expr { 100.0 * [dict get $cells($level) $vt] / $count } }]
  note [format "%-10s %8d %7.1f%% %7.1f%% %7.1f%%" $level $count {*}$shares]
  if { [lindex $shares 2] > $limit } {
    lappend faults [format "%s has %.1f%% SLVT cells, above %.0f%%" $level [lindex $shares 2] $limit]
  }
  set unknown [lsort -unique [dict get $cells($level) unknown]]
  if { [llength $unknown] } {
    lappend faults "$level has cells of no known threshold voltage: [join $unknown {, }]"
  }
}

# TOP CHANNELS
# Channels between slices and from a slice to the die edge hold wires only.
# They are planned at 6 um and 4 um and limited to 10 um. The spine between
# the two rows is the top's placement region and is reported alone.
set limit 10.0
set die [$top getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set north {}
set south {}
foreach inst $slice_insts {
  if { ![$inst isPlaced] } {
    lappend faults "[$inst getName] is not placed"
  }
  if { [[$inst getBBox] yMin] > $middle } {
    lappend north $inst
  } else {
    lappend south $inst
  }
}
set by_x {apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }}}
set north [lsort -command $by_x $north]
set south [lsort -command $by_x $south]
if { [llength $north] != 4 || [llength $south] != 4 } {
  error "the rows hold [llength $north] and [llength $south] slices, not 4 and 4"
}
set channels {}
foreach row {north south} insts [list $north $south] {
  set first [[lindex $insts 0] getBBox]
  set last [[lindex $insts end] getBBox]
  lappend channels [list "$row row, west edge" 4 [expr { [$first xMin] - [$die xMin] }]]
  foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
    lappend channels [list "[$west getName] to [$east getName]" 6 \
      [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
  }
  lappend channels [list "$row row, east edge" 4 [expr { [$die xMax] - [$last xMax] }]]
  foreach inst $insts {
    set box [$inst getBBox]
    set gap [expr { $row eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin] }]
    lappend channels [list "[$inst getName], $row edge" 4 $gap]
  }
}
note ""
note [format "%-26s %10s %10s  (limit %.0f um)" "top channel" "plan um" "width um" $limit]
foreach channel $channels {
  lassign $channel name plan width
  set width [microns $top $width]
  note [format "%-26s %10.2f %10.3f" $name $plan $width]
  if { $width > $limit || $width < 0 } {
    lappend faults [format "channel %s is %.3f um" $name $width]
  }
}
set spine [expr { [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]] -
                  [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]] }]
note [format "%-26s %10s %10.3f" spine "" [microns $top $spine]]

# VERDICT
note ""
if { [llength $faults] } {
  foreach fault $faults {
    note "FAULT: $fault"
  }
  close $report
  error "[llength $faults] level faults"
}
note "Level checks pass."
close $report
