# Timing ECO on the routed database, with extracted parasitics at both corners

source flow/common.tcl
source flow/final_checks.tcl

load_stage route {slow fast}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
puts "eco: [rename_instance_nets] nets renamed apart from their instances"

foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Parasitics come from a session of their own, since extract_parasitics drops the
# router's patches from the database it runs on.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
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

# Hold is mended by moving data-path cells to RVT, which has the same footprint as LVT
# and SLVT, so no wire changes. A routed ECO with new buffers made the router start
# over on every net here (over 500,000 violations in its first pass).
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
    return ""
  }
  return [[ord::get_db] findMaster ${stem}R]
}

set swapped {}
set eco_rounds 6
set eco_paths 500
for {set round 0} {$round < $eco_rounds} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
        continue
      }
      if {[slower_master [$master getName]] ne "NULL" && [slower_master [$master getName]] ne ""} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  if {![dict size $candidates]} {
    break
  }
  set this_round {}
  dict for {name inst} $candidates {
    set old [$inst getMaster]
    $inst swapMaster [slower_master [$old getName]]
    lappend this_round [list $inst $old]
  }
  # A round that costs setup is taken back.
  if {[sta::worst_slack_cmd max] < 0} {
    foreach entry $this_round {
      lassign $entry inst old
      $inst swapMaster $old
    }
    puts "eco: round $round taken back, it failed setup"
    break
  }
  lappend swapped {*}$this_round
  puts [format "eco: round %d, %d cells to RVT, hold %.1f ps, setup %.1f ps" $round [llength $this_round] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

set handle [open $reports/eco_swaps.rpt w]
foreach entry $swapped {
  lassign $entry inst old
  puts $handle "[$inst getName] [$old getName] -> [[$inst getMaster] getName]"
}
close $handle
report_worst_slack -max > $reports/eco_after.rpt
report_worst_slack -min >> $reports/eco_after.rpt
report_tns >> $reports/eco_after.rpt
puts [format "eco: %d cells moved to RVT, worst hold %.1f ps" [llength $swapped] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set failed [catch {check_placement -verbose -report_file_name $reports/eco_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins

finish_checks eco
write_db $build/eco.odb
