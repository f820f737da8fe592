# setup repair by threshold swap
# Each round takes every endpoint that misses setup by more than the margin at
# the given scene, walks its worst path from the startpoint's output to the
# endpoint, and gives each standard cell on it the SLVT cell of the same
# function and size. A twin has the same footprint and pins, so no placement
# moves. Clock-network cells and the startpoint's own register are left alone,
# and the swap stops at the given share of SLVT cells. It is deterministic: the
# paths are visited in slack order and the cells in path order.
proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {[llength $twin] == 0} {
    return ""
  }
  return [lindex $twin 0]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc swap_critical_to_slvt {scene margin_ps max_rounds max_share log} {
  lassign [slvt_share] slvt cells
  set total 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set swapped 0
    set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set ends [find_timing_paths {*}$scene_args -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set worst [expr {[[lindex $ends 0] slack] * 1e12}]
    foreach path_end $ends {
      # The path's pins run from the endpoint back to the clock source; the data
      # path ends, going back, at the startpoint register's clock pin or at a port.
      # The endpoint's own pin comes first and is passed over.
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0 || [get_property $pin is_clock]} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
          continue
        }
        set twin [slvt_twin [get_property $cell ref_name]]
        if {$twin eq ""} {
          continue
        }
        if {100.0 * ($slvt + 1) / $cells > $max_share} {
          puts $log [format "round %d: stopped at %.1f%% SLVT" $round [expr {100.0 * $slvt / $cells}]]
          set max_rounds 0
          break
        }
        replace_cell $cell $twin
        incr slvt
        incr swapped
      }
      if {$max_rounds == 0} {
        break
      }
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

# room for the swap
# A standard cell in SLVT whose every output has at least min_slack_ps of setup
# slack at every scene goes back to its LVT twin. Clock-network and unconstrained
# pins have no finite slack and are left alone, as are registers and clock gates.
# A path that this takes below the swap's margin gets its cells back from
# swap_critical_to_slvt.
proc slvt_twin_down {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}L]
  if {[llength $twin] == 0} {
    return ""
  }
  return [lindex $twin 0]
}

proc slvt_recover {min_slack_ps log} {
  set down {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *_SL [$master getName]]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] == 0} {
      continue
    }
    set keep 0
    set outputs 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      incr outputs
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack < $min_slack_ps || $slack > 1e6} {
        set keep 1
        break
      }
    }
    if {!$keep && $outputs > 0} {
      set twin [slvt_twin_down [$master getName]]
      if {$twin ne ""} {
        lappend down [list $cell $twin]
      }
    }
  }
  foreach pair $down {
    replace_cell {*}$pair
  }
  lassign [slvt_share] slvt cells
  puts $log [format "SLVT recovery: %d cells with %.0f ps of setup slack back to LVT, %.1f%% of %d cells SLVT" \
    [llength $down] $min_slack_ps [expr {100.0 * $slvt / $cells}] $cells]
  return [llength $down]
}
