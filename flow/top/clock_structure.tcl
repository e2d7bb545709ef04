# Structure of the top's core clock ahead of the tree builder: clock gates split
# along the scan chains and a trunk up the spine
#
# Wide clock gates. The tree builder puts one gate ahead of a subtree that
# reaches all of the gate's registers, so the gate is clocked that subtree's
# delay before them, and its enable, launched at the registers' arrival, loses
# it: in run 32 the result crossbar's tail gate was clocked 188 ps ahead of its
# enable's launch and missed setup by 134.7 ps at global route. A gate with more
# registers than one leaf cluster holds is therefore cloned, one copy for each
# group of its registers, each copy at its group's centre with the same clock,
# enable and test enable. The registers and what they store are unchanged;
# sign-off's equivalence proves clock gates as enables.
#
# The chains were stitched at placement with each gate's registers together.
# Groups cut by place let the chain cross between copies many times, and the
# hold of such steps moved by up to 26 ps from the global route to the route
# (runs 35 and 36), after the global route's hold repair. Groups are therefore
# runs of the chain order, each a few adjacent strips of the stitch's snake.

# Clock pins of registers and cells below a net: {iterm ...}
proc clock_gate_sinks {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# Centre of some pins, in DBU: {x y}
proc pins_centre {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set count [llength $iterms]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
}

# The scan flop or port that feeds a scan input, through buffers, inverters and
# lockup latches: an instance name, port:NAME, or {} where the walk stops
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return port:[[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [$inst getName]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Position of every scan flop along the chains, {instance position ...}, the
# chains one after the other from their scan_in ports
proc scan_chain_positions {} {
  set next [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set source [scan_source [$inst findITerm SI]]
      if {$source ne ""} {
        dict set next $source [$inst getName]
      }
    }
  }
  set positions [dict create]
  set position 0
  foreach head [lsort -dictionary [lsearch -all -inline [dict keys $next] {port:scan_in*}]] {
    set flop [dict get $next $head]
    while {![dict exists $positions $flop]} {
      dict set positions $flop [incr position]
      if {![dict exists $next $flop]} {
        break
      }
      set flop [dict get $next $flop]
    }
  }
  return $positions
}

# Pins in count groups of near-equal size, cut along the scan chains, so that
# one chain step at most joins registers under two copies of a gate. Pins off
# the chains go last.
proc split_by_chain {iterms count positions} {
  set keyed {}
  set index 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    set key [expr {[dict exists $positions $name] ? [dict get $positions $name] : 1000000000 + [incr index]}]
    lappend keyed [list $key $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {round([llength $sorted] * double($group) / $count)}]
    set last [expr {round([llength $sorted] * double($group + 1) / $count) - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Clones every clock gate with more than group_max pins below it. Returns the
# number of copies added.
proc clone_clock_gates {group_max} {
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
  }]
  set positions [scan_chain_positions]
  puts "clock gates: [dict size $positions] scan flops on the chains"
  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [clock_gate_sinks $output]
    set count [expr {([llength $sinks] + $group_max - 1) / $group_max}]
    if {$count < 2} {
      continue
    }
    set groups [split_by_chain $sinks $count $positions]
    set name [$gate getName]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [pins_centre $group] x y
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_group$index]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_group$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
        incr added
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    puts [format "clock gate %s: %d registers in %d groups of %s" $name [llength $sinks] $count \
      [join [lmap group $groups {llength $group}] ,]]
  }
  return $added
}

# Spine trunk. The tree builder roots a tree at the centre of its sinks' box, so
# with registers from the ports at the south edge to the north tiles' edge it
# rooted core_clk 300 um up the spine and the port registers' clock climbed
# there and came back, 549 to 813 ps at the tree stage of run 29. The trunk
# takes the clock at the port into repeaters up the spine's centre line. The
# port net's sinks are cut into bands by height, each behind a tap buffer at its
# sinks' centre fed from the trunk stop named for it, and the builder gets the
# taps' nets, the gated nets and the ring clock as its roots. Returns the
# trunk's nets by height, {y net ...}, from which the tile feeds are taken.
proc add_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc build_clock_trunk {clock stops bands head_master trunk_master tap_master} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set port_net [[$block findBTerm $clock] getNet]
  set sinks [clock_gate_sinks $port_net]
  set feeds {}
  set previous $port_net
  foreach y $stops {
    set master [expr {[dict size $feeds] ? $trunk_master : $head_master}]
    set previous [add_clock_buffer clock_trunk_${clock}_$y $master $previous $x $y]
    dict set feeds $y $previous
  }
  set members {}
  foreach iterm $sinks {
    set y [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
    foreach {band low high stop} $bands {
      if {$y >= $low && $y < $high} {
        dict lappend members $band $iterm
        break
      }
    }
  }
  set placed 0
  foreach {band low high stop} $bands {
    if {![dict exists $members $band]} {
      continue
    }
    set group [dict get $members $band]
    lassign [pins_centre $group] tap_x tap_y
    set net [add_clock_buffer clock_tap_${clock}_$band $tap_master [dict get $feeds $stop] \
      [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    incr placed [llength $group]
    puts [format "clock trunk %s: %s band, %d sinks, tap at (%.1f, %.1f) um from the stop at %s um" \
      $clock $band [llength $group] [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] $stop]
  }
  check_result clock_trunk_bands [expr {$placed == [llength $sinks]}] \
    "$placed of [llength $sinks] sinks of $clock behind the trunk's taps"
  return $feeds
}

# Nets that the tree builder takes as roots: the given nets and every clock
# gate's output
proc clock_builder_nets {nets} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets $gated
      }
    }
  }
  return $nets
}

# The trunk's net nearest a height, in um
proc nearest_trunk_net {feeds y} {
  set nearest ""
  dict for {stop net} $feeds {
    set gap [expr {abs($y - $stop)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $net]
    }
  }
  return [lindex $nearest 1]
}
