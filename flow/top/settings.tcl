# lpm_cluster physical settings by stage

# tile views
set tile_lef build/lpm_tile/views/lpm_tile.lef
set tile_liberty build/lpm_tile/views/lpm_tile_slow.lib
if {[info exists ::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}
if {[info exists ::env(TILE_LIBERTY)]} {
  set tile_liberty $::env(TILE_LIBERTY)
}
set tile_liberty_fast [file join [file dirname $tile_liberty] lpm_tile_fast.lib]
if {[info exists ::env(TILE_LIBERTY_FAST)]} {
  set tile_liberty_fast $::env(TILE_LIBERTY_FAST)
}
set tile_gds build/lpm_tile/final.gds
if {[info exists ::env(TILE_GDS)]} {
  set tile_gds $::env(TILE_GDS)
}

# Stages from the clock tree on time the tiles at both corners.
proc read_tile_timing {} {
  global tile_liberty tile_liberty_fast
  foreach {corner file} [list slow $tile_liberty fast $tile_liberty_fast] {
    check_result tile_timing_view_$corner [file exists $file] $file
    if {[file exists $file]} {
      read_liberty -corner $corner $file
    }
  }
}

# floorplan, in um
set bump_table flow/bumps/lpm_cluster.bumps.csv
if {[info exists ::env(BUMP_TABLE)]} {
  set bump_table $::env(BUMP_TABLE)
}
set bump_pitch 50.0
set channel 10.0
set edge_x 8.0
set edge_y 10.0
# The spine must hold the 40 um monitor with the request buses passing on
# both sides of it.
set spine_min 80.0
set tile_halo 2.0
set pin_grid 0.192
set monitor_size 40.0
set monitor_halo 1.0
set tap_distance 25

# power grid: width, spacing, pitch, offset in um
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 2.156 5.4 1.0}
set upper_width 1.6
set upper_pitch 5.0
set first_bump 25.0
set vdd_shift -1.25

# Registers and latches stay LVT at every stage from placement on: the
# placement's repair, without this, made the top's chain-3 lockup latch a
# DLLx2 RVT in run 32, which the ECO's sequential check then failed (run 35).
set register_vt_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *DHL*_ASAP7_75t_R *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_R *DLL*_ASAP7_75t_SL}

# placement
# Below 0.70, so that the request ports' logic at the south edge spreads: at 0.70 it
# filled 7% of the spine with 67% of its cells, and the detailed router spent 80 of
# its 110 minutes there (make-signoff run of commit 754f614).
set place_density 0.55
set setup_margin_ps 0
set congestion_iterations 20
set clock_ports {core_clk ring_clk}
set scan_chains 4
set scan_strip_width 10.0
# Scan heads and tails of the tiles' chains, scan_in[4 + 8t + c] and
# scan_out[4 + 8t + c] for chain c of u_tile<t>. The buffer and spacing are
# derived in nimba-lpm integration (Scan heads and tails). The lane runs this
# far from the tile's edge, clear of its 2 um halo.
set tile_scan_chains 8
set first_tile_scan_chain 4
set spine_repeater_buffer BUFx12f_ASAP7_75t_L
set spine_repeater_spacing_um 100
set spine_repeater_lane_um 3.0
set slvt_share_max 0.32
# Reset distribution registers, one copy for each tile: NAME[i]_reg drives the
# pin PIN of u_tile<i> and sits beside that pin after global placement.
set tile_pin_registers {
  core_rst_tile core_rst_n
  ring_rst_tile ring_rst_n
}
# These take their clock from the tile's own feed after the tree is built. The
# core copies stay on the top's tree: their input comes from the synchronizer at
# the top's mean arrival, and a capture at the tile's pin, about 370 ps earlier,
# failed setup by 111 ps across the spine. The ring clock's 10 ns period
# absorbs that skew.
set tile_fed_registers {
  ring_rst_tile ring_clk
}

# The monitor sits in the middle of the spine, a third of the way up the die.
proc monitor_box {} {
  global monitor_size
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set y [expr {[$die yMin] + [$die dy] / 3.0}]
  set half [expr {[ord::microns_to_dbu $monitor_size] / 2.0}]
  return [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
    expr {round($value)}
  }]
}

