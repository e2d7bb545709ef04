# Verdict on the spread of the request and result port registers' clock
# arrivals: they sit within the specification's 30 ps of each other at every
# corner (nimba-lpm specification, Clocks). spreads is {corner ps ...}, as
# port_register_spread (flow/top/backend.tcl) returns it. A corner without a
# figure, or no corner at all, fails.
proc port_spread_verdict {spreads limit_ps} {
  if {![dict size $spreads]} {
    return "FAIL port_register_spread: no corner measured against $limit_ps ps"
  }
  set failed 0
  set parts {}
  dict for {corner spread} $spreads {
    if {![string is double -strict $spread] || $spread > $limit_ps} {
      set failed 1
    }
    lappend parts [expr {[string is double -strict $spread] ? [format "%.1f ps at %s" $spread $corner] : "no figure at $corner"}]
  }
  return [format "%s port_register_spread: %s against %s ps" [expr {$failed ? "FAIL" : "PASS"}] [join $parts ", "] $limit_ps]
}
