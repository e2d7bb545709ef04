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
# - then their clock drivers resized, one size a round, where a driver's port
#   registers sit more than a band away from the port registers' mean, which
#   moves a group by a few ps where a chain buffer moves it by 29.

# The global route delays port registers more than this many ps before the
# latest one, measured in the first round.
set port_balance_window_ps 5
set port_balance_rounds 3
# Drivers whose port registers are more than this many ps from the port
# registers' mean at SS go one size up (late) or down (early), at most this
# many rounds, among these sizes, and back where the output slew at SS then
# passes the flow's clock slew target.
set port_trim_band_ps 5
set port_trim_rounds 4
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

# One round of driver sizing. Returns the number of drivers resized.
proc trim_port_register_drivers {clock band_ps sizes slew_limit_ps} {
  set ports [port_register_arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}[dict values $ports]] / [dict size $ports]}]
  set groups {}
  dict for {iterm arrival} $ports {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend groups [[$driver getInst] getName] $arrival
    }
  }
  set block [ord::get_db_block]
  set changed {}
  foreach name [lsort [dict keys $groups]] {
    set values [dict get $groups $name]
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $old]
    if {$index < 0} {
      continue
    }
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$group_mean > $mean + $band_ps && $index < [llength $sizes] - 1} {
      set new [lindex $sizes [expr {$index + 1}]]
    } elseif {$group_mean < $mean - $band_ps && $index > 0} {
      set new [lindex $sizes [expr {$index - 1}]]
    } else {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    lappend changed [list $inst $old]
  }
  set kept 0
  foreach entry $changed {
    lassign $entry inst old
    set slew [get_property [get_pins [$inst getName]/Y] slew_max]
    if {$slew > $slew_limit_ps} {
      $inst swapMaster [[ord::get_db] findMaster $old]
    } else {
      incr kept
    }
  }
  puts [format "port register drivers: mean %.1f ps at SS, %d of %d groups' drivers resized, %d back for slew" \
    $mean $kept [dict size $groups] [expr {[llength $changed] - $kept}]]
  return $kept
}
