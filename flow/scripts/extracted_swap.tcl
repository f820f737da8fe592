source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_timing.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# The ECO's own swap and repairs were timed on global routes of the nets they
# touched, which left slice-route-5 3.6 ps short at SS on extraction. This stage
# times the ECO's database on its own extracted parasitics and swaps what is
# still short to SLVT twins. A twin has the same footprint and pins, so no wire
# moves. Extraction rewrites the wires it reads, so the swaps are written to a
# list and applied to the database as routed in a second session.
set corners {slow fast}
open_routed 5_3_eco.odb $corners
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_swap.spef
foreach corner $corners {
  read_spef -corner $corner $results/5_4_swap.spef
}
write_slack_report $reports/5_4_swap_before.rpt $corners

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc swapped_cells {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $::masters [$inst getName]]} {
      dict set found [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $found
}

# setup to 5 ps at SS
set log [open $reports/5_4_swap.rpt w]
swap_critical_to_slvt slow 5 4 30 $log

# hold
# A swapped cell on a path that now comes within the slice's 5 ps of hold
# margin at either corner goes back to its own threshold.
for {set round 0} {$round < 4} {incr round} {
  set swapped [swapped_cells]
  set reverted 0
  foreach corner $corners {
    foreach path_end [find_timing_paths -scenes $corner -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 5] {
      foreach pin [[$path_end path] pins] {
        foreach cell [get_cells -quiet -of_objects $pin] {
          set name [get_full_name $cell]
          if {[dict exists $swapped $name]} {
            replace_cell $cell [lindex [get_lib_cells */[dict get $masters $name]] 0]
            dict unset swapped $name
            incr reverted
          }
        }
      }
    }
  }
  puts $log "hold round $round: $reverted cells returned to their own threshold"
  if {$reverted == 0} {
    break
  }
}
close $log
write_slack_report $reports/5_4_swap_after.rpt $corners

# the swaps on the routed database
set swapped [swapped_cells]
set script [open $results/5_4_swap_apply.tcl w]
puts $script "read_db $results/5_3_eco.odb"
puts $script "set block \[ord::get_db_block\]"
dict for {name master} $swapped {
  puts $script "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
puts $script "write_db $results/5_4_swap.odb"
close $script
utl::info FLW 81 "[dict size $swapped] cells swapped to SLVT on extracted parasitics"
exec [info nameofexecutable] -no_init -exit $results/5_4_swap_apply.tcl >@ stdout 2>@ stderr
