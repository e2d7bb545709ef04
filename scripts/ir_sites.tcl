# Static IR of one level at the peak workload, for scripts/ir_sites.py

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set activity $::env(IR_ACTIVITY)
set read_rate $::env(IR_READ_RATE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Only the standard cells get Liberty views here. The SRAMs' views carry
# placeholder power and the tile's timing model carries none, so both are given
# their power below and left out of the power calculation.
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    foreach lib [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
read_sdc $::env(IR_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# logic power
# No gate-level activity of the workload exists before routing, so every
# non-clock net toggles at the default rate given by the caller.
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
tee -quiet -file $out/${level}_power.rpt "report_power"
set handle [open $out/${level}_power.rpt]
set text [read $handle]
close $handle
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> logic_w]} {
  puts "ERROR: no total in report_power"
  exit 1
}
set logic_mw [expr {1000.0 * $logic_w}]

# macro power
set sram_mw 0.0
set tile_mw 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram_256x64 { set power [expr {3.0 * $read_rate}] }
    fakeram_256x128 { set power [expr {5.0 * $read_rate}] }
    lpm_tile { set power $::env(IR_TILE_MW) }
    default { continue }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000.0}]
  if {$master eq "lpm_tile"} {
    set tile_mw [expr {$tile_mw + $power}]
  } else {
    set sram_mw [expr {$sram_mw + $power}]
  }
  incr macros
}
set handle [open $out/${level}_boxes.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    puts $handle [list [$inst getName] {*}$corners [$inst getOrient]]
  }
}
close $handle

set handle [open $out/${level}_power.txt w]
puts $handle [format "logic_mw %.3f" $logic_mw]
puts $handle [format "sram_mw %.3f" $sram_mw]
puts $handle [format "tile_mw %.3f" $tile_mw]
puts $handle [format "macros %d" $macros]
close $handle

# drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
foreach net {VDD VSS} {
  tee -file $out/${level}_$net.rpt "analyze_power_grid -net $net -voltage_file $out/${level}_$net.csv"
}
