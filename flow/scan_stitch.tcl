# Scan chains by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

# A flop fed from another clock domain within a few gates, such as a synchronizer's first stage
proc crosses_domain {inst domain} {
  global flop_domain
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [$net getBTerms] ne ""} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $flop_domain [$source getName]]} {
        if {[dict get $flop_domain [$source getName]] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# flops by clock domain
set flop_domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict set flop_domain [$inst getName] $domain
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y]
  }
}

# Order each domain along vertical strips, alternately up and down, and keep the
# domains apart so that a chain changes clock at most once.
set strip [ord::microns_to_dbu $scan_strip_width]

# A snake over one group's members {x y payload}. The strips run left to right or right
# to left, and the first strip up or down; the variant chosen starts nearest the point
# where the chain stands, so that no scan input wire crosses the block between groups.
proc snake_variant {items flip_x flip_y} {
  global strip
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {$x / $strip}]
    if {$flip_x} {
      set column [expr {-$column}]
    }
    set up [expr {($column % 2 == 0) != $flip_y}]
    lappend keyed [list $column [expr {$up ? $y : -$y}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the variant of a group's snake (of four made beforehand) that starts nearest the point
proc nearest_snake {variants point} {
  set best {}
  set best_distance -1
  foreach order $variants {
    set gap [distance $point [lindex $order 0]]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $order
      set best_distance $gap
    }
  }
  return [list $best_distance $best]
}

# Flops behind one clock gate stay together in the chain, since the tree balances a gate's
# own branch closely and the skew between branches would otherwise need hold buffers on
# most shift paths. Groups follow one another greedily: the next is the one whose snake
# starts nearest the last flop stitched, beginning at the block's lower left corner.
set ordered {}
set point {0 0}
foreach domain [concat $clock_ports unknown] {
  set groups [dict create]
  foreach flop $flops {
    lassign $flop inst flop_domain_name x y
    if {$flop_domain_name eq $domain} {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
    }
  }
  dict for {net members} $groups {
    dict set groups $net [lmap flip {{0 0} {0 1} {1 0} {1 1}} {snake_variant $members {*}$flip}]
  }
  while {[dict size $groups]} {
    set best_net ""
    set best_distance -1
    dict for {net variants} $groups {
      lassign [nearest_snake $variants $point] gap order
      if {$best_distance < 0 || $gap < $best_distance} {
        set best_net $net
        set best_distance $gap
        set best_order $order
      }
    }
    foreach member $best_order {
      lappend ordered [list [lindex $member 2] $domain]
    }
    set point [lrange [lindex $best_order end] 0 1]
    dict unset groups $best_net
  }
}
set unknown [llength [lsearch -all -index 1 $ordered unknown]]

# balanced cuts
set flop_count [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # never end a chain on a flop fed from another domain
  for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
    lassign [lindex $members $index] inst domain
    if {![crosses_domain $inst $domain]} {
      break
    }
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lappend chains $members
}

# stitch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
set lockups 0
set handle [open $reports/scan_chains.rpt w]
puts $handle [format "%-6s %6s %8s %s" chain flops lockups domains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $previous_net
  }
  set previous_domain ""
  set previous_inst ""
  set chain_lockups 0
  set domains {}
  foreach member [lindex $chains $chain] {
    lassign $member inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch at the clock change, open while the launching clock is low
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain\_$chain_lockups]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_$chain\_$chain_lockups]
      [$latch findITerm Q] connect $previous_net
      incr chain_lockups
    }
    if {[lsearch $domains $domain] < 0} {
      lappend domains $domain
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_[$inst getId]]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_domain $domain
    set previous_inst $inst
  }

  # scan_out takes the last flop, through its port buffer if it has one
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set driver [net_driver [$scan_out getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous_net
  } else {
    $scan_out connect $previous_net
  }
  incr lockups $chain_lockups
  puts $handle [format "%-6d %6d %8d %s" $chain [llength [lindex $chains $chain]] $chain_lockups $domains]
}
close $handle

# the longest step between neighbours in a chain, from placement
set longest 0
set long_steps 0
foreach members $chains {
  set previous ""
  foreach member $members {
    set here [[lindex $member 0] getLocation]
    if {$previous ne ""} {
      set step [ord::dbu_to_microns [distance $previous $here]]
      if {$step > $longest} {
        set longest $step
      }
      if {$step > 50} {
        incr long_steps
      }
    }
    set previous $here
  }
}
set handle [open $reports/scan_chains.rpt a]
puts $handle [format "longest step between neighbours: %.1f um; steps over 50 um: %d" $longest $long_steps]
close $handle
puts [format "scan: longest step %.1f um, %d steps over 50 um" $longest $long_steps]

set lengths [lmap members $chains {llength $members}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check_result scan_chains [expr {$spread <= 1 && $unknown == 0}] "$scan_chains chains of $lengths flops, $lockups lockup latches, $unknown flops without a clock port"
