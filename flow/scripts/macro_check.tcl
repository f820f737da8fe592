proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {![$macro isPlaced]} {
      utl::warn FLW 40 "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 41 "macro $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - $row_x) % $site_w != 0 || ([$box yMin] - $row_y) % $row_h != 0} {
      utl::warn FLW 42 "macro $name is off the placement grid"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::warn FLW 43 "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 44 "$faults macro placement faults"
  }
  utl::info FLW 45 "[llength $macros] macros are placed legally"
}
