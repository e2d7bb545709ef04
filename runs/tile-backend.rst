Tile clock tree and global route
================================

The first pass of ``make tile`` at ``LEVELS`` = 10 (commit 055f894) built the
clock trees, repaired setup and hold with the SS and FF corners loaded, and
routed globally with no overflow. Setup then failed by 36 ps after the tree and
by 90 ps after global routing, and hold at FF by 3.6 ps::

  after the tree     tns max -35.75   wns max -35.75   worst slack min 7.62
  after global route tns max -198.55  wns max -89.81   worst slack min -3.63

Cause
-----

The tree put the SRAM clock pins far behind the flip-flops. Latency of
``core_clk`` ran from 174 ps at a level's read-data flops to 468 ps at
``g_level[8].u_level.u_bank.u_ram/clk``, 294 ps of skew::

   173.74         network latency g_level[3].u_level.bank_rdata[2]_DFFHQNx1_ASAP7_75t_L_D/CLK
          467.69 network latency g_level[8].u_level.u_bank.u_ram/clk

Each SRAM has its own clock buffer, but it is fed one level above the nearest
ungated register leaf, from up to 74 um away. With 50 ps of SRAM hold on top of that skew, hold repair strung up to ten
``BUFx2`` cells on the decode-2 paths into the next bank's address pins, which
are the setup-critical ones. The worst path after global route (level 9 into
the next-hop bank's ``addr_in``) carries ten of them, and 3,595 repair
buffers were added in the tree stage.

The clock gates also see the clock early. Level 8's walk gate gets it at
235 ps, while the flop that drives its enable gets it at 425 ps, so the gating
checks lose about 190 ps, although the ``core_clk`` group still met setup
(+9.4 ps) after the tree.

After the tree the only setup miss (the -35.8 ps) was the path from the
``core_rst_n`` pin into the ring-side synchronizer of the core reset. The
crossing bound of 1,000 ps ignores clock latency, but the pin's 500 ps input
delay counts from the mean clock arrival (386 ps), which leaves about 90 ps for
123 ps of wire and buffer. That is a fault of the constraints, not of the
layout, and the sign-off timing would see it too.

Ordering each scan chain so that the flops behind one clock gate stay together
cut the hold buffers of the tree stage from 4,668 to 1,897 and the failing
hold endpoints before repair from 3,273 to 944.

Second pass
-----------

Commit 9f92ee0 clocks every SRAM through a chain of its own. After the tree,
the flow finds the registers that launch into the SRAM's address pins, takes
their mean arrival less 10 ps as the target, picks the nearest ungated tree net
that is early enough, and adds delay buffers at the head of the chain until the
SRAM's clock comes within 12 ps of the target. The stage fails when an SRAM ends
more than 24 ps off. Global routing now keeps half of M2, 40% of M3, 25% of M4
and 15% of M5 and M6 in reserve, where it used a flat 25% before.

The chains landed between -9.4 and +19.0 ps of their targets
(``reports/sram_clock_buffers.rpt``)::

  sram                                 tap                        distance   target     slow     fast delays
  g_level\[1\].u_level.u_bank.u_ram    delaynet_5_core_clk           8.3um  368.3ps  387.3ps  184.1ps      0
  g_level\[8\].u_level.u_bank.u_ram    clknet_leaf_5_core_clk       80.5um  358.9ps  355.7ps  174.2ps      0
  u_bucket.u_bank0.u_ram               clknet_leaf_2_core_clk       44.7um  353.7ps  358.6ps  172.9ps      1

=====================================  ===============  ===============
                                       first pass       second pass
=====================================  ===============  ===============
hold buffers in the tree stage         3,595            1,412
setup after the tree, SS               -35.8 ps         +9.2 ps
hold after the tree, FF                +7.6 ps          +6.1 ps
setup after global route, SS           -89.8 ps         -7.2 ps
total negative slack after global      -198.6 ps        -9.0 ps
hold after global route, FF            -3.6 ps          +5.5 ps
global-route overflow                  0                0
=====================================  ===============  ===============

The four endpoints still failing after global route are walk registers of
levels 0, 1 and 6 (worst ``g_level[1].u_level.node_exit_sum[37]``, -7.2 ps).
They are left to the ECO stage on the routed database.

Detailed route, ECO and finish
------------------------------

Detailed routing of the second pass (commit 9f92ee0) took 52.7 minutes on
8 threads and ended clean in its fifth pass::

  0th pass  8,466 violations      1st  1,171      2nd  915      3rd  20      4th  0

With the layer adjustments the first pass left 8,466 violations, against
9,668, and the whole route took 53 minutes where the first pass had not
finished after 95. Extracted, the routed tile met setup by 13.9 ps at SS and
missed hold by 5.5 ps at FF on 93 endpoints.

The first ECO inserted 43 hold buffers and routed the 301 touched nets again.
The router then treated every net as new and its first pass ended with over
700,000 violations, so that run was stopped. The ECO stage (commit 40988b5)
now only moves data-path cells of failing hold paths to RVT, which keeps the
footprint and the wires. It found one such cell; the other cells on those
paths were RVT already, and hold stayed at -2.4 ps. The finish stage then put
back in LVT a lockup latch that repair had resized to ``DLLx2_ASAP7_75t_R``,
which moved the worst hold path, and the final extraction reads::

  worst slack max 13.92      (SS)
  worst slack min  5.36      (FF)
  Design area 14650 um^2 56% utilization.

=====================================  ================
final tile                             commit 40988b5
=====================================  ================
setup, SS                              +13.9 ps
hold, FF                               +5.4 ps
router violations                      0
cells, SLVT share                      24,011, 4.9%
core_clk insertion, both corners       154 to 400 ps
ring_clk insertion, both corners       92 to 199 ps
detailed route, 8 threads              52.7 min
=====================================  ================

.. image:: lpm_tile_routed.png
   :width: 260

Third pass
----------

The tile's sign-off run of commit d7b5d36 missed hold in scan shift by
152.7 ps at the SRAMs' write-data pins from the ring side, where the flow's
own shift-mode repair had seen nothing. The flow held ``scan_enable`` at 1 on
its port for that repair, and so held the SE pin of every clock gate at 1,
through which OpenSTA passes no rising edge: the registers behind the gates,
the ring-side write-data registers among them, had no clock in the flow's
shift analysis. A probe on this pass's global-route database, with
``scan_enable`` held only at the scan flops' SE pins, found the same paths
at -169.7 ps, where the old case analysis found no path to them.

Commit 91bd202 makes three changes:

* the shift-mode repair holds ``scan_enable`` at the scan flops' SE pins and
  ``test_mode`` at its port (``set_shift_case_analysis``), at the tree stage
  and again on global-route parasitics;
* the tree stage delays ``ring_clk``'s tree at its root until its registers'
  mean arrival meets ``core_clk``'s at SS: 200.5 ps against 370.6 ps before,
  -0.6 ps after, with ten ``BUFx2`` in a chain. In function the clocks are
  asynchronous and the ring ports have 4 ns budgets;
* ``repair_design`` aims 5% inside the slew limits.

The whole tile, synthesis to views, took 45 minutes on 12 threads (commit
91bd202), detailed routing 27 minutes, clean after its fifth pass.

=====================================  ===============  ===============
figure                                 commit 40988b5   commit 91bd202
=====================================  ===============  ===============
shift hold before repair, tree stage   not timed        -20.7 ps
shift hold after repair, global route  not timed        +10.0 ps
hold buffers, tree and global route    not recorded     1,724 and 648
setup after global route, SS           -7.2 ps          -5.5 ps
setup, final, SS                       +13.9 ps         +21.1 ps
hold, final, FF                        +5.4 ps          +3.9 ps
cells, SLVT share                      24,011, 4.9%     24,546, 4.8%
design area                            14,650 um2, 56%  14,689 um2, 56%
=====================================  ===============  ===============

First pass, not reached
-----------------------

Detailed routing of the first pass ran for over 95 minutes on 8 threads; the
router's violations fell from 9,668 after the first pass to 8 in the sixth,
and it had not finished when this record was written. So DRC, antennas, the
GDS, the tile views and the tile's sign-off run are not available from this
run, and the top still works from stand-in views.
