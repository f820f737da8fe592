source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_timing.tcl]

set corners {slow fast}
open_routed 5_1_grt.odb $corners
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

source $::env(FASTROUTE_TCL)
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# antennas
# One round of repair and rerouting, and only when the check finds something.
set antenna_nets [check_antennas -report_file $reports/5_2_route_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 1 -jumper_only
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/5_2_route_antennas.rpt]
}
utl::info FLW 71 "$antenna_nets nets break antenna rules after detailed route"

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_2_route.odb

# extracted parasitics for the ECO
# extract_parasitics rewrites the wires it reads, so it runs only after the
# database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
write_slack_report $reports/5_2_route_slack.rpt $corners
write_cell_report $reports/5_2_route_cells.rpt
