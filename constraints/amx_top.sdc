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
}

# scan_clk in each functional domain
# In shift every clock mux passes scan_clk. A generated clock on each mux's
# output names the share of scan_clk that one functional domain's tree carries
# (scan_clk_fab, scan_clk_cfg, scan_clk_pc0 to scan_clk_pc7), so that each port
# group counts its budget from the registers of its own domain, as in func.
# The flow mode leaves test_mode free, so each mux output carries two clocks
# there, and it creates none (two generated clocks on one pin stop the tree
# builder).
if {$sdc_mode eq "shift"} {
  # The kit has no mux cell: each mux is kept as a hierarchy of gates, and its
  # output is the one gate output that drives no other gate of the mux.
  proc clock_mux_output {mux} {
    set found {}
    foreach pin [get_pins -quiet "$mux/*/Y"] {
      set inside 0
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {$load ne $pin && [string first "$mux/" [get_full_name $load]] == 0} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend found $pin
      }
    }
    if {[llength $found] != 1} {
      error "clock mux $mux: [llength $found] gate outputs leave it, one expected"
    }
    return $found
  }
  # the scan clock of each domain by its mux's output pin, for amx_top_scan.sdc
  array unset ::scan_domain_clock
  set domain_muxes [list scan_clk_fab u_fab_clk_mux scan_clk_cfg u_cfg_clk_mux]
  foreach i {0 1 2 3 4 5 6 7} {
    lappend domain_muxes scan_clk_pc$i "u_pc_clk_mux\[$i\].u_mux"
  }
  foreach {name mux} $domain_muxes {
    set output [clock_mux_output $mux]
    set ::scan_domain_clock([get_full_name $output]) $name
    # scan_clk as the fabric, register port or a slice's pseudo-channel
    # domain receives it, at the output of that domain's clock mux
    create_generated_clock -name $name -source [get_ports scan_clk] -divide_by 1 -combinational $output
  }
}
if {$sdc_mode ne "func"} {
  set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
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

# port groups
set client_in [get_ports {cl_valid[*] cl_cmd[*]}]
set client_out [get_ports {cl_ready[*] cl_ack_valid[*] cl_ack_tag[*] cl_ack_status[*]}]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_error}]
foreach i {0 1 2 3 4 5 6 7} {
  set link_in($i) [concat \
    [link_ports {sch_credit sch_rtr_valid} $i 1] \
    [link_ports {sch_rtr_data} $i 16]]
  set link_out($i) [concat \
    [link_ports {sch_cmd_valid sch_rtr_ready sch_link_up} $i 1] \
    [link_ports {sch_cmd_data} $i 72]]
}

if {$sdc_mode ne "shift"} {

  # client ports on fab_clk
  port_budget fab_clk $client_in 450 $client_out 450

  # scheduler links on pc_clk0 to pc_clk7
  foreach i {0 1 2 3 4 5 6 7} {
    port_budget pc_clk$i $link_in($i) 500 $link_out($i) 440
  }

  # register port on cfg_clk
  port_budget cfg_clk $register_in 4000 $register_out 4000

} else {

  # functional ports on their own domain's scan clock
  # Only scan_clk runs during shift, so the tester's 3.0 ns budget stands in for
  # the functional one and every output keeps a timed path. Each group counts
  # from the registers of the domain that it meets in func.
  port_budget scan_clk_fab $client_in 3000 $client_out 3000
  foreach i {0 1 2 3 4 5 6 7} {
    port_budget scan_clk_pc$i $link_in($i) 3000 $link_out($i) 3000
  }
  port_budget scan_clk_cfg $register_in 3000 $register_out 3000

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
if {$sdc_mode eq "shift"} {
  # In shift test_se holds every scan flop on its scan input. SDFHx1's Liberty
  # next state, (!D * !SE) + (!D * !SI) + (SE * !SI), is !SI alone while SE is
  # 1, so a value on its D pin reaches no state. The scan shift simulation
  # (make scan-shift) shifts random bits through every chain with test_se held
  # at 1, so that the functional logic drives the D pins from the shifting
  # state, and each chain still gives out exactly what went in. The register
  # port's answer crosses from fabric registers into these cfg_clk registers'
  # D pins, which the cfg_clk tree's scan clock reaches up to 220 ps after the
  # fabric's (top-route-5). The exception names exactly those D pins; their
  # scan inputs keep their hold checks.
  set_false_path -hold -from [get_clocks scan_clk_fab] \
    -to [get_pins {u_cfg_bridge/reg_rdata*/D u_cfg_bridge/reg_error*/D u_cfg_bridge/u_answer_sync/meta*/D}]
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
