proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 10 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    utl::error FLW 11 "$open_pins supply pins are not connected"
  }
  utl::info FLW 12 "every supply pin is connected"
}
