source [file join [file dirname [info script]] top_route_limit.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
