source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] top_repair.tcl]
source [file join [file dirname [info script]] top_gate_split.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# slow and fast corners
# The SRAMs have one view for both corners. The slice has a routed view for each.
define_corners slow fast
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(SLICE_LIB_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(SLICE_LIB_FAST)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set row_y [lindex [[lindex [[ord::get_db_block] getRows] 0] getOrigin] 1]
  set row_h [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set y_dbu [expr {$row_y + (([ord::microns_to_dbu $y] - $row_y) / $row_h) * $row_h}]
  $inst setLocation [ord::microns_to_dbu [site_column $x]] $y_dbu
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
  }
  [$inst findITerm Y] connect $net
  return $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# A branch buffer beside its tree buffer starts each group's own net.
proc branch {group source x y {master BUFx4_ASAP7_75t_SL}} {
  if {![dict exists $::branch_sinks $group]} {
    return
  }
  set inst [place_buffer clk_$group $master $x $y]
  feed $inst $source
  set net [drive $inst fab_clk_$group]
  foreach iterm [dict get $::branch_sinks $group] {
    $iterm connect $net
  }
  if {[string match *_gates $group]} {
    gate_tree fab_clk_$group
  } else {
    lappend ::local_nets fab_clk_$group
  }
}

# clock sources and the slices' clock pins
set mux_net [$block findNet fab_clk_core]
if {$mux_net eq "NULL"} {
  utl::error FLW 70 "no net fab_clk_core at the fab_clk mux output"
}
set mux_driver ""
foreach iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_driver [$iterm getInst]
  }
}
lassign [$mux_driver getLocation] mux_x mux_y
set mux_x [um $mux_x]
set mux_y [um $mux_y]

set leaf_x {}
set slice_top 0
for {set i 0} {$i < 8} {incr i} {
  set slice [$block findInst u_slice$i]
  lassign [[$slice findITerm fab_clk] getAvgXY] found x y
  lappend leaf_x [um $x]
  set slice_top [expr {max($slice_top, [um [[$slice getBBox] yMax]])}]
}

# The leaves stand one row above the slices' north edge, right over each
# fab_clk pin. The H-tree and the trunk run CLOCK_TREE_LIFT um higher, because
# the rows just above the slices carry the hub's nets into the slices' pins, and
# there the global router took the H-tree's nets 1.5 to 2.7 times their length
# round on M4 to M6 (top-route-3). The drops to the leaves run on the free
# vertical layers.
set leaf_y [expr {$slice_top + 0.6}]
set tree_y [expr {$slice_top + $::env(CLOCK_TREE_LIFT)}]
set root_x [expr {([lindex $leaf_x 3] + [lindex $leaf_x 4]) / 2.0}]

# sinks by branch
# Each column's registers and SRAM hang on its leaf, the hub's on the root, and
# any other top register on the nearest leaf. The clock gates of each get a
# branch of their own, since their registers sit a gated tree further down.
proc nearest_leaf {x} {
  set best 0
  for {set i 1} {$i < 8} {incr i} {
    if {abs([lindex $::leaf_x $i] - $x) < abs([lindex $::leaf_x $best] - $x)} {
      set best $i
    }
  }
  return $best
}

proc branch_of {inst} {
  set name [$inst getName]
  if {[regexp {^u_column\\?\[(\d)\\?\]} $name -> column]} {
    return column$column
  }
  if {[string match u_hub/* $name]} {
    return hub
  }
  lassign [$inst getLocation] x y
  return column[nearest_leaf [um $x]]
}

split_clock_gates $mux_net $::env(CLOCK_GATE_SPAN)

set slice_pins {}
set local_nets {}
set sram_clocks {}
set branch_sinks [dict create]
set gated_nets {}
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $mux_driver} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "amx_slice"} {
    regexp {(\d)$} [$inst getName] -> index
    dict set slice_pins $index $iterm
  } elseif {[string match fakeregfile* $master]} {
    lappend sram_clocks [list $iterm [branch_of $inst]]
  } else {
    if {[string match ICG* $master]} {
      dict lappend branch_sinks [branch_of $inst]_gates $iterm
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    } else {
      dict lappend branch_sinks [branch_of $inst] $iterm
    }
  }
}
foreach entry $sram_clocks {
  [lindex $entry 0] disconnect
}
foreach iterm [concat {*}[dict values $branch_sinks] {*}[dict values $slice_pins]] {
  $iterm disconnect
}

# trunk from the mux to the hub
# Repeaters stand at most 75 um apart. Closer ones add a stage, and farther
# ones let the wire's own delay grow faster than the stage saved.
set tree_master BUFx16f_ASAP7_75t_SL
set trunk_step 75.0
set trunk_length [expr {abs($root_x - $mux_x) + abs($tree_y - $mux_y)}]
set trunk_count [expr {int(ceil($trunk_length / $trunk_step))}]

# The mux's AO21x2 drove the first 75 um of trunk with 140 ps of slew, which cost
# about 60 ps over the first two stages on global routes, so a trunk buffer
# stands right beside it.
set inst [place_buffer clk_trunk_0 $tree_master [expr {$mux_x + 1.0}] $mux_y]
feed $inst $mux_net
set net [drive $inst fab_clk_trunk_0]
for {set k 1} {$k < $trunk_count} {incr k} {
  set fraction [expr {double($k) / $trunk_count}]
  set inst [place_buffer clk_trunk_$k $tree_master \
    [expr {$mux_x + $fraction * ($root_x - $mux_x)}] [expr {$mux_y + $fraction * ($tree_y - $mux_y)}]]
  feed $inst $net
  set net [drive $inst fab_clk_trunk_$k]
}
set root [place_buffer clk_root $tree_master $root_x $tree_y]
feed $root $net
set root_net [drive $root fab_clk_root]

# The hub's gated registers sit behind a tree of their own, so the branch of the
# hub's clock gates starts ahead of the root buffer on a stronger buffer.
set hub_gate_source $net

# H-tree
# Level one is 142 um from the root, so it has a repeater halfway.
set pitch [expr {([lindex $leaf_x 7] - [lindex $leaf_x 0]) / 7.0}]
foreach side {0 1} {
  set sign [expr {$side ? 1 : -1}]
  set repeater [place_buffer clk_h1_repeater_$side $tree_master \
    [expr {$root_x + $sign * 1.0 * $pitch}] $tree_y]
  feed $repeater $root_net
  set node [place_buffer clk_h1_$side $tree_master [expr {$root_x + $sign * 2.0 * $pitch}] $tree_y]
  feed $node [drive $repeater fab_clk_h1_repeater_$side]
  set h1_net [drive $node fab_clk_h1_$side]
  foreach half {0 1} {
    set quarter [expr {2 * $side + $half}]
    set h2_x [expr {$root_x + $sign * 2.0 * $pitch + (2 * $half - 1) * $pitch}]
    set node [place_buffer clk_h2_$quarter $tree_master $h2_x $tree_y]
    feed $node $h1_net
    set h2_net [drive $node fab_clk_h2_$quarter]
    foreach leaf_half {0 1} {
      set i [expr {2 * $quarter + $leaf_half}]
      set leaf [place_buffer clk_leaf_$i BUFx12f_ASAP7_75t_SL [lindex $leaf_x $i] $leaf_y]
      feed $leaf $h2_net
      set leaf_net [drive $leaf fab_clk_leaf_$i]
      [dict get $slice_pins $i] connect $leaf_net
      branch column$i $leaf_net [lindex $leaf_x $i] [expr {$leaf_y + 1.0}]
      branch column${i}_gates $leaf_net [lindex $leaf_x $i] [expr {$leaf_y + 1.0}]
    }
  }
}
branch hub $root_net $root_x [expr {$tree_y + 1.0}]
branch hub_gates $hub_gate_source $root_x [expr {$tree_y + 1.0}] BUFx12_ASAP7_75t_SL
utl::info FLW 71 [format "fab_clk trunk of %d buffers over %.1f um, H-tree root at x %.1f um, leaves %.1f um apart" \
  $trunk_count $trunk_length $root_x $pitch]

# local trees
# scan_clk shares the clock ports, and the tree builder refuses a second clock
# on a net (CTS-0114), so it is dropped here and comes back with the SDC below.
# The builder grows trees only on the listed nets, gated ones included.
delete_clock [get_clocks scan_clk]
lappend local_nets cfg_clk_core
foreach iterm [[$block findNet cfg_clk_core] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}

# The builder splits the net list at spaces, so it gets the names joined as they
# are, since a Tcl list would brace the escaped ones.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -repair_clock_nets -clk_nets [join [concat $local_nets [lsort -unique $gated_nets]] " "]
rejoin_far_gates

# Each SRAM clock pin joins the nearest net of its own branch that clocks
# registers through tree buffers only, never behind a clock gate.
proc branch_root {net} {
  while {![regexp {^fab_clk_(column\d|hub)$} [$net getName] -> branch]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return $branch
}

set leaves [dict create]
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0 && $driver ne "" && [string match clkbuf* [$driver getName]]} {
    set branch [branch_root $net]
    if {$branch ne ""} {
      dict lappend leaves $branch [list $net $driver]
    }
  }
}
foreach entry $sram_clocks {
  lassign $entry iterm branch
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $branch] {
    lassign $leaf net driver
    lassign [$driver getLocation] leaf_x_dbu leaf_y_dbu
    set distance [expr {abs($leaf_x_dbu - $x) + abs($leaf_y_dbu - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 61 [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}

# delay matching across the hierarchy
# The slice's view gives the spread of its own tree behind the fab_clk pin. Each
# column is delayed to its slice's mean register arrival, the hub to the mean of all
# eight, by buffers at the branch root, measured at SS in up to four rounds.
proc slice_tree {lib {pin fab_clk}} {
  set file [open $lib]
  set text [read $file]
  close $file
  set found {}
  foreach type {min max} {
    if {![regexp "pin\\(\"$pin\"\\).*?timing_type : ${type}_clock_tree_path;.*?values\\(\"(\[-0-9.\]+)\"\\)" \
        $text -> value]} {
      utl::error FLW 72 "$lib gives no ${type}_clock_tree_path on $pin"
    }
    lappend found $value
  }
  return $found
}
set slice_tree_slow [slice_tree $::env(SLICE_LIB_SLOW)]
set slice_tree_fast [slice_tree $::env(SLICE_LIB_FAST)]

proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times fab_clk $corner] * 1e12}]
}

# Each register counts under its branch, or under the clock gate that drives
# it, found by walking up its clock net through tree buffers.
proc gate_of {net} {
  set name [$net getName]
  if {[dict exists $::gate_cache $name]} {
    return [dict get $::gate_cache $name]
  }
  set found ""
  if {![string match fab_clk_* $name]} {
    set driver [net_driver $name]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set found $driver
    } elseif {[string match BUF* $master]} {
      set found [gate_of [[$driver findITerm A] getNet]]
    }
  }
  dict set ::gate_cache $name $found
  return $found
}

proc sink_arrivals {corner} {
  set ::gate_cache [dict create]
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] fab_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} {
      set key [list [branch_of $inst] ""]
    } else {
      set key [list [branch_of $gate]_gates $gate]
    }
    dict lappend found $key [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

proc branch_arrivals {corner} {
  set found [dict create]
  dict for {key times} [sink_arrivals $corner] {
    dict lappend found [lindex $key 0] {*}$times
  }
  return $found
}

proc group_target {group targets} {
  if {[regexp {^column(\d)} $group -> i]} {
    return [lindex $targets $i]
  }
  return [mean $targets]
}

proc net_driver {name} {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 75 "no driver on $name"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc slice_targets {corner} {
  set spread [set ::slice_tree_$corner]
  set targets {}
  for {set i 0} {$i < 8} {incr i} {
    lappend targets [expr {[arrival u_slice$i/fab_clk $corner] + [mean $spread]}]
  }
  return $targets
}

set_propagated_clock [get_clocks fab_clk]
set delay_cell BUFx4_ASAP7_75t_SL
set previous [dict create]
set steps [dict create]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set clusters [sink_arrivals slow]
  set targets [slice_targets slow]
  set changes 0
  set arrivals [dict create]
  dict for {key times} $clusters {
    lassign $key group gate
    if {$gate eq ""} {
      dict lappend arrivals $group {*}$times
    } else {
      dict lappend arrivals $group [mean $times]
    }
  }
  dict for {group times} $arrivals {
    set target [group_target $group $targets]
    set net_name fab_clk_$group

    # The first round adds one buffer to each late branch and measures what a
    # buffer adds there. A gate net follows its latest gate, and the others are
    # delayed one by one below.
    set now [expr {[string match *_gates $group] ? [tcl::mathfunc::max {*}$times] : [mean $times]}]
    if {![dict exists $steps $group]} {
      dict set steps $group 25.0
    }
    if {[dict exists $previous $group]} {
      lassign [dict get $previous $group] before count
      if {$count != 0 && ($now - $before) / $count > 5.0} {
        dict set steps $group [expr {($now - $before) / $count}]
      }
    }
    set step [dict get $steps $group]
    set count [expr {int(round(($target - $now) / $step))}]
    if {$round == 0} {
      set count [expr {min($count, 1)}]
    }
    utl::info FLW 73 [format "round %d %-8s mean %6.1f ps, slice target %6.1f ps, %.1f ps a buffer, %+d buffers" \
      $round $group $now $target $step $count]

    # The tree builder moves the branch buffer to its tree's root, so each delay
    # buffer goes right beside the net's present driver, where it adds no wire.
    set done 0
    for {set k 0} {$k < $count} {incr k} {
      lassign [[net_driver $net_name] getLocation] x y
      insert_buffer -buffer_cell $delay_cell -net $net_name -location [list [um $x] [um $y]] \
        -buffer_name clk_delay_$group -net_name ${net_name}_delay
      incr done
    }

    # remove_buffers with no match strips every buffer, so each name is checked first
    for {set k 0} {$k > $count} {incr k -1} {
      set name [[net_driver $net_name] getName]
      if {![string match clk_delay_* $name] || [llength [get_cells $name]] != 1} {
        break
      }
      remove_buffers $name
      incr done -1
    }
    set count $done
    dict set previous $group [list $now $count]
    incr changes [expr {abs($count)}]
  }
  if {$changes == 0} {
    break
  }
}

# Each clock gate whose registers are still early gets buffers on its own clock pin.
set gate_step 15.0
set gate_delays 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set clusters [sink_arrivals slow]
  set targets [slice_targets slow]
  set changes 0
  dict for {key times} $clusters {
    lassign $key group gate
    if {$gate eq ""} {
      continue
    }
    set count [expr {int(round(([group_target $group $targets] - [mean $times]) / $gate_step))}]
    lassign [$gate getLocation] x y
    set clock_pin [$gate findITerm CLK]
    for {set k 0} {$k < $count} {incr k} {
      set source [$clock_pin getNet]
      set inst [place_buffer clk_gate_delay_[incr gate_delays] $delay_cell [um $x] [um $y]]
      feed $inst $source
      $clock_pin disconnect
      $clock_pin connect [drive $inst fab_clk_gate_delay_$gate_delays]
      incr changes
    }
  }
  utl::info FLW 76 "round $round: $changes buffers ahead of clock gates"
  if {$changes == 0} {
    break
  }
}
detailed_placement

# timing with the built tree
set ::clock_tree_built 1
set start [clock seconds]
read_sdc $::env(SDC_FILE)
utl::info FLW 74 "SDC read with propagated clocks in [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement

set added_delays 0
proc delay_ahead_of {iterm master} {
  set source [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [place_buffer clk_scan_delay_[incr ::added_delays] $master [um $x] [um $y]]
  feed $buffer $source
  $iterm disconnect
  $iterm connect [drive $buffer scan_clk_delay_$::added_delays]
}

# scan_clk at each clock mux's test input
# In shift every register runs on scan_clk, which reaches the fab_clk registers
# through the trunk, the H-tree and the slices' own trees, but the cfg_clk and
# pc_clk registers through short trees from their muxes. Each mux's test input
# is delayed until its registers meet the fab_clk ones: a slice's pc_clk pin by
# the difference of the slice's two internal trees, the cfg_clk registers at the
# mean of the top's fab_clk registers. The functional inputs are not touched.
proc scan_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times scan_clk slow] * 1e12}]
}

proc scan_leg_counts {} {
  set fab_pins [all_registers -clock fab_clk -clock_pins]
  set fab_mean [mean [lmap k [lsearch -all $fab_pins *] {
    if {$k % 10} continue
    scan_arrival [get_full_name [lindex $fab_pins $k]]
  }]]
  set inside [expr {[mean $::slice_tree_slow] - [mean $::slice_pc_tree_slow]}]
  set counts [dict create]
  dict for {leg iterm} $::scan_legs {
    if {$leg eq "cfg"} {
      set now [mean [lmap pin [all_registers -clock cfg_clk -clock_pins] {scan_arrival [get_full_name $pin]}]]
      set target $fab_mean
    } else {
      set i [string range $leg 2 end]
      set now [scan_arrival u_slice$i/pc_clk]
      set target [expr {[scan_arrival u_slice$i/fab_clk] + $inside}]
    }
    set count [expr {int(floor(($target - $now) / $::scan_step + 0.3))}]
    utl::info FLW 78 [format "scan_clk leg %-4s %6.1f ps against %6.1f ps, %+d buffers" $leg $now $target $count]
    dict set counts $leg $count
  }
  return $counts
}

set slice_pc_tree_slow [slice_tree $::env(SLICE_LIB_SLOW) pc_clk]

# The scan_clk port drives every mux from the west edge. A buffer beside the
# port takes the fab_clk and cfg_clk muxes, and a spine down the west channel
# and along the link strip takes each pc_clk mux from the buffer nearest to it.
set scan_net [$block findNet scan_clk]
lassign [[lindex [$scan_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set scan_root [place_buffer clk_scan_root BUFx8_ASAP7_75t_SL [um $port_x] [um $port_y]]
set scan_loads [lmap iterm [$scan_net getITerms] {set iterm}]
foreach iterm $scan_loads {
  $iterm disconnect
}
feed $scan_root $scan_net
set scan_root_net [drive $scan_root scan_clk_root]
set spine_net $scan_root_net
set spine_taps [dict create]
set spine_y [expr {$::env(SOUTH_STRIP) / 2.0}]
set spine_count [expr {int(ceil(([um $port_y] - $spine_y) / 75.0))}]
for {set k 1} {$k <= $spine_count} {incr k} {
  set spine [place_buffer clk_scan_drop_$k BUFx8_ASAP7_75t_SL [expr {$::env(SLICE_CHANNEL) / 2.0}] \
    [expr {[um $port_y] - $k * ([um $port_y] - $spine_y) / $spine_count}]]
  feed $spine $spine_net
  set spine_net [drive $spine scan_clk_drop_$k]
}
for {set i 0} {$i < 8} {incr i} {
  set tap [place_buffer clk_scan_spine_$i BUFx8_ASAP7_75t_SL [expr {[lindex $leaf_x $i] - 20.0}] $spine_y]
  feed $tap $spine_net
  set spine_net [drive $tap scan_clk_spine_$i]
  dict set spine_taps $i $spine_net
}
set scan_legs [dict create]
foreach iterm $scan_loads {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_pc_clk_mux\\?\[(\d)\\?\]} $name -> i]} {
    $iterm connect [dict get $spine_taps $i]
    dict set scan_legs pc$i $iterm
  } else {
    $iterm connect $scan_root_net
    if {[string match u_cfg_clk_mux/* $name]} {
      dict set scan_legs cfg $iterm
    }
  }
}
if {[dict size $scan_legs] != 9} {
  utl::error FLW 84 "expected eight pc_clk muxes and one cfg_clk mux on scan_clk, found [dict keys $scan_legs]"
}
set scan_delay_cell BUFx4_ASAP7_75t_SL
set scan_step 20.0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set changes 0
  dict for {leg count} [scan_leg_counts] {
    for {set k 0} {$k < $count} {incr k} {
      delay_ahead_of [dict get $scan_legs $leg] $scan_delay_cell
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
}
estimate_parasitics -placement

# clock reports at both corners
# The tree is complete here, and repair leaves clock nets alone.
# Register clock pins count as the tree's sinks. The slices' registers are read
# as their pin's arrival plus the spread of their own tree from the view.
proc write_clock_report {file label} {
  set functional_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set out [open $file a]
  puts $out "# $label"
  foreach corner {slow fast} {
    foreach clock $functional_clocks {
      if {![dict exists $latencies $clock]} {
        puts $out [format "%-5s %-8s no register sinks" $corner $clock]
        continue
      }
      set times [lmap {pin corners} [dict get $latencies $clock] {expr {[dict get $corners $corner] * 1e12}}]
      puts $out [format "%-5s %-8s sinks %5d  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %5.1f ps" \
        $corner $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    dict for {branch times} [branch_arrivals $corner] {
      puts $out [format "%-5s fab_clk  %-8s sinks %5d  insertion min %6.1f  max %6.1f  mean %6.1f ps" \
        $corner $branch [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }

    # across the hierarchy
    set top_times [lmap {pin corners} [dict get $latencies fab_clk] {expr {[dict get $corners $corner] * 1e12}}]
    set low [tcl::mathfunc::min {*}$top_times]
    set high [tcl::mathfunc::max {*}$top_times]
    lassign [set ::slice_tree_$corner] spread_min spread_max
    for {set i 0} {$i < 8} {incr i} {
      set pin_time [arrival u_slice$i/fab_clk $corner]
      set first [expr {$pin_time + $spread_min}]
      set last [expr {$pin_time + $spread_max}]
      puts $out [format "%-5s fab_clk  u_slice%d pin %6.1f ps  registers %6.1f to %6.1f ps" $corner $i $pin_time $first $last]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    puts $out [format "%-5s fab_clk  hierarchy insertion min %6.1f  max %6.1f ps  skew %5.1f ps (limits 600 and 100 at SS)" \
      $corner $low $high [expr {$high - $low}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # Only the clock pins (rclk, wclk, fab_clk, pc_clk) are read: each arrival reads
    # the path tags, which print the flow mode's register-list exceptions, and the
    # clock report took 22 minutes when it read every input pin of the slices.
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || ![string match *clk [get_property $pin lib_pin_name]]} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {$clock in $functional_clocks} {
          puts $out [format "%-8s macro pin %-44s arrival slow %6.1f  fast %6.1f ps" $clock [get_full_name $pin] \
            [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
        }
      }
    }
  }
  close $out
}
set reports $::env(REPORTS_DIR)
file delete $reports/4_cts_clocks.rpt
write_clock_report $reports/4_cts_clocks.rpt "tree stage, placement estimate"
report_to $reports/4_cts_skew.rpt report_clock_skew -scenes slow -digits 1

# setup and hold at both corners, before and after repair
proc slack_summary {corner delay} {
  set worst ""
  set failing [dict create]
  foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} {
      dict set failing $pin $slack
    }
  }
  foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set tns [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  return [format "%-5s %-5s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
    $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $tns [dict size $failing]]
}
# hold buffers, clock buffers and threshold mix
proc cell_summary {label} {
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  set clock_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^clk(buf|_)} [$inst getName]]} {
      incr clock_count
    }
  }
  set out [open $::env(REPORTS_DIR)/4_cts_cells.rpt a]
  puts $out [format "%-8s standard cells %d, %.1f um2" $label $cells $cell_area]
  puts $out [format "%-8s hold buffers   %d, %.1f um2, %.2f%% of standard-cell area (limit 8%%)" \
    $label $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $out [format "%-8s SLVT cells     %d, %.1f%% of cells (limit 32%%)" $label $slvt [expr {100.0 * $slvt / $cells}]]
  puts $out [format "%-8s clock buffers  %d (trunk, H-tree, delay and local trees)" $label $clock_count]
  close $out
}
file delete $reports/4_cts_cells.rpt
cell_summary tree

set out [open $reports/4_cts_slack.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    puts $out "tree     [slack_summary $corner $delay]"
  }
}
close $out

# The strips in front of the FIFOs' pin edges are soft from the floorplan on, so
# the hold buffers that follow may use them. The routing channels over the
# FIFOs stay hard.

# setup repair, chains in leaf order, hold repair at both corners
# Flat timing across the hierarchy reads hold inside a block a few ps worse than
# the block alone, so hold is repaired to 10 ps.
repair_timing -setup -max_passes 10
reorder_scan_chains test_si_top 100 $reports/4_cts_scan_chains.rpt
estimate_parasitics -placement

# A flop drives its logic and its next scan input from one QN pin, and a long
# new hop left 508 ps of slew on one (top-cts-9), so slew and capacitance are
# repaired again before hold.
repair_design
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

set out [open $reports/4_cts_slack.rpt a]
foreach corner {slow fast} {
  foreach delay {max min} {
    puts $out "repaired [slack_summary $corner $delay]"
  }
}
close $out
report_to $reports/4_cts_paths.rpt report_checks -scenes slow -path_delay max -group_path_count 3 \
  -fields {fanout cap slew} -digits 1
report_to $reports/4_cts_hold_paths.rpt report_checks -scenes fast -path_delay min -group_path_count 3 \
  -fields {fanout cap slew} -digits 1

cell_summary repaired
report_to $reports/4_cts_area.rpt report_design_area
