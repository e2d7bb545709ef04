# Shared by the Tcl tests: expect compares a result with the wanted one, prints
# PASS or FAIL for it and counts the failures in ::failures.
set failures 0
proc expect {name got want} {
  if {$got ne $want} {
    puts "FAIL $name: got {$got}, want {$want}"
    incr ::failures
  } else {
    puts "PASS $name"
  }
}
