set ::top_parasitics global_routing
source [file join [file dirname [info script]] top_repair.tcl]

# global routing at the top
# Ten rounds left 31 overflows in the hub west of the fourth column and thirty
# rounds none (top-cts-7), so the top stops at thirty rounds, where fifty took
# about 35 s each before. The slice's stage is unchanged.
# Over an upright port FIFO only M6 crosses, and it carries nothing but straight
# wires there, so M6 keeps its whole capacity. With the platform's quarter held
# back, 6 tracks a box crossed the fourth FIFO against about 8 needed, and the
# hub's nets crossing there kept 147 overflows after thirty rounds.
if {[info commands grt_global_route] eq ""} {
  rename global_route grt_global_route
  proc global_route {args} {
    set at [lsearch -exact $args -congestion_iterations]
    if {$at >= 0} {
      lset args [expr {$at + 1}] 30
    }
    if {"-start_incremental" ni $args} {
      lappend args -allow_congestion
      set_global_routing_layer_adjustment M6 0.0
    }
    utl::info FLW 97 "global_route $args"
    grt_global_route {*}$args
  }
}

# repair at global route
# After the swap, estimate_parasitics -global_routing left the swapped cells'
# nets waiting for parasitics and insert_buffer refused to start (EST-0104); on
# placement parasitics the batches put 6,433 more hold buffers in, and the
# detailed placement that follows inside the incremental global route then
# crashed in GlobalRouter::addDirtyNet on their nets. The top therefore leaves
# setup and hold to the ECO on extracted parasitics, where the incremental
# global route is open before any edit, and this stage repairs nothing.
proc repair_timing {args} {
  utl::info FLW 99 "repair at the top's global route left to the ECO: repair_timing $args"
}

# The routed top read 206 pins over the slew limit at SS (top-route-7), where this
# repair had passed them on global routes, and the ECO that repairs them on the
# extraction does not route. The top therefore repairs here with the ECO's margins.
if {[info commands grt_repair_design] eq ""} {
  rename repair_design grt_repair_design
  proc repair_design {args} {
    utl::info FLW 125 "repair_design at the top's global route with margins"
    grt_repair_design -slew_margin 25 -cap_margin 10 {*}$args
  }
}

source [file join [file dirname [info script]] global_route.tcl]

# fab_clk on global routes
# The tree stage balances on placement parasitics, which time every clock wire
# on M5. Global routes put each net on its layers, so the same figures are
# written here to compare the tree stage's estimate with them.
set out [open $reports/5_1_grt_clocks.rpt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $corners {
  set times [lmap {pin corner_times} [dict get $latencies fab_clk] {expr {[dict get $corner_times $corner] * 1e12}}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $out [format "%-5s fab_clk  top registers %5d  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %5.1f ps" \
    $corner [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  for {set i 0} {$i < 8} {incr i} {
    set pin_times [::clock_arrival::at_vertex [lindex [[get_pins u_slice$i/fab_clk] vertices] 0] rise 1]
    puts $out [format "%-5s fab_clk  u_slice%d pin %6.1f ps" $corner $i [expr {[dict get $pin_times fab_clk $corner] * 1e12}]]
  }
}
close $out
