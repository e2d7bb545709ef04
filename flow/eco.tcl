# Timing ECO on the routed database, with extracted parasitics at both corners

source flow/common.tcl

load_stage route {slow fast}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Placement names each lockup latch and its output net alike, which a Verilog netlist
# can't hold, so the nets take a suffix.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_q"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_tns >> $reports/eco_before.rpt

# Nothing to mend: the routed database goes on unchanged.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "eco: setup and hold met, no change"
  finish_checks eco
  write_db $build/eco.odb
  exit
}

# Remember every instance and where it is, so that the changed nets can be found.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair, with the router's wires kept for everything untouched
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.drc
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
check_result router_violations [expr {$violations == 0}] "$violations violations after the ECO route"

set failed [catch {check_placement -verbose -report_file_name $reports/eco_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins

finish_checks eco
write_db $build/eco.odb
