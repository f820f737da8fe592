source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_timing.tcl]

# timing view of the placed slice at one corner, for the top's early check
# One corner per session, as for the routed views.
set corner $::env(VIEW_CORNER)
set ::TIMING_VIEW 1
open_routed 3_place.odb [list $corner]
estimate_parasitics -placement

file mkdir $::env(EARLY_VIEWS)
write_timing_model -scene $corner -library_name amx_slice_${corner}_lib -cell_name amx_slice \
  $::env(EARLY_VIEWS)/amx_slice_$corner.lib
