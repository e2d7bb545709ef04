# Router markers against the guide ring round the monitor keep-out
#
# The global route adds a half-micron ring of obstructions round the keep-out
# on M2 to M6 (flow/top/grt.tcl) to keep wires off its edge. The ring is the
# flow's own and no layer of the layout. Run 35's route ended with three
# spacing markers between M6 wires and the ring's outer edge, 0.5 um outside
# the keep-out, and sign-off's DRC and LVS passed on that layout. Removing the
# ring and routing the markers' nets again cost a second full route (25
# minutes and 1,948 markers in its first pass), so the route stage takes such
# markers as met. A marker counts as a ring marker only if an obstruction is
# among its sources, at most one net is, and its box lies wholly outside the
# keep-out and within the given distance of the ring's outer edge.

# Markers of a detailed-route report: a list of {type sources layer x0 y0 x1 y1}
# in um. A block that does not parse is returned with type "unparsed".
proc read_route_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers {}
  foreach block [lrange [regexp -all -inline -indices {violation type:} $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  if {![info exists starts]} {
    return $markers
  }
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set chunk [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {[regexp {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $chunk -> type sources x0 y0 x1 y1 layer]} {
      lappend markers [list [string trim $type] $sources $layer $x0 $y0 $x1 $y1]
    } else {
      lappend markers [list unparsed $chunk "" 0 0 0 0]
    }
  }
  return $markers
}

# Whether a marker lies against the ring: keepout and ring are boxes in um,
# {x0 y0 x1 y1}, reach the distance in um beyond the ring's outer edge.
proc ring_marker {marker keepout ring reach} {
  lassign $marker type sources layer x0 y0 x1 y1
  if {$type eq "unparsed" || [string first "obstruction" $sources] < 0} {
    return 0
  }
  if {[regexp -all {net:} $sources] > 1} {
    return 0
  }
  lassign $keepout kx0 ky0 kx1 ky1
  lassign $ring rx0 ry0 rx1 ry1
  # wholly outside the keep-out
  if {!($x0 >= $kx1 || $x1 <= $kx0 || $y0 >= $ky1 || $y1 <= $ky0)} {
    return 0
  }
  # within reach of the ring's outer edge
  if {$x1 < $rx0 - $reach || $x0 > $rx1 + $reach || $y1 < $ry0 - $reach || $y0 > $ry1 + $reach} {
    return 0
  }
  return 1
}

# {markers ring_markers} of a report
proc count_ring_markers {file keepout ring reach} {
  set markers [read_route_markers $file]
  set against 0
  foreach marker $markers {
    incr against [ring_marker $marker $keepout $ring $reach]
  }
  return [list [llength $markers] $against]
}
