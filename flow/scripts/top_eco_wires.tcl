# wires of the routed top kept through the ECO's incremental global route
# In a session that opens a routed database, `global_route -end_incremental`
# takes the wires off every net: on top-route-5's routed database, 90,885 of
# 90,885 routable nets had wires after `global_route -start_incremental` and
# pin_access, and none after `-end_incremental`, with no edit in between
# (diagnosis session of the run record top-route-6). The ECO's detailed routing
# then routed the whole top again from its guides (48,778 violations after its
# first iteration, 3,604 after the sixth, 20 to 33 minutes each), where the
# router keeps the wires of nets that still have them and routes only the others.
#
# The wires are therefore detached from their nets when the incremental global
# route starts and attached again when it ends, to each net whose pins are as
# they were: the same cell pins, each cell at the same place and orientation,
# and a master with the same outline and pin shapes (so a threshold swap keeps
# its wires, while a resized, added or moved cell's nets are routed again). The
# wires of the other nets are destroyed.

# outline and pin shapes of a master, the same for masters that differ only in
# threshold voltage if their layouts agree
proc eco_wires_footprint {master} {
  set name [$master getName]
  if {[info exists ::eco_wires_footprints($name)]} {
    return $::eco_wires_footprints($name)
  }
  set key [list [$master getWidth] [$master getHeight]]
  set terms [lsort -command compare_names [$master getMTerms]]
  foreach mterm $terms {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend key [$mterm getName] [lsort $shapes]
  }
  set ::eco_wires_footprints($name) $key
  return $key
}

# what a net's wires were routed to
proc eco_wires_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [eco_wires_footprint [$inst getMaster]]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc eco_wires_detach {} {
  set block [ord::get_db_block]
  set ::eco_wires_kept [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    dict set ::eco_wires_kept [$net getName] [list $wire [eco_wires_signature $net]]
    $wire detach
  }
  utl::info FLW 123 "wires of [dict size $::eco_wires_kept] nets detached for the incremental global route"
}

proc eco_wires_attach {log} {
  set block [ord::get_db_block]
  set attached 0
  set changed 0
  set gone 0
  # A net that the ECO removed takes its old wire for long enough to destroy it.
  set holder ""
  dict for {name kept} $::eco_wires_kept {
    lassign $kept wire signature
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {$holder eq ""} {
        set holder [odb::dbNet_create $block eco_wires_holder]
      }
      $wire attach $holder
      odb::dbWire_destroy $wire
      incr gone
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if {[eco_wires_signature $net] eq $signature} {
      incr attached
    } else {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  if {$holder ne ""} {
    odb::dbNet_destroy $holder
  }
  set message [format "wires attached again to %d nets; destroyed on %d nets whose pins changed and %d removed nets" \
    $attached $changed $gone]
  utl::info FLW 124 $message
  if {$log ne ""} {
    puts $log $message
    flush $log
  }
  set ::eco_wires_kept [dict create]
}

if {[info commands eco_wires_global_route] eq ""} {
  rename global_route eco_wires_global_route
  proc global_route {args} {
    if {"-start_incremental" in $args} {
      eco_wires_detach
    }
    eco_wires_global_route {*}$args
    if {"-end_incremental" in $args} {
      set log ""
      if {[info exists ::log]} {
        set log $::log
      }
      eco_wires_attach $log
    }
  }
}
