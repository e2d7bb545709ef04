# Picture of the routed cluster, tiles and the monitor keep-out included

source flow/common.tcl

read_db $build/final.odb

save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Pins false} \
  $reports/final.png

# Densest 10 um bins of the rows, by the area of logic cells (fill, taps and
# tiles left out), and how many bins pass each share
set bin [ord::microns_to_dbu 10.0]
proc add_by_bin {bins_name box} {
  global bin
  upvar 1 $bins_name bins
  for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
    set width [expr {min([$box xMax], ($column + 1) * $bin) - max([$box xMin], $column * $bin)}]
    for {set row [expr {[$box yMin] / $bin}]} {$row * $bin < [$box yMax]} {incr row} {
      set height [expr {min([$box yMax], ($row + 1) * $bin) - max([$box yMin], $row * $bin)}]
      dict incr bins "$column $row" [expr {$width * $height}]
    }
  }
}
set used [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  add_by_bin used [$inst getBBox]
}
set rows [dict create]
foreach row [[ord::get_db_block] getRows] {
  add_by_bin rows [$row getBBox]
}
set shares {}
dict for {key area} $rows {
  set cells [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
  lappend shares [list [expr {double($cells) / $area}] $key]
}
set shares [lsort -real -decreasing -index 0 $shares]
set handle [open $reports/final_density.rpt w]
puts $handle [format "%d bins of 10 um with rows" [llength $shares]]
foreach limit {0.5 0.6 0.7 0.8 0.9} {
  set count [llength [lmap entry $shares {if {[lindex $entry 0] <= $limit} continue; set entry}]]
  puts $handle [format "bins over %.0f%% of their row area: %d" [expr {$limit * 100}] $count]
}
puts $handle "densest bins (lower left corner, um), share of row area"
foreach entry [lrange $shares 0 19] {
  lassign $entry share key
  lassign $key column row
  puts $handle [format "  (%6.1f, %6.1f)  %5.1f%%" [expr {$column * 10.0}] [expr {$row * 10.0}] [expr {$share * 100}]]
}
close $handle
