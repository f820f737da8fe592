# nets routed again on the top's routed database before its ECO
# Sign-off's routing check found an M4 spacing spot on top-route-8's routed
# database that the router's own last iteration had not counted: a rejoin net's
# M4 wire 7 nm below the M4 landing of a VDD via stack, against 24 nm. The nets
# named in flow/amx_top/reroute.txt lose their wires here and are routed again,
# with every other net's wires kept, and the result is the database that the
# final stage of the routed top before its ECO reads (build/flow/amx_top_preeco).
#
# In a session that opens the routed top, the router stopped on DRT-1231 (a pin
# with no access point) at a pin of a net whose wires were kept, although pin
# access had given that pin a preferred access point: the scan-enable pin of
# u_hub/g_window[2].u_window/g_entry[1].cmd_stored[38], with the routing layers
# set as in the flow, with the fill cells taken out, and with pin access run on
# the design without wires (diagnosis sessions on top-route-8's routed database).
# With that net's wires taken off, the router passed the pin and stopped on the
# same error at another window's scan-enable pin. The list therefore names the
# windows' scan-enable nets, and each further stop takes the wires off that pin's
# net and routes again, at most route_fix_attempts times.
source [file join [file dirname [info script]] top_route_limit.tcl]

set route_fix_attempts 10
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_2_route.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
set log [open $reports/5_3_route_fix.rpt w]

proc route_fix_drop {net log} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  puts $log "wires taken off [$net getName]"
  flush $log
  return 1
}

# The list holds a net name a line, as the database spells it, or `pins` and a
# pattern of instance names and a pin name, for the nets that reach those pins;
# # starts a comment.
set listed {}
set in [open $::env(REROUTE_LIST)]
foreach line [split [read $in] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend listed $line
  }
}
close $in

remove_fillers
set dropped 0
foreach entry $listed {
  if {[lindex $entry 0] eq "pins"} {
    lassign $entry kind pattern term
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set iterm [$inst findITerm $term]
        if {$iterm ne "NULL"} {
          incr found
          incr dropped [route_fix_drop [$iterm getNet] $log]
        }
      }
    }
    if {$found == 0} {
      utl::error FLW 127 "no $term pin of an instance $pattern in the routed database"
    }
    continue
  }
  set net [$block findNet $entry]
  if {$net eq "NULL"} {
    utl::error FLW 127 "net $entry of $::env(REROUTE_LIST) is not in the routed database"
  }
  incr dropped [route_fix_drop $net $log]
}
utl::info FLW 128 "$dropped listed nets lose their wires and are routed again"

set route_log $reports/5_3_route_fix.log
file delete $route_log
for {set attempt 0} {1} {incr attempt} {
  # A later attempt skips pin access, so as not to run it again on the whole top;
  # that it then reads the first attempt's access points is assumed, and no run
  # has needed a second attempt yet (route-fix-1 routed in one).
  set access [expr {$attempt > 0 ? "-no_pin_access" : ""}]
  set failed [catch {tee -file $route_log -append \
    [list detailed_route {*}$access -output_drc $reports/5_3_eco_drc.rpt -verbose 1]} message]
  if {!$failed} {
    break
  }
  set in [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $in]]
  close $in
  if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt + 1 >= $route_fix_attempts} {
    close $log
    error $message
  }
  set pin [lindex $pins end]
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
  if {$iterm eq "NULL" || ![route_fix_drop [$iterm getNet] $log]} {
    close $log
    error "DRT-1231 on $pin, whose net has no wires to take off: $message"
  }
  puts $log "attempt $attempt stopped on DRT-1231 at $pin"
  utl::warn FLW 129 "detailed routing stopped with DRT-1231 on $pin, routing again without that net's wires"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts $log "attempts [expr {$attempt + 1}]; signal nets of two or more pins without wires: $unrouted"
close $log
if {$unrouted > 0} {
  utl::error FLW 132 "$unrouted nets left without wires"
}
write_db $results/5_3_eco.odb
