# setup repair at the top
# Every move of setup repair retimes the top for 0.2 to 0.4 s, and one pass at
# the tree stage had not repaired its first endpoint after 20 minutes, so the
# top's stages repair setup by threshold swap alone (vt_swap.tcl), which needs
# one timing update a round, and repair hold as usual.
source [file join [file dirname [info script]] vt_swap.tcl]
if {[info commands rsz_repair_timing] eq ""} {
  rename repair_timing rsz_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args} {
      set margin 0
      set at [lsearch -exact $args -setup_margin]
      if {$at >= 0} {
        set margin [lindex $args [expr {$at + 1}]]
      }
      utl::info FLW 95 "setup repair at the top by threshold swap to $margin ps: repair_timing $args"
      swap_critical_to_slvt slow $margin 4 30 stdout
      return
    }
    rsz_repair_timing {*}$args
  }
}
