source [file join [file dirname [info script]] open.tcl]

# The SDC leaves out its input drivers for a timing view, because the top adds
# its own and write_timing_model would count both.
set ::TIMING_VIEW 1
open_stage 3_place.odb

# Each view is renamed into place whole, since the top may be reading it.
set views $::env(RESULTS_DIR)/amx_slice
write_abstract_lef -bloat_occupied_layers $views.lef.part
file rename -force $views.lef.part $views.lef

estimate_parasitics -placement
write_timing_model -library_name amx_slice_lib -cell_name amx_slice $views.lib.part
file rename -force $views.lib.part $views.lib
