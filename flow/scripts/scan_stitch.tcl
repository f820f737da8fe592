source [file join [file dirname [info script]] open.tcl]
open_stage 3_gpl.odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Follow a clock net back through buffers and clock gates to the port or cell
# output that roots it.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

proc is_storage {inst} {
  return [regexp {^(SDFH|DFF|DLL|fakeregfile)} [[$inst getMaster] getName]]
}

# registers, SRAMs and ports in the combinational fan-in of a net
proc cone_sources {net} {
  set sources {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sources [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_storage $inst]} {
      lappend sources [list storage $inst]
      continue
    }
    # a slice output at the top comes from a register inside the slice
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $sources
}

# clock domains
set flops [insts_of SDFH*]
set domains [dict create]
foreach flop $flops {
  dict lappend domains [clock_root [[$flop findITerm CLK] getNet]] $flop
}

# A flop whose D cone reaches another clock domain or a reset port is taken
# as the first stage of a synchronizer, and no chain may end on it.
proc storage_domain {inst} {
  set clock_pin [expr {[string match fakeregfile* [[$inst getMaster] getName]] ? "rclk" : "CLK"}]
  return [clock_root [[$inst findITerm $clock_pin] getNet]]
}

proc is_first_stage {flop} {
  set domain [storage_domain $flop]
  foreach source [cone_sources [[$flop findITerm D] getNet]] {
    lassign $source kind what
    if {$kind eq "port" && [string match *rst_n* $what]} {
      return 1
    }
    if {$kind eq "storage" && [storage_domain $what] ne $domain} {
      return 1
    }
  }
  return 0
}

# scan ports
if {$::env(DESIGN_NAME) eq "amx_top"} {
  set scan_in test_si_top
  set scan_out test_so_top
} else {
  set scan_in test_si
  set scan_out test_so
}
set chain_count $::env(SCAN_CHAINS)
set si_ports {}
set so_ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend si_ports [$block findBTerm "$scan_in\[$i\]"]
  lappend so_ports [$block findBTerm "$scan_out\[$i\]"]
}

# Chains run along the edge that holds the scan ports and fold back on
# themselves, so each starts and ends near its pins.
set die [$block getDieArea]
set port_box [[lindex $si_ports 0] getBBox]
set ports_on_side [expr {[$port_box xMin] <= [$die xMin] || [$port_box xMax] >= [$die xMax]}]
if {$ports_on_side} {
  set along y
  set across x
} else {
  set along x
  set across y
}

proc coordinate {inst axis} {
  lassign [$inst getLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}

proc sort_by {insts axis} {
  return [lsort -integer -index 1 [lmap inst $insts {list $inst [coordinate $inst $axis]}]]
}

# chains per domain, in proportion to its flops
set total [llength $flops]
set shares [dict create]
set given 0
dict for {root members} $domains {
  set share [expr {max(1, int(double([llength $members]) * $chain_count / $total))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $chain_count} {
  set largest ""
  dict for {root share} $shares {
    set per_chain [expr {double([llength [dict get $domains $root]]) / $share}]
    if {$largest eq "" || $per_chain > $most} {
      set largest $root
      set most $per_chain
    }
  }
  dict incr shares $largest
  incr given
}
if {$given > $chain_count} {
  utl::error FLW 30 "[dict size $domains] clock domains need more than $chain_count chains"
}

# Each domain is cut into bands across the scan edge. A chain climbs one half
# of its band away from the edge and comes back down the other half.
lassign [[lindex $si_ports 0] getFirstPinLocation] port_x port_y
set port_across [expr {$across eq "x" ? $port_x : $port_y}]
set die_middle [expr {$across eq "x" ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2}]
set from_high_side [expr {$port_across > $die_middle}]

set chains {}
dict for {root members} $domains {
  set share [dict get $shares $root]
  set ordered [lmap pair [sort_by $members $along] {lindex $pair 0}]
  set size [expr {int(ceil(double([llength $ordered]) / $share))}]
  for {set c 0} {$c < $share} {incr c} {
    set band [lrange $ordered [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lmap pair [sort_by [lrange $band 0 [expr {$half - 1}]] $across] {lindex $pair 0}]
    set back [lreverse [lmap pair [sort_by [lrange $band $half end] $across] {lindex $pair 0}]]
    if {$from_high_side} {
      set chain [concat [lreverse $outward] [lreverse $back]]
    } else {
      set chain [concat $outward $back]
    }
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [is_first_stage [lindex $chain $end]]} {
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 31 "a chain in domain $root holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    set middle [expr {([coordinate [lindex $chain 0] $along] + [coordinate [lindex $chain end] $along]) / 2}]
    lappend chains [list $middle $root $chain]
  }
}

# ports in the order of the bands
proc port_position {bterm axis} {
  lassign [$bterm getFirstPinLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}
set si_sorted [lsort -integer -index 1 [lmap port $si_ports {list $port [port_position $port $along]}]]
set so_sorted [lsort -integer -index 1 [lmap port $so_ports {list $port [port_position $port $along]}]]

# stitch
set scan_buffer [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry middle root chain
  set si [lindex $si_sorted $index 0]
  set so [lindex $so_sorted $index 0]

  set previous [$si getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  set out_net [$so getNet]
  set driver [driver_of $out_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    if {[is_buffer $old] && [[$old findITerm Y] getNet] eq "NULL"} {
      odb::dbInst_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report [format "%-16s %-16s %-28s %6d  %s .. %s" [$si getName] [$so getName] $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
global_connect

utl::info FLW 32 "[llength $chains] scan chains stitched over [llength $flops] flops in [dict size $domains] clock domains"
write_db $::env(RESULTS_DIR)/3_stitch.odb
