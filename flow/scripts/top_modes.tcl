# func and shift scenes for the top's ECO
# The flow mode of amx_top.sdc leaves out part of shift-mode hold. Its hold
# false paths between the cfg_clk and fab_clk register lists also cover the
# scan_clk paths between the same registers, and the functional ports get no
# scan_clk budget. The ECO therefore times every corner in the func and shift
# modes as sign-off reads them, and its hold repair sees both. The func scenes
# keep the corner names, so the steps of eco.tcl that name slow stay on func.
proc top_modes_after_source {command code result op} {
  if {[file tail [lindex $command end]] ne "route_timing.tcl"} {
    return
  }
  proc ::open_routed {db corners} {
    source $::env(PLATFORM_TCL)
    set kit_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
    set corner_libs [dict create]
    foreach corner $corners {
      dict set corner_libs $corner [concat $::env([dict get $kit_libs $corner]) $::env(ADDITIONAL_LIBS) \
        $::env(SLICE_LIB_[string toupper $corner])]
    }
    # Cells link to the first library read that has them, so the slow corner's
    # libraries go first, as define_corners has it. Linked to the FF ones, the
    # slow scenes kept FF arcs that the SS half adders and XOR cells lack
    # (STA-1111), and port counter paths read up to 44 ps faster at SS.
    set read {}
    foreach lib [concat {*}[dict values $corner_libs]] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
    read_db $::env(RESULTS_DIR)/$db

    # Each corner's shift scene has a mode of its own: with several corners
    # in one mode, the latency of the generated scan clocks at the clock mux
    # outputs took the fast corner's delays in the slow scene (the cfg_clk
    # leg's delay chain at 14 ps a buffer instead of 26), which showed false
    # shift hold misses of up to -166.7 ps at SS.
    set_mode func
    set scenes {}
    foreach corner $corners {
      set_mode shift_$corner
      define_scene $corner -mode func -liberty [dict get $corner_libs $corner]
      define_scene ${corner}_shift -mode shift_$corner -liberty [dict get $corner_libs $corner]
      lappend scenes $corner ${corner}_shift
    }
    set ::clock_tree_built 1

    # In OpenROAD 26Q2 neither read_sdc -mode nor set_mode changes the mode that
    # SDC commands go to once scenes exist, so the command scene is set instead.
    sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
    set ::SIGNOFF_MODE func
    read_sdc $::env(SDC_FILE)

    # at_mean_arrival walks the clock paths at every register clock pin and
    # fails on a clock that the command mode lacks, so the functional clocks are
    # held at 0 while the shift files are read.
    set functional_clocks [get_ports {fab_clk cfg_clk pc_clk[*]}]
    set_case_analysis 0 $functional_clocks
    set ::SIGNOFF_MODE shift
    foreach corner $corners {
      sta::set_cmd_scene [sta::find_scene ${corner}_shift]
      # The guard of /opt/signoff/sdc.tcl against a second referenced input
      # delay keeps its ports across modes, and the shift file sets the same
      # ports again in a mode of its own, so the list is cleared first.
      set ::clock_arrival::referenced {}
      read_sdc $::env(SDC_FILE)
      read_sdc [file join [file dirname $::env(SDC_FILE)] amx_top_scan.sdc]
    }
    unset ::SIGNOFF_MODE
    sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
    unset_case_analysis $functional_clocks

    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)

    # eco.tcl reads the extracted parasitics, reports slack and decides on its
    # repair for each name in its corner list, which takes the shift scenes too.
    set ::corners $scenes
  }
}
trace add execution source leave top_modes_after_source

# One read of the extracted parasitics without a corner serves every scene,
# since each corner has the same wires. Later reads of the same file are left
# out, so the top holds the parasitics once instead of once for each scene.
if {[info commands top_modes_read_spef] eq ""} {
  rename read_spef top_modes_read_spef
  proc read_spef {args} {
    set at [lsearch -exact $args -corner]
    if {$at < 0} {
      return [top_modes_read_spef {*}$args]
    }
    set file [lindex $args end]
    if {[info exists ::top_modes_spef] && $file in $::top_modes_spef} {
      return
    }
    lappend ::top_modes_spef $file
    top_modes_read_spef {*}[lreplace $args $at [expr {$at + 1}]]
  }
}
