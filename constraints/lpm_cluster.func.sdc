# lpm_cluster, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls held off
# scan_enable is low in functional operation. No mode times it: the shift
# mode holds it at 1, so its nets to the scan flops' SE pins and the clock
# gates' test enables are timed in neither mode. The chip changes it only
# while both clocks are stopped (nimba-lpm integration, Scan).
set_case_analysis 0 [get_ports scan_enable]
# test_mode is low in functional operation, so resets go through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Request and result ports
# The packet engines sit across the die, so requests arrive 500 ps into the
# cycle and results and ready must leave 450 ps before its end.
set core_side [at_mean_arrival core_clk]
set request_inputs [get_ports {req*_valid req*_ipv6 req*_vpc* req*_addr* req*_tag*}]
set request_outputs [get_ports {req*_ready res*}]
set_input_delay {*}$core_side -max 500 $request_inputs
set_input_delay {*}$core_side -min 0 $request_inputs
set_output_delay {*}$core_side -max 450 $request_outputs
set_output_delay {*}$core_side -min 0 $request_outputs

# Ring ports
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_last ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_last ring_out_data*}]
set_input_delay {*}$ring_side -max 4000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 4000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# Scan ports
# Only the shift mode uses the chains. Here the chip holds scan_in still and
# ignores scan_out, so they get 100 ps outside and the spine's long wires to
# the south edge get the rest of the period.
set_input_delay {*}$core_side -max 100 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 100 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers,
# so they only need to reach the first stage within one period of its clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
# Every crossing goes through a two-flop synchronizer or is held data
# qualified by one, so the data needs only to settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold across the crossings has no meaning for asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Derates
# 5% on-chip variation on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]
