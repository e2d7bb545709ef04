# lpm_cluster global route, timed at the slow and fast corners

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/top/hold_pad.tcl
source flow/top/clock_balance.tcl
source flow/top/port_balance.tcl

load_stage cts {slow fast}
read_tile_timing
source $platform_dir/setRC.tcl
foreach pattern [concat $dont_use $register_vt_dont_use] {
  set_dont_use [get_lib_cells $pattern]
}
read_function_constraints

# The first two full routes ended on spacing markers at the monitor's
# keep-out, where nets dropped from M7 to M6 at its edge; a ring added only
# for detailed routing then kept the last markers there, since the guides ran
# into it. A half-micron ring around the keep-out on M2 to M6, inside the
# rows' own clearance, is made here, so that global routing leaves it out too.
set block [ord::get_db_block]
set ring [ord::microns_to_dbu 0.5]
lassign [monitor_box] x0 y0 x1 y1
foreach layer {M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]
}

# routing resources
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# An overflowing route stops the flow here, ahead of detailed routing.
# The router weighs each net's resistance and lifts long critical nets to the
# upper layers: on the global route of run 29 that took the reset path from the
# spine's south end into a north tile from -149 to +76 ps of setup, and the
# worst setup from -149 to -113 ps, in a session that routed both ways.
set failed [catch {tee -quiet -file $reports/grt.rpt "global_route -congestion_iterations $congestion_iterations \
  -resistance_aware -congestion_report_file $reports/grt_congestion.drc -verbose"} message]
check_result global_route_overflow [expr {!$failed}] [expr {$failed ? $message : "no overflow"}]
if {$failed} {
  finish_checks grt
}

estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_before_repair.rpt
report_worst_slack -min >> $reports/grt_before_repair.rpt
set spreads [port_register_spread $reports/grt_port_registers_before.rpt]
puts [format "port registers before balance: spread %.1f ps at slow" [dict get $spreads slow]]

# design rules first: the resizer stops with EST-0104 (inconsistent parasitics
# state) once the incremental rounds below have run
global_route -start_incremental
repair_design -slew_margin $slew_margin_percent
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_incremental_design.drc

# The tree stage balances on placement estimates. On the global route the top's
# registers came about 47 ps later than that and the port registers spread 63 ps
# against 23 ps, so the registers of each clock and the tiles' feeds are balanced
# again on global-route parasitics, each round routing its new buffers.
set balance_delay_master [[ord::get_db] findMaster $clock_balance_buffer]
set balance_targets {}
for {set round 0} {$round < $grt_balance_rounds} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set added 0
  foreach clock $clock_ports {
    lassign [clock_sink_spread $clock slow] early late count
    if {![dict exists $balance_targets $clock]} {
      dict set balance_targets $clock [expr {max($late, [latest_tile_arrival $clock])}]
    }
    set step [clock_balance_step $clock $clock_balance_step_ps]
    set chains [balance_clock_round $clock $clock grt_$round $step [dict get $balance_targets $clock]]
    puts [format "grt clock balance %s round %d: %d registers from %.1f to %.1f ps, %d delay buffers" \
      $clock $round $count $early $late $chains]
    incr added $chains
    incr added [balance_tile_feeds $clock grt_$round tile_clock_delay_${clock}_grt_$round]
  }
  detailed_placement
  global_route -end_incremental
  if {!$added} {
    break
  }
}

# The port registers among themselves (flow/top/port_balance.tcl): delay
# chains toward a target fixed in the first round, then the fine step, each
# round routing its new buffers.
set port_target ""
for {set round 0} {$round < $port_balance_rounds} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$port_target eq ""} {
    set port_target [expr {[tcl::mathfunc::max {*}[dict values [port_register_arrivals core_clk]]] - $port_balance_window_ps}]
  }
  set step [clock_balance_step core_clk $clock_balance_step_ps]
  set chains [balance_port_registers core_clk $round $step $port_target]
  puts [format "grt port register balance round %d: %d delay buffers of %.1f ps toward %.1f ps" $round $chains $step $port_target]
  detailed_placement
  global_route -end_incremental
  if {!$chains} {
    break
  }
}
set ::clock_balance_chains {}
set fine_step $port_fine_step_ps
for {set round 0} {$round < $port_fine_rounds} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set fine_step [clock_balance_step core_clk $fine_step]
  set added [fine_delay_port_registers core_clk $port_target $fine_step $port_fine_buffer $port_fine_group \
    $port_fine_cluster_um clock_balance_ports_fine_$round]
  puts [format "grt port register fine step round %d: %d buffers of %.1f ps toward %.1f ps" $round $added $fine_step $port_target]
  detailed_placement
  global_route -end_incremental
  if {!$added} {
    break
  }
}

# Then sink moves toward the window that holds the most port registers, each
# round routing its moves (flow/top/port_balance.tcl). Hold is padded after them.
trim_rounds $port_trim_rounds "" trim

foreach clock $clock_ports {
  lassign [clock_sink_spread $clock slow] early late count
  puts [format "grt clock balance %s: %d registers from %.1f to %.1f ps" $clock $count $early $late]
}

# Hold repair on global-route parasitics (777 endpoints, -57.6 ps) made no
# headway in 15 minutes here, so this stage pads the register inputs, tile scan
# inputs and output ports that miss hold with a delay buffer each
# (flow/top/hold_pad.tcl). Padding moves the wires beside it, so a second pass
# follows the first one's route.
foreach pass {0 1} {
  global_route -start_incremental
  set padded [pad_hold $hold_margin_ps $hold_pad_rounds $hold_pad_buffer $hold_pad_setup_cost_ps hold_pad_$pass \
    {estimate_parasitics -global_routing} $hold_scan_margin_ps $hold_port_margin_ps]
  puts "hold pad pass $pass: $padded delay buffers"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_incremental_$pass.drc
}

# The pads' legalisation moves the clock's wires too: a last round of moves
# that keeps the hold margin, since no pad follows it.
trim_rounds 2 $hold_margin_ps trim_padded

# reports
estimate_parasitics -global_routing
set spreads [port_register_spread $reports/grt_port_registers.rpt]
puts [format "port registers: spread %.1f ps at slow, %.1f ps at fast (aim %d ps)" \
  [dict get $spreads slow] [dict get $spreads fast] $port_register_spread_ps]
set offsets [tile_clock_balance $reports/grt_tile_clocks.rpt]
puts [format "tile registers: at most %+.1f ps from the top's mean on core_clk, ring_clk %+.1f ps" \
  [dict get $offsets core_clk] [dict get $offsets ring_clk]]
lassign [clock_slew_over $clock_slew_target_ps] count worst pin
puts [format "clock slew: %d clock pins over %d ps at slow, worst %.1f ps at %s" $count $clock_slew_target_ps $worst $pin]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_${corner}_max.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_${corner}_min.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/grt_hold_paths.rpt
report_tns > $reports/grt_timing.rpt
report_wns >> $reports/grt_timing.rpt
report_worst_slack -max >> $reports/grt_timing.rpt
report_worst_slack -min >> $reports/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
tee -quiet -file $reports/grt_area.rpt "report_design_area"
report_vt_share $reports/grt_vt.rpt

# Scan shift hold, last: the shift mode's port delays cannot be taken back once
# read (they are keyed to a reference pin), so the functional reports come
# first. The setup room for each shift pad is read here, in the functional mode.
# read_shift_constraints takes out the functional files' exceptions, so the
# paths from ring_clk registers to the scan outputs are padded here too.
set setup_room [functional_setup_slacks]
read_shift_constraints
report_worst_slack -min > $reports/grt_shift_hold.rpt
foreach pass {0 1} {
  global_route -start_incremental
  set padded [pad_shift_hold $hold_margin_ps $hold_shift_pad_rounds $hold_pad_buffer $hold_pad_setup_cost_ps \
    $setup_room shift_hold_pad_$pass $hold_scan_margin_ps $hold_port_margin_ps]
  puts "shift hold pad pass $pass: $padded delay buffers"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_incremental_shift_$pass.drc
}
estimate_parasitics -global_routing
report_worst_slack -min >> $reports/grt_shift_hold.rpt
tee -quiet -append -file $reports/grt_shift_hold.rpt "report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end"

set failed [catch {check_placement -verbose -report_file_name $reports/grt_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins

# Guides over the monitor may lie on M7 only.
set shrink [ord::microns_to_dbu 2.0]
lassign [monitor_box] x0 y0 x1 y1
set stray {}
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $x1 - $shrink && [$box xMax] > $x0 + $shrink && [$box yMin] < $y1 - $shrink && [$box yMax] > $y0 + $shrink
        && [[$guide getLayer] getName] ne "M7"} {
      lappend stray "[$net getName] [[$guide getLayer] getName]"
    }
  }
}
check_result monitor_guides [expr {[llength $stray] == 0}] "[llength $stray] guides off M7 inside the keep-out [lrange $stray 0 3]"

finish_checks grt
write_db $build/grt.odb
