# Faulty copies of a stitched netlist or chain report, to see the scan shift check fail

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scan_shift_mutate.tcl swap_si|float_se|report input output"
  exit 2
}
lassign $argv fault input output

set handle [open $input]
set text [read $handle]
close $handle

# scan flops in file order, with the span of each one's pin list
proc scan_flops {text} {
  set flops {}
  foreach {whole name pins} [regexp -all -inline -indices {\n\s*SDFH\w+\s+(\S+)\s*\(([^;]*)\);} $text] {
    lappend flops [list [string range $text {*}$name] $pins]
  }
  if {[llength $flops] < 2} {
    puts stderr "no scan flops in $input"
    exit 1
  }
  return $flops
}

proc pin_span {text pins pin} {
  set body [string range $text {*}$pins]
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $body whole net]} {
    puts stderr "no $pin connection in $body"
    exit 1
  }
  set offset [lindex $pins 0]
  return [list [list [expr {[lindex $whole 0] + $offset}] [expr {[lindex $whole 1] + $offset}]] \
    [list [expr {[lindex $net 0] + $offset}] [expr {[lindex $net 1] + $offset}]]]
}

switch $fault {
  swap_si {
    # The first and the last flop in file order trade their scan inputs.
    set flops [scan_flops $text]
    lassign [lindex $flops 0] first_name first_pins
    lassign [lindex $flops end] last_name last_pins
    lassign [pin_span $text $first_pins SI] - first_net
    lassign [pin_span $text $last_pins SI] - last_net
    set first_value [string range $text {*}$first_net]
    set last_value [string range $text {*}$last_net]
    set text [string replace $text {*}$last_net $first_value]
    set text [string replace $text {*}$first_net $last_value]
    puts "swapped SI of $first_name ($first_value) and $last_name ($last_value)"
  }
  float_se {
    # The first flop's scan enable is left unconnected.
    set flops [scan_flops $text]
    lassign [lindex $flops 0] name pins
    lassign [pin_span $text $pins SE] whole net
    puts "left SE of $name unconnected (was [string range $text {*}$net])"
    set text [string replace $text {*}$whole ".SE()"]
  }
  report {
    # Chain 0 is reported one flop longer than it is.
    if {![regexp -indices -lineanchor {^0\s+(\d+)} $text whole count]} {
      puts stderr "no chain 0 in $input"
      exit 1
    }
    set value [string range $text {*}$count]
    set text [string replace $text {*}$count [format %*d [string length $value] [expr {$value + 1}]]]
    puts "chain 0 reported with [expr {$value + 1}] flops instead of $value"
  }
  default {
    puts stderr "unknown fault $fault"
    exit 2
  }
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
