# tie fan-out and electrical repair in the top's ECO
# The routed top before its ECO (top-route-2, sign-off electrical at SS) had
# 622 pins over the 320 ps slew limit. The worst (1.58 ns) are the data inputs
# of window registers that store a constant: synthesis leaves one tie cell a
# module, and the hub's two ties each drive 96 such inputs across about 120 um.
# The others (up to 650 ps) are signal nets that routing made longer than the
# global route had them, and three crossbar outputs were at 47.6 fF against
# 46.08 fF.
#
# So before its first setup repair the top's ECO
# - gives every load of a tie cell a tie cell of its own beside it
#   (repair_tie_fanout, for each tie master in the design), except the ties
#   whose loads include a macro pin (the port FIFOs' constant inputs, within
#   the limits), which are held by dont-touch meanwhile, and
# - runs repair_design, on the extracted parasitics of the nets it leaves alone
#   and the incremental global route of those it changes.
# The new and resized cells are placed and routed with the ECO's other edits.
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
