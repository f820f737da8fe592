set ::top_parasitics incremental
# The useful-skew step of eco.tcl finds each register in the database by its
# timing name, which fails for the top's names with brackets (findInst gave NULL
# in top-route-2, after the hold batches). The top leaves the step out: its
# setup misses come from the hub's late gated clock, not from single endpoints.
set ::eco_useful_skew 0
source [file join [file dirname [info script]] top_route_limit.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] top_eco_wires.tcl]
source [file join [file dirname [info script]] top_vt_swap.tcl]
source [file join [file dirname [info script]] top_repair.tcl]
source [file join [file dirname [info script]] top_eco_design.tcl]
source [file join [file dirname [info script]] top_modes.tcl]
source [file join [file dirname [info script]] eco.tcl]
