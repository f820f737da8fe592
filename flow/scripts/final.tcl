source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_timing.tcl]

set corners {slow typical fast}
# the slice's last stage swaps thresholds on extracted parasitics
set routed [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_3_eco.odb"}]
open_routed $routed $corners
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# database, DEF and netlists
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $physical $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical $results/6_final_pg.v

# router markers and antennas
# Both read the wires, so they come ahead of extraction.
set markers 0
set report_file $reports/5_3_eco_drc.rpt
if {![file exists $report_file]} {
  set report_file $reports/5_2_route_drc.rpt
}
set in [open $report_file]
foreach line [split [read $in] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $in
set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
set out [open $reports/6_final_drc.rpt w]
puts $out "router markers $markers (from [file tail $report_file])"
puts $out "antenna nets   $antenna_nets"
close $out

# parasitics
# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance. Each corner still has its own file, as the views
# and the hand-off read them by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $corners {
  write_spef $results/6_final_$corner.spef
  read_spef -corner $corner $results/6_final_$corner.spef
}

# timing at every corner
write_slack_report $reports/6_final_slack.rpt $corners
write_worst_paths $reports/6_final $corners
write_cell_report $reports/6_final_cells.rpt
report_to $reports/6_final_area.rpt report_design_area

# clock insertion and skew at the register clock pins
set functional_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $reports/6_final_clocks.rpt w]
foreach clock $functional_clocks {
  if {![dict exists $latencies $clock]} {
    puts $out [format "%-8s no register sinks" $clock]
    continue
  }
  foreach corner $corners {
    set times {}
    dict for {pin arrivals} [dict get $latencies $clock] {
      lappend times [expr {[dict get $arrivals $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-8s %-7s sinks %5d  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %5.1f ps" \
      $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
  }
}
close $out
report_to $reports/6_final_skew.rpt report_clock_skew -digits 1
