# ties and electrical repair ahead of the top's setup repair
# The hub's two tie cells drove 96 register inputs each (1.58 ns of slew in
# top-route-2), and repair_design otherwise runs only at global route.
source [file join [file dirname [info script]] top_ties.tcl]

if {[info commands top_eco_timing_repair] eq ""} {
  rename repair_timing top_eco_timing_repair
  proc repair_timing {args} {
    if {"-setup" in $args && ![info exists ::top_eco_design_done]} {
      set ::top_eco_design_done 1
      repair_ties
      utl::info FLW 105 "repair_design before the top's setup repair"
      repair_design
    }
    top_eco_timing_repair {*}$args
  }
}
