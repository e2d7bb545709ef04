# lpm_cluster clock trees, balanced against the tiles' own insertion delay, repaired at the slow and fast corners

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/top/clock_vt.tcl
source flow/top/clock_balance.tcl
source flow/top/clock_structure.tcl

load_stage place {slow fast}
read_tile_timing
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach pattern [concat $dont_use $register_vt_dont_use] {
  set_dont_use [get_lib_cells $pattern]
}
read_sdc_checked $::env(SDC_FILE)
set_max_transition 320 [current_design]

# The tree builder puts the tiles on one tree with the clock gates and, with
# the tiles' insertion delay counted, clocked the gated registers up to 800 ps
# apart. The tiles' clock pins come off before the tree and get a feed of
# their own after it, balanced by hand.
set block [ord::get_db_block]
set tile_clock_pins {}
foreach inst [macro_insts] {
  foreach clock $clock_ports {
    set iterm [$inst findITerm $clock]
    lappend tile_clock_pins [list $clock $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# The ring reset's distribution registers sit beside their tiles' pins and are
# clocked from their tile's feed, as the tile is: branches of the top's tree out
# to them made the ring clock's tree end 1,243 ps after the edge before
# balancing, against 941 ps with one register beside the synchronizer.
set tile_register_clocks {}
foreach inst [macro_insts] {
  regexp {[0-9]+$} [$inst getName] index
  foreach {name clock} $tile_fed_registers {
    set register [$block findInst "$name\\\[$index\\\]_reg"]
    if {$register eq "NULL"} {
      set register [$block findInst "$name\[$index\]_reg"]
    }
    if {$register ne "NULL"} {
      set iterm [$register findITerm CLK]
      $iterm disconnect
      lappend tile_register_clocks [list [$inst getName] $clock $iterm]
    }
  }
}
check_result tile_register_clocks \
  [expr {[llength $tile_register_clocks] == [llength [macro_insts]] * [llength $tile_fed_registers] / 2}] \
  "[llength $tile_register_clocks] reset distribution registers on their tiles' feeds"

# wide clock gates split by place, and the core clock's trunk up the spine
puts "clock gates: [clone_clock_gates $clock_gate_group_max] copies added"
detailed_placement
set trunk_feeds [build_clock_trunk core_clk $clock_trunk_stops $clock_trunk_bands \
  $clock_trunk_head $clock_trunk_buffer $clock_root_buffer]
set builder_nets [list [[$block findBTerm ring_clk] getNet]]
foreach {band low high stop} $clock_trunk_bands {
  set tap [$block findNet clock_tap_core_clk_$band]
  if {$tap ne "NULL"} {
    lappend builder_nets $tap
  }
}

# trees
# The names go over as one plain string: a Tcl list would escape the
# backslashes of the bus names and the builder would not find them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [join [lmap net [clock_builder_nets $builder_nets] {$net getName}] " "]
set_propagated_clock [all_clocks]

# Each tile pin is fed from the clock port's net, ahead of the tree's root, or
# for the core clock from the trunk's stop nearest to it, through a buffer just
# outside the tile's pin edge.
set feed_master [[ord::get_db] findMaster $tile_clock_buffer]
set offset [ord::microns_to_dbu [expr {$tile_halo + 1.0}]]
foreach entry $tile_clock_pins {
  lassign $entry clock iterm port_net
  set tile [$iterm getInst]
  lassign [$iterm getAvgXY] - x y
  if {$clock eq "core_clk"} {
    set port_net [nearest_trunk_net $trunk_feeds [ord::dbu_to_microns $y]]
  }
  set name tile_clock_[$tile getName]_$clock
  set buffer [odb::dbInst_create $block $feed_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$tile getBBox]
  if {$x - [$box xMin] > [$box xMax] - $x} {
    set x [expr {[$box xMax] + $offset}]
  } else {
    set x [expr {[$box xMin] - $offset - [$feed_master getWidth]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
foreach entry $tile_register_clocks {
  lassign $entry tile clock iterm
  $iterm connect [$block findNet tile_clock_${tile}_$clock]
}
estimate_parasitics -placement
repair_clock_nets
puts "clock tree: [restore_clock_buffer_lvt] clock buffers back to LVT"
detailed_placement

# far leaves
split_far_clock_sinks $clock_leaf_reach_um $clock_leaf_group_um $clock_leaf_buffer clock_leaf
detailed_placement

# Every register of a clock is brought to the latest one at the slow corner,
# with delay buffers as high in the tree as the registers below allow.
set balance_delay_master [[ord::get_db] findMaster $clock_balance_buffer]
foreach clock $clock_ports {
  if {$clock eq "ring_clk"} {
    align_clock_tree ring_clk ring_clk core_clk $clock_align_step_ps $clock_align_rounds
  }
  set step $clock_balance_step_ps
  estimate_parasitics -placement
  # A tile later than every top register sets the target, since its feed starts
  # at the port and cannot be made earlier.
  set target [expr {max([lindex [clock_sink_spread $clock slow] 1], [latest_tile_arrival $clock])}]
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set step [clock_balance_step $clock $step]
    lassign [clock_sink_spread $clock slow] early late count
    set added [balance_clock_round $clock $clock $round $step $target]
    puts [format "clock balance %s round %d: %d registers from %.1f to %.1f ps, %d delay buffers of %.1f ps added" \
      $clock $round $count $early $late $added $step]
    if {!$added} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
  lassign [clock_sink_spread $clock slow] early late count
  puts [format "clock balance %s: %d registers from %.1f to %.1f ps" $clock $count $early $late]
}
estimate_parasitics -placement
foreach clock $clock_ports {
  lassign [clock_sink_spread $clock slow] early late count
  puts [format "clock tree %s: %d registers from %.1f to %.1f ps" $clock $count $early $late]
}

# The tiles' registers see their pin's arrival plus the tile's own insertion
# delay, balanced at the slow corner with delay buffers at the head of each feed.
# Each tile is balanced on its own, since the feeds reach up the whole die.
foreach clock $clock_ports {
  for {set round 0} {$round < $tile_clock_max_delays} {incr round} {
    estimate_parasitics -placement
    if {![balance_tile_feeds $clock $round tile_clock_delay_${clock}_$round]} {
      break
    }
    detailed_placement
  }
}

# Port budgets now count from the registers' mean arrival.
read_function_constraints
estimate_parasitics -placement
tee -quiet -file $reports/cts_tree.rpt "report_clock_skew"
tee -quiet -append -file $reports/cts_tree.rpt "report_clock_latency"
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# Setup repair made no headway in 20 minutes against the tree's 413 ps of skew
# (-236 ps before repair), so this stage mends design rules and hold only.
repair_design -slew_margin $slew_margin_percent
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -allow_setup_violations

# Scan shift: the enables go high and the clocks are timed together, so the chains, the
# crossings and the reset inputs, which bypass their synchronizers, get their own hold
# repair in the sign-off shift mode. The functional constraints come back after it.
read_shift_constraints
report_worst_slack -min > $reports/cts_shift_hold.rpt
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -allow_setup_violations
report_worst_slack -min >> $reports/cts_shift_hold.rpt
tee -quiet -append -file $reports/cts_shift_hold.rpt "report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end"
read_function_constraints

# legalisation
# No optimize_mirroring here: it sorts nets by length from a table keyed by
# their addresses, so nets of equal length come in a different order in each
# session, and two builds of one input mirrored 17,279 and 17,276 cells.
detailed_placement
set failed [catch {check_placement -verbose -report_file_name $reports/cts_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins

# clock balance
estimate_parasitics -placement
# Delaying the early port registers to the latest cost 370 ps of setup on the paths
# beside them, so the spread is reported here and judged at sign-off.
set spreads [port_register_spread $reports/cts_port_registers.rpt]
puts [format "port registers: spread %.1f ps at slow, %.1f ps at fast (aim %d ps)" \
  [dict get $spreads slow] [dict get $spreads fast] $port_register_spread_ps]
set offsets [tile_clock_balance $reports/cts_tile_clocks.rpt]
puts [format "tile registers: at most %+.1f ps from the top's mean on core_clk (aim %d ps), ring_clk %+.1f ps" \
  [dict get $offsets core_clk] $tile_clock_tolerance_ps [dict get $offsets ring_clk]]

lassign [clock_slew_over $clock_slew_target_ps] count worst pin
puts [format "clock slew: %d clock pins over %d ps at slow, worst %.1f ps at %s" $count $clock_slew_target_ps $worst $pin]

# reports
tee -quiet -append -file $reports/cts_tree.rpt "report_clock_skew"
tee -quiet -append -file $reports/cts_tree.rpt "report_clock_latency"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/cts_${corner}_max.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/cts_${corner}_min.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_tns > $reports/cts_timing.rpt
report_wns >> $reports/cts_timing.rpt
report_worst_slack -max >> $reports/cts_timing.rpt
report_worst_slack -min >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
tee -quiet -file $reports/cts_area.rpt "report_design_area"
tee -quiet -file $reports/cts_cells.rpt "report_cell_usage -verbose"
report_vt_share $reports/cts_vt.rpt

# The reset pins have no input delay, as asynchronous inputs bounded by
# set_max_delay, and the tiles' constant status bit has no timing arc, so
# check_setup lists them. It is written for the record and judged at sign-off.
check_setup -verbose > $reports/cts_check_setup.rpt

finish_checks cts
write_db $build/cts.odb
