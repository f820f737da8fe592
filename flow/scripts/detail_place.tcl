source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage 3_stitch.odb

source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

# electrical and setup repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# timing at the slow corner
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_clock_slack $reports/3_place_clocks.rpt
set clock_groups [lmap clock [all_clocks] {get_name $clock}]
report_to $reports/3_place_paths.rpt report_checks -path_delay max -path_group $clock_groups \
  -group_path_count 3 -fields {fanout cap slew} -digits 1
report_to $reports/3_place_endpoints.rpt report_checks -path_delay max -path_group $clock_groups \
  -group_path_count 20 -endpoint_path_count 1 -format end
report_to $reports/3_place_check.rpt check_setup -verbose
report_to $reports/3_place_area.rpt report_design_area

# congestion
# Ten rounds of rip-up are enough for an estimate, and the full fifty take long
# at the top.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/3_place_congestion.rpt
