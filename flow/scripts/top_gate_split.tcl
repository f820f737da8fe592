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
