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
# modes at once with test_mode and test_se free, so that it repairs shift paths too.
set sdc_mode [sdc_setting SIGNOFF_MODE flow]
if {$sdc_mode ni {flow func shift}} {
  error "SIGNOFF_MODE is func or shift, not $sdc_mode"
}

# fab_clk
if {$sdc_mode ne "shift"} {
  create_clock -name fab_clk -period 1000 [get_ports fab_clk]
  set_clock_uncertainty -setup 30 [get_clocks fab_clk]
}

# pc_clk0 to pc_clk7
if {$sdc_mode ne "shift"} {
  foreach i {0 1 2 3 4 5 6 7} {
    create_clock -name pc_clk$i -period 1250 [get_ports pc_clk\[$i\]]
  }
  set_clock_uncertainty -setup 30 [get_clocks pc_clk*]
}

# cfg_clk
if {$sdc_mode ne "shift"} {
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
  set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
}

# scan_clk
if {$sdc_mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$sdc_mode eq "func"} {
  # the clock muxes pass the functional clocks and the clock gates obey their enables
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_se]
} elseif {$sdc_mode eq "shift"} {
  # every clock mux passes scan_clk and every scan flop takes its scan input
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports test_se]
} else {
  # test_mode selects at every clock mux, so scan_clk and the functional clocks never run together
  set_clock_groups -name test_mode_mux -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {fab_clk pc_clk* cfg_clk}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The port FIFO SRAMs have only a typical view, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl

# Each port delay set in between would make the next search retime the whole
# design, so every clock's reference register is found before the first one.
array unset ::port_reference
foreach clock [all_clocks] {
  set ::port_reference([get_name $clock]) [at_mean_arrival [get_name $clock]]
}

proc port_budget {clock inputs input_delay outputs output_delay} {
  set outside $::port_reference($clock)
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

proc link_ports {names link width} {
  set bits {}
  foreach name $names {
    for {set b [expr {$link * $width}]} {$b < ($link + 1) * $width} {incr b} {
      lappend bits $name\[$b\]
    }
  }
  return [get_ports $bits]
}

if {$sdc_mode ne "shift"} {

  # client ports on fab_clk
  port_budget fab_clk \
    [get_ports {cl_valid[*] cl_cmd[*]}] 450 \
    [get_ports {cl_ready[*] cl_ack_valid[*] cl_ack_tag[*] cl_ack_status[*]}] 450

  # scheduler links on pc_clk0 to pc_clk7
  foreach i {0 1 2 3 4 5 6 7} {
    set link_in [concat \
      [link_ports {sch_credit sch_rtr_valid} $i 1] \
      [link_ports {sch_rtr_data} $i 16]]
    set link_out [concat \
      [link_ports {sch_cmd_valid sch_rtr_ready sch_link_up} $i 1] \
      [link_ports {sch_cmd_data} $i 72]]
    port_budget pc_clk$i $link_in 500 $link_out 440
  }

  # register port on cfg_clk
  port_budget cfg_clk \
    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] 4000 \
    [get_ports {reg_ack reg_rdata[*] reg_error}] 4000

} else {

  # functional ports on scan_clk
  # Only scan_clk runs during shift, so the tester's 3.0 ns budget stands in for
  # the functional one and every output keeps a timed path.
  port_budget scan_clk \
    [get_ports {cl_valid[*] cl_cmd[*] sch_credit[*] sch_rtr_valid[*] sch_rtr_data[*] reg_req reg_write reg_addr[*] reg_wdata[*]}] 3000 \
    [get_ports {cl_ready[*] cl_ack_* sch_cmd_* sch_rtr_ready[*] sch_link_up[*] reg_ack reg_rdata[*] reg_error}] 3000

}

# test ports
# The chains are stitched after global placement. Until then the scan inputs reach
# nothing, and the bounds below are left out because they would match no path.
set scan_inputs [get_ports {test_si_top[*] test_si_slc[*]}]
set scan_outputs [get_ports {test_so_top[*] test_so_slc[*]}]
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
} elseif {$sdc_mode eq "flow"} {
  # sign-off reads the scan budgets as the shift mode's second file
  source [file join [file dirname [info script]] amx_top_scan.sdc]
}

# register port crossings
if {$sdc_mode ne "shift"} {
  # The request and acknowledge flags pass two-flop synchronizers, and the address,
  # data and answer are held until the far side has seen its flag. Bound each
  # path to one fab_clk period so that a held word settles before its flag.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks fab_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks cfg_clk]
  # a synchronizer's first stage has no hold relation to the launching clock
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks fab_clk]
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks cfg_clk]
}
if {$sdc_mode eq "flow"} {
  # With test_se free, scan_clk also clocks the register port's functional paths,
  # from a cfg_clk tree about 500 ps ahead of the fab_clk tree. Capture is not a
  # signed-off mode, and patterns must mask a capture across the port like any
  # crossing, so the flow gives these paths no hold buffers.
  set_false_path -hold -from [all_registers -clock cfg_clk] -to [all_registers -clock fab_clk]
  set_false_path -hold -from [all_registers -clock fab_clk] -to [all_registers -clock cfg_clk]
}

# asynchronous resets
# Each reset reaches only reset synchronizers, here and in the slices. The top's
# part is bounded to 600 ps, which leaves 400 ps inside a slice out of 1.0 ns.
set_max_delay 600 -ignore_clock_latency -from [get_ports {fab_rst_n cfg_rst_n pc_rst_n[*]}]
# the synchronizers sample an asynchronous edge, so no hold relation exists
set_false_path -hold -from [get_ports {fab_rst_n cfg_rst_n pc_rst_n[*]}]
