# iteration limit of the top's detailed routing
# In top-route-1 the router went from 52,291 violations after its first
# iteration to 6 after the fifteenth and 1 (a short on M6 in the congestion
# strip between the fourth port FIFO and the hub's centre) from the sixteenth
# to the forty-second, at 1 to 4 minutes an iteration. The top's detailed
# routing, in its own stage and in the ECO, therefore stops after twenty
# iterations; the router markers it leaves are counted in the final stage's
# report and sign-off's drc judges the layout. The slice's stages are unchanged.
if {[info commands drt_detailed_route] eq ""} {
  rename detailed_route drt_detailed_route
  proc detailed_route {args} {
    if {"-droute_end_iter" ni $args} {
      lappend args -droute_end_iter 20
    }
    utl::info FLW 98 "detailed_route $args"
    drt_detailed_route {*}$args
  }
}
