# lpm_cluster clock trees, balanced against the tiles' own insertion delay, repaired at the slow and fast corners

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/top/clock_vt.tcl
source flow/top/clock_balance.tcl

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

# trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Each tile pin is fed from the clock port's net, ahead of the tree's root,
# through a buffer just outside the tile's pin edge.
set feed_master [[ord::get_db] findMaster $tile_clock_buffer]
set offset [ord::microns_to_dbu [expr {$tile_halo + 1.0}]]
set tile_feeds {}
foreach entry $tile_clock_pins {
  lassign $entry clock iterm port_net
  set tile [$iterm getInst]
  set name tile_clock_[$tile getName]_$clock
  set buffer [odb::dbInst_create $block $feed_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] - x y
  set box [$tile getBBox]
  if {$x - [$box xMin] > [$box xMax] - $x} {
    set x [expr {[$box xMax] + $offset}]
  } else {
    set x [expr {[$box xMin] - $offset - [$feed_master getWidth]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend tile_feeds $clock $buffer
}
estimate_parasitics -placement
repair_clock_nets
puts "clock tree: [restore_clock_buffer_lvt] clock buffers back to LVT"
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
  set target [lindex [clock_sink_spread $clock slow] 1]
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
set delay_master [[ord::get_db] findMaster $tile_clock_delay_buffer]

# A delay buffer between a net and some of its sinks, placed at the first sink
proc insert_delay {sinks name} {
  global block delay_master
  set feed [[lindex $sinks 0] getNet]
  set delay [odb::dbInst_create $block $delay_master $name]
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

set heads {}
foreach clock $clock_ports {
  foreach buffer [dict get $tile_feeds $clock] {
    regexp {u_tile([0-9]+)} [$buffer getName] -> tile
    dict set heads $clock $tile [$buffer findITerm A]
  }
}

# Each tile is balanced on its own, since the feeds reach up the whole die. The
# feeds can only be made later, so every tile is brought to the latest one, or
# to the top's mean where every tile is earlier than that.
foreach clock $clock_ports {
  for {set round 0} {$round < $tile_clock_max_delays} {incr round} {
    estimate_parasitics -placement
    lassign [tile_clock_offsets $clock slow $tile_liberty] mean insertion offsets
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
    set target [expr {max($latest, 0.0)}]
    puts [format "tile clock %s round %d: top registers %.1f ps, tile offsets %+.1f to %+.1f ps" \
      $clock $round $mean $earliest $latest]
    set added 0
    dict for {tile offset} $offsets {
      if {$offset < $target - $tile_clock_tolerance_ps / 2.0} {
        set count [expr {max(1, int(($target - $offset) / $tile_clock_delay_step_ps))}]
        for {set step 0} {$step < $count} {incr step} {
          insert_delay [list [dict get $heads $clock $tile]] tile_clock_delay_${clock}_${round}_${tile}_$step
        }
        incr added
      }
    }
    if {!$added} {
      break
    }
    detailed_placement
  }
}

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_max_transition 320 [current_design]
estimate_parasitics -placement
tee -quiet -file $reports/cts_tree.rpt "report_clock_skew"
tee -quiet -append -file $reports/cts_tree.rpt "report_clock_latency"
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# Setup repair made no headway in 20 minutes against the tree's 413 ps of skew
# (-236 ps before repair), so this stage mends design rules and hold only.
repair_design
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -allow_setup_violations

# Scan shift: the enables go high and the clocks are timed together, so the chains and the
# crossings get their own hold repair. The functional constraints come back after it.
# scan_enable is held at the scan flops only, so that the registers behind clock gates
# stay timed (set_shift_case_analysis in flow/common.tcl).
set_shift_case_analysis
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
report_worst_slack -min > $reports/cts_shift_hold.rpt
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -allow_setup_violations
report_worst_slack -min >> $reports/cts_shift_hold.rpt
read_sdc $::env(SDC_FILE)
set_max_transition 320 [current_design]

# legalisation
detailed_placement
optimize_mirroring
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
