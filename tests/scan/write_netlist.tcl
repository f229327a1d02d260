read_db $::env(DATABASE)

# Cells without signal pins (taps, fillers, decaps) stay out, as in the
# netlist that the flow writes at the end.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
