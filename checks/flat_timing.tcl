set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc_files $::env(FLAT_SDC)
set libs $::env(FLAT_LIBS)
set work $::env(FLAT_WORK)

# A loaded driver without parasitics is timed as if it had no wire. Drivers
# with no load (tie cells, clock-tree dummy loads, unused outputs) have no net
# to extract and are not counted.
set unannotated_max 5
set fab_insertion_max 600.0
set fab_skew_max 100.0
set pc_insertion_max 350.0
set pc_skew_max 80.0

set failed 0
proc verdict {passed name detail} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc stop {name detail} {
  verdict 0 $name $detail
  puts "flat-timing $::mode $::corner: stopped, $::failed failed"
  exit 1
}

# Sign-off's extraction declares | as its divider and keeps / inside names.
# Every file is read with the session's /, because with | read_spef -path
# finds none of the instances of a slice copy.
proc spef_design {file} {
  set stream [open $file]
  set design ""
  while {[gets $stream line] >= 0} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $stream
  return $design
}

proc read_parasitics {file design args} {
  set found [spef_design $file]
  if {$found ne $design} {
    set where [expr {[llength $args] ? [lindex $args end] : "top"}]
    stop "parasitics $where" "$file is of design '$found', not $design"
  }
  read_spef {*}$args $file
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set started [clock seconds]

# inputs
if {![llength $libs]} {
  stop input "no Liberty files"
}
foreach file [concat $libs $top_netlist $slice_netlist $sdc_files] {
  if {![file readable $file]} {
    stop input "cannot read $file"
  }
}
foreach {name file} [list "top SPEF" $top_spef "slice SPEF" $slice_spef] {
  if {$file eq "" || ![file readable $file]} {
    stop input "no $name at '$file'"
  }
}

# libraries and netlists
# The kit's clock gates put a condition on their falling arc, and with SE held
# high in shift that condition also disables the default arc, so no edge
# passes the gate. Those libraries are read from copies without it, as
# sign-off reads them.
suppress_msg 1212
file mkdir $work
foreach lib $libs {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set lib [file join $work [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design amx_top} message]} {
  stop link $message
}

# Every slice copy must be the slice's netlist, not a black box.
set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne "amx_slice"} {
    continue
  }
  if {[$inst is_leaf]} {
    stop link "[get_full_name $inst] is a library cell, not the slice netlist"
  }
  lappend slices [get_full_name $inst]
}
set slices [lsort -dictionary $slices]
if {![llength $slices]} {
  stop link "no amx_slice instance in $top_netlist"
}
verdict 1 link "amx_top with [llength $slices] slices ([join $slices { }]), [llength [get_cells -hierarchical *]] instances"

# parasitics
read_parasitics $top_spef amx_top
foreach slice $slices {
  read_parasitics $slice_spef amx_slice -path $slice
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partly"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    stop parasitics "cannot find the unannotated driver $name"
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    lappend loaded [expr {$section eq "partly" ? "$name (partly)" : $name}]
  }
}
set detail "[llength $loaded] loaded drivers without parasitics, at most $unannotated_max"
if {[llength $loaded]} {
  append detail ", e.g. [join [lrange $loaded 0 9] {, }]"
}
if {[llength $loaded] > $unannotated_max} {
  stop "parasitics annotated" $detail
}
verdict 1 "parasitics annotated" $detail

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    stop constraints "$sdc: $message"
  }
}
# slice crossings and resets
# The top's SDC meets each slice through its Liberty view, so the bounds that
# constraints/amx_slice.sdc puts on the slice's fab_clk and pc_clk crossings
# are repeated here for every copy. A reset may take the whole 1.0 ns from the
# top's port to a slice's synchronizer, where the top's 600 ps share would
# otherwise cover the slice's part too.
if {$mode eq "func"} {
  foreach slice $slices {
    regexp {(\d+)$} $slice -> index
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pc_clk$index]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks pc_clk$index] -to [get_clocks fab_clk]
    # a synchronizer's first stage has no hold relation to the launching clock
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pc_clk$index]
    set_false_path -hold -from [get_clocks pc_clk$index] -to [get_clocks fab_clk]
  }
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {fab_rst_n pc_rst_n[*]}] \
  -through [get_pins [concat {*}[lmap slice $slices {list $slice/fab_rst_n $slice/pc_rst_n}]]]

set clock_names [lmap clock [all_clocks] {get_name $clock}]
set unpropagated {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend unpropagated [get_name $clock]
  }
}
verdict [expr {[llength $clock_names] && ![llength $unpropagated]}] "propagated clocks" \
  "[join $clock_names { }][expr {[llength $unpropagated] ? ", ideal: $unpropagated" : ""}]"

# setup and hold
# Setup is judged at SS alone, hold at every corner.
set worst_ends [dict create]
foreach {delay check} {max setup min hold} {
  set worst [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  set detail [format "wns %.1f ps, tns %.1f ps, %d failing endpoints" $worst $tns $failing]
  if {$check eq "setup" && $corner ne "SS"} {
    puts "note  $check $mode $corner: $detail (not judged at $corner)"
  } else {
    verdict [expr {$worst >= 0}] "$check $mode $corner" $detail
  }
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 8 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set launch [sta::get_property $path_end startpoint_clock]
    set capture [$path_end target_clk]
    lappend ends [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]] \
      [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
      [$path_end pin]]
  }
  dict set worst_ends $check [lrange [lsort -real -index 0 $ends] 0 7]
}
puts "note  timed in [expr {[clock seconds] - $started}] s"

# clock insertion and skew
# Each register's latency is the mean of its early and late arrival at its
# active edge, so the derates cancel. SRAM clock pins are listed apart, as
# sign-off leaves macros out of its own figures.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
set latencies [::clock_arrival::latencies [lsort -unique [lmap sram $srams {get_property $sram ref_name}]]]
puts "note  clock arrivals in [expr {[clock seconds] - $started}] s"
proc spread {pins_and_times} {
  set times [dict values $pins_and_times]
  if {![llength $times]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set low_pin [lindex [lsort -stride 2 -index 1 -real $pins_and_times] 0]
  set high_pin [lindex [lsort -stride 2 -index 1 -real -decreasing $pins_and_times] 0]
  return [list [llength $times] $low $high [expr {$high - $low}] $low_pin $high_pin]
}
proc arrivals {clock {under ""}} {
  set found {}
  if {![dict exists $::latencies $clock]} {
    return $found
  }
  dict for {pin corners} [dict get $::latencies $clock] {
    set name [get_full_name $pin]
    if {$under eq "" || [string match $under/* $name]} {
      dict set found $name [ps [lindex [dict values $corners] 0]]
    }
  }
  return $found
}
proc clock_line {label pins_and_times} {
  lassign [spread $pins_and_times] count low high skew low_pin high_pin
  if {$count eq ""} {
    return [format "%-22s no registers" $label]
  }
  return [format "%-22s %6d registers  insertion %6.1f to %6.1f ps  skew %6.1f ps  (latest %s)" \
    $label $count $low $high $skew $high_pin]
}

puts ""
puts "clock arrivals at register clock pins, $mode $corner"
foreach clock [lsort $clock_names] {
  puts [clock_line $clock [arrivals $clock]]
  foreach slice $slices {
    set own [arrivals $clock $slice]
    if {[dict size $own]} {
      puts [clock_line "  $slice" $own]
    }
  }
}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "is_register_clock == 1"] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict lappend sram_arrivals $clock [ps [lindex [dict values $corners] 0]]
    }
  }
}
if {[info exists sram_arrivals]} {
  dict for {clock times} $sram_arrivals {
    puts [format "%-22s %6d SRAM clock pins  arrival %6.1f to %6.1f ps" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts ""

if {$mode eq "func"} {
  lassign [spread [arrivals fab_clk]] count low high skew
  if {$count eq ""} {
    stop "fab_clk insertion" "no register on fab_clk"
  }
  verdict [expr {$high <= $fab_insertion_max}] "fab_clk insertion $corner" \
    [format "%.1f ps over %d registers, at most %.0f" $high $count $fab_insertion_max]
  verdict [expr {$skew <= $fab_skew_max}] "fab_clk skew $corner" \
    [format "%.1f ps (%.1f to %.1f), at most %.0f" $skew $low $high $fab_skew_max]
  foreach slice $slices {
    regexp {(\d+)$} $slice -> index
    lassign [spread [arrivals pc_clk$index $slice]] count low high skew
    if {$count eq ""} {
      stop "pc_clk$index" "no register of $slice on pc_clk$index"
    }
    verdict [expr {$high <= $pc_insertion_max && $skew <= $pc_skew_max}] "pc_clk$index $slice $corner" \
      [format "insertion %.1f ps, skew %.1f ps over %d registers, at most %.0f and %.0f" \
        $high $skew $count $pc_insertion_max $pc_skew_max]
  }
}

# shift-mode hold between a slice's two clock domains
# In shift both slice clocks are scan_clk, so the functional paths between the
# fab_clk and pc_clk flops of a slice are timed as one clock. The eight worst
# hold paths into each endpoint are searched and those from the other domain
# kept, because a search with -from repeats the whole arrival propagation. A
# synchronizer's worst path often comes from its own domain's reset gating.
proc domain_flops {pin} {
  set flops {}
  foreach load [get_fanout -from [get_pins $pin] -flat -endpoints_only] {
    if {[get_property $load is_register_clock]} {
      set flop [get_cells -of_objects $load]
      dict set flops [get_full_name $flop] $flop
    }
  }
  return $flops
}
if {$mode eq "shift"} {
  foreach slice $slices {
    set domains [dict create fab_clk [domain_flops $slice/fab_clk] pc_clk [domain_flops $slice/pc_clk]]
    foreach {from to} {fab_clk pc_clk pc_clk fab_clk} {
      set to_flops [dict get $domains $to]
      if {![dict size [dict get $domains $from]] || ![dict size $to_flops]} {
        stop "shift hold $slice" "no $from or $to flops found"
      }
      set worst ""
      set ends [dict create]
      set failing 0
      foreach path_end [find_timing_paths -path_delay min -to [dict values $to_flops] \
          -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set start [sta::get_property $path_end startpoint]
        if {[$start is_top_level_port]
            || ![dict exists $domains $from [get_full_name [get_cells -of_objects $start]]]} {
          continue
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        set end [get_full_name [$path_end pin]]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
          dict set ends $end $slack
        }
      }
      set count [dict size $ends]
      dict for {end slack} $ends {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end $end
        }
        if {$slack < 0} {
          incr failing
        }
      }
      if {$worst eq ""} {
        puts "note  shift hold $slice $from to $to: no path"
      } else {
        puts [format "note  shift hold %s %s to %s: %d endpoints, worst %.1f ps at %s, %d failing" \
          $slice $from $to $count $worst $worst_end $failing]
      }
    }
  }
}

# worst paths
foreach {delay check} {max setup min hold} {
  puts ""
  puts "worst $check endpoints, $mode $corner"
  foreach end [dict get $worst_ends $check] {
    puts [format "%10.1f ps  %-8s to %-8s %s" {*}[lrange $end 0 3]]
  }
  if {[llength [dict get $worst_ends $check]]} {
    puts "worst $check path, $mode $corner"
    report_checks -path_delay $delay -to [lindex [dict get $worst_ends $check] 0 4] \
      -fields {slew cap fanout} -digits 1
  }
}

puts "flat-timing $mode $corner: $failed failed, [expr {[clock seconds] - $started}] s"
exit [expr {$failed > 0}]
