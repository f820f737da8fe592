# scan ports
# test_se is held by case analysis in both signed-off modes (0 in func, 1 in
# shift), so neither mode has a path from it. The flow mode leaves it free, so
# that each scan flop's functional and scan inputs are both timed, and gives it
# no budget, so that the flow repairs no path from it that neither mode has.
set scan_inputs [get_ports {test_si_top[*] test_si_slc[*]}]
set scan_outputs [get_ports {test_so_top[*] test_so_slc[*]}]
if {[sdc_setting SIGNOFF_MODE flow] ne "shift"} {
  port_budget scan_clk $scan_inputs 3000 $scan_outputs 3000
} else {
  # held at 1 by case analysis in shift; counted from the fabric's registers,
  # which take most of its loads
  port_budget scan_clk_fab [get_ports test_se] 3000 {} 0
}

# In shift each chain runs on the scan clock of the one domain that it was
# stitched in (scan_clk_fab, scan_clk_cfg or a slice's scan_clk_pc<i>), so each
# scan port counts from the registers of its chain's domain.
# A register's or a slice's clock pin is traced back through the tree's
# buffers, inverters and clock gates to the clock mux that feeds it.
proc clock_pin_domain {pin} {
  set start [get_full_name $pin]
  while {1} {
    set driver {}
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    # Timed flat, a slice's tree starts at its own port, and the walk goes on
    # outside the slice from the block pin of that port.
    if {![llength $driver]} {
      set block_pin [get_pins -quiet [get_full_name [get_nets -quiet -of_objects $pin]]]
      if {[llength $block_pin] && [get_property $block_pin direction] eq "input"} {
        set pin $block_pin
        continue
      }
      error "clock pin $start: no clock mux on the way back from [get_full_name $pin]"
    }
    if {[info exists ::scan_domain_clock([get_full_name $driver])]} {
      return $::scan_domain_clock([get_full_name $driver])
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input A
    } else {
      error "clock pin $start: $master at [get_full_name $driver] is no buffer, inverter or clock gate"
    }
    set pin {}
    foreach other [get_pins -of_objects $cell] {
      if {[get_property $other lib_pin_name] eq $input} {
        set pin $other
      }
    }
  }
}

# The scan clock of the chain that a scan port begins or ends: a scan input's
# first register or slice input is timed against one clock pin of its cell, and
# a scan output's last register or slice output starts at one.
proc scan_port_clock {port} {
  set clock_pins {}
  if {[get_property $port direction] eq "input"} {
    foreach load [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects $load]
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [llength [get_timing_edges -from $pin -to $load]]} {
          lappend clock_pins $pin
        }
      }
    }
  } else {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {![llength [get_ports -quiet [get_full_name $start]]]} {
        lappend clock_pins $start
      }
    }
  }
  # until the chains are stitched a scan port reaches no register
  if {![llength $clock_pins]} {
    return scan_clk_fab
  }
  set found {}
  foreach pin $clock_pins {
    set name [clock_pin_domain $pin]
    if {$name ni $found} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "scan port [get_full_name $port] belongs to the scan clocks {$found}, one expected"
  }
  return [lindex $found 0]
}

if {[sdc_setting SIGNOFF_MODE flow] eq "shift"} {
  # every port's clock is found before the first budget, as in the main file
  set scan_port_clocks {}
  foreach port [concat $scan_inputs $scan_outputs] {
    lappend scan_port_clocks $port [scan_port_clock $port]
  }
  foreach {port clock} $scan_port_clocks {
    if {[get_property $port direction] eq "input"} {
      port_budget $clock $port 3000 {} 0
    } else {
      port_budget $clock {} 0 $port 3000
    }
  }
}
