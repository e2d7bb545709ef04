# lpm_cluster timing ECO on the routed database, with extracted parasitics at
# the slow and fast corners. Only threshold-voltage swaps: the wires stay as
# routed. ECO_INPUT names the database it starts from: route, with the
# parasitics of the extract stage, or eco_wires, after the wire ECO of
# flow/top/eco_wires.tcl, extracted here.

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/final_checks.tcl
source flow/top/vt_swap.tcl

# Rounds of swaps, the failing paths read in each, the slack a swapped cell
# keeps on the other check, in ps, and the SLVT share the swaps may reach,
# below the specification's 32% for the level.
set eco_setup_rounds 8
set eco_hold_rounds 4
set eco_paths 2000
set eco_hold_margin_ps 15
set eco_setup_margin_ps 15
# Setup swaps go on until this much slack is left, so that a rebuild with a
# few ps of noise gives the same verdict: run 36 closed at exactly 0 ps and a
# second build of the same commit read -3.6 ps.
set eco_setup_target_ps 10
set eco_slvt_max 0.25
# drivers of nets whose slew passes this, short of the Liberty's 320 ps
set eco_slew_target_ps 300

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
if {$eco_input ni {route eco_wires}} {
  error "eco: ECO_INPUT is '$eco_input', not route or eco_wires"
}
load_stage $eco_input {slow fast}
read_tile_timing
source $platform_dir/setRC.tcl
# nets apart from their instances' names, as the parasitics name them
puts "eco: [rename_instance_nets] nets renamed apart from their instances"
if {$eco_input eq "eco_wires"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/eco_wires.spef
}
# The parasitics go in ahead of the constraints too, since the port budgets
# count from the register that the constraints find nearest the mean clock
# arrival when they are read (flow/top/eco_wires.tcl, where this is shown),
# and again after them, for their loads.
foreach corner {slow fast} {
  read_spef -corner $corner $build/$eco_input.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the tiles' scan tails, false in the functional mode, and the constants at the
# tiles' outputs, which sign-off reads in every mode too
read_sdc constraints/lpm_cluster.func_scan.sdc
read_sdc constraints/lpm_cluster.tile_ties.sdc
set_max_transition 320 [current_design]
foreach corner {slow fast} {
  read_spef -corner $corner $build/$eco_input.spef
}

proc eco_summary {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_tns -min >> $file
  report_check_types -max_slew -violators >> $file
}
eco_summary $reports/eco_before.rpt

# A register or latch that an earlier stage left off LVT goes back to its LVT
# twin first, as sign-off's netlist and the finish stage's check expect.
puts "eco: [restore_sequential_lvt] registers and latches back to LVT"
set slew_swaps [slew_swap $eco_slew_target_ps $eco_hold_margin_ps $eco_slvt_max]
set setup_swaps [vt_swap max $eco_setup_rounds $eco_paths $eco_hold_margin_ps $eco_slvt_max $eco_setup_target_ps]
set hold_swaps [vt_swap min $eco_hold_rounds $eco_paths $eco_setup_margin_ps $eco_slvt_max]
write_swaps $reports/eco_swaps.rpt [concat $slew_swaps $setup_swaps $hold_swaps]
eco_summary $reports/eco_after.rpt
puts [format "eco: %d cells to SLVT, %d to RVT; setup %.1f ps, hold %.1f ps" [llength $setup_swaps] [llength $hold_swaps] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

report_vt_share $reports/eco_vt.rpt
check_sequential_vt
set failed [catch {check_placement -verbose -report_file_name $reports/eco_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins

finish_checks eco
write_db $build/eco.odb
