# This is no plain SDC. flow/scripts/view_timing.tcl sets view_mode and view_insertion,
# the mean clock arrival at this level's registers from which the budgets count, and
# writes the plain SDC of each mode and corner from it.

# clocks
# In shift mode the top's clock muxes pass scan_clk to both clock pins.
if {$view_mode eq "func"} {
  create_clock -name fab_clk -period 1000 [get_ports fab_clk]
  create_clock -name pc_clk -period 1250 [get_ports pc_clk]
  set_clock_uncertainty -setup 30 [get_clocks {fab_clk pc_clk}]
  # every crossing between these clocks is closed inside the slice
  set_clock_groups -name functional_clocks -asynchronous \
    -group [get_clocks fab_clk] -group [get_clocks pc_clk]
} else {
  create_clock -name scan_clk -period 10000 [get_ports {fab_clk pc_clk}]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# test mode
if {$view_mode eq "func"} {
  set_case_analysis 0 [get_ports test_se]
} else {
  set_case_analysis 1 [get_ports test_se]
}

proc view_budget {clock inputs input_delay outputs output_delay} {
  set arrival [view_insertion $clock]
  set_input_delay -clock $clock -max [expr {$arrival + $input_delay}] $inputs
  set_input_delay -clock $clock -min $arrival $inputs
  set_output_delay -clock $clock -max [expr {$output_delay - $arrival}] $outputs
  set_output_delay -clock $clock -min [expr {-$arrival}] $outputs
}

set hub_inputs [get_ports {slc_in_valid slc_in_cmd[*] csr_sel[*]}]
set hub_outputs [get_ports {slc_ack_valid slc_ack_route[*] slc_ack_link_down slc_credit slc_idle slc_link_up csr_rdata[*]}]
set link_inputs [get_ports {sch_credit sch_rtr_valid sch_rtr_data[*]}]
set link_outputs [get_ports {sch_cmd_valid sch_cmd_data[*] sch_rtr_ready sch_link_up}]

# The link and scan pins carry the 40 ps of the top's port strip under the slice row.
if {$view_mode eq "func"} {

  # hub ports
  view_budget fab_clk $hub_inputs 600 $hub_outputs 650

  # scheduler link
  view_budget pc_clk $link_inputs 540 $link_outputs 480

  # The scan pins hold still while test_se is low.
  set_false_path -from [get_ports {test_si[*]}]
  set_false_path -to [get_ports {test_so[*]}]

} else {

  # every data port on scan_clk
  view_budget scan_clk $hub_inputs 3000 $hub_outputs 3000
  view_budget scan_clk [concat $link_inputs [get_ports {test_si[*]}]] 3040 \
    [concat $link_outputs [get_ports {test_so[*]}]] 3040

}

# asynchronous resets
# Each reset pin reaches only reset synchronizers, whose bound from the pin is
# met inside the slice, so the top gives them no timing relation.
set_false_path -from [get_ports {fab_rst_n pc_rst_n}]
