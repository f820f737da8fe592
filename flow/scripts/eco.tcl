source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_timing.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# The parasitics were extracted from the routed database in the session that
# wrote it, because extraction rewrites the wires it reads and this session may
# write the database again.
set corners {slow fast}
open_routed 5_2_route.odb $corners
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
write_slack_report $reports/5_3_eco_before.rpt $corners

# The slice keeps 5 ps of hold margin for flat timing, so a smaller hold slack
# also starts a round.
set hold_margin 5
set log [open $reports/5_3_eco.rpt w]

# input ports without a buffer
# The scan inputs are joined to their chains after the port buffers went in.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $net
      break
    }
  }
}

# SRAM clock pins on a register leaf
# A leaf that also reaches an SRAM clock pin some way off had the slowest clock
# slew of the tree, so each SRAM gets a buffer of its own beside its pins.
# The two clock pins take 50 fF, on which a BUFx4 gave 140 ps of slew and
# clocked the SRAM 84 ps after its leaf (slice built on the frozen outline,
# setup -15.5 ps from the read data), so the buffer is a BUFx12f.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [lmap name {rclk wclk} {$inst findITerm $name}]
  set net [[lindex $pins 0] getNet]
  if {[llength [$net getITerms]] > 3} {
    lappend sram_clocks $inst
  }
}

set eco_needed [expr {[llength $unbuffered] > 0 || [llength $sram_clocks] > 0}]
if {!$eco_needed && ![timing_missed $corners $hold_margin]} {
  puts $log "no setup miss and no hold slack under $hold_margin ps at either corner, routed database kept"
  close $log
  utl::info FLW 80 "timing met on extracted parasitics, 5_2_route.odb kept as 5_3_eco.odb"
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_eco.odb
  file delete $reports/5_3_eco_drc.rpt
} else {

  # state before the edits
  remove_fillers
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_of_net [dict create]
  foreach net [$block getNets] {
    dict set pins_of_net [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  foreach net $unbuffered {
    set port [lindex [$net getBTerms] 0]
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [um $x] [um $y]] -buffer_name eco_port_[regsub -all {\W} [$net getName] _]
  }
  foreach inst $sram_clocks {
    set pin [$inst findITerm rclk]
    lassign [$pin getAvgXY] found x y
    set net [$pin getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
      -load_pins [list [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]] \
      -location [list [um $x] [um $y]] -buffer_name eco_clk_[regsub -all {\W} [$inst getName] _]
  }
  puts $log [format "port buffers %d, SRAM clock buffers %d" [llength $unbuffered] [llength $sram_clocks]]

  # repair
  # The nets that repair changes are timed on global routes, which read 20 to
  # 40 ps optimistic at SS against extraction, so setup is repaired to 10 ps.
  # A 20 ps margin stopped repair with RSZ-0074 on a net of 57 loads. A gate
  # cloned here was placed away from its loads and read 194 ps after routing,
  # so the ECO does not clone.
  repair_timing -setup -setup_margin 10 -max_passes 10 -skip_gate_cloning
  # What repair leaves short is swapped to SLVT along its worst path, up to 30%
  # of cells against the limit of 32%. A swap after extraction cannot be written:
  # extraction rewrites the wires it reads, and a database written after it read
  # 13,173 router markers in sign-off. The swap therefore keeps 30 ps over the
  # 18 ps by which the slice's global routes read optimistic at SS.
  swap_critical_to_slvt slow 30 4 30 $log
  repair_timing -hold -hold_margin [expr {2 * $hold_margin}]

  # useful skew
  # An endpoint that repair leaves short takes a later clock from a buffer on its
  # own clock pin, where every path launched from that register has the room.
  # A level that sets ::eco_useful_skew to 0 leaves this step out.
  set skewed 0
  set skew_ends {}
  if {![info exists ::eco_useful_skew] || $::eco_useful_skew} {
    set skew_ends [find_timing_paths -scenes slow -path_delay max -group_path_count 20 \
      -endpoint_path_count 1 -slack_max 10]
  } else {
    puts $log "useful skew left out at this level"
  }
  foreach path_end $skew_ends {
    set inst [get_cells -of_objects [$path_end pin]]
    if {![string match SDFH* [get_property $inst ref_name]]} {
      continue
    }
    set name [get_full_name $inst]
    set launched [find_timing_paths -from $inst -scenes slow -path_delay max -group_path_count 1]
    if {[llength $launched] && [[lindex $launched 0] slack] < 60e-12} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
    insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -buffer_cell BUFx2_ASAP7_75t_SL \
      -load_pins [list $clock_pin] -location [list [um $x] [um $y]] \
      -buffer_name eco_skew_[regsub -all {\W} $name _]
    incr skewed
  }
  puts $log "useful-skew buffers $skewed"
  if {$skewed} {
    repair_timing -hold -hold_margin [expr {2 * $hold_margin}]
  }

  # Unchanged cells are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again.
  set added 0
  set resized 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $pins_of_net $name]
        || [dict get $pins_of_net $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set touched $name $net
    }
  }
  set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  puts $log [format "cells added %d, resized %d, removed %d; nets rerouted %d" \
    $added $resized $removed [dict size $touched]]
  close $log
  write_db $::env(RESULTS_DIR)/5_3_eco.odb
}
