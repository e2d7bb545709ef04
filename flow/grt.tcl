# Global route, timed at the slow and fast corners

source flow/common.tcl

load_stage cts {slow fast}
source $platform_dir/setRC.tcl
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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

# repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin $slew_margin_percent
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
repair_shift_hold grt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_incremental.drc

set failed [catch {check_placement -verbose -report_file_name $reports/grt_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins

# reports
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_${corner}_max.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_${corner}_min.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/grt_paths.rpt
report_tns > $reports/grt_timing.rpt
report_wns >> $reports/grt_timing.rpt
report_worst_slack -max >> $reports/grt_timing.rpt
report_worst_slack -min >> $reports/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
tee -quiet -file $reports/grt_area.rpt "report_design_area"
report_vt_share $reports/grt_vt.rpt

finish_checks grt
write_db $build/grt.odb
