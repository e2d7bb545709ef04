# Tests of set_shift_case_analysis's guard (flow/common.tcl), which must stop
# when the timer finds fewer scan enable pins than the database has scan flops.
# A netlist alone does not trip it: a flop without a timing view, with a view
# that lacks SE, or inside a kept module is still found. The bad input is
# therefore planted in the timer's cell search.
# Run: LIB_DIR=<Liberty copies> tclsh tests/test_shift_case_guard.tcl
# The script runs itself in openroad once for each case.

# one netlist in openroad: the guard's result on stdout
if {[llength [info commands ord::get_db]]} {
  source flow/common.tcl
  read_physical_views
  foreach vt {LVT RVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] {
      read_liberty $file
    }
  }
  read_verilog $::env(GUARD_NETLIST)
  link_design guard_test

  # The planted fault: the timer's cell search loses the last scan flop.
  if {$::env(GUARD_DROP)} {
    rename get_cells timer_get_cells
    proc get_cells {args} {
      set cells [timer_get_cells {*}$args]
      if {[lsearch -exact $args "ref_name =~ SDF*"] >= 0} {
        return [lrange $cells 0 end-1]
      }
      return $cells
    }
  }
  if {[catch {set_shift_case_analysis} message]} {
    puts "GUARD STOPPED: $message"
  } else {
    puts "GUARD PASSED"
  }
  exit
}

source tests/expect.tcl

set scratch [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] shift_case_guard_[pid]]
file mkdir $scratch
set flops {
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d), .SE(scan_enable), .SI(d), .QN(n0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(n0), .SE(scan_enable), .SI(n0), .QN(n1));}

# three scan flops, one of them RVT
set handle [open $scratch/flat.v w]
puts $handle "module guard_test (input clk, input scan_enable, input test_mode, input d, output q);
  wire n0, n1;$flops
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(n1), .SE(scan_enable), .SI(n1), .QN(q));
endmodule"
close $handle

proc guard_result {netlist drop} {
  set ::env(GUARD_NETLIST) $netlist
  set ::env(GUARD_DROP) $drop
  set ::env(DESIGN) lpm_tile
  set ::env(BUILD_DIR) [file dirname $netlist]
  set ::env(THREADS) 1
  if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
    return "openroad failed: [string range $output end-400 end]"
  }
  if {[regexp -line {^GUARD (STOPPED: .*|PASSED)$} $output line]} {
    return $line
  }
  return "no guard result in: [string range $output end-400 end]"
}

expect flat [guard_result $scratch/flat.v 0] "GUARD PASSED"
expect lost_flop [guard_result $scratch/flat.v 1] \
  "GUARD STOPPED: shift case analysis: 2 SE pins found for 3 scan flops"
file delete -force $scratch

if {$failures} {
  puts "shift case guard tests: $failures failed"
  exit 1
}
puts "shift case guard tests: all passed"
