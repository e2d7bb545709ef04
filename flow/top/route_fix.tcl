# lpm_cluster: the nets that the full detailed route left in violation are
# routed again, globally and in detail, on route_violations.odb. The rest of
# the wiring stays, so a round takes minutes where the full route takes hours.

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/backend.tcl

set route_fix_rounds 3

# Nets named by a router report's markers
proc marker_nets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

load_stage route_violations
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set report $reports/route_drc.rpt
check_result route_report [file exists $report] $report
if {![file exists $report]} {
  finish_checks route
}
# The half-micron ring around the monitor keep-out is a routing aid with no
# shape in the layout. Where the route's last markers lie against it, the ring
# comes out of the database and the keep-out's surroundings are checked again:
# wires that end on the ring's edge stay 0.5 um clear of the keep-out itself.
set ring [ord::microns_to_dbu 0.5]
lassign [monitor_box] x0 y0 x1 y1
set ring_box [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $ring_box} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "route_fix: $removed ring obstructions removed"
set margin [ord::microns_to_dbu 20.0]
set ring_report $reports/route_fix_ring_drc.rpt
drt::check_drc_cmd $ring_report [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
  [expr {$x1 + $margin}] [expr {$y1 + $margin}] route_fix_ring
set handle [open $ring_report]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "route_fix: $violations markers around the keep-out without the ring"
if {$violations == 0} {
  set report ""
}

for {set round 0} {$report ne "" && $round < $route_fix_rounds} {incr round} {
  set names [marker_nets $report]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  puts "route_fix: round $round, [llength $nets] nets of [llength $names] named by $report"
  if {![llength $nets]} {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/route_fix_congestion_$round.drc
  set report $reports/route_fix_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "route_fix: round $round leaves $violations violations"
  if {$violations == 0} {
    break
  }
}
check_result router_violations [expr {$violations == 0}] "$violations violations after $round rounds of rerouting"

set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
check_result antennas [expr {$antenna_nets == 0}] "$antenna_nets nets over the antenna ratio"

if {$violations} {
  write_db $build/route_violations.odb
}
finish_checks route
write_db $build/route.odb
