source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] macro_check.tcl]
source [file join [file dirname [info script]] top_ties.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_libraries
# Yosys writes the slice's local parameters onto each black-box instance, and
# the netlist reader cannot parse them, so they are dropped from a copy first.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
regsub -all {(\mamx_slice)\s+#\([^;]*?\)\s+(u_slice\d+)} $text {\1 \2} text
set netlist [open $::env(RESULTS_DIR)/1_2_yosys_linked.v w]
puts -nonewline $netlist $text
close $netlist
read_verilog $::env(RESULTS_DIR)/1_2_yosys_linked.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# The die follows from the slice row: eight slices with a channel between
# each pair and at both ends, the link strip under them and the top strip above.
set db [ord::get_db]
set slice_master [$db findMaster amx_slice]
set slice_w [um [$slice_master getWidth]]
set slice_h [um [$slice_master getHeight]]
set channel $::env(SLICE_CHANNEL)
set south $::env(SOUTH_STRIP)
set die_w [expr {8 * $slice_w + 9 * $channel}]
set die_h [expr {$south + $slice_h + $::env(NORTH_STRIP)}]
set margin 0.54
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y1 [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_w [um [$site getWidth]]
set row_h [um [$site getHeight]]

# slice row
proc slice_x {index} {
  upvar slice_w slice_w channel channel
  return [expr {$channel + $index * ($slice_w + $channel)}]
}
for {set i 0} {$i < 8} {incr i} {
  set slice [$block findInst u_slice$i]
  if {$slice eq "NULL"} {
    utl::error FLW 50 "no slice instance u_slice$i"
  }
  place_macro -macro_name u_slice$i -location [list [slice_x $i] $south] -orientation R0 -exact
  $slice setPlacementStatus FIRM
}

# Each port FIFO lies on its side at the north edge above its slice, at the end
# of the column away from the hub, with its pin edge facing south to the column
# logic. Upright, a FIFO blocked M2 and M4 over 16.8 um of the strip's height, and
# the fourth one took 329 of the 332 overflows of top-cts-6, where the hub's nets
# cross the strip with M6 alone over it.
set clearance $::env(MACRO_PIN_CLEARANCE)
set rams [insts_of fakeregfile_32x46]
if {[llength $rams] != 8} {
  utl::error FLW 51 "expected eight fakeregfile_32x46 port FIFOs, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_w [um [$ram_master getHeight]]
set ram_h [um [$ram_master getWidth]]
set row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_h_dbu [ord::microns_to_dbu $row_h]
set ram_y [um [expr {$row_y + (([ord::microns_to_dbu [expr {$core_y1 - $ram_h - 1.0}]] - $row_y) / $row_h_dbu) * $row_h_dbu}]]

# A FIFO on its side has its pins on the south edge, on M4, reached from M5. It
# goes to the first site column from x that puts them on M5 tracks.
proc sram_column {inst x y orientation} {
  set block [ord::get_db_block]
  lassign [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridPatternX 0] track_offset track_count track_pitch
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set candidate [ord::microns_to_dbu $x]
  for {set step 0} {$step < 64} {incr step} {
    $inst setOrient $orientation
    $inst setLocation $candidate [ord::microns_to_dbu $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        break
      }
    }
    if {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $track_offset) % $track_pitch == 0} {
      return [um $candidate]
    }
    incr candidate $site_w
  }
  utl::error FLW 53 "no site column from $x um puts the pins of [$inst getName] on M5 tracks"
}
set keep_outs {}
foreach ram $rams {
  if {![regexp {column\D*(\d)} [$ram getName] -> port]} {
    utl::error FLW 52 "cannot tell the port of [$ram getName]"
  }
  if {$port < 4} {
    set x [expr {[slice_x $port] + 2 * $site_w}]
  } else {
    set x [expr {[slice_x $port] + $slice_w - $ram_w - 2 * $site_w}]
  }
  set x [sram_column $ram [site_column $x] $ram_y R90]
  set keep_out [list $x [expr {$ram_y - $clearance}] [expr {$x + $ram_w}] $ram_y]
  $ram setPlacementStatus FIRM
  lappend keep_outs $keep_out
}
check_macros
repair_ties

# taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {4 * $site_w}] -halo_width_y $row_h

# free strip for the SRAM input hold buffers
foreach keep_out $keep_outs {
  create_blockage -soft -region $keep_out
}

# Pins are grouped by port. Client port i stands on the north edge above slice
# i and scheduler link i on the south edge below it, with that slice's scan pins.
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    dict incr bus_width $base
  }
}
set north [dict create]
set south_pins [dict create]
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match *clk* $name]} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set port [expr {$bit / ([dict get $bus_width $base] / 8)}]
  } else {
    set base $name
    set port ""
  }
  if {[string match cl_* $base]} {
    dict lappend north $port $name
  } elseif {[regexp {^(sch_|pc_rst_n|test_si_slc|test_so_slc)} $base]} {
    dict lappend south_pins $port $name
  } else {
    lappend west $name
  }
}
for {set i 0} {$i < 8} {incr i} {
  set x0 [slice_x $i]
  set x1 [expr {$x0 + $slice_w}]
  set_io_pin_constraint -pin_names [dict get $north $i] -region top:$x0-$x1
  set_io_pin_constraint -pin_names [dict get $south_pins $i] -region bottom:$x0-$x1
}
set strip_y0 [expr {$south + $slice_h}]
set_io_pin_constraint -pin_names [concat $west cfg_clk scan_clk] -region left:$strip_y0-[expr {$die_h - 4}]

# Each pc_clk pin stands under its slice's own pc_clk pin, and fab_clk at the
# northwest corner, where the spine tap is.
set slice_clock [[$slice_master findMTerm pc_clk] getBBox]
set clock_offset [um [expr {([$slice_clock xMin] + [$slice_clock xMax]) / 2}]]
for {set i 0} {$i < 8} {incr i} {
  place_pin -pin_name "pc_clk\[$i\]" -layer M5 -location [list [expr {[slice_x $i] + $clock_offset}] 0] \
    -pin_size {0.024 0.5} -force_to_die_boundary
}
place_pin -pin_name fab_clk -layer M4 -location [list 0 [expr {$die_h - 2.0}]] -pin_size {0.5 0.024} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/2_floorplan.odb
