# lpm_cluster wire ECO on the routed database, timed on the route's extracted
# parasitics at the slow and fast corners.
#
# The first complete sign-off run of the routed top missed setup by 121.7 ps
# and hold by 38.3 ps, and both came from clock arrivals that the route moved:
# port 0's input registers were clocked 52 ps before the top's mean at SS, its
# input clock gate 160 ps, while the entry registers that they write sat on the
# mean. This stage brings the early registers of core_clk up to the mean with
# delay buffers as high in the tree as they allow, delays the earliest tile's
# clock feed, mends slew and capacitance, repairs setup and hold, and pads the
# reset synchronizers' first stages for the shift mode. Only new and changed
# cells move; the nets whose pins changed or moved are routed again, globally
# and in detail, and the rest of the wiring stays.

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/final_checks.tcl
source flow/top/clock_balance.tcl
source flow/top/hold_pad.tcl
source flow/top/route_markers.tcl

# Delay of one BUFx2 in a chain on routed clock wires at SS: 16.5 to 20 ps in
# the sign-off run's clock paths, a little more at a chain's head.
set eco_clock_step_ps 20
# A tile whose registers are clocked this much before the top's mean at SS gets
# delay buffers at the head of its feed, one for each step.
set eco_tile_early_ps 15
set eco_tile_step_ps 26
# Clock sinks whose slew at SS exceeds this get a buffer of their own: sign-off
# holds clock pins to 60 ps at TT, and on the long leaf wires that break it the
# slew is the wire's, about the same at SS as at TT.
set eco_clock_slew_ps 50
set eco_clock_slew_buffer BUFx4_ASAP7_75t_L
# design-rule margins in percent
set eco_slew_margin 10
set eco_cap_margin 10
# rounds of hold pads, one delay buffer for each input a round; the resets'
# first stages missed shift-mode hold by up to 121.5 ps at SS
set eco_func_hold_rounds 4
set eco_shift_hold_rounds 12
# detailed route attempts, each after a stop on a pin without access point
set eco_route_attempts 5
# ECO_WIRES_SCOPE: all, every step below; hold, the hold pads of steps 5 and
# 6 only, for a route whose clock tree and design rules already pass
set eco_scope [expr {[info exists ::env(ECO_WIRES_SCOPE)] ? $::env(ECO_WIRES_SCOPE) : "all"}]
if {$eco_scope ni {all hold}} {
  error "eco_wires: ECO_WIRES_SCOPE is '$eco_scope', not all or hold"
}

load_stage route {slow fast}
read_tile_timing
source $platform_dir/setRC.tcl
foreach pattern [concat $dont_use $register_vt_dont_use] {
  set_dont_use [get_lib_cells $pattern]
}
# the same names as in the session that extracted the parasitics
puts "eco_wires: [rename_instance_nets] nets renamed apart from their instances"
# The parasitics go in ahead of the constraints: the port budgets count from
# the register nearest the mean clock arrival, which the constraints pick
# when they are read, so with the parasitics read after them the stage timed
# the ports from another register than the finish stage and sign-off. On
# run 40's route, gen_port[1].u_port.in_data[31] read +10.7 ps of setup with
# the constraints read first and -3.3 ps with the parasitics first, as the
# finish stage read it (sign-off: -6.3 ps), so the swap ECO left it alone.
# They are read again after the constraints, whose loads the first reading
# does not reach.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc constraints/lpm_cluster.func_scan.sdc
read_sdc constraints/lpm_cluster.tile_ties.sdc
set_max_transition 320 [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Every net keeps its extracted parasitics. The nets that the repairs change
# are timed without wire (the timer's estimate from global routes mixed with
# the parasitics read stopped repair_design with EST-0104), so the swap ECO
# after this stage times them again from a new extraction.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
# The global router takes the routed nets' guides from here on and records
# every net that the edits touch.
global_route -start_incremental

proc eco_summary {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Each net's pins, with their cells' masters, places and orientations: a net
# whose entry changes is routed again.
proc net_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set result [$net getName] [lsort $items]
  }
  return $result
}

# Instances and their masters and placement status, before the edits
proc instance_states {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $result
}

eco_summary $reports/eco_wires_before.rpt
port_register_spread $reports/eco_wires_before_port_registers.rpt
tile_clock_balance $reports/eco_wires_before_tile_clocks.rpt

set signatures_before [net_signatures]
set states_before [instance_states]

# 1. Clock pins whose slew exceeds the limit at TT. The first complete
# sign-off run found 62 register clock pins over 60 ps at TT (108.8 ps at
# worst), each at the far end of a long leaf wire, where the wire's RC makes
# the slew at any corner: the worst read 112.4 ps at SS on the route's
# parasitics while its driver's output switched in 31 ps. Such sinks get a
# buffer of their own near them, which takes the wire's delay off as it adds
# its own. A clock buffer's twin in LVT, as the tree's buffers are.
proc clock_sink_pin_list {} {
  set cells {}
  foreach pattern {SDF* DFF* DLL* ICG*} {
    set cells [concat $cells [get_cells -quiet -filter "ref_name =~ $pattern" *]]
  }
  return [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
}

proc pin_slew_ps {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc repair_clock_sink_slew {limit_ps master_name} {
  global block clock_balance_cluster_um
  set master [[ord::get_db] findMaster $master_name]
  set far {}
  set worst 0.0
  foreach pin [clock_sink_pin_list] {
    set slew [pin_slew_ps $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend far [[$iterm getNet] getName] $iterm
    }
  }
  set added 0
  dict for {net_name sinks} $far {
    set net [$block findNet $net_name]
    foreach group [nearby_groups $sinks $clock_balance_cluster_um] {
      set xs [lmap sink $group {lindex [$sink getAvgXY] 1}]
      set ys [lmap sink $group {lindex [$sink getAvgXY] 2}]
      set name eco_clock_slew_[incr added]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        $sink disconnect
        $sink connect $output
      }
      $buffer setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
        [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts [format "eco_wires: clock pins up to %.1f ps of slew at SS; %d pins over %.1f ps on %d nets get %d buffers" \
    $worst [llength [join [dict values $far]]] $limit_ps [dict size $far] $added]
  return $added
}
# Steps 1 to 4 change the clock tree and the design rules; the hold scope
# leaves them out and pads hold only.
if {$eco_scope eq "all"} {
  set slew_buffers [repair_clock_sink_slew $eco_clock_slew_ps $eco_clock_slew_buffer]

  # 2. core_clk's early registers up to the top's mean at SS. The mean is where
  # the port budgets count from, so a register that is later stays as it is.
  set balance_delay_master [[ord::get_db] findMaster $clock_balance_buffer]
  set mean [clock_mean_ps core_clk]
  lassign [clock_sink_spread core_clk slow] early late count
  set added [balance_clock_round core_clk core_clk eco $eco_clock_step_ps $mean]
  puts [format "eco_wires: core_clk %d registers from %.1f to %.1f ps at SS, mean %.1f ps; %d delay buffers" \
    $count $early $late $mean $added]

  # 3. The earliest tiles' feeds, delayed at their head by delay buffers
  set delay_master [[ord::get_db] findMaster $tile_clock_delay_buffer]
  lassign [tile_clock_offsets core_clk slow $tile_liberty] top_mean insertion offsets
  set tile_delays 0
  dict for {tile offset} $offsets {
    if {$offset < -$eco_tile_early_ps} {
      set count [expr {max(1, int(round(-$offset / $eco_tile_step_ps)))}]
      set head [[$block findInst tile_clock_u_tile${tile}_core_clk] findITerm A]
      for {set step 0} {$step < $count} {incr step} {
        set name eco_tile_delay_${tile}_$step
        set delay [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set feed [$head getNet]
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $head disconnect
        $head connect $net
        lassign [$head getAvgXY] - x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr tile_delays
      }
      puts [format "eco_wires: u_tile%d core_clk %+.1f ps from the top's mean at SS, %d delay buffers" $tile $offset $count]
    }
  }

  # 4. slew and capacitance, with a margin
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
} else {
  puts "eco_wires: hold scope, clock tree and design rules as routed"
}

# 5. Hold in the functional mode. repair_timing made no headway on the routed
# top in 10 minutes (setup with sizing alone as well), so the register inputs,
# tile scan inputs and output ports that miss hold get delay buffers of their
# own where their setup keeps room, held to the global route's margins
# (flow/top/hold_pad.tcl), timed here on the extracted parasitics. Setup is
# left to the swap ECO that follows on a new extraction.
set func_pads [pad_hold $hold_margin_ps $eco_func_hold_rounds $hold_pad_buffer $hold_pad_setup_cost_ps eco_hold_pad {} \
  $hold_scan_margin_ps $hold_port_margin_ps]
eco_summary $reports/eco_wires_func.rpt
port_register_spread $reports/eco_wires_port_registers.rpt
tile_clock_balance $reports/eco_wires_tile_clocks.rpt

# 6. Scan shift, in the sign-off's shift mode as the global route reads it
# (read_shift_constraints, without the functional files' exceptions), with the
# setup room of each pin taken from the functional mode first. Pins are held to
# the global route's margins (flow/top/hold_pad.tcl): register inputs, tile
# scan inputs and output ports.
set setup_room [functional_setup_slacks]
read_shift_constraints
report_worst_slack -min > $reports/eco_wires_shift_hold.rpt
tee -quiet -append -file $reports/eco_wires_shift_hold.rpt \
  "report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end"
set shift_pads [pad_shift_hold $hold_margin_ps $eco_shift_hold_rounds $hold_pad_buffer $hold_pad_setup_cost_ps \
  $setup_room eco_shift_pad $hold_scan_margin_ps $hold_port_margin_ps {}]
report_worst_slack -min >> $reports/eco_wires_shift_hold.rpt
tee -quiet -append -file $reports/eco_wires_shift_hold.rpt \
  "report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end"
puts "eco_wires: $func_pads hold pads in function, $shift_pads in shift"

# Legalisation moves only the new and changed cells: the rest is locked. The
# detailed router chooses pin access for each row run of abutting cells
# together, and a new cell that abutted a run stopped two routes on a pin of
# an untouched register (DRT-1231) whose wire met an access point that the
# run's new choice no longer held. New cells therefore keep a site clear on
# either side, so that they abut no run that has wires.
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $states_before [$inst getName]]} {
    lappend new_names [$inst getName]
  }
}
set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
puts "eco_wires: [llength $new_names] new cells placed a site clear of their neighbours"
set moved_states {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $states_before $name]} {
    lassign [dict get $states_before $name] master status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved_states $inst
    }
  }
}
detailed_placement
foreach inst $moved_states {
  $inst setPlacementStatus PLACED
}
set failed [catch {check_placement -verbose -report_file_name $reports/eco_wires_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]

# The wires of every net whose pins changed or moved go; the global router
# routes those nets again, and the detailed router fills them in.
set signatures_after [net_signatures]
set destroyed 0
set new_nets 0
dict for {name signature} $signatures_after {
  if {![dict exists $signatures_before $name]} {
    incr new_nets
  } elseif {[dict get $signatures_before $name] eq $signature} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_wires: $new_nets new nets, wires of $destroyed changed nets destroyed"

# The half-micron ring around the monitor's keep-out guides the routers, as in
# the full route, and comes out again before the database is saved.
set ring [ord::microns_to_dbu 0.5]
lassign [monitor_box] x0 y0 x1 y1
set ring_box [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
# A route saved before the route stage removed its ring still holds it.
set stale 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $ring_box} {
    odb::dbObstruction_destroy $obstruction
    incr stale
  }
}
puts "eco_wires: $stale guide ring obstructions left by the route removed first"
set ring_obstructions {}
foreach layer {M2 M3 M4 M5 M6} {
  lappend ring_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$ring_box]
}
global_route -end_incremental -congestion_report_file $reports/eco_wires_congestion.drc
# The detailed router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the edits did not touch: the first try stopped
# seven minutes in on an entry register's D pin, whose net kept its wires and
# whose neighbours had not moved, the second in its third pass on a scan
# input. That net's wires go too and the router starts again, as often as the
# attempts allow.
proc eco_detailed_route {attempts} {
  global reports route_iterations block
  for {set attempt 0} {$attempt < $attempts} {incr attempt} {
    set log $reports/eco_wires_route_$attempt.log
    set failed [catch {tee -file $log \
      "detailed_route -output_drc $reports/eco_wires_drc.rpt -droute_end_iter $route_iterations -verbose 1"} message]
    if {!$failed} {
      return $attempt
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "detailed route stopped: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route stopped at $pin, an instance not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco_wires: route attempt $attempt stopped at $pin without an access point; wires of [$net getName] destroyed"
    }
  }
  error "detailed route stopped in each of $attempts attempts"
}
set route_attempts [eco_detailed_route $eco_route_attempts]
set violations [drt::detailed_route_num_drvs]
# Markers against the guide ring only are taken as met, as in the route stage
# (flow/top/route.tcl, flow/top/route_markers.tcl): the route of run 41's
# wire ECO ended with one, a spacing marker on M6 between the ring and one net.
set ring_markers 0
if {$violations} {
  lassign [monitor_box] x0 y0 x1 y1
  set keepout [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
  set ring [list [expr {[lindex $keepout 0] - 0.5}] [expr {[lindex $keepout 1] - 0.5}] \
    [expr {[lindex $keepout 2] + 0.5}] [expr {[lindex $keepout 3] + 0.5}]]
  lassign [count_ring_markers $reports/eco_wires_drc.rpt $keepout $ring 0.1] listed ring_markers
  if {$listed != $violations} {
    set ring_markers 0
  }
}
check_result router_violations [expr {$violations == $ring_markers}] \
  "$violations violations after the ECO's detailed route, $ring_markers of them against the guide ring outside the keep-out, [expr {$route_attempts + 1}] attempts"
foreach obstruction $ring_obstructions {
  odb::dbObstruction_destroy $obstruction
}
set antenna_nets [check_antennas -report_file $reports/eco_wires_antenna.rpt]
check_result antennas [expr {$antenna_nets == 0}] "$antenna_nets nets over the antenna ratio"

# every net routed
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
check_result nets_routed [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets with pins and no wire [lrange $unrouted 0 4]"

global_connect
check_supply_pins
report_vt_share $reports/eco_wires_vt.rpt
tee -quiet -file $reports/eco_wires_area.rpt "report_design_area"

# A route that fails a check is kept under another name, for a look or a
# repair, since it took about three hours on 14 threads.
if {[llength [lsearch -all -index 1 $check_results FAIL]]} {
  write_db $build/eco_wires_failed.odb
}
finish_checks eco_wires
write_db $build/eco_wires.odb
