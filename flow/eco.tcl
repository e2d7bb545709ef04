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
report_check_types -max_slew -violators >> $reports/eco_before.rpt

# Data slews near the Liberty's 320 ps limit on the route's parasitics: each such
# net's driver moves to a faster threshold voltage of the same footprint, so that
# no wire changes. A swap that costs hold below the target is taken back.
proc faster_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return [[ord::get_db] findMaster ${stem}L]
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return [[ord::get_db] findMaster ${stem}SL]
  }
  return "NULL"
}

set eco_slew_target_ps 300
set eco_paths_setup 500
set eco_hold_target_ps 10
set slew_swaps {}
set slew_pins 0
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
set drivers [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  if {[get_property $pin slew_max] <= $eco_slew_target_ps} {
    continue
  }
  incr slew_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![[$inst getMaster] isBlock] && [faster_master [[$inst getMaster] getName]] ne "NULL"} {
      dict set drivers [$inst getName] $inst
    }
  }
}
dict for {name inst} $drivers {
  set old [$inst getMaster]
  $inst swapMaster [faster_master [$old getName]]
  if {[sta::worst_slack_cmd min] * 1e12 < min($eco_hold_target_ps, $hold_before)} {
    $inst swapMaster $old
    puts "eco: $name kept as [$old getName], the faster one costs hold"
    continue
  }
  lappend slew_swaps [list $inst $old]
}
puts [format "eco: %d input pins over %d ps, %d drivers to a faster threshold voltage" \
  $slew_pins $eco_slew_target_ps [llength $slew_swaps]]

# Setup inside the margin: logic cells on such paths go to SLVT, round by round,
# while hold keeps its target. Flat timing reads a block a few ps worse than its
# own run, so the routed tile is given 12 ps.
set eco_setup_target_ps 12
set eco_setup_rounds 6
for {set round 0} {$round < $eco_setup_rounds} {incr round} {
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$setup_before >= $eco_setup_target_ps} {
    break
  }
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_paths_setup -endpoint_path_count 1 \
      -slack_max $eco_setup_target_ps] {
    lappend pins {*}[[$path_end path] pins]
  }
  set candidates [dict create]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
      dict set candidates [$inst getName] [list $inst [[ord::get_db] findMaster ${stem}SL]]
    }
  }
  set this_round {}
  dict for {name entry} $candidates {
    lassign $entry inst twin
    if {$twin ne "NULL"} {
      lappend this_round [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
  }
  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {![llength $this_round] || $setup_after <= $setup_before
      || $hold_after < min($eco_hold_target_ps, $hold_before)} {
    foreach entry $this_round {
      lassign $entry inst old
      $inst swapMaster $old
    }
    puts [format "eco: setup round %d taken back: %d cells, setup %.1f ps, hold %.1f ps" \
      $round [llength $this_round] $setup_after $hold_after]
    break
  }
  lappend slew_swaps {*}$this_round
  puts [format "eco: setup round %d, %d cells to SLVT, setup %.1f -> %.1f ps, hold %.1f ps" \
    $round [llength $this_round] $setup_before $setup_after $hold_after]
}
set slew_swapped [lmap entry $slew_swaps {[lindex $entry 0] getName}]

# Nothing more to mend: the routed database goes on with these swaps alone.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "eco: setup and hold met"
  set handle [open $reports/eco_swaps.rpt w]
  foreach entry $slew_swaps {
    lassign $entry inst old
    puts $handle "[$inst getName] [$old getName] -> [[$inst getMaster] getName]"
  }
  close $handle
  report_worst_slack -max > $reports/eco_after.rpt
  report_worst_slack -min >> $reports/eco_after.rpt
  report_check_types -max_slew -violators >> $reports/eco_after.rpt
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

set swapped $slew_swaps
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
      if {[slower_master [$master getName]] ne "NULL" && [slower_master [$master getName]] ne ""
          && [$inst getName] ni $slew_swapped} {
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
report_check_types -max_slew -violators >> $reports/eco_after.rpt
puts [format "eco: %d cells moved to RVT, worst hold %.1f ps" [llength $swapped] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set failed [catch {check_placement -verbose -report_file_name $reports/eco_legality.rpt} message]
check_result placement_legal [expr {!$failed}] [expr {$failed ? $message : "every cell on a legal site"}]
global_connect
check_supply_pins

finish_checks eco
write_db $build/eco.odb
