source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_timing.tcl]

set corners {slow fast}
open_routed 4_cts.odb $corners
set reports $::env(REPORTS_DIR)

# clock net rules
# The tree builder gives the root net of every gated branch double spacing, 604
# nets in the slice, and with them global routing kept an overflow that fifty
# rounds of rip-up and its own dropping of rules did not remove. Clock nets
# therefore route at the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# routing layers
source $::env(FASTROUTE_TCL)

global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# electrical repair
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

# setup and hold repair at both corners
# Flat timing across the hierarchy reads hold inside a block a few ps worse than
# the block alone, so hold is repaired to 10 ps.
estimate_parasitics -global_routing
repair_timing -setup -max_passes 10
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
check_placement -verbose

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the check
# is expected to find nothing. Any violation is repaired with jumpers.
set antenna_nets [check_antennas -report_file $reports/5_1_grt_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30 -jumper_only
  set antenna_nets [check_antennas -report_file $reports/5_1_grt_antennas.rpt]
}
utl::info FLW 70 "$antenna_nets nets break antenna rules after global route"

write_db $::env(RESULTS_DIR)/5_1_grt.odb

# reports
estimate_parasitics -global_routing
write_slack_report $reports/5_1_grt_slack.rpt $corners
write_worst_paths $reports/5_1_grt $corners
write_cell_report $reports/5_1_grt_cells.rpt
report_to $reports/5_1_grt_area.rpt report_design_area
