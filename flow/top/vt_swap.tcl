# Threshold-voltage swaps on a routed database. The kit's LVT, RVT and SLVT
# twins share footprint and pins, so a swap needs no new wires.

# Parasitics read from a SPEF stay on their nets through a swap, so by default
# nothing is done after one; a session on estimated parasitics redefines this
# to estimate them again.
proc vt_swap_parasitics {} {}

# A swap changes its cell's input capacitance and so, by fractions of a
# picosecond, paths beside it: a round may worsen the other check's total
# negative slack by this much, in ps, as long as its worst slack holds.
set vt_swap_tns_tolerance_ps 10

# Logic cells only: registers, latches and clock gates keep LVT, clock nets
# keep their LVT buffers, and hold buffers keep their delay. Of the cells kept
# from resizing, the scan heads' and tails' repeaters may change threshold
# voltage, which keeps their footprint and place: their wires on the spine
# differ from one route to the next, and run 44's route left scan_out[31]
# 39 ps slower than run 43's.
proc vt_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  if {[$inst isDoNotTouch] && ![string match spine_repeater_* [$inst getName]]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|HB|TIE|FILL|TAP|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# swapMaster refuses a cell kept from resizing, so the flag is lifted around it.
proc swap_vt_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# The twin of a master at another threshold voltage, or "" if it has none
proc vt_twin {master tag} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem from] || $from eq $tag} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem$tag]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Registers and latches off LVT, swapped to their LVT twins. Returns how many.
proc restore_sequential_lvt {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL)} $master] && ![string match *_ASAP7_75t_L $master]} {
      set twin [vt_twin $master L]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr restored
      }
    }
  }
  vt_swap_parasitics
  return $restored
}

# Cells on the data part of the paths of one kind (max or min) with less
# than target_ps of slack, each once, as a dictionary from instance name to
# instance.
proc failing_path_cells {kind paths {target_ps 0}} {
  # Pins are gathered first: asking a pin for its clocks updates the timer,
  # which frees the path objects still being read.
  set pins {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count $paths -endpoint_path_count 1 -slack_max $target_ps] {
    lappend pins {*}[[$path_end path] pins]
  }
  set cells [dict create]
  # A path's pins run back through the clock tree to the clock's port; only
  # those that carry no clock are data.
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[vt_swappable $inst]} {
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

# Worst slack of one kind through a cell's output pins, in ps
proc cell_slack_ps {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      # in the timer's user unit, the kit's picosecond
      set slack [get_property $pin slack_$kind]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Endpoints failing one kind of check (max or min)
proc failing_endpoints {kind} {
  return [llength [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
}

proc slvt_count {} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr count
    }
  }
  return [list $count $total]
}

# One repair by swaps, until the worst slack of its kind reaches target_ps.
# For setup (kind max), cells on paths below the target go to SLVT; for hold
# (kind min), to RVT. A cell is swapped only where the other check through it
# keeps the margin, in ps. A round that makes the other check worse is taken
# back and ends the repair (a worse worst slack, or a total negative slack
# worse by more than the tolerance), as does reaching the SLVT share. Returns
# the swaps as {inst old-master}.
proc vt_swap {kind rounds paths margin_ps slvt_max {target_ps 0}} {
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set tag [expr {$kind eq "max" ? "SL" : "R"}]
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set before [sta::worst_slack_cmd $kind]
    set other_before [sta::worst_slack_cmd $other]
    set other_tns_before [sta::total_negative_slack_cmd $other]
    set other_failing_before [failing_endpoints $other]
    if {$before * 1e12 >= $target_ps} {
      break
    }
    set this_round {}
    set kept 0
    dict for {name inst} [failing_path_cells $kind $paths $target_ps] {
      set twin [vt_twin [[$inst getMaster] getName] $tag]
      if {$twin eq ""} {
        continue
      }
      if {[cell_slack_ps $inst $other] < $margin_ps} {
        incr kept
        continue
      }
      lappend this_round [list $inst [$inst getMaster]]
    }
    lassign [slvt_count] slvt total
    if {![llength $this_round] || ($tag eq "SL" && double($slvt + [llength $this_round]) / $total > $slvt_max)} {
      puts "vt_swap: $kind round $round has [llength $this_round] cells to swap, SLVT $slvt of $total; stop"
      break
    }
    foreach entry $this_round {
      lassign $entry inst old
      swap_vt_master $inst [vt_twin [$old getName] $tag]
    }
    vt_swap_parasitics
    set other_after [sta::worst_slack_cmd $other]
    set other_tns_after [sta::total_negative_slack_cmd $other]
    set other_failing_after [failing_endpoints $other]
    set summary [format "%s %.1f -> %.1f ps; %s %.1f -> %.1f ps, total %.1f -> %.1f ps, %d -> %d failing endpoints" \
      $kind [expr {$before * 1e12}] [expr {[sta::worst_slack_cmd $kind] * 1e12}] \
      $other [expr {$other_before * 1e12}] [expr {$other_after * 1e12}] \
      [expr {$other_tns_before * 1e12}] [expr {$other_tns_after * 1e12}] $other_failing_before $other_failing_after]
    if {$other_after < min($other_before, 0.0) - 0.5e-12
        || $other_tns_after < $other_tns_before - $::vt_swap_tns_tolerance_ps * 1e-12} {
      foreach entry $this_round {
        lassign $entry inst old
        swap_vt_master $inst $old
      }
      vt_swap_parasitics
      puts "vt_swap: $kind round $round taken back: $summary"
      break
    }
    lappend swapped {*}$this_round
    puts "vt_swap: $kind round $round, [llength $this_round] cells to $tag ($kept kept for $other): $summary"
  }
  return $swapped
}

proc write_swaps {file swapped} {
  set handle [open $file w]
  foreach entry $swapped {
    lassign $entry inst old
    puts $handle "[$inst getName] [$old getName] -> [[$inst getMaster] getName]"
  }
  close $handle
}

# Data slews near the limit on the route's parasitics: each such net's driver goes
# one step faster (RVT to LVT, LVT to SLVT), where the hold through it keeps the
# margin and the SLVT share allows. Returns the swaps as {inst old-master}.
proc slew_swap {target_ps margin_ps slvt_max} {
  set drivers [dict create]
  set pins 0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $target_ps} {
      continue
    }
    incr pins
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set db_pin [sta::sta_to_db_pin $driver]
      if {$db_pin ne "NULL" && [vt_swappable [$db_pin getInst]]} {
        dict set drivers [[$db_pin getInst] getName] [$db_pin getInst]
      }
    }
  }
  set swapped {}
  lassign [slvt_count] slvt total
  dict for {name inst} $drivers {
    set old [$inst getMaster]
    set tag [expr {[string match *_ASAP7_75t_R [$old getName]] ? "L" : "SL"}]
    set twin [vt_twin [$old getName] $tag]
    if {$twin eq "" || [cell_slack_ps $inst min] < $margin_ps} {
      continue
    }
    if {$tag eq "SL" && double($slvt + 1) / $total > $slvt_max} {
      continue
    }
    swap_vt_master $inst $twin
    lappend swapped [list $inst $old]
    if {$tag eq "SL"} {
      incr slvt
    }
  }
  vt_swap_parasitics
  puts [format "slew_swap: %d input pins over %.0f ps, %d of %d drivers one step faster" \
    $pins $target_ps [llength $swapped] [dict size $drivers]]
  return $swapped
}
