# hold repair in batches
# repair_timing -hold retimes the whole top for its setup check around every
# buffer it inserts, which took more than 20 minutes at the top without a
# second line of progress. Here each round reads every endpoint under the hold
# margin at every scene once, and puts a chain of delay buffers in front of each
# such endpoint, as many as its hold shortfall needs and its setup slack allows.
# Timing is updated once a round. Output ports take the chain after their
# driver when the port is the net's only load. What is left goes to
# repair_timing -hold, which then has few endpoints.
#
# The buffers are named hold<N>, as repair_timing names its own, so that the
# hold-buffer figures count them.
proc hold_buffer_name {} {
  set block [ord::get_db_block]
  while {[$block findInst hold$::hold_batch_next] ne "NULL"} {
    incr ::hold_batch_next
  }
  set name hold$::hold_batch_next
  incr ::hold_batch_next
  return $name
}

proc hold_batch_repair {hold_margin setup_margin rounds cell delay_fast delay_slow log} {
  if {![info exists ::hold_batch_next]} {
    set ::hold_batch_next 100000
  }
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    # the worst hold slack of each endpoint over the scenes
    set short [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [$path_end slack]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list $pin $slack]
      }
    }
    if {[dict size $short] == 0} {
      break
    }
    set inserted 0
    set endpoints 0
    set setup_bound 0
    set skipped 0
    # Every setup slack is read before the first insertion, since each read
    # after an insertion retimes the design.
    set setup_of [dict create]
    dict for {name entry} $short {
      dict set setup_of $name [get_property [lindex $entry 0] slack_max]
    }
    dict for {name entry} $short {
      lassign $entry pin slack
      set slack_ps [expr {$slack * 1e12}]
      set need [expr {int(ceil(($hold_margin - $slack_ps) / $delay_fast))}]
      set setup [dict get $setup_of $name]
      if {![string is double -strict $setup] || $setup > 1e6} {
        set room $need
      } else {
        set room [expr {int(floor(($setup - $setup_margin) / $delay_slow))}]
      }
      set count [expr {min($need, $room)}]
      if {$count < $need} {
        incr setup_bound
      }
      if {$count <= 0} {
        continue
      }
      set is_port [expr {[$block findBTerm $name] ne "NULL"}]
      if {$is_port} {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 0} {
          incr skipped
          continue
        }
        lassign [$bterm getFirstPinLocation] found x y
      } else {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
      }
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set i 0} {$i < $count} {incr i} {
        if {$is_port} {
          # each buffer goes between the last one and the port
          set net_name [[[$block findBTerm $name] getNet] getName]
          insert_buffer -net $net_name -buffer_cell $cell -location $location -buffer_name [hold_buffer_name]
        } else {
          insert_buffer -load_pins [list $pin] -buffer_cell $cell -location $location \
            -buffer_name [hold_buffer_name]
        }
        incr inserted
      }
      incr endpoints
    }
    incr total $inserted
    puts $log [format "hold round %d: %d endpoints under %.1f ps, %d given %d buffers of %s, %d limited by setup, %d ports left" \
      $round [dict size $short] $hold_margin $endpoints $inserted $cell $setup_bound $skipped]
    if {$inserted == 0} {
      break
    }
  }
  puts $log "hold batches: $total buffers"
  return $total
}
