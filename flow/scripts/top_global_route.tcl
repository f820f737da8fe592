set ::top_parasitics global_routing
source [file join [file dirname [info script]] top_repair.tcl]
source [file join [file dirname [info script]] global_route.tcl]
