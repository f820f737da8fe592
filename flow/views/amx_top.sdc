# This is no plain SDC. flow/scripts/view_timing.tcl sets view_mode and view_insertion,
# the mean clock arrival at this level's registers from which the budgets count, and
# writes the plain SDC of each mode and corner from it.

# clocks
if {$view_mode eq "func"} {
  create_clock -name fab_clk -period 1000 [get_ports fab_clk]
  foreach i {0 1 2 3 4 5 6 7} {
    create_clock -name pc_clk$i -period 1250 [get_ports pc_clk\[$i\]]
  }
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
  set_clock_uncertainty -setup 30 [get_clocks {fab_clk pc_clk*}]
  set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
  # every crossing between these clocks is closed inside the block
  set_clock_groups -name functional_clocks -asynchronous \
    -group [get_clocks fab_clk] \
    -group [get_clocks pc_clk0] -group [get_clocks pc_clk1] -group [get_clocks pc_clk2] -group [get_clocks pc_clk3] \
    -group [get_clocks pc_clk4] -group [get_clocks pc_clk5] -group [get_clocks pc_clk6] -group [get_clocks pc_clk7] \
    -group [get_clocks cfg_clk]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# test mode
if {$view_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_se]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports test_se]
}

proc view_budget {clock inputs input_delay outputs output_delay} {
  set arrival [view_insertion $clock]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$arrival + $input_delay}] $inputs
    set_input_delay -clock $clock -min $arrival $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$output_delay - $arrival}] $outputs
    set_output_delay -clock $clock -min [expr {-$arrival}] $outputs
  }
}

proc view_link_ports {names link width} {
  set bits {}
  foreach name $names {
    for {set b [expr {$link * $width}]} {$b < ($link + 1) * $width} {incr b} {
      lappend bits $name\[$b\]
    }
  }
  return [get_ports $bits]
}

if {$view_mode eq "func"} {

  # client ports
  view_budget fab_clk \
    [get_ports {cl_valid[*] cl_cmd[*]}] 450 \
    [get_ports {cl_ready[*] cl_ack_valid[*] cl_ack_tag[*] cl_ack_status[*]}] 450

  # scheduler links
  foreach i {0 1 2 3 4 5 6 7} {
    set link_in [concat \
      [view_link_ports {sch_credit sch_rtr_valid} $i 1] \
      [view_link_ports {sch_rtr_data} $i 16]]
    set link_out [concat \
      [view_link_ports {sch_cmd_valid sch_rtr_ready sch_link_up} $i 1] \
      [view_link_ports {sch_cmd_data} $i 72]]
    view_budget pc_clk$i $link_in 500 $link_out 440
  }

  # register port
  view_budget cfg_clk \
    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] 4000 \
    [get_ports {reg_ack reg_rdata[*] reg_error}] 4000

  # The scan pins hold still while test_se is low.
  set_false_path -from [get_ports {test_si_top[*] test_si_slc[*]}]
  set_false_path -to [get_ports {test_so_top[*] test_so_slc[*]}]

} else {

  # every data port on scan_clk
  view_budget scan_clk \
    [get_ports {cl_valid[*] cl_cmd[*] sch_credit[*] sch_rtr_valid[*] sch_rtr_data[*] reg_req reg_write reg_addr[*] reg_wdata[*] test_si_top[*] test_si_slc[*]}] 3000 \
    [get_ports {cl_ready[*] cl_ack_* sch_cmd_* sch_rtr_ready[*] sch_link_up[*] reg_ack reg_rdata[*] reg_error test_so_top[*] test_so_slc[*]}] 3000

}

# asynchronous resets
# Each reset pin reaches only reset synchronizers, whose bound from the pin is
# met inside the block, so the chip gives them no timing relation.
set_false_path -from [get_ports {fab_rst_n cfg_rst_n pc_rst_n[*]}]
