# PORT REGISTERS
# The dispatch port registers were held in place through global placement,
# and the detailed placer may now move them onto legal sites. The taps and the
# slices stay locked.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$inst getPlacementStatus] == "LOCKED" && [$master isSequential] && ![$master isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# LONG WIRES
# The fetch bus and the other buses of the spine run up to 490 um. Repeaters go
# at most one slice column (140 um) apart before the general repair, where a
# segment's own delay is about 55 ps and its slew stays well inside the limit.
estimate_parasitics -placement
repair_design -max_wire_length $::env(VRS_MAX_WIRE_LENGTH) -verbose

# CLUSTER INPUTS
# A cluster's pins stand at the die edge at the mouth of a channel between two
# slices, which holds no cells, and its logic sits in the spine up to 90 um
# east or west of the channel. Each input gets a buffer where the channel meets
# the spine, so the outside driver sees the channel alone (run H at global
# route: 204 ps on the wire from disp_ready[2] to its buffer 88 um into the
# spine).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "vrs_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "MX" } {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  } else {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
  }
}
set edge_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || ![regexp {^(disp|cmpl)_} [$bterm getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { double([$pin xMin] + [$pin xMax]) / 2 / $dbu }]
  if { [$pin yMin] <= [$die yMin] } {
    set y [expr { double($spine_bottom) / $dbu + 1.0 }]
  } else {
    set y [expr { double($spine_top) / $dbu - 1.0 }]
  }
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ stem
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name ${stem}_edge -net_name ${stem}_edge
  incr edge_buffers
}
utl::info FLW 1059 "$edge_buffers cluster inputs buffered at the spine's edge."
