Cluster sign-off run
====================

First complete run
------------------

``signoff run signoff/lpm_cluster.toml -j 11 --record`` ran to its end on
the routed cluster of commit 91bd202 (the third back-end pass, GDS of
commit b61c456), checked out at commit f85d91b, in 1 hour 53 minutes. An
earlier start on the same layout was stopped by the end of a session after
its first checks; a start on the first GDS before that failed LVS, since the
four mirrored tiles lay beside the die, and found the top's chain 3 ending
on a ``ring_clk`` flop without a crossing entry. Both were mended first.

Verdict::

  SIGNOFF FAIL lpm_cluster (not signed off): 25 passed; failed: clocks;
  open: slack, electrical, levels

Passed: lock, size, design, structure, equivalence, RTL, bench, gate
simulation, placement, coverage, grid, macros, mutants, LVS, crossings
(13 of 13), DRC (3 of 3 on 720 of the die's 3,600 windows), power
(397.95 mW), parasitics, corners, IR, constrained, exceptions, SDC, routing
(6 of 6) and goals. IR on the top's own grid, with the supplies ideal at
the 210 bump pin shapes on M9: 1.13% on VDD (7.90 mV) and 1.42% on VSS
(9.95 mV).

Misses, each now a row of ``signoff/pending`` with its figure::

  fail setup/func/SS: -0.1217 ns, req0_valid to gen_port[0].u_port.u_in_gate.u_icg/ENA; 26 of 13188 endpoints
  fail hold/func/SS: -0.038279 ns, into gen_port[0].u_port's entry registers; 228 of 13183 endpoints
  fail hold/func/TT: -0.023815 ns; hold/func/FF: -0.01903 ns, the same registers
  fail hold/shift/SS: -0.12147 ns, core_rst_n to core_rst_n_DFFHQNx1_ASAP7_75t_L_D/D; 232 of 13186 endpoints
  fail hold/shift/FF: -0.088911 ns, the same path; 234 endpoints
  fail slew/func/SS: 127 pins over; worst 0.4092 ns (at most 0.32) at a scan input in u_req_xbar
  fail slew/func/TT: 55 pins over; slew/func/FF: 59 pins over (the shift mode alike)
  fail port_skew/func/SS/core_clk: 0.057073 ns (at most 0.05), gen_port[0].u_port.in_data[87] at 0.7781, mean 0.8352; 74 of 559 port registers over
  fail clocks slew/func/TT: 108.84 ps (at most 60), tile_req_data[224] CLK; 62 of 5847 pins over (the shift mode alike)
  open levels: lpm_tile's own run says OPEN

The figures written to ``runs/signoff.csv`` by this run include 3,893
lookups per 1,000 cycles, 44 cycles of latency and 822,384 um of wire.

Causes
------

The failing paths were read from the run's reports and, for the clock
arrivals, from the route's extracted parasitics in OpenROAD (a session on
the swap ECO's database with ``route.spef``):

* The top's registers of ``core_clk`` are clocked from 778.1 to 881.9 ps at
  SS, mean 835.2 ps. Port 0's input registers are the earliest group (778.1
  to 786.8 ps), its input clock gate at 675.0 ps; its entry registers sit at
  805 to 845 ps. The tree stage had the port registers within 34.2 ps on
  placement estimates; the route spread them over 91.0 ps.
* Setup: ``req0_valid`` arrives 500 ps after the mean, and the path to the
  clock gate's enable takes 240 ps and a 91 ps setup (the enable's slew is
  119 ps), against a gate clocked 160 ps before the mean.
* Functional hold: port 0's input registers feed its entry registers
  directly; with their clocks 58 ps apart and parting high in the tree, the
  5% derates make it 167 ps at SS.
* Shift hold: ``core_rst_n`` enters with no delay outside (the shift mode's
  constraints) and 25 ps inside, and the synchronizer's first stage is
  clocked 911 ps at SS against the reference register's early 776 ps.
* Data slew: 82 nets exceed 320 ps on the route's parasitics; the flow's
  last ``repair_design`` ran on global-route estimates with no margin.
* Clock slew: each of the 62 pins sits at the far end of a long leaf wire.
  The worst reads 112.4 ps at SS on the route's parasitics from a driver
  that switches in 31 ps, so the wire's RC makes the slew at every corner.

These call for the wire ECO on the routed database
(``flow/top/eco_wires.tcl``, runs/top-backend.rst).

Static IR at the tile sites
---------------------------

``make ir-top`` (``scripts/ir_sites.py``) ran on the same layout, with the
bench rate of this run's report (3,893 lookups per 1,000 cycles, 0.487 per
tile): tile power 40.4 mW (logic 19.5 mW at an activity of 0.2, SRAMs
20.9 mW), the top's logic 35.0 mW, cluster peak 358.4 mW, scaled by 1.25.
Each site adds the top's drop under the tile to the tile's own::

  site      VDD top   tile   x1.25        VSS top   tile   x1.25
                 mV     mV       %             mV     mV       %
  u_tile0      5.90   4.68    1.89 pass      6.62   4.33    1.96 pass
  u_tile4      5.59   4.68    1.83 pass      6.78   4.33    1.98 pass
  u_tile5      5.60   4.68    1.84 pass      6.79   4.33    1.99 pass
  (the other five between 1.83% and 1.97%)

  8 of 8 sites within 3.0% on both rails

The map with the bump plan is ``runs/lpm_cluster_ir.png``: each tile is
shaded by the top's worst drop at its site and the spine node by node, from blue at no
drop to red at the limit; bumps are outlined squares (black VDD, white VSS,
magenta the monitor's supply). Two earlier starts in this session were
stopped for memory beside the wire ECO's route, which needs most of the
machine.

.. image:: lpm_cluster_ir.png
   :width: 200
