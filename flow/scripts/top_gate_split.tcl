# clock gate copies by placement cluster
# A gate whose registers lie far apart drives long gated leaf nets, which the
# router puts on M2 to M4 (top-route-3: up to 320 um behind one lane's hash gate).
# Such a gate gets a copy for each group of its registers that fits in a box of
# split_span um (half perimeter), placed at the group's centre. Every copy takes
# the gate's own clock, enable and test enable, so each register keeps the same
# gated clock.
proc gate_sink_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [gate_sink_groups [lrange $sorted $half end] $span]]
}

proc split_clock_gates {clock_net span} {
  set block [ord::get_db_block]
  set copies 0
  set split 0
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated getITerms] {
      if {[$sink getInst] eq $gate} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      lappend sinks [list $sink [um $x] [um $y]]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set groups [gate_sink_groups $sinks $span]
    if {[llength $groups] == 1} {
      continue
    }
    incr split
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      if {$index == 0} {
        set copy $gate
        set net $gated
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $net
        }
        incr copies
      }
      set row [lindex [$block getRows] 0]
      set row_y [lindex [$row getOrigin] 1]
      set row_h [[$row getSite] getHeight]
      set y_dbu [expr {$row_y + (([ord::microns_to_dbu $y] - $row_y) / $row_h) * $row_h}]
      $copy setLocation [ord::microns_to_dbu [site_column $x]] $y_dbu
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 77 "$split clock gates spread over more than $span um, $copies copies added"
}

# tree over a branch's clock gates
# The tree builder's nets over the hub's gate copies reached 336 um for 9 to 17
# gates (top-cts-7). Nets with a clock gate on them route on M2 to M4, where
# such a net is about 100 ps slower than the M5 estimate that balanced it. The
# gate branches are therefore built here: the gates are split into groups of at
# most gate_leaf_size pins within gate_leaf_span um (half perimeter), each
# driven by a buffer at its centre, and those buffers hang on a bisection tree
# whose nets carry buffers only and get a repeater every tree_step um.
set gate_leaf_span 30.0
set gate_leaf_size 10
set tree_step 60.0
set tree_buffers 0
set gate_leaves {}

proc split_groups {sinks span size} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($dx + $dy <= $span && [llength $sinks] <= $size)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
    [split_groups [lrange $sorted $half end] $span $size]]
}

proc centre {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]]
}

proc tree_buffer {master x y source} {
  set inst [place_buffer clk_tree_[incr ::tree_buffers] $master $x $y]
  feed $inst $source
  return [list $inst [drive $inst fab_clk_tree_$::tree_buffers]]
}

# Buffers from (x, y) towards (to_x, to_y), at most tree_step um apart, the last
# one at the target. Returns the last buffer's net.
proc tree_wire {net x y to_x to_y} {
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set count [expr {max(1, int(ceil($length / $::tree_step)))}]
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / $count}]
    lassign [tree_buffer BUFx12_ASAP7_75t_SL [expr {$x + $fraction * ($to_x - $x)}] \
      [expr {$y + $fraction * ($to_y - $y)}] $net] inst net
  }
  return $net
}

proc tree_node {net x y sinks} {
  set span [expr {[tcl::mathfunc::max $x {*}[lmap sink $sinks {lindex $sink 1}]] \
    - [tcl::mathfunc::min $x {*}[lmap sink $sinks {lindex $sink 1}]] \
    + [tcl::mathfunc::max $y {*}[lmap sink $sinks {lindex $sink 2}]] \
    - [tcl::mathfunc::min $y {*}[lmap sink $sinks {lindex $sink 2}]]}]
  if {[llength $sinks] <= 4 && $span <= $::tree_step} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] iterm to_x to_y
    $iterm connect [tree_wire $net $x $y $to_x $to_y]
    return
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    lassign [centre $half] to_x to_y
    tree_node [tree_wire $net $x $y $to_x $to_y] $to_x $to_y $half
  }
}

proc gate_tree {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set driver_x [um $x]
      set driver_y [um $y]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [um $x] [um $y]]
  }
  set leaves {}
  foreach group [split_groups $sinks $::gate_leaf_span $::gate_leaf_size] {
    lassign [centre $group] x y
    set inst [place_buffer clk_tree_[incr ::tree_buffers] BUFx8_ASAP7_75t_SL $x $y]
    set leaf_net [drive $inst fab_clk_tree_$::tree_buffers]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf_net
    }
    lappend leaves [list [$inst findITerm A] $x $y]
    lappend ::gate_leaves [list $leaf_net $x $y]
  }
  tree_node $net $driver_x $driver_y $leaves
  utl::info FLW 79 [format "%s: %d clock gates on %d leaf buffers, %d tree buffers in all" \
    $net_name [llength $sinks] [llength $leaves] $::tree_buffers]
}

# The tree builder clones a clock gate whose registers it clusters apart, and
# the clone joins the gate's clock net wherever it lies (one hub gate in a trial
# on the placed top, 155 um from its leaf buffer). Each gate that lies farther
# than gate_leaf_span um from its leaf buffer moves to the nearest leaf.
proc rejoin_far_gates {} {
  set moved 0
  foreach leaf $::gate_leaves {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set sink_x [um $sink_x]
      set sink_y [um $sink_y]
      if {abs($sink_x - $x) + abs($sink_y - $y) <= $::gate_leaf_span} {
        continue
      }
      set best ""
      foreach other $::gate_leaves {
        lassign $other other_net other_x other_y
        set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  utl::info FLW 85 "$moved clock gates moved to their nearest gate-tree leaf"
}
