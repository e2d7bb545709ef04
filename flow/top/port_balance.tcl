# The request and result port registers' clock arrivals among themselves, at
# global route. Their mean arrival is where the port budgets count from, and
# they sit on one branch with at most 30 ps between them (nimba-lpm
# specification, Clocks). Bringing every register of the clock to the latest
# one left them spread over 35.7 ps at run 42's global route and 40.7 ps
# routed. Two steps follow that balance here:
# - delay chains in front of the port registers that are well before the
#   latest of them (flow/top/clock_balance.tcl builds the chains), which
#   leaves them within about one chain buffer's delay, about 29 ps at SS on
#   global-route parasitics;
# - then the clock drivers of the latest and the earliest port register
#   resized, one size at a time, each change kept only where it narrows the
#   spread; a size moves a group by a few ps where a chain buffer moves it
#   by 29. A first try that resized every driver more than 5 ps from the
#   mean, one size a round for four rounds, left them at 40.5 ps.

# The global route delays port registers more than this many ps before the
# latest one, measured in the first round.
set port_balance_window_ps 5
set port_balance_rounds 3
# Driver sizes, and the most changes kept
set port_trim_changes 60
set port_trim_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The port registers' clock pins and their arrival in ps at the slow corner:
# {iterm ps ...}
proc port_register_arrivals {clock} {
  set arrivals [clock_sink_arrivals $clock slow]
  set ports {}
  foreach name [port_registers] {
    set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
    if {[dict exists $arrivals $iterm]} {
      dict set ports $iterm [dict get $arrivals $iterm]
    }
  }
  if {![dict size $ports]} {
    error "port_register_arrivals: no port register on $clock"
  }
  return $ports
}

# Delay chains toward a target arrival in ps at SS, as high in the tree as the
# port registers below allow. Every other register counts as needing none, so
# that no chain goes in above it. Returns the number of delay buffers added.
proc balance_port_registers {clock round step_ps target} {
  set arrivals [clock_sink_arrivals $clock slow]
  set ports [port_register_arrivals $clock]
  set planned {}
  dict for {iterm arrival} $arrivals {
    dict set planned $iterm [expr {[dict exists $ports $iterm] ? [dict get $ports $iterm] : $target}]
  }
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set nodes [clock_subtree $net $planned $target]
  return [balance_subtree $net $nodes 0.0 $step_ps clock_balance_ports_${clock}_$round]
}

# Clock pins of the port registers, as the timer's pins, each with the
# instance that drives its net: {pin inst ...}
proc port_register_clock_drivers {} {
  set result {}
  foreach name [port_registers] {
    set pin [get_pins $name/CLK]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend result $pin [$driver getInst]
    }
  }
  return $result
}

# Spread of the port registers' arrivals at SS: {ps earliest-inst latest-inst}
proc port_register_spread_now {drivers} {
  sta::worst_slack_cmd max
  set low ""
  set high ""
  foreach {pin inst} $drivers {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} {
      continue
    }
    set ps [expr {[dict get $times core_clk slow] * 1e12}]
    if {$low eq "" || $ps < [lindex $low 0]} {
      set low [list $ps $inst]
    }
    if {$high eq "" || $ps > [lindex $high 0]} {
      set high [list $ps $inst]
    }
  }
  return [list [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

# The drivers of the latest and the earliest port register are resized one
# size at a time, up for the latest and down for the earliest, and a change
# stays only where it narrows the spread and keeps the driver's output slew at
# SS within the limit. Stops when neither change narrows it, or after the
# given number of changes kept. Returns the number kept.
proc trim_port_register_drivers {sizes slew_limit_ps max_kept} {
  set drivers [port_register_clock_drivers]
  lassign [port_register_spread_now $drivers] spread early late
  set start $spread
  set kept 0
  set refused {}
  while {$kept < $max_kept} {
    set improved 0
    foreach {inst step} [list $late 1 $early -1] {
      set old [[$inst getMaster] getName]
      set index [lsearch -exact $sizes $old]
      set next [expr {$index + $step}]
      if {$index < 0 || $next < 0 || $next >= [llength $sizes] || [dict exists $refused "$inst $old $step"]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
      set slew [get_property [get_pins [$inst getName]/Y] slew_max]
      lassign [port_register_spread_now $drivers] new_spread new_early new_late
      if {$slew <= $slew_limit_ps && $new_spread < $spread - 0.1} {
        lassign [list $new_spread $new_early $new_late] spread early late
        incr kept
        set improved 1
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $old]
      dict set refused "$inst $old $step" 1
    }
    if {!$improved} {
      break
    }
  }
  lassign [port_register_spread_now $drivers] spread
  puts [format "port register drivers: %d resized, spread %.1f to %.1f ps at SS" $kept $start $spread]
  return $kept
}
