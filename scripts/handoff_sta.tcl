# Read-back of one level's hand-off netlist, Liberty, SPEF or SDC in OpenSTA

set check $::env(HANDOFF_CHECK)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)/$level
set tile_folder $::env(HANDOFF_DIR)/lpm_tile

source flow/$level.cfg.tcl
source flow/asap7.tcl
set kit [dict get $kit_corner $corner]

proc result {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Pin names of the hand-off LEF, power pins among them
proc lef_pins {file} {
  set names {}
  foreach {line name} [regexp -all -inline -line {^  PIN (\S+)$} [read_text $file]] {
    lappend names $name
  }
  return $names
}

# up to five names, in parentheses
proc examples {names} {
  return [expr {[llength $names] ? " ([join [lrange $names 0 4] {, }])" : ""}]
}

proc missing_from {names others} {
  set missing {}
  foreach name $names {
    if {$name ni $others} {
      lappend missing $name
    }
  }
  return $missing
}

proc nominal_voltage {file} {
  if {[regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} [read_text $file] -> volts]} {
    return $volts
  }
  return ""
}

# The kit's timing views of the corner, and the tile's hand-off view for the cluster
proc read_views {} {
  global kit macro_liberty level tile_folder corner
  suppress_msg 1212
  foreach lib [concat [liberty_files $kit] $macro_liberty] {
    read_liberty $lib
  }
  if {$level eq "lpm_cluster"} {
    read_liberty $tile_folder/lpm_tile_$corner.lib
  }
}

proc link_netlist {} {
  global folder level
  read_verilog $folder/$level.v
  link_design $level
}

switch $check {
  liberty {
    set name "$level liberty $corner sta"
    set file $folder/${level}_$corner.lib
    if {[catch {read_liberty $file} message]} {
      result $name 0 "read_liberty failed: $message"
      puts "END"
      exit
    }
    set cells [get_lib_cells -quiet ${level}_$corner/*]
    set cell_names [lmap cell $cells {get_property $cell name}]
    set lib_pins {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
      if {![$pin is_bus]} {
        lappend lib_pins [get_property $pin full_name]
      }
    }
    set lef_names [lef_pins $folder/$level.lef]
    set missing [missing_from $lef_names $lib_pins]
    set extra [missing_from $lib_pins $lef_names]
    set volts [nominal_voltage $file]
    set kit_volts [nominal_voltage [lindex [liberty_files $kit] 0]]
    set passed [expr {$cell_names eq [list $level] && [llength $lib_pins] > 0 && [llength $missing] == 0
      && [llength $extra] == 0 && $volts ne "" && $volts == $kit_volts}]
    result $name $passed "cells {$cell_names}, [llength $lib_pins] pins, [llength $missing] LEF pins missing[examples $missing],\
      [llength $extra] not in the LEF[examples $extra], nominal ${volts} V against the kit's $kit ${kit_volts} V"
  }

  netlist {
    read_views
    link_netlist
    set ports [lmap port [get_ports *] {get_property $port full_name}]
    set signal_pins [missing_from [lef_pins $folder/$level.lef] {VDD VSS}]
    set missing [missing_from $signal_pins $ports]
    set extra [missing_from $ports $signal_pins]
    result "$level netlist ports" [expr {[llength $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
      "[llength $ports] ports, [llength $missing] LEF signal pins missing[examples $missing], [llength $extra] not in the LEF[examples $extra]"
    set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
    set scan_ports [llength [get_ports -quiet {scan_in* scan_out* scan_enable}]]
    result "$level netlist scan" [expr {$scan_flops > 0 && $scan_ports > 2}] "$scan_flops scan flops, $scan_ports scan ports"
    if {$level eq "lpm_cluster"} {
      set tiles [get_cells -quiet -filter "ref_name == lpm_tile" *]
      result "$level netlist tiles" [expr {[llength $tiles] == 8}] "[llength $tiles] lpm_tile instances"
    }
  }

  parasitics {
    set name "$level parasitics $corner"
    read_views
    link_netlist
    if {[catch {read_spef $folder/${level}_$corner.spef} message]} {
      result $name 0 "read_spef failed: $message"
      puts "END"
      exit
    }
    set report $::env(HANDOFF_LOG_DIR)/${level}_parasitics_$corner.rpt
    report_parasitic_annotation -report_unannotated > $report
    set text [read_text $report]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      result $name 0 "no annotation summary in $report"
      puts "END"
      exit
    }
    # The clock tree's dummy loads and unused inputs drive no pin, so they have no wire to extract.
    set unannotated {}
    set dangling 0
    foreach line [lrange [split $text \n] 1 $count] {
      set driver [string trim $line]
      set object [get_pins -quiet $driver]
      if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
      } else {
        set object [get_ports -quiet $driver]
        set net [get_nets -quiet $driver]
      }
      if {[llength $object] && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]]
          + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
        incr dangling
      } else {
        lappend unannotated $driver
      }
    }
    set nets [llength [get_nets *]]
    result $name [expr {[llength $unannotated] == 0 && $partial == 0}] \
      "$nets nets, [llength $unannotated] drivers with loads but no parasitics[examples $unannotated],\
      $partial partly annotated, $dangling driving nothing"
  }

  constraints {
    set mode $::env(HANDOFF_MODE)
    set name "$level constraints $mode"
    read_views
    link_netlist
    set files [list $folder/$level.$mode.sdc]
    if {$level eq "lpm_cluster"} {
      if {$mode eq "func"} {
        lappend files $folder/lpm_cluster.func_scan.sdc
      }
      lappend files $folder/lpm_cluster.tile_ties.sdc
    }
    # the port budgets count from the propagated clock arrival, as after the tree
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {
      foreach file $files {
        read_sdc $file
      }
    } message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -line {^(Warning|Error)} $text]
    set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
    set passed [expr {!$failed && $warnings == 0 && $clocks eq [lsort $clock_ports]}]
    result $name $passed "[join [lmap file $files {file tail $file}] { + }], clocks {$clocks}, $warnings warnings[expr {$failed ? ", read_sdc failed: $message" : ""}]"
  }

  default {
    result "$level $check" 0 "unknown check"
  }
}
puts "END"
