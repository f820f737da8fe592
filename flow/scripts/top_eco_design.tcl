# ties and electrical repair ahead of the top's setup repair
# The hub's two tie cells drove 96 register inputs each (1.58 ns of slew in
# top-route-2), and repair_design otherwise runs only at global route.
source [file join [file dirname [info script]] top_ties.tcl]

# In top-route-3 the ECO's repair_design left 149 signal pins at 320 to 605 ps
# of slew once routed, because the hold buffers and the new routes came after it.
# It therefore runs with a margin, and again after each hold repair.
if {[info commands top_eco_timing_repair] eq ""} {
  rename repair_timing top_eco_timing_repair
  proc repair_timing {args} {
    if {"-setup" in $args && ![info exists ::top_eco_design_done]} {
      set ::top_eco_design_done 1
      repair_ties
      utl::info FLW 105 "repair_design before the top's setup repair"
      repair_design -slew_margin 25 -cap_margin 10
    }
    top_eco_timing_repair {*}$args
    if {"-hold" in $args} {
      utl::info FLW 106 "repair_design after the top's hold repair"
      repair_design -slew_margin 25 -cap_margin 10
    }
  }
}
