read_db $::env(NETLIST_DB)

# taps, fill and decaps have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
