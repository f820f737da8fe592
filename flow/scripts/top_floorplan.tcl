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

# Each port FIFO stands upright at the north edge above its slice, at the end of
# the column away from the hub, with its pins facing the column logic and the
# hub. Its M4 pin stubs sit 0.096 um apart on that edge and are reached along M4
# tracks. On its side (top-cts-7) the stubs faced south, where M4 cannot reach
# them legally, and detailed routing kept 4,856 violations at them (top-route-4).
# Upright, a FIFO blocks M2 and M4 over 16.8 um of the strip, and in top-cts-6
# the fourth one took 329 of the 332 overflows, where the hub's nets cross with
# M6 alone (6 tracks per box against 21 to 23 beside it). A routing channel
# above each FIFO, kept free of cells, gives them M2 and M4 back.
set clearance $::env(MACRO_PIN_CLEARANCE)
set rams [insts_of fakeregfile_32x46]
if {[llength $rams] != 8} {
  utl::error FLW 51 "expected eight fakeregfile_32x46 port FIFOs, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_w [um [$ram_master getWidth]]
set ram_h [um [$ram_master getHeight]]
set keep_outs {}
set channels {}
set ram_y [sram_row [expr {$core_y1 - $ram_h - $::env(FIFO_CHANNEL)}] $ram_master]
foreach ram $rams {
  if {![regexp {column\D*(\d)} [$ram getName] -> port]} {
    utl::error FLW 52 "cannot tell the port of [$ram getName]"
  }
  if {$port < 4} {
    set x [expr {[slice_x $port] + 2 * $site_w}]
    place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation MY -exact
    set keep_out [list [expr {$x + $ram_w}] $ram_y [expr {$x + $ram_w + $clearance}] [expr {$ram_y + $ram_h}]]
  } else {
    set x [site_column [expr {[slice_x $port] + $slice_w - $ram_w - 2 * $site_w}]]
    place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation R0 -exact
    set keep_out [list [expr {$x - $clearance}] $ram_y $x [expr {$ram_y + $ram_h}]]
  }
  $ram setPlacementStatus FIRM
  lappend keep_outs $keep_out
  lappend channels [list $x [expr {$ram_y + $ram_h}] [expr {$x + $ram_w}] $core_y1]
}
check_macros
repair_ties

# taps and end caps
# Rows stop three rows short of a macro's north and south edges. The grid's
# 0.54 um halo around each slice ends the M5 straps just past the first two
# rails beyond it, so cells in a row there drew their current along M1 and M2
# from stacks only in the channels, 70.8 um apart (7.56% static drop on VSS).
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {4 * $site_w}] -halo_width_y [expr {3 * $row_h}]

# free strip for the SRAM input hold buffers
foreach keep_out $keep_outs {
  create_blockage -soft -region $keep_out
}

# routing channels over the FIFOs
# Taps already placed in a channel would fail the placement check, and no cell
# there needs one, so they are removed.
foreach route_channel $channels {
  create_blockage -region $route_channel
  lassign [lmap edge $route_channel {ord::microns_to_dbu $edge}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
    }
  }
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
