# The request and result port registers' clock arrivals among themselves, at
# global route. Their mean arrival is where the port budgets count from, and
# they sit on one branch with at most 30 ps between them (nimba-lpm
# specification, Clocks). Three steps follow the balance of the whole clock:
# - delay chains in front of the port registers well before the latest of
#   them (flow/top/clock_balance.tcl builds the chains), which leaves them
#   within about one chain buffer's delay, about 29 ps at SS;
# - a BUFx2 of its own for each small group still more than half a step
#   early, about 18 to 24 ps on global-route parasitics;
# - sink moves: a register outside the densest window goes over to a nearby
#   leaf net whose registers arrive inside it, which is finer than any buffer.
# Resizing the port registers' clock drivers was tried instead of the last
# two steps and left them at 32.7 to 40.5 ps.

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

# Sink moves. A net's registers arrive within a few ps of each other, and the
# leaf nets around the port registers spread over the whole window, so moving
# a clock pin to another net is finer than a buffer: on run 43's route the
# BUFx2 step added 23 to 30 ps, and three of them on a late net left eight
# registers 10 ps after all others.
# The window in ps, how far inside its edges a net must arrive, how far its
# driver may lie from the register (Manhattan, um), and the most pins a leaf
# net of each driver size takes.
set port_trim_window_ps 20
set port_trim_inset_ps 3
set port_trim_reach_um 20
set port_trim_fanout {BUFx2_ASAP7_75t_L 6 BUFx4_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 24 BUFx12_ASAP7_75t_L 28}
set port_trim_rounds 3
# A move may take a register's setup slack on global-route parasitics down to
# this floor, in ps, where it was above it: the swap ECO after the route closed
# the top from -112.4 ps at run 43's global route to +10.1 ps. Below the floor a
# move must not make setup worse.
set port_trim_setup_floor_ps -30

# The clock gate above a net, through buffers: the gate's name, "root" at the
# clock port, or the net's own name where something else drives it.
proc clock_gate_domain {net} {
  if {[llength [$net getBTerms]]} {
    return root
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [clock_gate_domain $input]
      }
    }
  }
  return [$net getName]
}

# Leaf nets of a clock: nets driven by a buffer whose every sink is a register
# with an arrival. {net {domain x y master pins arrival} ...}, arrival being the
# mean over the net's registers in ps at SS.
proc clock_leaf_nets {arrivals} {
  set nets {}
  set seen {}
  dict for {iterm arrival} $arrivals {
    set net [$iterm getNet]
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set driver ""
    set times {}
    set leaf 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin isInputSignal]} {
        if {[dict exists $arrivals $pin]} {
          lappend times [dict get $arrivals $pin]
        } else {
          set leaf 0
        }
      }
    }
    if {!$leaf || $driver eq "" || [llength [$net getBTerms]]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    dict set nets $name [list [clock_gate_domain $net] $x $y $master [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $nets
}

# Removes the buffers above a net that no longer drive anything, up to the
# first one that still does.
proc remove_empty_clock_chain {net} {
  while {1} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks || $driver eq "" || [llength [$net getBTerms]]} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

# The start of the window of width_ps that holds the most arrivals
proc densest_window {values width_ps} {
  set sorted [lsort -real $values]
  set best 0
  set start [lindex $sorted 0]
  set last 0
  for {set first 0} {$first < [llength $sorted]} {incr first} {
    while {$last + 1 < [llength $sorted] && [lindex $sorted [expr {$last + 1}]] <= [lindex $sorted $first] + $width_ps} {
      incr last
    }
    if {$last - $first + 1 > $best} {
      set best [expr {$last - $first + 1}]
      set start [lindex $sorted $first]
    }
  }
  return $start
}

# Whether a register may move its clock by delta_ps: setup at its data inputs
# (earlier) or from its outputs (later) must not pass below the floor or worsen
# where below it, and with hold_ps given, hold on the other side must keep that
# margin.
proc port_move_allowed {inst delta_ps hold_ps} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    }
  }
  # later: outputs lose setup, inputs lose hold; earlier: the other way round
  lassign [expr {$delta_ps > 0 ? [list $outputs $inputs] : [list $inputs $outputs]}] setup_side hold_side
  set shift [expr {abs($delta_ps)}]
  foreach pin $setup_side {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$slack - $shift < min($slack, $::port_trim_setup_floor_ps)} {
      return 0
    }
  }
  if {$hold_ps ne ""} {
    foreach pin $hold_side {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack - $shift < $hold_ps} {
        return 0
      }
    }
  }
  return 1
}

# One round of sink moves toward the window from start_ps. Returns the number
# of registers moved. With hold_ps given, a move must leave that hold margin.
proc trim_port_registers {clock start_ps hold_ps} {
  global port_trim_window_ps port_trim_inset_ps port_trim_reach_um port_trim_fanout
  set block [ord::get_db_block]
  set arrivals [clock_sink_arrivals $clock slow]
  set ports [port_register_arrivals $clock]
  set leaves [clock_leaf_nets $arrivals]
  set low [expr {$start_ps + $port_trim_inset_ps}]
  set high [expr {$start_ps + $port_trim_window_ps - $port_trim_inset_ps}]
  set centre [expr {$start_ps + $port_trim_window_ps / 2.0}]
  set reach [ord::microns_to_dbu $port_trim_reach_um]
  set outside {}
  dict for {iterm arrival} $ports {
    if {$arrival < $start_ps || $arrival > $start_ps + $port_trim_window_ps} {
      lappend outside [list $iterm $arrival [expr {abs($arrival - $centre)}]]
    }
  }
  set moved 0
  set blocked 0
  set stranded 0
  foreach entry [lsort -real -decreasing -index 2 $outside] {
    lassign $entry iterm arrival
    set net [$iterm getNet]
    set from [$net getName]
    if {![dict exists $leaves $from]} {
      incr stranded
      continue
    }
    set domain [lindex [dict get $leaves $from] 0]
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf leaf_domain lx ly master pins leaf_arrival
      if {$name eq $from || $pins < 1 || $leaf_domain ne $domain || $leaf_arrival < $low || $leaf_arrival > $high
          || ![dict exists $port_trim_fanout $master] || $pins >= [dict get $port_trim_fanout $master]} {
        continue
      }
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr stranded
      continue
    }
    set delta [expr {[lindex [dict get $leaves $best] 5] - $arrival}]
    if {![port_move_allowed [$iterm getInst] $delta $hold_ps]} {
      incr blocked
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
    dict set leaves $from [lreplace [dict get $leaves $from] 4 4 [expr {[lindex [dict get $leaves $from] 4] - 1}]]
    # a register that was its buffer's only load leaves the buffer behind
    remove_empty_clock_chain $net
    incr moved
  }
  puts [format "port register trim: %d outside %.1f to %.1f ps, %d moved, %d kept for timing, %d without a nearby net" \
    [llength $outside] $start_ps [expr {$start_ps + $port_trim_window_ps}] $moved $blocked $stranded]
  return $moved
}

# Rounds of sink moves at global route toward the densest window, fixed in the
# first round, each routing its moves; the port register report of the last
# goes to grt_port_registers_LABEL.rpt. With hold_ps given, a move keeps that
# hold margin.
proc trim_rounds {rounds hold_ps label} {
  estimate_parasitics -global_routing
  set start [densest_window [dict values [port_register_arrivals core_clk]] $::port_trim_window_ps]
  for {set round 0} {$round < $rounds} {incr round} {
    global_route -start_incremental
    set moved [trim_port_registers core_clk $start $hold_ps]
    global_route -end_incremental
    estimate_parasitics -global_routing
    set spreads [port_register_spread $::reports/grt_port_registers_$label.rpt]
    puts [format "grt port register trim %s round %d: %d moved, spread %.1f ps at slow" $label $round $moved [dict get $spreads slow]]
    if {!$moved} {
      break
    }
  }
}
