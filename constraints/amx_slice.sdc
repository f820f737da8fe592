proc sdc_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Sign-off sets SIGNOFF_MODE to func or shift. Left unset, the flow sees both
# modes at once with test_se free, so that it repairs shift paths too.
set sdc_mode [sdc_setting SIGNOFF_MODE flow]
if {$sdc_mode ni {flow func shift}} {
  error "SIGNOFF_MODE is func or shift, not $sdc_mode"
}

# Set TIMING_VIEW to 1 when writing the slice's Liberty views. scan_clk is then left
# out, because write_timing_model would relate every pin to both clock ports through
# it, and so are the input drivers, which it would fold into every arc.
set timing_view [sdc_setting TIMING_VIEW 0]
if {$timing_view && $sdc_mode ne "flow"} {
  error "TIMING_VIEW is for the flow's views and takes SIGNOFF_MODE unset"
}
set scan_clock [expr {$sdc_mode eq "shift" || ($sdc_mode eq "flow" && !$timing_view)}]

# fab_clk and pc_clk
if {$sdc_mode ne "shift"} {
  create_clock -name fab_clk -period 1000 [get_ports fab_clk]
  create_clock -name pc_clk -period 1250 [get_ports pc_clk]
  set_clock_uncertainty -setup 30 [get_clocks {fab_clk pc_clk}]
}

# scan_clk
# At the top every clock mux passes scan_clk in shift mode, so here it is
# created on both clock ports.
if {$scan_clock} {
  create_clock -name scan_clk -period 10000 -add [get_ports {fab_clk pc_clk}]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$sdc_mode eq "func"} {
  # the clock gates obey their enables and every scan flop takes its functional input
  set_case_analysis 0 [get_ports test_se]
} elseif {$sdc_mode eq "shift"} {
  # every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports test_se]
} elseif {$scan_clock} {
  # scan_clk shares the clock ports with the functional clocks and never runs with them
  set_clock_groups -name shift_clock -physically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {fab_clk pc_clk}]
}

# drivers and loads
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The table SRAMs have only a typical view, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

proc port_budget {clock inputs input_delay outputs output_delay} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $input_delay $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $output_delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

set hub_inputs [get_ports {slc_in_valid slc_in_cmd[*] csr_sel[*]}]
set hub_outputs [get_ports {slc_ack_valid slc_ack_route[*] slc_ack_link_down slc_credit slc_idle slc_link_up csr_rdata[*]}]
set link_inputs [get_ports {sch_credit sch_rtr_valid sch_rtr_data[*]}]
set link_outputs [get_ports {sch_cmd_valid sch_cmd_data[*] sch_rtr_ready sch_link_up}]

# The port buffers in the strip under the slice row take up to 40 ps between the
# top's south ports and these pins, so the link and scan budgets here are the
# top's plus that.
set strip 40

if {$sdc_mode ne "shift"} {

  # hub ports on fab_clk
  # The hub launches slc_in_cmd from its lane registers through the crossbar
  # multiplexer and about 290 um of repeated wire, about 600 ps at SS with the
  # tree's skew, so the pin registers get the other 400 ps. The way back is as
  # long and ends in the rejoin decode, so the outputs get 350 ps.
  port_budget fab_clk $hub_inputs 600 $hub_outputs 650

  # scheduler link on pc_clk
  port_budget pc_clk $link_inputs [expr {500 + $strip}] $link_outputs [expr {440 + $strip}]

} else {

  # functional ports on scan_clk
  # Only scan_clk runs during shift, so the tester's 3.0 ns budget stands in for
  # the functional one and every output keeps a timed path.
  port_budget scan_clk $hub_inputs 3000 $hub_outputs 3000
  port_budget scan_clk $link_inputs [expr {3000 + $strip}] $link_outputs [expr {3000 + $strip}]

}

# test ports
# The chains are stitched after global placement. Until then the scan inputs reach
# nothing, and the bounds below are left out because they would match no path.
set scan_inputs [get_ports {test_si[*]}]
set scan_outputs [get_ports {test_so[*]}]
if {$sdc_mode eq "func"} {
  if {[llength [get_fanout -from $scan_inputs -endpoints_only -flat]]} {
    # test_se holds every scan flop on its functional input, so the scan pins are
    # static in this mode and only bounded, as the resets are
    set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
    set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
    # a static pin has no hold relation to any clock
    set_false_path -hold -from $scan_inputs
    set_false_path -hold -to $scan_outputs
  }
} elseif {$sdc_mode eq "flow" && $scan_clock} {
  # sign-off reads the scan budgets as the shift mode's second file
  source [file join [file dirname [info script]] amx_slice_scan.sdc]
}

# fab_clk and pc_clk crossings
if {$sdc_mode ne "shift"} {
  # Gray pointers and link-state flags pass two-flop synchronizers, and
  # FIFO words are read only after their pointer has. Bound every path to one
  # fab_clk period so that no pointer bit or word lags its neighbours by a cycle.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pc_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pc_clk] -to [get_clocks fab_clk]
  # a synchronizer's first stage has no hold relation to the launching clock
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pc_clk]
  set_false_path -hold -from [get_clocks pc_clk] -to [get_clocks fab_clk]
}

# asynchronous resets
# Each reset reaches only reset synchronizers. The top takes 600 ps of the 1.0 ns
# bound to bring it here, so the slice keeps 400 ps.
set_max_delay 400 -ignore_clock_latency -from [get_ports {fab_rst_n pc_rst_n}]
# the synchronizers sample an asynchronous edge, so no hold relation exists
set_false_path -hold -from [get_ports {fab_rst_n pc_rst_n}]
