# A path end lives only until the next path search, so each slack is read at once.
proc report_clock_slack {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    if {[llength $worst] == 0} {
      puts $out [format "%-12s no constrained path" $name]
      continue
    }
    set wns [[lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [$path_end slack]}]
      incr failing
    }
    puts $out [format "%-12s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
      $name [expr {$wns * 1e12}] [expr {$tns * 1e12}] $failing]
  }
  close $out
}

proc report_to {file args} {
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $args} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
}
