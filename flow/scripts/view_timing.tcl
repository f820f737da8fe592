# One corner and one mode per session, because with several corners loaded
# write_timing_model gives every view the slow corner's clock-to-output, which
# hides hold misses at the next level up.
set level $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set out $::env(VIEW_DIR)

# libraries of the corner
# The SRAMs have one typical view, which serves every corner.
source $::env(PLATFORM_TCL)
define_corners $corner
set kit_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set libs [concat $::env([dict get $kit_libs $corner]) $::env(ADDITIONAL_LIBS)]
if {$level eq "amx_top"} {
  lappend libs $::env(VIEW_SLICE_LIB)
}
foreach lib $libs {
  read_liberty -corner $corner $lib
}

read_db $::env(VIEW_DB)
read_spef -corner $corner $::env(VIEW_SPEF)

# constraints for the integrator
# The port budgets count from the mean clock arrival at this level's registers,
# as in the block's own constraints, so each is written out with that arrival
# at this corner. No driving cell is set: the model would count it into every arc.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
array unset ::view_arrival
proc view_insertion {clock} {
  if {![info exists ::view_arrival($clock)]} {
    set ::view_arrival($clock) [format %.1f [mean_clock_arrival $clock]]
  }
  return $::view_arrival($clock)
}
set view_mode $mode
source $::env(VIEW_SDC)
write_sdc -no_timestamp $out/$name.sdc.part
file rename -force $out/$name.sdc.part $out/$name.sdc

# data ports whose arcs pass an SRAM
# The clock pins are left out: the tree reaches them, but their delay does not
# rest on the SRAM's view.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![string match *clk [get_property $pin lib_pin_name]]} {
        lappend sram_pins $pin
      }
    }
  }
}
set sram_ports {}
if {[llength $sram_pins]} {
  foreach pin [get_fanin -to $sram_pins -startpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend sram_ports [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from $sram_pins -endpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend sram_ports [get_full_name $pin]
    }
  }
}
set sram_ports [lsort -unique $sram_ports]

# timing model
write_timing_model -scene $corner -library_name $name -cell_name $level $out/$name.lib.part

# insertion with the blocks' own trees
# The model's clock_tree_path arcs stop at a block's clock pin, so the latency
# to the blocks' registers is reported beside it, rising edges only.
sta::redirect_file_begin $out/$name.latency.rpt
report_clock_latency -include_internal_latency -digits 1
sta::redirect_file_end
set insertion {}
set clock ""
set edge ""
set in [open $out/$name.latency.rpt]
foreach line [split [read $in] \n] {
  regexp {^Clock (\S+)} $line -> clock
  regexp {^(rise|fall) -> } $line -> edge
  if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
    lappend insertion "$clock $low to $high ps"
  }
}
close $in
if {![llength $insertion]} {
  utl::error FLW 122 "no clock latency in $out/$name.latency.rpt"
}

# The library's comment names the source and marks what rests on the SRAMs'
# typical view. write_timing_model sets the SDC's derates aside, so the model
# carries neither the 5% variation nor the SRAMs' 10%.
set arrivals [lmap clock [lsort [array names ::view_arrival]] {format "%s %s ps" $clock $::view_arrival($clock)}]
set through [expr {[llength $sram_ports] ? [join $sram_ports {, }] : "none"}]
set note "$level, $mode mode, $corner corner, from $::env(VIEW_DB) with [file tail $::env(VIEW_SPEF)].\
 Port budgets count from the mean register clock arrival ([join $arrivals {, }]).\
 Clock insertion to every sink, with the blocks' own trees: [join $insertion {, }].\
 No timing derates. The fakeregfile SRAMs have a typical view only, and figures that rest on it are\
 estimates. Ports with arcs through the [llength $sram_pins] SRAM data pins of this level: $through."
set in [open $out/$name.lib.part]
set text [read $in]
close $in
if {![regexp -indices {comment\s*:\s*""\s*;} $text found]} {
  utl::error FLW 120 "no comment attribute in the model of $name"
}
set text [string replace $text {*}$found "comment : \"$note\" ;"]
set model [open $out/$name.lib w]
puts -nonewline $model $text
close $model
file delete $out/$name.lib.part
utl::info FLW 121 "$name: [llength $sram_ports] ports with SRAM arcs, arrivals [join $arrivals {, }]"
