# lpm_tile, functional mode (ps, fF)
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
# test_mode is held low by the cluster in functional operation
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Core interfaces
# The top drives req_* from its mid-spine registers and takes res_* and
# req_credit into its own; each side gets half the period.
set core_inputs [get_ports {req_valid req_ipv6 req_vpc* req_addr* req_tag* req_port* core_rst_n}]
set core_outputs [get_ports {req_credit res_*}]
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 500 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 500 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Ring interfaces
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_last ring_in_data* ring_out_ready ring_rst_n}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_last ring_out_data*}]
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 4000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 4000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# Scan ports
# Chains are stitched after placement; until then scan_in drives nothing.
set_input_delay {*}$core_side -max 500 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 500 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# Clock domain crossings
# Every crossing goes through a two-flop synchronizer or is held data
# qualified by one, so the data needs only to settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The core reset pin also feeds the ring side's synchronizer of the core
# reset. Its bound counts the pin's 500 ps input delay on top of one period.
set_max_delay 1500 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ring_clk]
# Hold across the crossings has no meaning for asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Derates
# 5% on-chip variation on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]
