# Repeaters for the tiles' scan heads and tails
#
# Each tile chain's scan_in and scan_out runs between a south-edge port and the
# tile's pin on the spine, up to 750 um with no register. Placement's repair
# buffers such a net for slew alone, and in run 36 the tail to scan_out[29]
# took seven segments of 73 to 113 ps. Each is rebuilt as equal segments of a
# strong buffer along a lane beside the tiles' edge, and the repeaters are kept
# from later resizing.

# The buffers between a tile pin and a port, from the driving end, or an error
# if anything else lies between them
proc scan_port_buffers {iterm bterm} {
  set buffers {}
  if {[$iterm getIoType] eq "OUTPUT"} {
    set net [$bterm getNet]
    set stop [$iterm getNet]
    while {$net ne $stop} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "[$bterm getName]: no buffer chain back to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set buffers [linsert $buffers 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  } else {
    set net [$iterm getNet]
    set stop [$bterm getNet]
    while {$net ne $stop} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: no buffer chain back to [$bterm getName]"
      }
      set buffers [linsert $buffers 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} {
      error "[$buffer getName] drives more than the next stage"
    }
  }
  return $buffers
}

# Points at equal steps along a path of corners {x y ...}, in DBU, from its
# start: count points, the first at the start
proc path_points {corners count} {
  set lengths {}
  set total 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    incr total $length
  }
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$total * double($index) / $count}]
    set leg 0
    foreach length $lengths {
      if {$distance <= $length || $leg == [llength $lengths] - 1} {
        break
      }
      set distance [expr {$distance - $length}]
      incr leg
    }
    lassign [lrange $corners [expr {2 * $leg}] [expr {2 * $leg + 3}]] x0 y0 x1 y1
    set fraction [expr {[lindex $lengths $leg] ? $distance / double([lindex $lengths $leg]) : 0.0}]
    lappend points [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
  }
  return [list $total $points]
}

# Rebuilds one scan head or tail. Returns {length repeaters}, length in um.
proc plan_scan_repeaters {iterm bterm master spacing lane_offset name} {
  set block [ord::get_db_block]
  set buffers [scan_port_buffers $iterm $bterm]

  # keep the nets at both ends, drop the buffers and the nets between them
  set tile_net [$iterm getNet]
  set port_net [$bterm getNet]
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne $tile_net && $output ne $port_net} {
      odb::dbNet_destroy $output
    }
  }
  if {$tile_net eq $port_net} {
    set tile_net [odb::dbNet_create $block ${name}_tile]
    $iterm disconnect
    $iterm connect $tile_net
  }

  # lane: out of the tile's pin edge into the spine, then down to the port's row
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] - pin_x pin_y
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set lane_x [expr {[$box xMax] + $lane_offset}]
  } else {
    set lane_x [expr {[$box xMin] - $lane_offset - [$master getWidth]}]
  }
  set port_box [$bterm getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {[$port_box yMax] + $lane_offset}]
  set corners [list $pin_x $pin_y $lane_x $pin_y $lane_x $port_y $port_x $port_y]
  set input_net $tile_net
  set far_net $port_net
  if {[$iterm getIoType] ne "OUTPUT"} {
    set corners [concat {*}[lreverse [lmap {x y} $corners {list $x $y}]]]
    set input_net $port_net
    set far_net $tile_net
  }
  lassign [path_points $corners 1] total
  set count [expr {max(1, int(ceil($total / double($spacing))))}]
  lassign [path_points $corners $count] total points

  # repeaters from the driving end, the last one driving the far end's net
  set index 0
  foreach {x y} $points {
    incr index
    set repeater [odb::dbInst_create $block $master ${name}_$index]
    [$repeater findITerm A] connect $input_net
    if {$index == $count} {
      set output_net $far_net
    } else {
      set output_net [odb::dbNet_create $block ${name}_${index}_net]
    }
    [$repeater findITerm Y] connect $output_net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set input_net $output_net
  }
  return [list [ord::dbu_to_microns $total] $count]
}

# Every tile's scan heads and tails: {name length repeaters ...}
proc plan_spine_repeaters {master_name spacing_um lane_offset_um chains_per_tile first_tile_chain} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set spacing [ord::microns_to_dbu $spacing_um]
  set lane_offset [ord::microns_to_dbu $lane_offset_um]
  set planned {}
  foreach tile [macro_insts] {
    if {![regexp {^u_tile([0-9]+)$} [$tile getName] - index]} {
      continue
    }
    for {set chain 0} {$chain < $chains_per_tile} {incr chain} {
      set port_chain [expr {$first_tile_chain + $chains_per_tile * $index + $chain}]
      foreach {pin port} [list scan_out scan_out scan_in scan_in] {
        set iterm [$tile findITerm "$pin\[$chain\]"]
        set bterm [$block findBTerm "$port\[$port_chain\]"]
        set name spine_repeater_${port}_$port_chain
        lassign [plan_scan_repeaters $iterm $bterm $master $spacing $lane_offset $name] length count
        lappend planned "$port\[$port_chain\]" $length $count
      }
    }
  }
  return $planned
}

# Keeps the repeaters from later resizing and removal. Global connection skips
# such cells, so this comes after their supply pins are connected.
proc keep_spine_repeaters {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spine_repeater_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}
