# Read-back of one level's hand-off LEF in a fresh OpenROAD session

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)/$level
set pin_edge $::env(HANDOFF_PIN_EDGE)
set obstruction_top $::env(HANDOFF_OBSTRUCTION_TOP)

source flow/$level.cfg.tcl
source flow/asap7.tcl

proc result {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

# up to five names, in parentheses
proc examples {names} {
  return [expr {[llength $names] ? " ([join [lrange $names 0 4] {, }])" : ""}]
}

read_lef $tech_lef
if {[catch {read_lef $folder/$level.lef} message]} {
  result "$level lef" 0 "read_lef failed: $message"
  puts "END"
  exit
}

# macro
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters $master
  }
}
set master [lindex $masters 0]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# die of the final DEF, in its own units
set handle [open $::env(HANDOFF_DEF)]
set header [read $handle 65536]
close $handle
set die {}
if {[regexp {UNITS DISTANCE MICRONS (\d+)} $header -> units]
    && [regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
  set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
}
set passed [expr {[llength $masters] == 1 && [$master getName] eq $level && [$master getType] eq "BLOCK"
  && [llength $die] == 2 && abs($width - [lindex $die 0]) < 1e-3 && abs($height - [lindex $die 1]) < 1e-3}]
result "$level lef macro" $passed "[llength $masters] macro [$master getName] class [$master getType], $width x $height um, die {$die} um"

# Signal pins must reach the edge that the floorplan gives them; the supply
# pins (grid straps or bumps) may lie anywhere.
set signal 0
set supply 0
set off_edge {}
set shapeless {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply
    foreach box $boxes {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
    continue
  }
  incr signal
  if {![llength $boxes]} {
    lappend shapeless $name
    continue
  }
  set touches 0
  foreach box $boxes {
    switch $pin_edge {
      S {set touches [expr {$touches || [$box yMin] == 0}]}
      N {set touches [expr {$touches || [$box yMax] == [$master getHeight]}]}
      W {set touches [expr {$touches || [$box xMin] == 0}]}
      E {set touches [expr {$touches || [$box xMax] == [$master getWidth]}]}
    }
  }
  if {!$touches} {
    lappend off_edge $name
  }
}
result "$level lef pins" [expr {$signal > 0 && $supply >= 2 && ![llength $off_edge] && ![llength $shapeless]}] \
  "$signal signal pins, [llength $off_edge] off the $pin_edge edge[examples $off_edge], [llength $shapeless] without shapes[examples $shapeless],\
  $supply supply pins on [dict keys $supply_layers]"

# Obstructions must cover every routing layer from M1 to the top of the level.
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    dict set obstructed [$layer getRoutingLevel] [$layer getName]
  }
}
set levels [lsort -integer [dict keys $obstructed]]
set top_level [[[ord::get_db_tech] findLayer $obstruction_top] getRoutingLevel]
set expected {}
for {set routing 1} {$routing <= $top_level} {incr routing} {
  lappend expected $routing
}
result "$level lef obstructions" [expr {$levels eq $expected}] \
  "[llength [$master getObstructions]] shapes on [lmap routing $levels {dict get $obstructed $routing}], M1 to $obstruction_top expected"
puts "END"
