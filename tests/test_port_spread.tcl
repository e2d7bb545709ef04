# Tests of flow/top/port_spread.tcl, the finish stage's verdict on the port
# registers' spread. Run: tclsh tests/test_port_spread.tcl

source flow/top/port_spread.tcl
source tests/expect.tcl

# run 42's routed figures fail; figures inside the limit pass; the limit itself passes
expect run42 [port_spread_verdict {slow 40.7 fast 25.1} 30] \
  "FAIL port_register_spread: 40.7 ps at slow, 25.1 ps at fast against 30 ps"
expect inside [port_spread_verdict {slow 24.0 fast 18.2} 30] \
  "PASS port_register_spread: 24.0 ps at slow, 18.2 ps at fast against 30 ps"
expect at_limit [string range [port_spread_verdict {slow 30.0 fast 30.0} 30] 0 3] PASS
expect fast_over [string range [port_spread_verdict {slow 20.0 fast 30.5} 30] 0 3] FAIL
# nothing measured, or a corner without a number, is no pass
expect empty [port_spread_verdict {} 30] "FAIL port_register_spread: no corner measured against 30 ps"
expect no_figure [port_spread_verdict {slow 20.0 fast {}} 30] \
  "FAIL port_register_spread: 20.0 ps at slow, no figure at fast against 30 ps"

if {$failures} {
  puts "$failures failed"
  exit 1
}
puts "all passed"
