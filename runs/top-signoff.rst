Cluster sign-off run
====================

The first complete ``signoff run signoff/lpm_cluster.toml -j 12 --record``
ran on the routed cluster of commit 91bd202 (the third back-end pass, with
the GDS of commit b61c456). An earlier start on the first GDS failed LVS,
since the four mirrored tiles lay beside the die, and found the top's chain 3
ending on a ``ring_clk`` flop without a crossing entry. Both were mended
before this run.

Checks that had ended when this record was written, 48 minutes in, all pass:
design, structure, size, equivalence, placement, bench, RTL, gate
simulation, coverage, mutants, grid, LVS, macros, power and DRC (on the
410 MB GDS, 3 of 3 items). Crossings, routing, timing, electrical, clocks
and IR had not reported, so the run has no verdict here and the cluster has
no pending rows of its own yet. The top's timing misses are known from the
flow and flat timing (setup -118.9 ps at SS, hold -38.3 ps at FF). ``make ir-top`` waits for this run's bench
report.

Later in the run, 56 minutes in, parasitics and corners passed and two
checks failed, each now with a pending row::

  fail setup/func/SS: -0.1217 ns, req0_valid to gen_port[0].u_port.u_in_gate.u_icg/ENA; 26 of 13188 endpoints miss
  fail hold/func/SS: -0.038279 ns, into gen_port[0].u_port.in_data[16]; 228 of 13183 endpoints
  fail hold/func/FF: -0.01903 ns, into gen_port[0].u_port.in_data[63]
  fail hold/shift/SS: -0.12147 ns, core_rst_n to core_rst_n_DFFHQNx1_ASAP7_75t_L_D/D; 232 of 13186 endpoints
  fail slew/func/SS: 127 pins over; worst 0.4092 ns (at most 0.32) at a scan input in u_req_xbar

Crossings, routing, clocks and IR had not reported when this landed.
