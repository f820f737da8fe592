source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage 3_scan.odb

source $::env(FASTROUTE_TCL)

buffer_ports
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_gpl.odb

report_to $::env(REPORTS_DIR)/3_gpl_check.rpt check_setup -verbose

# The raw resets have no input delay, only a set_max_delay to their synchronizers, so
# check_setup lists those first stages although sign-off counts them as bounded. They are
# written out here so that the CI gate can tell them from a real omission.
set bounded [open $::env(REPORTS_DIR)/3_gpl_bounded.rpt w]
foreach pin [get_fanout -from [get_ports $::env(ASYNC_INPUTS)] -endpoints_only -flat] {
  puts $bounded [get_full_name $pin]
}
close $bounded
