# setup repair at the top
# Every move of setup repair retimes the top for 0.2 to 0.4 s, and one pass at
# the tree stage had not repaired its first endpoint after 20 minutes, so the
# top's stages repair hold only and leave setup misses to the record.
if {[info commands rsz_repair_timing] eq ""} {
  rename repair_timing rsz_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args} {
      utl::warn FLW 95 "setup repair skipped at the top: repair_timing $args"
      return
    }
    rsz_repair_timing {*}$args
  }
}
