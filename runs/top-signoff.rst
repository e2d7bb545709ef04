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
