Tile sign-off run
=================

Fifth pass: scan order, hold margin, routed ECO
-----------------------------------------------

The fourth pass left four data slews up to 333.8 ps at SS against the
Liberty's 320 ps and 2.7 ps of hold at FF. We read the four pins. One was the
scan input of ``g_level[3]`` ``out_meta[13]``, and the routed tile of run 26
had 67 scan-input nets over 50 um, up to 157 um, so most of the length came
from the stitch order. The stitcher kept each clock gate's flops together but
always started a group's snake in its lower left corner, so the step between
two groups could cross the tile. It now starts each group with the one of its
four snakes (strips left to right or right to left, first strip up or down)
that begins nearest the last flop stitched, and takes the groups in that
order. The other three pins sat on ``u_cg_node_word`` enables in
``g_level[9]``, a weak NOR2 driving a long net, up to 4.4 ps over.

Three changes went in:

- the stitch order above, which also reports the longest step between
  neighbours (119.9 um, 19 steps over 50 um in this build);
- hold repaired 20 ps inside the limit instead of 10 ps, since flat timing
  reads a block's hold a few ps worse than its own run;
- the ECO stage works on the route's parasitics: the driver of any net whose
  slew passes 300 ps moves to a faster threshold voltage of the same
  footprint, and logic cells on paths with less than 12 ps of setup go to
  SLVT, each only while hold keeps 10 ps.

The larger hold margin cost setup. Before the ECO the routed tile had +1.9 ps
(``g_level[1]`` ``bank_rdata[2]`` into ``node_exit_sum[37]``, launched
behind ``u_cg_node_word`` and captured behind ``u_cg_walk_node``). The ECO
found no slew over 300 ps and moved 38 cells to SLVT::

  eco: 0 input pins over 300 ps, 0 drivers to a faster threshold voltage
  eco: setup round 0, 38 cells to SLVT, setup 1.9 -> 14.2 ps, hold 10.6 ps

``make tile THREADS=14 ROUTE_THREADS=14`` and ``signoff run
signoff/lpm_tile.toml -j 6 --record`` (run 27) ended::

  SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The chain 7 tail moved with the new order, from a write-data flop to the
ring output's first-flit flag, and its crossing entry follows it.

========================  ==========  ==========
figure                    run 25      run 27
========================  ==========  ==========
setup at SS               +21.0 ps    +14.2 ps
hold at FF                +2.7 ps     +10.6 ps
data slews over 320 ps    4           0
clock slew at TT          43.7 ps     passes
IR drop, VSS              0.298%      passes
power                     46.9 mW     47.1 mW
verdict                   FAIL        PASS
========================  ==========  ==========

The tile's setup repair after the shift-mode hold repair (``flow/cts.tcl``)
runs with the scan flops' SE pins still held at 1, since ``read_sdc`` adds to
the case values that ``set_shift_case_analysis`` set. The D pins stay timed
there, because the Liberty's unconditioned setup arcs remain, so the effect is
limited to the conditioned arcs, but the stage's reports after that point are
not of the pure functional mode.

Fourth pass: M5 straps, clock leaves, shift case analysis
---------------------------------------------------------

The tile's flow changed in three places:

- M5 straps at 4.32 um instead of 5.4 um;
- a buffer of its own (BUFx4, LVT) for each group of register clock pins more
  than 40 um from their leaf driver (``flow/clock_leaves.tcl``, 76 pins on 17
  nets, 17 buffers);
- ``set_shift_case_analysis`` holds all 5,300 scan flops' SE pins.

Both runs below are a full ``make tile`` from RTL and ``signoff run
signoff/lpm_tile.toml`` in a separate checkout of commit a22e26a with these
changes.

First run, at the old 5% slew margin (``THREADS=4 ROUTE_THREADS=4``,
``-j 4``). Both of the earlier open items close::

  pass drop/VSS: 0.29757 % (at most 0.5), 2.08 mV at clkbuf_3_5_0_core_clk_regs
  pass drop/VDD: 0.26429 % (at most 0.5), 1.85 mV
  pass slew/func/TT: 43.749 ps (at most 60); 0 of 5301 pins over
  fail slew/func/SS: 4 pins over; worst g_level[3].u_level.out_meta[13]_DFFHQNx1_ASAP7_75t_L_D/SI
       0.3338 ns (at most 0.32)

Setup was +21.0 ps at SS, and hold +2.7 ps at FF in both modes (+19.7 ps at SS
in shift). The run ended SIGNOFF FAIL: 24 checks passed, electrical failed
on the four slews, and ir and clocks failed only because their pending rows
had nothing left to cover. Those rows are gone now, and the four slews have a
row of their own. This is the flow as committed.

Second run, at a 15% slew margin (``THREADS=8 ROUTE_THREADS=12``, ``-j 11``):
IR (0.274% on VSS) and clock slew (57.1 ps at TT) passed again, but electrical left seven pins over, up to
397.2 ps at SS on a hold buffer's load in the queue. Setup failed at -40.8 ps
at SS, on 10 endpoints from core_rst_n. The run ended SIGNOFF FAIL: slack,
electrical, record. The margin went back to 5%. The cause of the setup miss
has not been read yet, nor has the share that the different thread count had
in it.

The top has not been rebuilt on this tile, so the cluster's figures stand on
the third pass below.

Third pass (commit 91bd202)
---------------------------

``signoff run signoff/lpm_tile.toml -j 4 --record`` on the routed tile of
commit 91bd202 (the third back-end pass, runs/tile-backend.rst) took 24
minutes and ended::

  SIGNOFF OPEN lpm_tile (not signed off): 25 passed; open: ir, clocks;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both open items stand in ``signoff/pending`` with their figures::

  fail drop/VSS: 0.50743 % (at most 0.5), 3.55 mV at clkbuf_3_5_0_core_clk_regs (29.97, 132.84)
  fail slew/func/TT: 68.339 ps (at most 60), g_level[3].u_level.out_meta[29]_DFFHQNx1_ASAP7_75t_L_D/CLK; 19 of 5301 pins over
  fail slew/shift/TT: the same 19 pins

Slack now passes in both modes at every corner: setup +21.1 ps at SS and
hold +3.9 ps at FF. The shift-mode hold at the SRAMs' write-data pins
(-152.7 ps in the first run below) and the two data slews over 320 ps are
gone, and their pending rows were taken out. The clock-slew miss moved from
11 pins at 67.7 ps to 19 pins at 68.3 ps, all behind level 3's output clock
gate. The run's figures went to ``runs/signoff.csv`` (power 46.9 mW for the
sustained workload, 23,684 timed endpoints).

First run
---------

The first complete ``signoff run signoff/lpm_tile.toml --record`` ran on the
routed tile of commit d7b5d36 (4 cores, 51 minutes). It ended::

  SIGNOFF FAIL lpm_tile (not signed off): 23 passed; failed: ir, slack, clocks,
  electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every failure now stands in ``signoff/pending`` with its figure; the pending
list was written after the run, so the run itself still reads FAIL. The run's
figures went to ``runs/signoff.csv``.

===========  ==================================================================
check        result
===========  ==================================================================
function     lock, design, bench (12 runs), coverage (97.8% of lines, 91.7% of
             branches), mutants (86.7% of 30, 95% of 20 in control) and
             gate simulation on both netlists from four starts pass
logic        size (19,084 cells against 56,000), equivalence, RTL match,
             structure and crossings (2,420, every one under a listed scheme)
             pass
layout       placement, macros, grid, routing, DRC (0 violations) and LVS pass;
             IR fails on VSS by 0.005 points
timing       corners, parasitics, sdc, constrained and exceptions pass; slack,
             clocks and electrical fail as below
===========  ==================================================================

The misses::

  fail drop/VSS: 0.50543 % (at most 0.5), 3.54 mV at clkbuf_3_5_0_core_clk_regs (29.97, 132.84)
  fail hold/shift/SS: -0.15274 ns (at least 0), access_wdata[93]_..._QN/QN to u_bucket.u_bank1.u_ram/wd_in[93]; 467 of 11759 endpoints miss
  fail slew/func/TT: 67.706 ps (at most 60), g_level[3].u_level.out_meta[2]_DFFHQNx1_ASAP7_75t_L_D/CLK; 11 of 5301 pins over
  fail slew/func/SS: 2 pins over; worst g_level[4].u_level.read_meta[0]_INVx1_ASAP7_75t_R_Y/A 0.3229 ns (at most 0.32)

Functional timing closes at every corner: setup +13.9 ps at SS and hold
+5.5 ps at FF, +25.1 ps at SS. The hold miss is in scan shift only, where both
clocks run from one tester clock and the ring-side write data reaches the SRAM
data pins about 150 ps before the SRAM clock. The tree stage repairs shift hold
with the enables held, but it left these SRAM pins. Hold buffers on the routed
tile would need the router's ECO, which started over on every net here (see
the back-end record), so the next pass must repair them before routing.

The power of the sustained workload, with the table loads at the real 10 ns
ring period, is 47.0 mW for one tile. IR drop on VDD passes; VSS reads 0.505%
against the tile's 0.5% share, so the grid straps need a little more metal.

An earlier run, on the database whose patches extraction had dropped, failed
routing (about 20,000 markers) and LVS (five wires missing from the GDS) as
well, which commit d7b5d36 mended. It also showed the bench's first gate-level
failure, a result taken in the first edges of reset from a random start, which
commit cd476ff mended in the bench.
