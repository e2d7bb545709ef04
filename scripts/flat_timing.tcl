# Flat timing of the cluster with every tile copy, one mode and one corner a run

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_netlist [setting TOP_NETLIST build/lpm_cluster/final.v]
set tile_netlist [setting TILE_NETLIST build/lpm_tile/final.v]
set top_spef [setting TOP_SPEF build/lpm_cluster/final.spef]
set tile_spef [setting TILE_SPEF build/lpm_tile/final.spef]
set out [setting FLAT_OUT build/lpm_cluster/reports]
set liberty_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set sdc constraints/lpm_cluster.$mode.sdc
# the functional mode's false scan tails, as sign-off reads them
set extra_sdc [expr {$mode eq "func" ? [list constraints/lpm_cluster.func_scan.sdc] : {}}]
# the hold exceptions of both levels' declared synchroniser crossings, written by
# scripts/flat_crossings.py, which each level's own sign-off run leaves out of hold
lappend extra_sdc {*}[setting FLAT_CROSSINGS {}]
set tiles 8

set missing {}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc {*}$extra_sdc] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {$corner ni {SS FF}} {
  lappend missing "corner $corner"
}
if {[llength $missing] > 0} {
  puts "FAIL flat_timing $mode $corner: missing [join $missing {, }]"
  exit 1
}

# The kit's Liberty carries timing groups on output pins that the timer ignores.
suppress_msg 1212

# views
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    foreach lib [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
# The SRAMs have a typical view only. The SDC derates it.
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $liberty_dir/$macro.lib
}

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
link_design lpm_cluster
set tile_insts [get_cells u_tile*]
if {[llength $tile_insts] != $tiles} {
  puts "FAIL flat_timing $mode $corner: [llength $tile_insts] tile instances, expected $tiles"
  exit 1
}

# parasitics
read_spef $top_spef
for {set tile 0} {$tile < $tiles} {incr tile} {
  read_spef -path u_tile$tile $tile_spef
}
set annotation $out/flat_${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
set unannotated -1
set dangling 0
if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
  set unannotated 0
  foreach line [lrange [split $text "\n"] 1 $count] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    # the tree's dummy loads (clkload*) drive nothing, so they have nothing to extract
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $pin] && ($net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1
        && ![llength [get_ports -quiet -of_objects $net]]))} {
      incr dangling
    } else {
      incr unannotated
    }
  }
}

# The port budgets count from the mean clock arrival at the cluster's own
# registers (nimba-lpm specification, Clocks: the mean at the port registers).
# Sign-off times the cluster with the tiles as blocks, so its mean counts the
# top's registers only. Flat, at_mean_arrival would count the tiles' registers
# too, about 40,000 against 5,600, and move the reference about 27 ps later at
# SS (run 42). Each call of at_mean_arrival in the mode's constraints is
# therefore read as top_mean_arrival, which picks the register outside the
# tiles nearest their mean, as sign-off picks among the top's registers.
proc top_mean_arrival {clock} {
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      sta::set_propagated_clock $other
    }
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set own {}
  dict for {pin corners} $pins {
    if {![string match "u_tile*" [sta::get_full_name $pin]]} {
      dict set own $pin [lindex [dict values $corners] 0]
    }
  }
  if {![dict size $own]} {
    error "top_mean_arrival: no register of $clock outside the tiles"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set best ""
  set best_off 0
  set named [lsort -index 0 [lmap pin [dict keys $own] {list [sta::get_full_name $pin] $pin}]]
  foreach entry $named {
    set pin [lindex $entry 1]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off [expr {abs([lindex [dict values [dict get $rising $name]] 0] - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  if {$best eq ""} {
    error "top_mean_arrival: $clock reaches every register outside the tiles inverted"
  }
  set ::top_mean_reference($name) [list [sta::get_full_name $best] [expr {$mean * 1e12}] \
    [expr {[lindex [dict values $means] 0] * 1e12}] [dict size $own] [dict size $pins]]
  return [list -clock $name -reference_pin $best]
}

set ::clock_tree_built 1
set handle [open $sdc]
set text [read $handle]
close $handle
set calls [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {$calls == 0} {
  puts "FAIL flat_timing $mode $corner: $sdc has no at_mean_arrival to count the port budgets from"
  exit 1
}
set flat_sdc $out/flat_${mode}_${corner}.sdc
set handle [open $flat_sdc w]
puts $handle "# Written by scripts/flat_timing.tcl from $sdc: at_mean_arrival read as top_mean_arrival"
puts -nonewline $handle $text
close $handle
read_sdc $flat_sdc
foreach file $extra_sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# results
set report $out/flat_${mode}_${corner}.rpt
set handle [open $report w]
set failed 0
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts $handle [format "%-6s worst %9.1f ps  total %11.1f ps" $name [expr {$worst * 1e12}] [expr {$total * 1e12}]]
  if {$worst < 0} {
    incr failed
  }
  set summary($name) [format "%.1f" [expr {$worst * 1e12}]]
}
foreach name [lsort [array names ::top_mean_reference]] {
  lassign $::top_mean_reference($name) pin own_mean all_mean own all
  puts $handle [format "%-8s port budgets from %s: mean %.1f ps over %d registers outside the tiles (%.1f ps over all %d)" \
    $name $pin $own_mean $own $all_mean $all]
}
close $handle

# Paths that cross a tile boundary are the ones that neither level times alone.
set boundary [get_pins -of_objects $tile_insts]
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report

# scan_enable reach
# No mode times scan_enable, so the chip's settle time between shift and capture
# comes from its slowest arrival at a scan flop or clock gate, measured here with
# the case analysis lifted and the pin launched at time 0.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
  set_input_delay 0 -clock core_clk [get_ports scan_enable]
  set reach_report $out/flat_scan_enable_$corner.rpt
  report_checks -from [get_ports scan_enable] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 1 > $reach_report
  set reach -1
  set reach_pin ""
  set endpoints 0
  set handle [open $reach_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\([A-Z]+\)$} [string trim $line] -> pin required arrival slack]} {
      incr endpoints
      if {$arrival > $reach} {
        set reach $arrival
        set reach_pin $pin
      }
    }
  }
  close $handle
  if {$endpoints == 0} {
    puts "FAIL flat_timing $mode $corner: no scan_enable endpoint in $reach_report"
    incr failed
  } else {
    puts [format "scan_enable reach %s: %.1f ps at %s, %d endpoints" $corner $reach $reach_pin $endpoints]
  }
}

# Every driver must have extracted parasitics, or the run times ideal wires.
if {$unannotated != 0} {
  incr failed
}
set status [expr {$failed ? "FAIL" : "PASS"}]
puts "$status flat_timing $mode $corner: setup $summary(setup) ps, hold $summary(hold) ps, $unannotated drivers without parasitics, $dangling driving nothing ($report)"
if {$failed} {
  exit 1
}
