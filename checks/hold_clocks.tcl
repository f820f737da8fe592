# The hold buffers were put in under the flow's constraints, with both modes at
# once, so the endpoints are timed under the same constraints here.
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(HOLD_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(HOLD_SPEF)

# endpoints from the trace
set key_of [dict create]
set pins {}
set in [open $::env(HOLD_ENDPOINTS)]
while {[gets $in line] >= 0} {
  set fields [split $line |]
  if {[lindex $fields 0] eq "port"} {
    set object [get_ports [lindex $fields 1]]
  } else {
    set object [get_pins [lindex $fields 1]/[lindex $fields 2]]
  }
  if {[llength $object] != 1} {
    utl::error FLW 130 "no single timing object for $line"
  }
  dict set key_of [get_full_name $object] $line
  lappend pins $object
}
close $in

# worst hold path of each endpoint
# An endpoint on both a functional clock and scan_clk, as a scan input in the
# flow's constraints, is put on the functional clock when both are equal.
set worst [dict create]
if {[llength $pins]} {
  foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count 10000000 -endpoint_path_count 1] {
    set key [dict get $key_of [get_full_name [$path_end pin]]]
    set slack [expr {[$path_end slack] * 1e12}]
    set launch [lindex [[$path_end path] tag] 3]
    set capture [get_name [$path_end target_clk]]
    set scan [expr {$capture eq "scan_clk"}]
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] old_slack - - old_scan
      if {$slack > $old_slack + 0.05 || (abs($slack - $old_slack) <= 0.05 && $scan >= $old_scan)} {
        continue
      }
    }
    dict set worst $key [list $slack $launch $capture $scan]
  }
}

set out [open $::env(HOLD_CLOCKS).part w]
puts $out "corner\tfast"
dict for {name key} $key_of {
  if {[dict exists $worst $key]} {
    lassign [dict get $worst $key] slack launch capture
    puts $out [format "%s\t%s\t%s\t%.1f" $key $launch $capture $slack]
  } else {
    puts $out "$key\t-\t-\t-"
  }
}
puts $out "end"
close $out
file rename -force $::env(HOLD_CLOCKS).part $::env(HOLD_CLOCKS)
utl::info FLW 131 "[dict size $key_of] endpoints, [dict size $worst] with a hold check"
