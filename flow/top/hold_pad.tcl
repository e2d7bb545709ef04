# Hold padding on global-route parasitics. Paths from the tiles' result pins
# into the top's registers have no cell between them that a resize or a
# threshold-voltage swap could slow, and their hold at the fast corner moves
# by tens of ps between the tree's placement estimate and the global route.
# Each register input that misses hold by less than the margin gets a delay
# buffer of its own in front of it, one a round, while its setup slack keeps
# room for the buffer's delay at the slow corner.

# Whether a scan input's chain step joins two clock nets: the register or
# latch that feeds it, through buffers and delay cells, hangs on another
# clock net than the input's own register, or the step starts at a port.
proc scan_step_crosses_clock {iterm} {
  set clock [[[$iterm getInst] findITerm CLK] getNet]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source ne "NULL"} {
      return [expr {[$source getNet] ne $clock}]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# The endpoints of failing hold paths that the top can pad, as a list of
# {pin-name hold-slack-ps}: the data inputs of the top's own cells, the
# tiles' scan inputs and the output ports' buffers. A scan input whose chain
# step joins two clock nets is held to its own margin, since the route moves
# such nets' clocks apart; within one clock net the two registers move
# together. A data input with a hold path from an input port is held to the
# port margin, since its capture clock can move on the route while the port's
# launch does not. An output port is held to the scan margin if it is a scan
# output and to the port margin if not, for the same reason; its pad goes in
# front of the port's own buffer, which keeps driving the port. A tile's
# input pin, and a data input with a hold path from a tile's output pin, is
# held to the tile margin, since the tile's timing view reads hold there
# kinder than its netlist does (flow/top/backend.tcl). Pin names are
# gathered before any property is read, since reading one updates the timer
# and frees the path objects.
proc hold_pad_endpoints {margin_ps {scan_margin_ps {}} {port_margin_ps {}}} {
  global hold_tile_margin_ps
  if {$scan_margin_ps eq ""} {
    set scan_margin_ps $margin_ps
  }
  if {$port_margin_ps eq ""} {
    set port_margin_ps $margin_ps
  }
  set tile_margin_ps [expr {[info exists hold_tile_margin_ps] ? max($margin_ps, $hold_tile_margin_ps) : $margin_ps}]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {max($margin_ps, $scan_margin_ps, $tile_margin_ps)}]] {
    lappend ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
  set port_ends {}
  if {$port_margin_ps > $margin_ps} {
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $port_margin_ps] {
      lappend port_ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
    }
  }
  set output_ends {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {max($scan_margin_ps, $port_margin_ps)}]] {
    lappend output_ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
  # paths from the tiles' output pins, held to the tile margin
  set tile_ends {}
  if {$tile_margin_ps > $margin_ps} {
    foreach path_end [find_timing_paths -through [tile_output_pins] -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $tile_margin_ps] {
      lappend tile_ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
    }
  }
  set from_port {}
  foreach end $port_ends {
    lassign $end name slack
    dict set from_port $name $slack
  }
  set from_tile {}
  foreach end $tile_ends {
    lassign $end name slack
    dict set from_tile $name $slack
  }
  foreach extra [list $from_port $from_tile] {
    dict for {name slack} $extra {
      if {[lsearch -exact -index 0 $ends $name] < 0} {
        lappend ends [list $name $slack]
      }
    }
  }
  set result {}
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set terminal [[$db_pin getMTerm] getName]
    # A tile's scan input comes straight from its port or the chain before it
    # through the spine's repeaters, so only a pad at the tile's pin can slow
    # it. It is held to the scan margin, since the route moves the tile's clock
    # against the port.
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      if {([string match {scan_in*} $terminal] && $slack < $scan_margin_ps) || $slack < $tile_margin_ps} {
        lappend result [list $name $slack]
      }
      continue
    }
    if {$terminal ni {D SI SE}} {
      continue
    }
    if {$slack >= $margin_ps && !($terminal eq "SI" && $slack < $scan_margin_ps && [scan_step_crosses_clock $db_pin])
        && !($terminal eq "D" && [dict exists $from_port $name])
        && !([dict exists $from_tile $name] && $slack < $tile_margin_ps)} {
      continue
    }
    lappend result [list $name $slack]
  }
  foreach end $output_ends {
    lassign $end name slack
    if {$slack < ([string match {scan_out*} $name] ? $scan_margin_ps : $port_margin_ps)} {
      set buffer_input [output_port_buffer_input $name]
      if {$buffer_input eq ""} {
        error "hold_pad: output port $name misses its hold margin and is not driven by a buffer"
      }
      if {[lsearch -exact -index 0 $result $buffer_input] < 0} {
        lappend result [list $buffer_input $slack]
      }
    }
  }
  return $result
}

# The output pins of every tile, cached: the tiles are placed before any pad.
proc tile_output_pins {} {
  global tile_output_pin_cache
  if {![info exists tile_output_pin_cache]} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
      }
    }
    set tile_output_pin_cache [get_pins -of_objects [get_cells $names] -filter "direction == output"]
  }
  return $tile_output_pin_cache
}

# The input pin of the buffer that drives an output port, or "" for a port
# that no buffer drives. Placement buffers every port.
proc output_port_buffer_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return "[[$driver getInst] getName]/A"
}

# A delay buffer between a register input and its net, placed at the input.
# It is made in the database directly: insert_buffer stops in the detailed
# placer's legality check in a session that has not run detailed_placement.
proc insert_pad {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] - x y
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Returns the number of delay buffers added. Each round estimates the
# parasitics again with the given command; the wire ECO on the routed top
# gives none, since it times on extracted parasitics.
proc pad_hold {margin_ps rounds buffer_cell setup_cost_ps {prefix hold_pad} {estimate {estimate_parasitics -global_routing}} \
    {scan_margin_ps {}} {port_margin_ps {}}} {
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[llength $estimate]} {
      {*}$estimate
    }
    set ends [hold_pad_endpoints $margin_ps $scan_margin_ps $port_margin_ps]
    # setup slack of every endpoint first, so that the timer updates once
    set chosen {}
    set skipped 0
    foreach end $ends {
      lassign $end name slack
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_cost_ps} {
        incr skipped
      } else {
        lappend chosen [sta::sta_to_db_pin $pin]
      }
    }
    set index 0
    foreach iterm $chosen {
      insert_pad $iterm $master ${prefix}_${round}_[incr index]
    }
    puts [format "$prefix round %d: %d endpoints under %+.1f ps, %d padded, %d without setup room" \
      $round [llength $ends] $margin_ps [llength $chosen] $skipped]
    incr added [llength $chosen]
    if {![llength $chosen]} {
      break
    }
  }
  return $added
}

# Setup slack in ps of every scan flop's D and SI pin, every tile scan input
# and every output port's buffer input in the current mode:
# {pin-name slack ...}. A pin with no timed path has none.
proc functional_setup_slacks {} {
  set slacks {}
  set flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
  set pins [concat [get_pins -quiet -of_objects $flops -filter "lib_pin_name == D"] \
    [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SI"] [get_pins -quiet {u_tile*/scan_in*}]]
  foreach port [all_outputs] {
    set buffer_input [output_port_buffer_input [get_full_name $port]]
    if {$buffer_input ne ""} {
      lappend pins [get_pins $buffer_input]
    }
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# Hold padding in the scan shift mode, with the shift constraints read. The setup
# room for each buffer comes from the functional mode, read beforehand, since a
# register input that the shift mode pads may be on a one-cycle path; an input
# with no functional path (a scan input) has room. Each round estimates the
# parasitics again with the given command, as in pad_hold.
proc pad_shift_hold {margin_ps rounds buffer_cell setup_cost_ps setup_room {prefix shift_hold_pad} {scan_margin_ps {}} \
    {port_margin_ps {}} {estimate {estimate_parasitics -global_routing}}} {
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[llength $estimate]} {
      {*}$estimate
    }
    set ends [hold_pad_endpoints $margin_ps $scan_margin_ps $port_margin_ps]
    set chosen {}
    set skipped 0
    foreach end $ends {
      lassign $end name slack
      if {[dict exists $setup_room $name] && [dict get $setup_room $name] < $setup_cost_ps} {
        incr skipped
      } else {
        lappend chosen [sta::sta_to_db_pin [get_pins $name]]
      }
    }
    set index 0
    foreach iterm $chosen {
      insert_pad $iterm $master ${prefix}_${round}_[incr index]
    }
    puts [format "$prefix round %d: %d endpoints under %+.1f ps, %d padded, %d without setup room" \
      $round [llength $ends] $margin_ps [llength $chosen] $skipped]
    incr added [llength $chosen]
    if {![llength $chosen]} {
      break
    }
  }
  return $added
}
