# The slice built from the changed RTL stopped in its ECO's detailed route on
# DRT-1231 (an egress FIFO register without an access point), as the top's ECO
# did in top-route-2, so it routes the same way.
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco.tcl]
