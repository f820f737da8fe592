# ECO routing
# The top's ECO global route placed the pins by the access points that the first
# routing left in the database, and the router then stopped on DRT-1231 (a pin
# with no access point inside its worker's box). Pin access therefore runs
# before the incremental global route ends. The routing step keeps the unrouted
# database, lists pins without a preferred access point, and on DRT-1231 makes
# room beside the pin's cell and routes again, at most twice.
if {[info commands eco_global_route] eq ""} {
  rename global_route eco_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      utl::info FLW 104 "pin access before the end of the incremental global route"
      pin_access
    }
    eco_global_route {*}$args
  }
}

if {[info commands eco_detailed_route] eq ""} {
  rename detailed_route eco_detailed_route
  proc detailed_route {args} {
    set results $::env(RESULTS_DIR)
    set reports $::env(REPORTS_DIR)
    write_db $results/5_3_eco_unrouted.odb
    set report [open $reports/5_3_eco_access.rpt w]
    set missing [pins_without_access]
    puts $report "pins of signal nets on standard cells without a preferred access point after pin_access: [llength $missing]"
    foreach name $missing {
      puts $report "  $name"
    }
    foreach name [lrange $missing 0 9] {
      eco_route_pin_neighbourhood $name $report
    }
    flush $report
    utl::info FLW 102 "pin access: [llength $missing] standard-cell pins of signal nets without a preferred access point"
    if {[llength $missing] > 0 && [llength $missing] <= 200} {
      set moved [eco_route_make_room $missing $report]
      if {$moved} {
        set missing [pins_without_access]
        puts $report "after placing $moved cells again: [llength $missing] pins without a preferred access point"
        foreach name $missing {
          puts $report "  $name"
        }
        flush $report
      }
    }
    set route_log $reports/5_3_eco_route.log
    file delete $route_log
    for {set attempt 0} {1} {incr attempt} {
      set failed [catch {tee -file $route_log -append [list eco_detailed_route {*}$args]} message]
      if {!$failed} {
        break
      }
      set pin [eco_route_failed_pin $route_log]
      if {![string match *DRT-1231* $message] || $pin eq "" || $attempt >= 2} {
        close $report
        error $message
      }
      puts $report "attempt $attempt: DRT-1231 on $pin"
      eco_route_pin_neighbourhood $pin $report
      eco_route_make_room [list $pin] $report
      set net [eco_route_pin_net $pin]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts $report "  wires of [$net getName] taken away"
      }
      flush $report
      utl::warn FLW 103 "detailed routing stopped with DRT-1231 on $pin, routing again (attempt [expr {$attempt + 1}])"
    }
    close $report
  }
}

# standard-cell pins on signal nets without a preferred access point
proc pins_without_access {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        lappend missing [$iterm getName]
      }
    }
  }
  return $missing
}

# the last pin that the router named in a DRT-1231 message of the log
proc eco_route_failed_pin {log} {
  if {![file exists $log]} {
    return ""
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pin ""
  foreach {all name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set pin $name
  }
  return $pin
}

proc eco_route_pin_iterm {pin} {
  set at [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$at - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$at + 1}] end]]
}

proc eco_route_pin_net {pin} {
  set iterm [eco_route_pin_iterm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# the pin's cell, its access points and the cells within 2 um, with whether the
# ECO added or moved them (eco.tcl keeps the cells' masters and places before
# its edits in the global dicts masters and places)
proc eco_route_pin_neighbourhood {pin report} {
  set iterm [eco_route_pin_iterm $pin]
  if {$iterm eq "NULL"} {
    puts $report "  pin not found in the database"
    return
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  puts $report [format "  cell %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] x y
    puts $report [format "  preferred access point %.3f %.3f" [um $x] [um $y]]
  }
  set margin [ord::microns_to_dbu 2]
  set near [[ord::get_db_block] getInsts]
  foreach other $near {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
      continue
    }
    set name [$other getName]
    if {![dict exists $::masters $name]} {
      set state added
    } elseif {[dict get $::places $name] ne [list {*}[$other getLocation] [$other getOrient]]} {
      set state moved
    } elseif {[dict get $::masters $name] ne [[$other getMaster] getName]} {
      set state resized
    } else {
      set state kept
    }
    puts $report [format "  near %s (%s) at %.3f %.3f %s, %s" $name [[$other getMaster] getName] \
      [um [$other_box xMin]] [um [$other_box yMin]] [$other getOrient] $state]
  }
}

# The cells that the ECO added or moved and that touch the cell of one of the
# pins in its row are placed again with two sites of padding on either side,
# every other cell held; their nets lose their wires and are routed globally
# again. Returns the number of cells placed again.
proc eco_route_make_room {pins report} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set reach [$site getWidth]
  set movers [dict create]
  set cells {}
  foreach pin $pins {
    set iterm [eco_route_pin_iterm $pin]
    if {$iterm ne "NULL"} {
      lappend cells [$iterm getInst]
    }
  }
  set rows [dict create]
  foreach inst $cells {
    dict set rows [[$inst getBBox] yMin] {}
  }
  foreach other [$block getInsts] {
    set y [[$other getBBox] yMin]
    if {[dict exists $rows $y]} {
      dict lappend rows $y $other
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] != [$box yMin]
          || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other getPlacementStatus] ne "PLACED"} {
        continue
      }
      set name [$other getName]
      if {![dict exists $::masters $name]
          || [dict get $::places $name] ne [list {*}[$other getLocation] [$other getOrient]]} {
        dict set movers $name $other
      }
    }
  }
  if {[dict size $movers] == 0} {
    puts $report "  no cell added or moved by the ECO touches these cells in their rows"
    return 0
  }
  global_route -start_incremental
  dict for {name inst} $movers {
    dpl::set_padding_inst $inst 2 2
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set before [dict create]
  dict for {name inst} $movers {
    dict set before $name [$inst getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name inst} $movers {
    dpl::set_padding_inst $inst 0 0
  }
  set moved 0
  dict for {name inst} $movers {
    if {[dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    puts $report [format "  placed again: %s at %.3f %.3f" $name {*}[lmap c [$inst getLocation] {um $c}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  check_placement -verbose
  global_route -end_incremental
  return $moved
}
