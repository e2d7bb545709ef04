# Clock buffers back to LVT
#
# Repair of the long clock wires from the ports picks buffers of any threshold
# voltage; the plan keeps clock buffers in LVT. Every flavour of a buffer has
# the same footprint and pins, so the LVT twin takes its place without new wires.
proc restore_clock_buffer_lvt {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV|HB)[^_]*_ASAP7_75t_)(R|SL)$} $master -> stem]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}L]
      incr swapped
    }
  }
  return $swapped
}
