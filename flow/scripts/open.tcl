proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {$::env(DESIGN_NAME) eq "amx_top"} {
    read_liberty $::env(SLICE_LIB)
  }
}

proc open_stage {db} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$db
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc insts_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Highest row at or below y that puts the pins of an SRAM on M4 tracks
proc sram_row {y master} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_y [lindex [$row getOrigin] 1]
  set row_h [[$row getSite] getHeight]
  lassign [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0] track_offset track_count track_pitch
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [$mterm getBBox]
      break
    }
  }
  set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidate [expr {$row_y + (([ord::microns_to_dbu $y] - $row_y) / $row_h) * $row_h}]
  while {$candidate >= $row_y} {
    if {($candidate + $pin_offset - $track_offset) % $track_pitch == 0} {
      return [um $candidate]
    }
    incr candidate -$row_h
  }
  utl::error FLW 3 "no row below $y um puts the pins of [$master getName] on M4 tracks"
}

# x snapped down to the placement sites
proc site_column {x} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set row_x [lindex [$row getOrigin] 0]
  set site_w [[$row getSite] getWidth]
  return [um [expr {$row_x + (([ord::microns_to_dbu $x] - $row_x) / $site_w) * $site_w}]]
}
