# lpm_tile settings by stage

set design lpm_tile
set sram_masters {fakeram_256x128 fakeram_256x64}
set vt_list {LVT RVT SLVT}

# synthesis
set parameters {}
set clock_period_ps 1000
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_share_max 0.32

# constraints
set sdc_file constraints/lpm_tile.func.sdc
set clock_ports {core_clk ring_clk}

# floorplan
set core_utilization 0.53
set core_aspect 1.6
set core_margin 1.08
set front_channel_weight 2.5
set macro_halo 1.0
set macro_gap 1.2
set macro_grid_x 0.432
set macro_grid_y 2.16
set pin_layers {M4 M6}
set pin_pitch 0.64
set pin_group_gap 4.0
set tap_distance 25

# power grid: width, spacing, pitch, offset in um
set pdn_pin_layer M6
# M5 at 4.32 um: at 5.4 um VSS dropped 0.507% against 0.5% at a clock buffer
# half-way between two straps, where the M1 and M2 rails carry the current
set m5_strap {0.12 0.072 4.32 0.300}
set m6_strap {0.288 0.096 5.4 0.513}

# scan
set scan_chains 8
set scan_strip_width 10.0

# placement
set hold_strip_width 2.16
set hold_strip_density 50
set place_density 0.62
set repair_timing_at_place 1
set setup_margin_ps 0
set congestion_iterations 20

# clock tree and timing repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 50
# register clock pins further than this from their leaf driver get a buffer of
# their own, one for each group of pins within clock_leaf_group_um
set clock_leaf_reach_um 40
set clock_leaf_group_um 20
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_delay_buffer BUFx2_ASAP7_75t_L
set sram_clock_early_ps 10
set sram_clock_tolerance_ps 12
set sram_clock_stage_ps 55
set sram_clock_wire_ps_per_um 0.6
set sram_clock_max_delays 8
# the ring's tree is delayed at its root to the core's mean arrival, by a chain of
# buffers that each drive only the next
set ring_align_buffer BUFx2_ASAP7_75t_L
set ring_align_step_ps 18
set ring_align_rounds 3
# Hold is repaired 20 ps inside the limit: at 10 ps the routed tile kept only 2.7 ps at FF
# (runs/tile-signoff.rst, fourth pass), and flat timing reads a block's hold a few ps
# worse than its own run
set hold_margin_ps 20
set hold_buffer_percent 40
# repair_design aims this far inside each slew limit, since two pins ended 3 ps over the
# SDC's 320 ps at SS after routing. With the M5 straps at 4.32 um four pins still
# ended up to 13.8 ps over; a margin of 15% left seven, up to 77.2 ps over
# (runs/tile-signoff.rst, fourth pass), so the margin is not the cure
set slew_margin_percent 5

# routing
set signal_layers M2-M6
set clock_layers M2-M6
# Lower layers give up more of their tracks in global routing, since pin access crowds
# them and the first detailed route spent 75 minutes clearing 9,668 violations there.
set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15}
set route_iterations 64
