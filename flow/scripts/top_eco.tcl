set ::top_parasitics incremental
source [file join [file dirname [info script]] top_route_limit.tcl]
source [file join [file dirname [info script]] top_vt_swap.tcl]
source [file join [file dirname [info script]] top_repair.tcl]
source [file join [file dirname [info script]] eco.tcl]
