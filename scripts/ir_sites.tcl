# Static IR of one level at the peak workload, for scripts/ir_sites.py

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Only the standard cells get Liberty views here. Every instance, SRAMs and
# tiles too, is given its power below.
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

# Every instance takes its power from sign-off's measurement of the sustained
# workload, and each tile in the top its own level's total.
set handle [open $::env(IR_POWER)]
set header [split [gets $handle] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
set measured {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  dict set measured [lindex $fields $name_column] [lindex $fields $power_column]
}
close $handle

set logic_mw 0.0
set sram_mw 0.0
set tile_mw 0.0
set macros 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master getName] eq "lpm_tile"} {
    set power $::env(IR_TILE_MW)
    set tile_mw [expr {$tile_mw + $power}]
    incr macros
  } elseif {[dict exists $measured $name]} {
    set power [expr {1000.0 * [dict get $measured $name]}]
    if {[$master isBlock]} {
      set sram_mw [expr {$sram_mw + $power}]
      incr macros
    } else {
      set logic_mw [expr {$logic_mw + $power}]
    }
  } elseif {[llength [get_lib_cells -quiet [$master getName]]]} {
    lappend missing $name
    continue
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000.0}]
}
if {[llength $missing]} {
  puts "ERROR: [llength $missing] instances without a measured power, such as [lrange $missing 0 4]"
  exit 1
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
