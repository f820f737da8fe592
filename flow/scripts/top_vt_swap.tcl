# threshold swap of the top's ECO, with each round's cells chosen before any swap
# swap_critical_to_slvt (vt_swap.tcl) swaps a cell while it is still walking the
# round's paths, and replace_cell renews the pins of the cell that it swaps, so a
# later path through that cell holds pins that no longer exist. The top's ECO
# crashed on one in sta::Properties::getProperty (top-route-2). Here a round walks
# every path first, collects the cells in the same order (slack order, then path
# order, each cell once) and only then swaps them. The checks on each pin and
# cell are those of vt_swap.tcl.
proc top_swap_critical_to_slvt {scene margin_ps max_rounds max_share log} {
  lassign [slvt_share] slvt cells
  set total 0
  set stopped 0
  for {set round 0} {$round < $max_rounds && !$stopped} {incr round} {
    set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set ends [find_timing_paths {*}$scene_args -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set worst [expr {[[lindex $ends 0] slack] * 1e12}]
    set chosen [dict create]
    foreach path_end $ends {
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0 || [get_property $pin is_clock]} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set ref [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $ref]} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $chosen $name]} {
          continue
        }
        set twin [slvt_twin $ref]
        if {$twin eq ""} {
          continue
        }
        if {100.0 * ($slvt + [dict size $chosen] + 1) / $cells > $max_share} {
          set stopped 1
          break
        }
        dict set chosen $name $twin
      }
      if {$stopped} {
        break
      }
    }
    dict for {name twin} $chosen {
      replace_cell [get_cells $name] $twin
    }
    set swapped [dict size $chosen]
    incr slvt $swapped
    if {$stopped} {
      puts $log [format "round %d: stopped at %.1f%% SLVT" $round [expr {100.0 * $slvt / $cells}]]
    }
    puts $log [format "round %d: %d endpoints under %.1f ps, worst %.1f ps, %d cells swapped to SLVT" \
      $round [llength $ends] $margin_ps $worst $swapped]
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts $log [format "SLVT swap: %d cells, %.1f%% of %d cells SLVT" $total [expr {100.0 * $slvt / $cells}] $cells]
  return $total
}

# eco.tcl and top_repair.tcl source vt_swap.tcl themselves, which defines
# swap_critical_to_slvt again each time; this puts the top's version back after
# every such read. vt_swap.tcl is left unchanged, as the slice's routed database
# was made with it and any change there would run the slice's ECO again.
proc top_swap_after_source {command code result op} {
  if {[file tail [lindex $command end]] eq "vt_swap.tcl"} {
    proc ::swap_critical_to_slvt {scene margin_ps max_rounds max_share log} {
      # The top's repair_timing wrapper (top_repair.tcl) swaps with stdout as its
      # log. eco.tcl's own swap after it, with the ECO's report as log and a 30 ps
      # margin, crashed twice in sta::Properties::getProperty on a path pin with
      # either version of the walk, and a session with no swap at all crashed
      # the same way reading path pins (top-route-2); the wrapper's eight rounds
      # had stalled at the same worst slack for five rounds by then, so at the
      # top that second swap is left out.
      if {$log ne "stdout"} {
        puts $log "SLVT swap at $margin_ps ps left out at the top; the repair's swap ran before it"
        utl::info FLW 93 "second SLVT swap at $margin_ps ps left out at the top"
        return 0
      }
      return [top_swap_critical_to_slvt $scene $margin_ps $max_rounds $max_share $log]
    }
    utl::info FLW 94 "swap_critical_to_slvt is the top's, which swaps after each round's walk"
  }
}
trace add execution source leave top_swap_after_source
