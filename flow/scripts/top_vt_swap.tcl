# the threshold swaps of the top's ECO
# eco.tcl runs a second swap after the repair's own (top_repair.tcl), with the
# ECO's report as log and a 30 ps margin. At the top it crashed twice in
# sta::Properties::getProperty on a path pin, and a session with no swap at all
# crashed the same way reading the pins of the routed top's failing paths
# (top-route-2), so the fault lies in reading path pins at this size, not in the
# swap. The repair's eight rounds had not moved the worst slack in their last
# five, so at the top the second swap is left out and the repair's, whose log is
# stdout, runs as vt_swap.tcl has it.
#
# eco.tcl and top_repair.tcl source vt_swap.tcl themselves, which defines
# swap_critical_to_slvt again each time, so the wrapper is put back after every
# such read. vt_swap.tcl is left unchanged, as the slice's routed database was
# made with it.
proc top_swap_after_source {command code result op} {
  if {[file tail [lindex $command end]] ne "vt_swap.tcl"} {
    return
  }
  if {[info commands ::vt_swap_critical_to_slvt] ne ""} {
    rename ::vt_swap_critical_to_slvt {}
  }
  rename ::swap_critical_to_slvt ::vt_swap_critical_to_slvt
  proc ::swap_critical_to_slvt {scene margin_ps max_rounds max_share log} {
    if {$log ne "stdout"} {
      puts $log "SLVT swap at $margin_ps ps left out at the top; the repair's swap ran before it"
      utl::info FLW 93 "second SLVT swap at $margin_ps ps left out at the top"
      return 0
    }
    return [vt_swap_critical_to_slvt $scene $margin_ps $max_rounds $max_share $log]
  }
  utl::info FLW 94 "swap_critical_to_slvt at the top runs only the repair's swap"
}
trace add execution source leave top_swap_after_source
