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
# - then a finer step: each port register still more than half a fine step
#   before the target gets a BUFx2 of its own, shared with at most three
#   neighbours on its clock net, which adds about 18 ps where a chain's
#   BUFx4 adds 29, so that they end within about one fine step.
# Resizing the port registers' clock drivers instead was tried twice and
# dropped: one size a round on every driver more than 5 ps from the mean left
# them at 40.5 ps, and a change kept only where the timer read the spread
# narrower read stale parasitics after each swap and kept none (32.7 ps).

# The global route delays port registers more than this many ps before the
# latest one, measured in the first round.
set port_balance_window_ps 5
set port_balance_rounds 3
# The fine step: its buffer, its planned delay at SS before one is measured,
# the most registers one buffer drives and how close they sit, in um, and its
# rounds.
set port_fine_buffer BUFx2_ASAP7_75t_L
set port_fine_step_ps 18
set port_fine_group 4
set port_fine_cluster_um 5
set port_fine_rounds 2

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

# The fine step: port registers more than half a step before the target get a
# buffer of their own, shared by at most group registers within cluster_um on
# the same clock net. Returns the number of buffers added.
proc fine_delay_port_registers {clock target step_ps buffer group cluster_um name} {
  global clock_balance_drive_buffer
  set block [ord::get_db_block]
  set needy {}
  dict for {iterm arrival} [port_register_arrivals $clock] {
    if {$target - $arrival > 0.5 * $step_ps} {
      dict lappend needy [[$iterm getNet] getName] $iterm
    }
  }
  set drive $clock_balance_drive_buffer
  set clock_balance_drive_buffer $buffer
  set added 0
  foreach net_name [lsort [dict keys $needy]] {
    set net [$block findNet $net_name]
    foreach sinks [nearby_groups [dict get $needy $net_name] $cluster_um] {
      for {set first 0} {$first < [llength $sinks]} {incr first $group} {
        incr added [insert_delay_chain $net [lrange $sinks $first [expr {$first + $group - 1}]] 1 \
          ${name}_[incr ::clock_balance_count]]
      }
    }
  }
  set clock_balance_drive_buffer $drive
  return $added
}
