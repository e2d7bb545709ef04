# lpm_cluster settings and clock checks from the clock tree on

# clock tree and timing repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 50
# A clock gate with more registers than this is cloned, one copy for each group
# of them by place (flow/top/clock_structure.tcl).
set clock_gate_group_max 25
# The core clock's trunk: stops up the spine's centre line in um, a BUFx12f at
# the port (its input is light for the port's weak drive) and BUFx16f repeaters
# 100 um apart, and bands of sinks by height, {name low high stop ...}, each
# behind a tap at its sinks' centre. In a tree-only trial on the placement of
# run 29 the registers' raw arrival went from 549-813 ps to 321-732 ps.
set clock_trunk_stops {45 130 230 330 430 530 630}
set clock_trunk_bands {south 0 260 45 middle 260 480 330 north 480 900 630}
set clock_trunk_head BUFx12f_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
# Register clock pins more than 40 um from their leaf driver get a buffer of their
# own: routed, such pins read up to 108.8 ps of clock slew at TT on leaves that the
# placement estimate had well inside the limit.
set clock_leaf_reach_um 40
set clock_leaf_group_um 20
set clock_leaf_buffer BUFx4_ASAP7_75t_L
# the flow's own clock slew target at the slow corner, on estimated parasitics,
# against the specification's 60 ps at TT after routing
set clock_slew_target_ps 45
set tile_clock_buffer BUFx12_ASAP7_75t_L
set tile_clock_delay_buffer BUFx2_ASAP7_75t_L
set tile_clock_max_delays 16
# a delay buffer in a chain adds about 26 ps at the slow corner; rounds add one
# per 28 ps missing, so that a long chain stays short of its target
set tile_clock_delay_step_ps 28
# balancing of the top's registers: a delay buffer at the end of a chain added
# 18 to 28 ps at the slow corner, so the first round plans with more and later
# rounds with the mean delay that the chains before them gave
set clock_balance_buffer BUFx2_ASAP7_75t_L
# A chain's last buffer drives its registers: a BUFx2 there gave up to 76.9 ps
# of clock slew at slow on 16 port registers.
set clock_balance_drive_buffer BUFx4_ASAP7_75t_L
set clock_balance_step_ps 30
# a chain may pass its target by a quarter of a buffer's delay
set clock_balance_rounding 0.25
set clock_balance_rounds 4
set grt_balance_rounds 3
# The ring's tree is delayed at its root to the core's mean, by a chain in
# which each buffer drives only the next and adds about 18 ps.
set clock_align_step_ps 18
set clock_align_rounds 3
# a chain drives only pins within this distance of the first, in um
set clock_balance_cluster_um 10
set port_register_spread_ps 30
set tile_clock_tolerance_ps 30
set hold_margin_ps 10
set hold_buffer_percent 40
# hold padding at global route: rounds, buffer, and the setup slack in ps that a
# register input must keep for one more buffer (about 26 ps at the slow corner)
set hold_pad_rounds 4
# rounds in the shift mode: run 41's wire ECO put nine pads in front of
# scan_out[3]'s buffer, one a round
set hold_shift_pad_rounds 8
set hold_pad_buffer BUFx2_ASAP7_75t_R
set hold_pad_setup_cost_ps 40
# Scan inputs and scan outputs are padded at global route to this margin,
# above the largest move of a scan input's hold from the global route to the
# route (26.2 ps, in the second clean build of commit 75cc132).
set hold_scan_margin_ps 30
# Register inputs with a hold path from an input port, and output ports other
# than the scan outputs, are padded to this margin.
# The route took a ring input's hold from +10.2 ps to +0.3 ps (run 39), as the
# capture clock through the ring's alignment chain came later, and sign-off's
# extraction took it to -0.9 ps.
set hold_port_margin_ps 25
# A tile's input pins, and register inputs with a hold path from a tile's output
# pin, are padded to this margin. Through the tile's timing views the top read
# hold 5.1 to 12.6 ps kinder than flat timing of both netlists did at FF on
# run 42, over the 77 paths that both list under 40 ps in the functional mode
# (8.9 to 12.6 ps in shift): u_tile4's result into
# u_res_xbar.gen_mid[4].result[19] at +4.2 against -7.7 ps, where the view's
# clock-to-output arc gave 222.0 ps with the early derate and the tile's
# netlist 213.9 ps, and ring_rst_tile[3] into u_tile3 at +7.9 against -4.6 ps.
# The margin is the largest difference and the general one of 10 ps, rounded up.
set hold_tile_margin_ps 25
# Repair aims this far inside the 320 ps slew limit: on the routed top, 82 nets
# that global routing had inside it ended up to 28% over.
set slew_margin_percent 25

# routing
# M7 is the only layer over the monitor, so signals and clocks may use it
# everywhere; M8 and M9 carry the grid.
set signal_layers M2-M7
# Clock nets stay on M5 to M7, whose resistance the tree's estimate assumes: on
# M2 to M7 the routed port registers spread 91 ps against 34 ps at the tree.
set clock_layers M5-M7
set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set route_iterations 64

# Registers on the request and result port paths, as instances
proc port_registers {} {
  set pins [concat \
    [get_fanout -flat -endpoints_only -from [get_ports {req*_valid req*_ipv6 req*_vpc* req*_addr* req*_tag*}]] \
    [get_fanin -flat -startpoints_only -to [get_ports {req*_ready res*}]]]
  set registers {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set instance [string range $name 0 [expr {$slash - 1}]]
    if {![string match ICG* [get_property [get_cells $instance] ref_name]] && [llength [get_pins -quiet $instance/CLK]]} {
      dict set registers $instance 1
    }
  }
  return [dict keys $registers]
}

# Clock arrival at each port register, midway between early and late as
# sign-off measures it, and the spread at every corner. Writes a report and
# returns {corner spread ...} in ps.
proc port_register_spread {file} {
  report_worst_slack -max > /dev/null
  set arrivals {}
  foreach name [port_registers] {
    set pin [get_pins $name/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times core_clk]} {
      dict for {corner seconds} [dict get $times core_clk] {
        dict lappend arrivals $corner [list [expr {$seconds * 1e12}] $name]
      }
    }
  }
  set handle [open $file w]
  set spreads {}
  dict for {corner list} $arrivals {
    set sorted [lsort -real -index 0 $list]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 0}]] / [llength $list]}]
    set spread [expr {[lindex $last 0] - [lindex $first 0]}]
    dict set spreads $corner $spread
    puts $handle [format "%-6s %4d registers  mean %7.1f ps  spread %6.1f ps" $corner [llength $list] $mean $spread]
    puts $handle [format "       earliest %7.1f ps  %s" {*}$first]
    puts $handle [format "       latest   %7.1f ps  %s" {*}$last]
  }
  close $handle
  return $spreads
}


# The tile's registers see its clock pin's arrival plus the tile's own
# insertion delay, taken midway between the view's early and late tree paths.
proc tile_insertion_ps {file clock} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  set text [string range $text $start end]
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "no $side clock tree path for $clock in $file"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Offset of each tile's registers from the mean arrival at the top's own
# registers, in ps, at one corner: {tile offset ...}
proc tile_clock_offsets {clock corner view} {
  report_worst_slack -max > /dev/null
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means $corner] * 1e12}]
  set insertion [tile_insertion_ps $view $clock]
  set offsets {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set pin [get_pins u_tile$tile/$clock]
    set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner] * 1e12}]
    dict set offsets $tile [expr {$arrival + $insertion - $mean}]
  }
  return [list $mean $insertion $offsets]
}

# Each tile's registers against the mean arrival at the top's own registers,
# at both corners. Writes a report and returns {clock worst ...}, in ps.
proc tile_clock_balance {file} {
  global tile_liberty tile_liberty_fast
  set handle [open $file w]
  set result {}
  foreach clock {core_clk ring_clk} {
    set worst 0.0
    foreach {corner view} [list slow $tile_liberty fast $tile_liberty_fast] {
      lassign [tile_clock_offsets $clock $corner $view] mean insertion offsets
      puts $handle [format "%-9s %-5s top registers %7.1f ps, tile insertion %6.1f ps" $clock $corner $mean $insertion]
      dict for {tile offset} $offsets {
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
        puts $handle [format "          u_tile%d registers %7.1f ps, offset %+6.1f ps" $tile [expr {$mean + $offset}] $offset]
      }
    }
    dict set result $clock $worst
  }
  close $handle
  return $result
}

# Scan shift constraints for hold repair: the sign-off shift mode, with
# scan_enable held at the scan flops' SE pins rather than at its port, since a
# clock gate whose SE is held high passes no edge in the timer.
#
# read_sdc adds to what the functional mode set, and sign-off reads the shift
# mode alone, so every exception of the functional files goes first: the
# bounds and hold false paths on the reset inputs and between the two clocks,
# which the shift mode times together, and the false path from ring_clk to
# the scan outputs. Left in, the hold exceptions hid the reset inputs' shift
# hold from every repair of the flow (sign-off read -107.0 ps there on the
# layout of run 30), and the false path hid the top's chain 3, which ends on
# a ring_clk register clocked early, from every stage (sign-off read -64.5 ps
# of output hold at scan_out[3] on run 40).
proc read_shift_constraints {} {
  global shift_sdc
  unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
  unset_path_exceptions -setup -from [get_ports {core_rst_n ring_rst_n}]
  unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  unset_path_exceptions -setup -from [get_clocks ring_clk] -to [get_clocks core_clk]
  unset_path_exceptions -setup -from [get_clocks core_clk] -to [get_clocks ring_clk]
  unset_path_exceptions -from [get_clocks ring_clk] -to [get_ports scan_out*]
  read_sdc $shift_sdc
  read_sdc constraints/lpm_cluster.tile_ties.sdc
  set_max_transition 320 [current_design]
  set_shift_case_analysis
}

# The functional mode as sign-off reads it. read_sdc adds to what is set, so what
# the shift mode sets and the functional mode does not go first: the SE pins' case
# values and the port delays (a 4 ns input delay on the resets otherwise stays).
proc read_function_constraints {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  if {[llength $pins]} {
    unset_case_analysis $pins
  }
  unset_case_analysis [get_ports test_mode]
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_sdc constraints/lpm_cluster.func_scan.sdc
  read_sdc constraints/lpm_cluster.tile_ties.sdc
  set_max_transition 320 [current_design]
}
set shift_sdc [regsub {\.func\.sdc$} $::env(SDC_FILE) .shift.sdc]

# Clock pins over the flow's slew target at the slow corner: {count worst-ps pin}
proc clock_slew_over {target_ps} {
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $target_ps} {
      incr count
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $count $worst $worst_pin]
}
