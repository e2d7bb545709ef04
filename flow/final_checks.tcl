# Fill and checks of a finished level

# Each threshold voltage needs fillers of its own implant.
set all_fill_cells {}
foreach vt $vt_list {
  lappend all_fill_cells FILLERxp5_ASAP7_75t_[vt_tag $vt] FILLER_ASAP7_75t_[vt_tag $vt]
}

# Timing repair may resize a flop or latch into another threshold voltage. The LVT twin
# has the same footprint, so it goes back in place without new wires.
proc restore_sequential_lvt {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^((SDF|DFF|DLL|DHL).*_ASAP7_75t_)(R|SL)$} $master -> stem]} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}L]
      incr swapped
    }
  }
  return $swapped
}

# flops, latches and clock buffers in LVT
proc check_sequential_vt {} {
  set off_vt {}
  set clock_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set clock_buffer 0
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      set clock_buffer [expr {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
      incr clock_buffers $clock_buffer
    }
    if {([regexp {^(SDF|DFF|DLL|DHL)} $master] || $clock_buffer) && ![string match *_ASAP7_75t_L $master]} {
      lappend off_vt "[$inst getName] ($master)"
    }
  }
  check_result sequential_clock_lvt [expr {$clock_buffers > 0 && ![llength $off_vt]}] \
    "[llength $off_vt] flops, latches or clock buffers outside LVT among $clock_buffers clock buffers [lrange $off_vt 0 4]"
}

# Placement names each lockup latch and its output net alike, which a Verilog netlist
# can't hold, so the nets take a suffix.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
      $net rename "[$inst getName]_q"
      incr renamed
    }
  }
  return $renamed
}
