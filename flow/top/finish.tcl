# lpm_cluster fill, final database and extracted timing at the slow and fast corners

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/final_checks.tcl
source flow/top/clock_vt.tcl
source flow/top/port_spread.tcl

load_stage eco {slow fast}
read_tile_timing

# Threshold voltages and names are settled ahead of the fill, whose three
# million cells slow every walk over the instances.
puts "finish: [restore_sequential_lvt] flops and latches back to LVT"
puts "finish: [restore_clock_buffer_lvt] clock buffers back to LVT"
check_sequential_vt
puts "finish: [rename_instance_nets] nets renamed apart from their instances"
report_vt_share $reports/final_vt.rpt

# fill
filler_placement $all_fill_cells
global_connect
set failed [catch {check_placement -verbose -report_file_name $reports/final_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
check_supply_pins

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -error_file $reports/final_pdn_$net.rpt} message]
  check_result power_grid_$net [expr {!$failed}] [expr {$failed ? $message : "every instance reaches the bump pins"}]
}

# Database and DEF go out ahead of extraction, which drops the router's patches.
finish_checks final
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $all_fill_cells $build/final.v

# extracted timing, one SPEF for every corner since the kit has one set of rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the tiles' scan tails, false in the functional mode, and the constants at the
# tiles' outputs, which sign-off reads in every mode too
read_sdc constraints/lpm_cluster.func_scan.sdc
read_sdc constraints/lpm_cluster.tile_ties.sdc
set_max_transition 320 [current_design]

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_${corner}_max.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_${corner}_min.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_paths.rpt
# the tiles' scan tails and heads, and the tail of u_tile3's chain 1 stage by stage
report_checks -path_delay max -corner slow -to [get_ports {scan_out[*]}] -group_path_count 68 -endpoint_path_count 1 \
  -format end > $reports/final_scan_ports.rpt
report_checks -path_delay max -corner slow -to [get_pins {u_tile*/scan_in[*]}] -group_path_count 64 -endpoint_path_count 1 \
  -format end >> $reports/final_scan_ports.rpt
report_checks -path_delay max -corner slow -to [get_ports {scan_out[29]}] -fields {slew capacitance} -digits 1 \
  >> $reports/final_scan_ports.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_paths.rpt
report_tns > $reports/final_timing.rpt
report_wns >> $reports/final_timing.rpt
report_worst_slack -max >> $reports/final_timing.rpt
report_worst_slack -min >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
# The request and result port registers within the specification's 30 ps of
# each other (nimba-lpm specification, Clocks), at every corner. The verdict
# goes into the report, which sign-off does not read; the database is written
# either way, so that sign-off judges the layout.
set verdict [port_spread_verdict [port_register_spread $reports/final_port_registers.rpt] $port_register_spread_ps]
set handle [open $reports/final_port_registers.rpt a]
puts $handle $verdict
close $handle
puts "finish: $verdict"
tile_clock_balance $reports/final_tile_clocks.rpt
tee -quiet -file $reports/final_clock.rpt "report_clock_skew"
tee -quiet -append -file $reports/final_clock.rpt "report_clock_latency"
tee -quiet -file $reports/final_area.rpt "report_design_area"
tee -quiet -file $reports/final_cells.rpt "report_cell_usage -verbose"
