# Delay balancing of the top's clock trees
#
# The tree builder gives the clock gates a tree of their own and builds a
# further tree below each gate, without balancing them against the free
# registers: after the tree the shard map's gated registers were clocked about
# 90 ps after the free ones on average and the whole tree spread over 190 ps at
# the slow corner. These procedures bring every register of a clock to the
# latest one. Delay buffers go as high in the tree as the registers below allow,
# so that a branch whose registers are all early gets one chain at its head.

source flow/clock_leaves.tcl

# Clock arrival at each register of the clock, in ps at one corner: {iterm ps ...}
proc clock_sink_arrivals {clock corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrivals {}
  if {![dict exists $latencies $clock]} {
    return $arrivals
  }
  dict for {pin corners} [dict get $latencies $clock] {
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $arrivals
}

# The input and output pin of a cell that passes the clock on: a buffer, an
# inverter or a clock gate. Empty for a register, a tile or anything else.
proc clock_cell_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [list [$inst findITerm A] [$inst findITerm Y]]
  }
  return {}
}

# The tree below a net as nested lists: {input_iterm need children} for each
# cell that passes the clock on and {iterm need {}} for each register, where
# need is the delay in ps that every register below could take without
# passing the target. Tiles and their feeds are left out.
proc clock_subtree {net arrivals target} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match tile_clock_* [$inst getName]]} {
      continue
    }
    if {[dict exists $arrivals $iterm]} {
      lappend nodes [list $iterm [expr {$target - [dict get $arrivals $iterm]}] {}]
      continue
    }
    set pins [clock_cell_pins $inst]
    if {![llength $pins] || [lindex $pins 0] ne $iterm} {
      continue
    }
    set output_net [[lindex $pins 1] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set children [clock_subtree $output_net $arrivals $target]
    if {![llength $children]} {
      continue
    }
    set need [tcl::mathfunc::min {*}[lmap child $children {lindex $child 1}]]
    # A chain ahead of a cell that also feeds a tile would delay that tile too.
    if {[feeds_tiles $output_net]} {
      set need 0.0
    }
    lappend nodes [list $iterm $need $children]
  }
  return $nodes
}

# A chain of delay buffers between a net and some of its sinks, placed at the
# sinks' centre. Returns the number of buffers.
proc insert_delay_chain {net sinks count name} {
  global block balance_delay_master clock_balance_drive_buffer
  set drive_master [[ord::get_db] findMaster $clock_balance_drive_buffer]
  set xs [lmap sink $sinks {lindex [$sink getAvgXY] 1}]
  set ys [lmap sink $sinks {lindex [$sink getAvgXY] 2}]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  set feed $net
  for {set step 0} {$step < $count} {incr step} {
    set master [expr {$step == $count - 1 ? $drive_master : $balance_delay_master}]
    set delay [odb::dbInst_create $block $master ${name}_$step]
    set output [odb::dbNet_create $block ${name}_$step]
    $output setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set feed $output
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $feed
  }
  lappend ::clock_balance_chains [list ${name}_0 ${name}_[expr {$count - 1}] $count]
  return $count
}

# Mean delay of one buffer in the chains added since the last call, in ps at
# the slow corner, or the default when none was added.
proc clock_balance_step {clock default} {
  sta::worst_slack_cmd max
  set delays {}
  foreach chain $::clock_balance_chains {
    lassign $chain first last count
    set input [lindex [[get_pins $first/A] vertices] 0]
    set output [lindex [[get_pins $last/Y] vertices] 0]
    set times {}
    foreach vertex [list $input $output] {
      set arrival [::clock_arrival::at_vertex $vertex rise]
      if {[dict exists $arrival $clock slow]} {
        lappend times [dict get $arrival $clock slow]
      }
    }
    if {[llength $times] == 2} {
      lappend delays [expr {([lindex $times 1] - [lindex $times 0]) * 1e12 / $count}]
    }
  }
  set ::clock_balance_chains {}
  if {![llength $delays]} {
    return $default
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Walks the tree from a net with the delay already given above it, and puts a
# shared chain ahead of the sinks that can all take the same further delay.
proc balance_subtree {net nodes given step_ps prefix} {
  global clock_balance_cluster_um
  set groups {}
  foreach node $nodes {
    lassign $node iterm need children
    set count [expr {int(floor(($need - $given) / $step_ps + $::clock_balance_rounding))}]
    dict lappend groups [expr {max(0, $count)}] $node
  }
  set added 0
  dict for {count members} $groups {
    if {$count > 0} {
      foreach sinks [nearby_groups [lmap node $members {lindex $node 0}] $clock_balance_cluster_um] {
        incr added [insert_delay_chain $net $sinks $count ${prefix}_[incr ::clock_balance_count]]
      }
    }
    foreach node $members {
      lassign $node iterm need children
      if {[llength $children]} {
        set inst [$iterm getInst]
        set output_net [[lindex [clock_cell_pins $inst] 1] getNet]
        incr added [balance_subtree $output_net $children [expr {$given + $count * $step_ps}] $step_ps $prefix]
      }
    }
  }
  return $added
}

set clock_balance_chains {}
set clock_balance_count 0

# Spread of the registers' arrivals of a clock at one corner: {min max count}
proc clock_sink_spread {clock corner} {
  set values [dict values [clock_sink_arrivals $clock $corner]]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# One round of balancing for a clock toward a target arrival at the slow
# corner, in ps. The target stays that of the first round, the latest register
# then, since a chain that passes it would otherwise raise every later round's
# target. Returns the number of delay buffers added.
proc balance_clock_round {clock port round step_ps target} {
  set arrivals [clock_sink_arrivals $clock slow]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nodes [clock_subtree $net $arrivals $target]
  return [balance_subtree $net $nodes 0.0 $step_ps clock_balance_${clock}_$round]
}

# Mean arrival at the top's registers of a clock, in ps at the slow corner
proc clock_mean_ps {clock} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# In scan shift both clocks are timed together, and a tree that ends earlier
# than the other needs hold buffers on every path from it into the other: with
# the ring's registers about 550 ps ahead of the core's, shift-mode hold repair
# put 900 ps of buffers on crossings that have one core period in function. The
# top's tree of one clock is therefore delayed at its root, ahead of the tile
# feeds, until its mean meets the other clock's. Returns the buffers added.
proc align_clock_tree {clock port reference step_ps rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set offset [expr {[clock_mean_ps $reference] - [clock_mean_ps $clock]}]
    set count [expr {int(floor($offset / $step_ps + $::clock_balance_rounding))}]
    puts [format "clock align %s round %d: %+.1f ps from %s, %d delay buffers" $clock $round $offset $reference [expr {max(0, $count)}]]
    if {$count < 1} {
      break
    }
    set branch 0
    dict for {net roots} [clock_tree_roots [[$block findBTerm $port] getNet]] {
      foreach sinks [nearby_groups $roots $::clock_balance_cluster_um] {
        incr added [insert_delay_chain $net $sinks $count clock_align_${clock}_${round}_[incr branch]]
      }
    }
    detailed_placement
    set step_ps [clock_balance_step $clock $step_ps]
  }
  return $added
}

# Whether a tile feed hangs below a net, through buffers
proc feeds_tiles {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match tile_clock_* [$inst getName]]} {
      return 1
    }
    set pins [clock_cell_pins $inst]
    if {[llength $pins] && [lindex $pins 0] eq $iterm && [[lindex $pins 1] getNet] ne "NULL"
        && [feeds_tiles [[lindex $pins 1] getNet]]} {
      return 1
    }
  }
  return 0
}

# Inputs of the top's own tree that no tile feed hangs below, with their nets:
# {net {iterm ...} ...}. Port repair puts buffers ahead of both the tree and the
# tile feeds, so the search goes down through those.
proc clock_tree_roots {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match tile_clock_* [$inst getName]]} {
      continue
    }
    set pins [clock_cell_pins $inst]
    if {[llength $pins] && [[lindex $pins 1] getNet] ne "NULL" && [feeds_tiles [[lindex $pins 1] getNet]]} {
      set found [dict merge $found [clock_tree_roots [[lindex $pins 1] getNet]]]
    } else {
      dict lappend found $net $iterm
    }
  }
  return $found
}

# A delay buffer between a net and some of its sinks, placed at the first sink
proc insert_delay {sinks name} {
  global tile_clock_delay_buffer
  set block [ord::get_db_block]
  set feed [[lindex $sinks 0] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $tile_clock_delay_buffer] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  lassign [[lindex $sinks 0] getAvgXY] - x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

# The input of each tile's feed buffer for a clock: {tile iterm ...}
proc tile_feed_heads {clock} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^tile_clock_u_tile(\[0-9\]+)_$clock\$" [$inst getName] -> tile]} {
      dict set heads $tile [$inst findITerm A]
    }
  }
  return $heads
}

# One round of tile balancing for a clock at the slow corner. The feeds can only
# be made later, so every tile is brought to the latest one, or to the top's mean
# where every tile is earlier than that. Returns the number of tiles delayed.
proc balance_tile_feeds {clock round prefix} {
  global tile_liberty tile_clock_tolerance_ps tile_clock_delay_step_ps
  set heads [tile_feed_heads $clock]
  lassign [tile_clock_offsets $clock slow $tile_liberty] mean insertion offsets
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
  set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
  set target [expr {max($latest, 0.0)}]
  puts [format "tile clock %s round %s: top registers %.1f ps, tile offsets %+.1f to %+.1f ps" \
    $clock $round $mean $earliest $latest]
  set added 0
  dict for {tile offset} $offsets {
    if {$offset < $target - $tile_clock_tolerance_ps / 2.0} {
      set count [expr {max(1, int(($target - $offset) / $tile_clock_delay_step_ps))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_delay [list [dict get $heads $tile]] ${prefix}_${tile}_$step
      }
      incr added
    }
  }
  return $added
}

# Arrival at the latest tile's registers at the slow corner, in ps: its clock
# pin's arrival plus the tile's own insertion delay
proc latest_tile_arrival {clock} {
  global tile_liberty
  lassign [tile_clock_offsets $clock slow $tile_liberty] mean insertion offsets
  return [expr {$mean + [tcl::mathfunc::max {*}[dict values $offsets]]}]
}
