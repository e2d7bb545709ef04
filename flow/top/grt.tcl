# lpm_cluster global route, timed at the slow and fast corners

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/top/hold_pad.tcl

load_stage cts {slow fast}
read_tile_timing
source $platform_dir/setRC.tcl
foreach pattern [concat $dont_use $register_vt_dont_use] {
  set_dont_use [get_lib_cells $pattern]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_max_transition 320 [current_design]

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
set failed [catch {tee -quiet -file $reports/grt.rpt "global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/grt_congestion.drc -verbose"} message]
check_result global_route_overflow [expr {!$failed}] [expr {$failed ? $message : "no overflow"}]
if {$failed} {
  finish_checks grt
}

estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_before_repair.rpt
report_worst_slack -min >> $reports/grt_before_repair.rpt

# Hold repair on global-route parasitics (777 endpoints, -57.6 ps) made no
# headway in 15 minutes here, so this stage mends design rules, then pads the
# register inputs that miss hold with a delay buffer each (flow/top/hold_pad.tcl).
global_route -start_incremental
repair_design
set padded [pad_hold $hold_margin_ps $hold_pad_rounds $hold_pad_buffer $hold_pad_setup_cost_ps]
puts "hold pad: $padded delay buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_incremental.drc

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

# reports
estimate_parasitics -global_routing
port_register_spread $reports/grt_port_registers.rpt
tile_clock_balance $reports/grt_tile_clocks.rpt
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

finish_checks grt
write_db $build/grt.odb
