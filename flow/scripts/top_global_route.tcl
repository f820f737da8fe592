set ::top_parasitics global_routing
source [file join [file dirname [info script]] top_repair.tcl]

# global routing at the top
# Placement's ten rounds left 160 overflows (M6 73, M4 69, M2 16) in the strip
# between the fourth port FIFO and the hub's centre (top-place-3), and at this
# stage each of fifty rounds took about 35 s, so the top keeps ten rounds and
# lets the detailed router take what overflow remains. The slice's stage is
# unchanged.
if {[info commands grt_global_route] eq ""} {
  rename global_route grt_global_route
  proc global_route {args} {
    set at [lsearch -exact $args -congestion_iterations]
    if {$at >= 0} {
      lset args [expr {$at + 1}] 10
    }
    if {"-start_incremental" ni $args} {
      lappend args -allow_congestion
    }
    utl::info FLW 97 "global_route $args"
    grt_global_route {*}$args
  }
}

# After the swap, estimate_parasitics -global_routing left the swapped cells'
# nets waiting for parasitics, and insert_buffer refused to start (EST-0104).
# A placement estimate clears them, as it did at the tree stage, so a refused
# round of hold batches runs on placement parasitics, and the route estimates
# are made again after it.
if {[info commands hold_batch_repair_once] eq ""} {
  rename hold_batch_repair hold_batch_repair_once
  proc hold_batch_repair {args} {
    if {[catch {hold_batch_repair_once {*}$args} result]} {
      if {![string match *EST-0104* $result]} {
        error $result
      }
      utl::warn FLW 98 "hold batches refused ($result); run on placement parasitics"
      estimate_parasitics -placement
      set result [hold_batch_repair_once {*}$args]
      estimate_parasitics -global_routing
    }
    return $result
  }
}

source [file join [file dirname [info script]] global_route.tcl]
