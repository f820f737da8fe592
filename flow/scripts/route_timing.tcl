# The SRAMs have one view, which serves every corner. The top reads the routed
# slice by the view of each corner.
proc read_corners {corners} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  set kit_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
  foreach corner $corners {
    set libs [concat $::env([dict get $kit_libs $corner]) $::env(ADDITIONAL_LIBS)]
    if {$::env(DESIGN_NAME) eq "amx_top"} {
      lappend libs $::env(SLICE_LIB_[string toupper $corner])
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_routed {db corners} {
  read_corners $corners
  read_db $::env(RESULTS_DIR)/$db
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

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
  return [list $worst $tns [dict size $failing]]
}

proc write_slack_report {file corners} {
  set out [open $file w]
  foreach corner $corners {
    foreach delay {max min} {
      lassign [slack_summary $corner $delay] worst tns failing
      puts $out [format "%-7s %-5s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
        $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $tns $failing]
    }
  }
  close $out
}

# True when setup misses at some corner or hold comes closer than hold_margin ps
proc timing_missed {corners hold_margin} {
  foreach corner $corners {
    if {[lindex [slack_summary $corner max] 0] < 0 || [lindex [slack_summary $corner min] 0] < $hold_margin} {
      return 1
    }
  }
  return 0
}

# Fill, decap and tap cells are left out of the standard-cell area, as sign-off
# counts it.
proc write_cell_report {file} {
  set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set out [open $file w]
  puts $out [format "standard cells %d, %.1f um2" $cells $cell_area]
  puts $out [format "hold buffers   %d, %.1f um2, %.2f%% of standard-cell area (limit 8%%)" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $out [format "SLVT cells     %d, %.1f%% of cells (limit 32%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  close $out
}

proc write_worst_paths {prefix corners} {
  foreach corner $corners {
    report_to ${prefix}_setup_$corner.rpt report_checks -scenes $corner -path_delay max \
      -group_path_count 1 -fields {fanout cap slew} -digits 1
    report_to ${prefix}_hold_$corner.rpt report_checks -scenes $corner -path_delay min \
      -group_path_count 1 -fields {fanout cap slew} -digits 1
  }
}
