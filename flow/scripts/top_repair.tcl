# setup and hold repair at the top
# Every move of repair_timing retimes the top for 0.2 to 0.4 s: one setup pass at
# the tree stage had not repaired its first endpoint after 20 minutes, and hold
# repair, which checks setup around every buffer, printed no progress past its
# first line in 20 minutes either. The top's stages therefore repair setup by
# threshold swap (vt_swap.tcl) and hold in batches (hold_batch.tcl), each with
# one timing update a round.
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] hold_batch.tcl]

proc top_repair_option {args name default} {
  set at [lsearch -exact $args $name]
  if {$at >= 0} {
    return [lindex $args [expr {$at + 1}]]
  }
  return $default
}

# The parasitics that a stage's repair reads: placement at the tree, global
# routes at global route, and at the ECO those of the incremental global route
# that is open around the edits. A swap leaves its nets waiting for parasitics,
# and insert_buffer then refuses to start (EST-0104), so the first two are
# estimated again after a swap.
if {![info exists ::top_parasitics]} {
  set ::top_parasitics placement
}

if {[info commands rsz_repair_timing] eq ""} {
  rename repair_timing rsz_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args} {
      set margin [top_repair_option $args -setup_margin 0]
      utl::info FLW 95 "setup repair at the top by threshold swap to $margin ps: repair_timing $args"
      # Synthesis and the tree leave the top near 31% SLVT, so cells with ample
      # slack go back to LVT first.
      slvt_recover 250 stdout
      swap_critical_to_slvt slow $margin 8 30 stdout
      if {$::top_parasitics ne "incremental"} {
        estimate_parasitics -$::top_parasitics
      }
    }
    if {"-hold" in $args} {
      set margin [top_repair_option $args -hold_margin 0]
      utl::info FLW 96 "hold repair at the top in batches to $margin ps: repair_timing $args"
      # The chain length assumes 12 ps a BUFx2_R at FF and 24 ps at SS; a later
      # round adds what the first left short.
      hold_batch_repair $margin 10 4 BUFx2_ASAP7_75t_R 12 24 stdout
    }
  }
}
