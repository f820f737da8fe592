# tie fan-out
# Synthesis leaves one tie cell a module, and the hub's ties each drove 96
# register inputs across about 120 um (1.58 ns of slew in top-route-2). Every
# load gets a tie cell of its own. Ties that drive macro pins (the port FIFOs'
# constant inputs) or one load only are held meanwhile by dont-touch, since the
# repair would replace even a tie that has its own load.
proc repair_ties {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          dict set masters [$master getName] [$mterm getName]
        }
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      set on_macro 0
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set on_macro 1
        }
      }
      if {$on_macro || $loads < 2} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  utl::info FLW 107 "tie cells on macro pins or with one load held: [llength $held]"
  dict for {cell port} $masters {
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    utl::info FLW 106 "tie fan-out repair on $lib/$cell/$port"
    repair_tie_fanout $lib/$cell/$port
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
