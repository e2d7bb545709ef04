# Checks of a finished level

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
