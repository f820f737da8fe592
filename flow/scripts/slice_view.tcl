source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_timing.tcl]

# One corner per session, because with several loaded write_timing_model gives
# every view the slow corner's clock-to-output. The SDC leaves out its input
# drivers for a view, since the top adds its own and the model would count both.
set corner $::env(VIEW_CORNER)
set ::TIMING_VIEW 1
open_routed 6_final.odb [list $corner]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef

# Each view is renamed into place whole, since the top may be reading it.
set views $::env(RESULTS_DIR)/amx_slice
write_timing_model -scene $corner -library_name amx_slice_${corner}_lib -cell_name amx_slice ${views}_$corner.lib.part
file rename -force ${views}_$corner.lib.part ${views}_$corner.lib

# routed abstract
# The top was placed against the abstract of the placed slice, so the routed
# one is compared with it. It is kept with the reports, since the GDS merge
# reads every LEF beside the DEF.
if {$corner eq "slow"} {
  set routed $::env(REPORTS_DIR)/amx_slice_routed.lef
  write_abstract_lef -bloat_occupied_layers $routed
  set comparison $::env(REPORTS_DIR)/amx_slice_lef.diff
  if {[catch {exec diff $views.lef $routed > $comparison}]} {
    utl::warn FLW 90 "the routed abstract differs from the placed one, see $comparison"
  } else {
    utl::info FLW 91 "the routed abstract equals the placed one"
  }
}
