# scan chains in clock-leaf order
# The chains are stitched after global placement, before the tree exists, so
# most neighbours on a chain hang on different leaves whose clock paths part
# high in the tree. The derates then act on the unshared part of both paths,
# and hold repair buffers the hop although the nominal arrivals match. Once the
# tree is built, each chain keeps its flops, its ports and its last flop and
# visits its flops leaf by leaf.

proc scan_leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# The scan input that a net reaches, directly or through buffers that repair
# put on the chain, and those buffers.
proc scan_next_flop {net} {
  set found {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $inst
      } elseif {[string match BUF* $master] && ![string match scan_out_* [$inst getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 86 "[$net getName] reaches [llength $found] scan inputs"
  }
  return [list [lindex $found 0] $buffers]
}

# flops of the chain from a scan input in shift order, and the buffers between them
proc scan_chain_of {bterm} {
  set flops {}
  set buffers {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lassign [scan_next_flop $net] flop hop_buffers
    if {$flop eq ""} {
      break
    }
    lappend flops $flop
    lappend buffers {*}$hop_buffers
    set net [[$flop findITerm QN] getNet]
  }
  return [list $flops $buffers]
}

proc scan_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc scan_leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [scan_leaf_of $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc scan_hop_length {flops} {
  set total 0
  lassign [[lindex $flops 0] getLocation] x y
  foreach flop [lrange $flops 1 end] {
    incr total [scan_distance $flop $x $y]
    lassign [$flop getLocation] x y
  }
  return $total
}

# A flop whose output is near the setup limit keeps the hop to its old neighbour,
# because the scan input and its wire load a functional net (every ASAP7 flop
# drives its logic and the chain from QN). Such runs move as one unit, under
# the leaf of their first flop.
proc scan_units {flops slacks setup_margin} {
  set units {}
  set unit {}
  foreach flop [lrange $flops 0 end-1] {
    lappend unit $flop
    set name [string map {\\ ""} [$flop getName]]/QN
    set slack [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : "INF"}]
    if {![string is double -strict $slack] || $slack >= $setup_margin} {
      lappend units $unit
      set unit {}
    }
  }
  lappend unit [lindex $flops end]
  lappend units $unit
  return $units
}

# the buffer or clock gate that drives a leaf
proc scan_parent_of {leaf_name} {
  set leaf [[ord::get_db_block] findInst $leaf_name]
  if {$leaf eq "NULL"} {
    return $leaf_name
  }
  set input [$leaf findITerm A]
  if {$input eq "NULL"} {
    set input [$leaf findITerm CLK]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return $leaf_name
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return $leaf_name
}

proc scan_median {positions} {
  set sorted [lsort -integer $positions]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Leaves that share a parent follow one another, since a hop between them
# leaves only the last stage of either clock path unshared. Parents and their
# leaves are taken at the median position of their units on the old chain, and
# the last unit's parent and leaf go last, so that the scan output and the
# synchronizer rule of the stitch stay as they were. Within a leaf the nearest
# unit comes next.
proc scan_leaf_order {units x y} {
  set groups [dict create]
  set index 0
  foreach unit [lrange $units 0 end-1] {
    dict lappend groups [scan_leaf_of [lindex $unit 0]] [list $index $unit]
    incr index [llength $unit]
  }
  set last_unit [lindex $units end]
  set last_leaf [scan_leaf_of [lindex $last_unit 0]]
  if {![dict exists $groups $last_leaf]} {
    dict set groups $last_leaf {}
  }

  set parent_positions [dict create]
  dict for {leaf members} $groups {
    dict lappend parent_positions [scan_parent_of $leaf] {*}[lmap member $members {lindex $member 0}]
  }
  set keyed {}
  dict for {leaf members} $groups {
    set parent [scan_parent_of $leaf]
    if {$parent eq [scan_parent_of $last_leaf]} {
      set parent_median $index
    } else {
      set parent_median [scan_median [dict get $parent_positions $parent]]
    }
    if {$leaf eq $last_leaf} {
      set median $index
    } else {
      set median [scan_median [lmap member $members {lindex $member 0}]]
    }
    lappend keyed [list $leaf $parent_median $median]
  }

  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set pending [lmap member [dict get $groups [lindex $entry 0]] {lindex $member 1}]
    while {[llength $pending] > 0} {
      set best 0
      set best_distance [scan_distance [lindex $pending 0 0] $x $y]
      for {set k 1} {$k < [llength $pending]} {incr k} {
        set distance [scan_distance [lindex $pending $k 0] $x $y]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set unit [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lappend order {*}$unit
      lassign [[lindex $unit end] getLocation] x y
    }
  }
  lappend order {*}$last_unit
  return $order
}

# the net that a scan input hangs on, back through the buffers of its hop
proc scan_hop_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Each moved scan input goes straight onto the output of the flop before it. A
# hop that stays keeps its buffers, since setup repair may have put the scan
# input behind one to unload a critical output. A buffer that repair had put on
# an old hop is removed when nothing else hangs on it.
proc scan_restitch {bterm flops buffers} {
  set net [$bterm getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[scan_hop_source [$scan_input getNet]] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
    }
    set net [[$flop findITerm QN] getNet]
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      } else {
        lappend kept $buffer
      }
    }
    set buffers $kept
  }
  return $removed
}

proc scan_output_of {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Re-orders every chain that starts at a port named scan_in[i] and writes one
# line for each chain to report. Timing must be up to date.
proc reorder_scan_chains {scan_in setup_margin report} {
  set block [ord::get_db_block]
  set slacks [dict create]
  foreach pin [all_registers -edge_triggered -output_pins] {
    dict set slacks [get_full_name $pin] [get_property $pin slack_max]
  }
  set out [open $report w]
  set chained 0
  set changes_before 0
  set changes_after 0
  for {set i 0} {[set bterm [$block findBTerm "$scan_in\[$i\]"]] ne "NULL"} {incr i} {
    lassign [scan_chain_of $bterm] flops buffers
    if {[llength $flops] == 0} {
      continue
    }
    set scan_out [scan_output_of [lindex $flops end]]
    lassign [$bterm getFirstPinLocation] found x y
    set before [scan_leaf_changes $flops]
    set length_before [scan_hop_length $flops]
    set units [scan_units $flops $slacks $setup_margin]
    set kept [expr {[llength $flops] - [llength $units]}]
    set order [scan_leaf_order $units $x $y]
    if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
      utl::error FLW 87 "[$bterm getName]: the new order holds [llength $order] flops, the chain [llength $flops]"
    }
    set removed [scan_restitch $bterm $order $buffers]
    set check [lindex [scan_chain_of $bterm] 0]
    if {$check ne $order || [scan_output_of [lindex $check end]] ne $scan_out} {
      utl::error FLW 88 "[$bterm getName]: the chain does not read back as stitched"
    }
    set after [scan_leaf_changes $order]
    puts $out [format "%-16s %-16s %6d  leaf changes %4d to %4d  hops %8.1f to %8.1f um  hops kept %d  buffers removed %d  %s .. %s" \
      [$bterm getName] $scan_out [llength $order] $before $after \
      [ord::dbu_to_microns $length_before] [ord::dbu_to_microns [scan_hop_length $order]] $kept $removed \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chained [llength $order]
    incr changes_before $before
    incr changes_after $after
  }
  close $out

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$chained != $scan_flops} {
    utl::error FLW 89 "$chained flops on the chains from $scan_in, $scan_flops scan flops in the block"
  }
  utl::info FLW 92 "$chained scan flops re-stitched leaf by leaf, leaf changes along the chains $changes_before to $changes_after"
}
