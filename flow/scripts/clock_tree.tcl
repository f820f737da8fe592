source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# slow and fast corners
# The SRAMs and the placed slice have one view each, which serves both corners.
set single_views $::env(ADDITIONAL_LIBS)
if {$::env(DESIGN_NAME) eq "amx_top"} {
  lappend single_views $::env(SLICE_LIB)
}
define_corners slow fast
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $single_views] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $single_views] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers that talk to them, and the difference comes back as
# hold buffers. They are hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach sram [insts_of fakeregfile*] {
  foreach pin {rclk wclk} {
    set iterm [$sram findITerm $pin]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock tree
# scan_clk shares the clock ports, and the tree builder refuses a second clock
# on a net (CTS-0114), so it is dropped here and comes back with the SDC below.
delete_clock [get_clocks scan_clk]
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin joins the nearest leaf net that clocks registers from the
# net it was taken off, through tree buffers only.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0 && $driver ne "" && [string match clkbuf* [$driver getName]]} {
    lappend leaves [list $net [tree_root $net] $driver]
  }
}

foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root driver
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 60 "no $root leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  utl::info FLW 61 [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}

# timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
detailed_placement

# The strips in front of the SRAM pin edges were kept free for exactly the hold
# buffers that follow, so they are opened to the detailed placer here.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# The first flop of each chain stays right behind its test_si port, as the last
# stays ahead of test_so. The placed timing view, which the top reads up to its
# placement, times each scan input port against that flop.
rename scan_leaf_order scan_leaf_order_from_port
proc scan_leaf_order {units x y} {
  if {[llength $units] < 3} {
    return [concat {*}$units]
  }
  set first [lindex $units 0]
  lassign [[lindex $first end] getLocation] x y
  return [concat $first [scan_leaf_order_from_port [lrange $units 1 end] $x $y]]
}

# setup repair, chains in leaf order, hold repair at both corners
# Flat timing across the hierarchy reads hold inside a block a few ps worse than
# the block alone, so hold is repaired to 10 ps.
estimate_parasitics -placement
repair_timing -setup -max_passes 10
reorder_scan_chains test_si 100 $::env(REPORTS_DIR)/4_cts_scan_chains.rpt
estimate_parasitics -placement

# A flop drives its logic and its next scan input from one QN pin, so slew and
# capacitance are repaired again after the new hops and before hold.
repair_design
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# clock reports at the slow corner
# Register clock pins count as the tree's sinks. Macro clock pins are listed
# apart, since the SRAMs hang on leaf nets and a slice adds its own tree.
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set functional_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $reports/4_cts_clocks.rpt w]
foreach clock $functional_clocks {
  if {![dict exists $latencies $clock]} {
    puts $out [format "%-8s no register sinks" $clock]
    continue
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-8s sinks %5d  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %5.1f ps" \
    $clock [llength $times] $low $high $mean [expr {$high - $low}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {$clock in $functional_clocks} {
        puts $out [format "%-8s macro pin %-44s arrival %6.1f ps" $clock [get_full_name $pin] \
          [expr {[dict get $corners slow] * 1e12}]]
      }
    }
  }
}
close $out
report_to $reports/4_cts_skew.rpt report_clock_skew -scenes slow -digits 1

# setup and hold at both corners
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
set out [open $reports/4_cts_slack.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    puts $out [slack_summary $corner $delay]
  }
}
close $out
report_to $reports/4_cts_paths.rpt report_checks -scenes slow -path_delay max -group_path_count 3 \
  -fields {fanout cap slew} -digits 1
report_to $reports/4_cts_hold_paths.rpt report_checks -scenes fast -path_delay min -group_path_count 3 \
  -fields {fanout cap slew} -digits 1

# hold buffers and threshold mix
set cells 0
set slvt 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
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
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set out [open $reports/4_cts_cells.rpt w]
puts $out [format "standard cells %d, %.1f um2" $cells $cell_area]
puts $out [format "hold buffers   %d, %.1f um2, %.2f%% of standard-cell area (limit 8%%)" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $out [format "SLVT cells     %d, %.1f%% of cells (limit 32%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $out
report_to $reports/4_cts_area.rpt report_design_area
