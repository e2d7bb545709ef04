# Tests of flow/top/route_markers.tcl, the route stage's reading of markers
# against the guide ring round the monitor keep-out. Run: tclsh tests/test_route_markers.tcl
# tests/data/route_markers_run35.rpt is the detailed router's marker report of
# run 35 (flow/top/route.tcl wrote it), copied unchanged.

source flow/top/route_markers.tcl

# The keep-out of the 400 x 900 um die (40 um square, centre x = 200 um,
# a third of the way up) and the half-micron ring round it, in um
set keepout {180 280 220 320}
set ring {179.5 279.5 220.5 320.5}
source tests/expect.tcl

proc report_file {text} {
  set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] route_markers_test_[pid].rpt]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  return $file
}

set marker "violation type: Metal Spacing\n\tsrcs: obstruction:  net:%s\n\tbbox = (%s, %s) - (%s, %s) on Layer M6\n"

expect run35 [count_ring_markers tests/data/route_markers_run35.rpt $keepout $ring 0.1] {3 3}

# bad inputs: each must count as a marker that is not against the ring
expect inside_keepout [count_ring_markers [report_file [format $marker a 210.0 300.0 210.1 300.1]] $keepout $ring 0.1] {1 0}
expect far_from_ring [count_ring_markers [report_file [format $marker a 225.0 300.0 225.1 300.1]] $keepout $ring 0.1] {1 0}
expect two_nets [count_ring_markers [report_file \
  "violation type: Metal Spacing\n\tsrcs: obstruction:  net:a net:b\n\tbbox = (220.5, 300.0) - (220.6, 300.1) on Layer M6\n"] \
  $keepout $ring 0.1] {1 0}
expect no_obstruction [count_ring_markers [report_file \
  "violation type: Metal Spacing\n\tsrcs: net:a net:b\n\tbbox = (220.5, 300.0) - (220.6, 300.1) on Layer M6\n"] \
  $keepout $ring 0.1] {1 0}
expect unparsed [count_ring_markers [report_file "violation type: Metal Spacing\n\tsomething else\n"] $keepout $ring 0.1] {1 0}
expect mixed [count_ring_markers [report_file \
  "[format $marker a 220.5 300.0 220.53 300.03][format $marker b 210.0 300.0 210.1 300.1]"] $keepout $ring 0.1] {2 1}
expect empty [count_ring_markers [report_file ""] $keepout $ring 0.1] {0 0}

file delete [report_file ""]
if {$failures} {
  puts "route markers: $failures failed"
  exit 1
}
puts "route markers: all passed"
