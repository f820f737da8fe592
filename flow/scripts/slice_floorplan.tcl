source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] macro_check.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# The core holds the synthesized cells and SRAMs at the target utilization,
# with every DFFHQN counted at the size of the SDFH that replaces it and the
# expected growth of placement added.
set db [ord::get_db]
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_h [um [$site getHeight]]
set margin $::env(CORE_MARGIN)
set die_w $::env(SLICE_WIDTH)
set core_w [expr {$die_w - 2 * $margin}]
set area [expr {$area * (1 + $::env(AREA_GROWTH) / 100.0)}]
set needed [expr {int(ceil($area * 100.0 / $::env(TARGET_UTILIZATION) / $core_w / $row_h)) * $row_h}]
utl::info FLW 4 [format "%.0f um2 of cells and SRAMs at %s%% need a core of %.3f x %.3f um" \
  $area $::env(TARGET_UTILIZATION) $core_w $needed]

# The outline was frozen with the RTL, and a later RTL change keeps it: the
# changed RTL of slice-route-5 would have added a row and broken the die-area goal.
set die_h $::env(SLICE_HEIGHT)
set core_h [expr {$die_h - 2 * $margin}]
utl::info FLW 5 [format "frozen outline %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core at synthesis" \
  $die_w $die_h $core_w $core_h [expr {100.0 * $area / (1 + $::env(AREA_GROWTH) / 100.0) / $core_w / $core_h}]]

# die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_w [um [$site getWidth]]

# table SRAMs
set rams [insts_of fakeregfile_64x64]
if {[llength $rams] != 4} {
  utl::error FLW 1 "expected four fakeregfile_64x64 table ways, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_w [um [$ram_master getWidth]]
set ram_h [um [$ram_master getHeight]]
set clearance $::env(MACRO_PIN_CLEARANCE)

# The read table stands in the west column, mirrored so that its pins face east,
# and the write table in the east column. Way 0 sits above way 1, and each sits
# on a row that puts its pins on M4 tracks.
set x_west $core_x0
set x_east [expr {$core_x0 + floor(($core_x1 - $ram_w - $core_x0) / $site_w) * $site_w}]
set y_upper [sram_row [expr {$core_y1 - $ram_h}] $ram_master]
set y_lower [sram_row [expr {$y_upper - $ram_h - $::env(MACRO_STACK_GAP)}] $ram_master]

foreach ram $rams {
  set name [$ram getName]
  if {![regexp {(rd|wr)_way([01])} $name -> table way]} {
    utl::error FLW 2 "cannot tell the table and way of $name"
  }
  set y [expr {$way == 0 ? $y_upper : $y_lower}]
  if {$table eq "rd"} {
    place_macro -macro_name $name -location [list $x_west $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $x_east $y] -orientation R0 -exact
  }
  $ram setPlacementStatus FIRM
}
check_macros

# taps and end caps
# The vertical halo spans the gap between stacked SRAMs, so no short rows are
# left there.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {4 * $site_w}] -halo_width_y $::env(MACRO_STACK_GAP)

# The strip in front of each pin edge is kept free of logic for the hold
# buffers that the SRAM inputs need once the clock tree is built. The blockage
# starts behind the end caps of the rows there, which must stay legal, and is
# drawn in database units so that no rounding reaches into them.
set site_dbu [$site getWidth]
set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set end_cap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set depth [ord::microns_to_dbu $clearance]
set y_bottom [ord::microns_to_dbu $y_lower]
set y_top [ord::microns_to_dbu [expr {$y_upper + $ram_h}]]
set pin_edge_west [ord::microns_to_dbu [expr {$x_west + $ram_w}]]
set pin_edge_east [ord::microns_to_dbu $x_east]
set west_rows [expr {$row_x + (($pin_edge_west + 4 * $site_dbu - $row_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
set east_rows [expr {$pin_edge_east - 4 * $site_dbu}]
odb::dbBlockage_create $block [expr {$west_rows + $end_cap}] $y_bottom [expr {$pin_edge_west + $depth}] $y_top
odb::dbBlockage_create $block [expr {$pin_edge_east - $depth}] $y_bottom [expr {$east_rows - $end_cap}] $y_top

# pins
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {fab_clk pc_clk}} {
    continue
  }
  if {[regexp {^(sch_|pc_rst_n|test_si|test_so)} $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}

# Clock pins sit at the middle of their edges, under the top's H-tree leaf and
# above the pc_clk buffer of the south strip.
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set middle [expr {round($die_w / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name fab_clk -layer M5 -location [list $middle $die_h] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name pc_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.5} -force_to_die_boundary

# North pins stay between the SRAM columns, where M5 is not over a macro.
set north_x0 [expr {$x_west + $ram_w + $clearance}]
set north_x1 [expr {$x_east - $clearance}]
set_io_pin_constraint -pin_names $north -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names $south -region bottom:[expr {$core_x0 + 2}]-[expr {$core_x1 - 2}]

# buses in bit order
foreach bus {slc_in_cmd slc_ack_route csr_rdata sch_cmd_data sch_rtr_data test_si test_so} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/2_floorplan.odb
