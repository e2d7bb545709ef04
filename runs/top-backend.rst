Top clock tree, global route and detailed route
================================================

The top's back end places the cluster with the routed tile's views, builds the
clock trees, and routes. Two passes are recorded here. The first (commit
d7b5d36) was detailed-routed to the end but kept no database. The second
(commit 086894d) rebuilt the clock trees with delay balancing; its detailed
route ended with one violation at the monitor keep-out ring.

Placement
---------

Placing without ``-skip_io`` keeps the request and result logic beside its
pins at the south edge. With the pins seen by the placer it reads::

  tns max -26.51
  wns max -9.15
  worst slack min 40.87

The remaining misses are the shard map's read from the request data through
its 256-way mux into the hot-tile registers, which is logic depth, not wire.

Clock tree
----------

The tree builder gives the 313 clock gates a tree of their own and builds a
small tree below each gate, but it does not balance the gated branches
against the free registers. In the first pass the gated registers came about
90 ps after the free ones on average, and core_clk spread from 603 to 818 ps
at SS. Setup repair against that skew made no headway in 20 minutes.

The second pass balances the trees in ``flow/top/clock_balance.tcl``. It walks
each tree from its port and puts a chain of ``BUFx2`` delay buffers at the
highest net where every register below can take the delay. A chain drives
only pins within 10 um, because one shared across a spread branch added far
more than its buffers' delay. The first round plans with 30 ps a buffer,
later rounds with the delay that the chains before them gave (26 to 28 ps),
and the target stays the first round's latest register::

  clock balance core_clk round 0: 5574 registers from 602.9 to 817.7 ps, 138 delay buffers of 30.0 ps added
  clock balance core_clk round 1: 5574 registers from 714.2 to 813.3 ps, 155 delay buffers of 26.1 ps added
  clock balance core_clk round 2: 5574 registers from 772.9 to 831.2 ps, 119 delay buffers of 27.0 ps added
  clock balance core_clk round 3: 5574 registers from 789.6 to 831.9 ps, 23 delay buffers of 27.9 ps added
  clock balance core_clk: 5574 registers from 794.8 to 830.4 ps

The first pass also showed why its setup was so far off. Its worst path ran
from a ring_clk register to a shard map clock gate through about 30 hold
buffers. In scan shift both clocks are timed together, and the top's ring
registers were clocked about 550 ps before the core's, so shift-mode hold
repair padded the crossings, which in function have one core period
(``set_max_delay 1000``). The ring's tree is now delayed at its root, behind
the tile feeds, until its mean meets the core's, and then balanced on its
own. The ring's registers end about 90 ps after the core's at SS, since the
balancing that follows the alignment raises them to its latest register::

  clock align ring_clk round 0: +559.0 ps from core_clk, 31 delay buffers
  clock tree core_clk: 5574 registers from 794.8 to 830.4 ps
  clock tree ring_clk: 273 registers from 898.1 to 913.7 ps

The tile feeds of both clocks are then delayed until each tile's registers
(pin arrival plus the view's own insertion) meet the latest tile, or the
top's mean where every tile is earlier. At the end of the stage the tiles lie
within +33.0 ps of the top's mean on core_clk and +43.3 ps on ring_clk.

Port repair had put SLVT buffers on the clock nets near the ports. They are
swapped back to LVT after the tree, and again at finish.

Note that ``report_clock_skew`` with both corners loaded pairs the fast
corner's earliest arrival with the slow corner's latest (420 and 783 ps at
one latch), so the spreads here are measured one corner at a time.

=====================================  ==================  ==================
top after the tree                     commit d7b5d36      commit 086894d
=====================================  ==================  ==================
setup before repair, SS                -236 ps             -165.9 ps
setup after hold repair, SS            -493 ps             -162.0 ps
hold after repair, FF                  +6.4 ps             +8.2 ps
core_clk registers, SS                 603 to 818 ps       795 to 830 ps
port register spread, SS / FF          123.4 / 74.5 ps     33.3 / 35.7 ps
delay buffers in the trees             none                about 500
=====================================  ==================  ==================

Global route
------------

=====================================  ==================  ==================
top at global route                    commit d7b5d36      commit 086894d
=====================================  ==================  ==================
overflow                               0                   0
setup, SS                              -516.9 ps           -185.3 ps
total negative slack                   -114,763 ps         -43,066 ps
hold, FF                               -41.4 ps            -40.6 ps
port register spread, SS / FF          not recorded        47.0 / 35.2 ps
cells, SLVT share                      34,910, 2.0%        35,452, 1.9%
design area                            222,225 um2, 64%    222,265 um2, 64%
=====================================  ==================  ==================

In the second pass the worst setup paths end at the result crossbar's tail
clock gates and in the port logic that picks the tile (``take_tile``), about
160 to 185 ps short. These are logic and wire from the south edge, with no
setup repair yet in the flow. The worst hold paths run from the tiles into
the top's result registers at FF (-40.6 ps on ``tile_res_tag[29]``), since
the tiles are balanced at SS and reach the top 16 to 44 ps early at FF.

Detailed route
--------------

The first pass was detailed-routed on 10 threads in 3 hours 31 minutes
(commit d7b5d36). The router's passes went::

  pass 0: 17,183 violations, 49 minutes
  pass 1:  3,312 violations, 57 minutes
  pass 2:  2,990 violations
  later:       3 violations, through pass 57

Pass 2's markers lay almost all in the spine between x = 180 and 220 um and
y = 50 and 250 um, where the request ports' logic is packed (1,501
end-of-line keep-out and 631 spacing markers, mostly on M2 and M3). The
three that stayed were M6 shorts against the monitor keep-out's east edge at
x = 220 um, where nets dropped from M7 to M6 right at the edge. The stage's
router-violation check then failed as it should, but it stopped before
writing a database, so the route was lost.

The route stage now rings the keep-out by 0.5 um on M2 to M6, inside the
rows' own 1 um clearance, and writes ``route_violations.odb`` whenever the
router leaves violations, for an ECO. The second pass was started on 12
threads from its global route (commit 086894d). It repeated the passes of an
earlier, interrupted start exactly (42,395, 3,599 and 3,164), as a route on a
fixed thread count should::

  pass  0: 42,395 violations, 43 minutes
  pass  1:  3,599 violations, 68 minutes
  pass  2:  3,164 violations, 45 minutes
  pass  3:    281 violations, 32 minutes
  pass  9:     99 violations
  pass 10:     66 violations, 19 minutes (guide tiles, 41 GB at its peak)
  pass 14:     13 violations
  pass 23:      3 violations, 4 hours 25 minutes from the start
  pass 47:      2 violations
  pass 49:      1 violation, through the last pass (54), 4 hours 49 minutes in all

From pass 3 on, the markers left the port logic and gathered at the keep-out
ring's edges (x = 179.5 and 220.5 um, y = 266 to 320 um), where every net
that crosses the monitor on M7 drops to the lower layers: shorts and spacing
against the ring on M2 to M6, and shorts with the VDD straps on M5 beside it.
The three that stayed after pass 23 were two spacing markers and a short
against the ring on M6 at x = 220.5 um, on two nets; the one left at the end
is a spacing marker there on one of them (``net19700``, M6, at 220.50,
296.90 um). The stage failed its router-violation check, as it should, and
kept ``route_violations.odb``. The global route does not know the ring,
which is added only in the route stage, so those nets' guides run into it.

``flow/top/route_fix.tcl`` (``make route-fix-top``) then took the marker's
net up: on ``route_violations.odb`` it destroyed that net's wires, routed it
again globally, now with the ring in the database, and started a detailed
route. That route did not stay local. Its first pass walks the whole die
again (526 violations at 30%, 10 minutes in, 30 GB), so the fix costs
about as much as the full route's later passes, not minutes. It was still
running when this was written. Making the ring an obstruction ahead of
global routing, so that no guide runs into it, is the next change to try.

Timing ECO by threshold-voltage swaps
-------------------------------------

The top had no setup repair: ``repair_timing`` against the balanced trees
made no headway, and a routed ECO that adds cells costs another detailed
route of hours. The kit's LVT, RVT and SLVT twins share footprint and pins,
so ``flow/top/eco.tcl`` (with ``flow/top/vt_swap.tcl``) mends timing on the
routed database by swaps alone, on parasitics extracted by
``flow/extract.tcl``:

- setup: cells on the failing setup paths go to SLVT, in rounds, where hold
  through them keeps 15 ps; the SLVT share may reach 25%;
- hold: cells on the failing hold paths go to RVT where setup keeps 15 ps;
- a round that makes the other check's worst slack worse, or its total
  negative slack worse by more than 10 ps, is taken back and ends the repair.

A path's pins run back through the clock tree to its port, so only pins that
carry no clock are taken; a first trial that took every pin swapped clock
buffers and made hold worse. The trial on the global-route database of
commit 086894d, with global-route parasitics and eight setup rounds, gave
the figures below. It ran the setup and hold repairs as two procedures; they
are one procedure in commit ba949a1, whose own two-round trial gave the same
first two rounds::

  vt_swap: max round 0, 2205 cells to SL (63 kept for min): max -191.8 -> -84.2 ps
  vt_swap: max round 1, 299 cells to SL (2 kept for min): max -84.2 -> -63.8 ps
  after eight setup rounds and the hold rounds:
  tns max -195.70, tns min -4898.91, worst slack max -57.88, worst slack min -40.74
  SLVT 3,574 of 35,452 cells (10.1%)

The setup that stays is on the distributed core reset into the far tile
(``core_rst_sync`` to ``u_tile7/core_rst_n``) and on a request input into a
port's clock gate. Hold at -40.7 ps stays too: the paths from the tiles
into the top's result registers hold no cell that a swap could slow.

Constants at the tiles' outputs
-------------------------------

``signoff run --early`` on the global-route database (with the tile's
views) failed 'constrained' in both modes: the eight top registers of
``tile_res_status`` bit 1 had no timed path, since that bit is tied low
inside each tile and the tile's timing view has no arc to the pin.
``constraints/lpm_cluster.tile_ties.sdc`` states the constant by case
analysis; both modes read it after their own SDC in sign-off, and the ECO
and finish stages read it after the functional one. The early run then
passed (19 of 19 items of 'constrained').

Third pass
----------

The top was rebuilt (commit 91bd202) on the tile views of the tile's third
pass, whose ``ring_clk`` tree is now delayed to ``core_clk``'s mean (tile
insertion at SS: 266.1 ps for ``core_clk``, 343.3 ps for ``ring_clk``).
Three changes reach the top:

* the half-micron ring around the monitor keep-out on M2 to M6 is made before
  global routing, so that no guide runs into it (the second route's last
  markers sat on it);
* after global routing, each register input that misses hold by less than
  10 ps gets a delay buffer of its own where its setup slack keeps 40 ps
  (``flow/top/hold_pad.tcl``), in up to four rounds;
* the shift-mode hold repair of the tree stage holds ``scan_enable`` at the
  scan flops only, so that registers behind clock gates stay timed.

Stage times on 11 threads: floorplan to placement 10 minutes, clock trees
25, global route with the hold padding 3. The figures::

  placement      setup  -4.2 ps                 hold +40.6 ps
  clock trees    setup -285.1 ps, TNS -24,271   hold  +8.2 ps   (placement parasitics)
  global route   setup -252.7 ps, TNS -56,917   hold -55.3 ps before padding, -39.5 ps after
  hold padding   2,191 buffers in four rounds; 186 inputs left without setup room
  cells          37,694, SLVT 1.6%, 222,424 um2, 64%
  tile offsets   core_clk at SS within -43.5 and +14.5 ps of the top's mean,
                 at FF within -65.1 and +39.3 ps
  port registers 552, spread 33.7 ps at SS and 55.7 ps at FF

The four worst setup endpoints were ``scan_out`` pins in the functional mode
(-252.7, -246.0, -111.6 and -99.0 ps), each fed by a tile's chain 7, which
ends on a ``ring_clk`` flop whose clock-to-output in the tile view grew with
the tile's ring tree. Nothing samples ``scan_out`` in that mode, so commit
0a94c2d declares those paths false in ``constraints/lpm_cluster.func_scan.sdc``,
which sign-off, the ECO, finish and flat timing read; the stages up to the
route of this pass ran without it.

The core_clk misses (-196.6 ps and down) are the result crossbar's clock
gates and the ports' tile choice. On the worst, the launching register
``tile_res_port[4]`` is clocked at 1,052.9 ps at SS on global-route
parasitics, about 120 ps after the top's mean, the capturing clock gate at
781.3 ps, since a gate sits above its registers, and three ``BUFx5`` carry
the data 210 ps along the spine. The hold misses left after padding are the
result crossbar's head registers (``u_res_xbar.gen_port[1].head[*]``,
-39.5 ps at FF), whose setup is as short as their hold, so padding skipped
them. Both come from clock arrivals that moved between the tree's placement
estimate and the global route; rebalancing on global-route parasitics is the
next change to try. ``repair_timing -setup`` tried on this pass's tree
database (placement parasitics, 3 threads) had not finished its first pass
after 15 minutes, as before.

The tree is built against clock wires estimated on M5 (``set_wire_rc -clock
-layer M5``), while global routing may take clock nets down to M2. A trial
global route of this pass's tree database with clock nets kept to M5 to M7
(the keep-out ring and ``func_scan.sdc`` in both runs, 3 threads) held the
balance that the tree stage made:

========================================  ===============  ===============
global route, clock layers                M2 to M7         M5 to M7
========================================  ===============  ===============
setup, SS                                 -183.0 ps        -157.1 ps
total negative slack, SS                  -52,451 ps       -32,936 ps
hold, FF, before padding                  -55.3 ps         -59.4 ps
top registers' mean, core_clk, SS         931.4 ps         876.4 ps
tile offsets, core_clk, SS                -45.0 to +18.7   -16.4 to +17.0
tile offsets, core_clk, FF                -68.0 to +41.8   -23.2 to +10.1
port register spread, SS and FF           44.7, 62.6 ps    70.3, 69.7 ps
========================================  ===============  ===============

The tree stage measured the top's registers at 858 ps, so M5 to M7 matches
its estimate. Clock layers of M5 to M7 are the next change to the top's
settings; the running route keeps M2 to M7, and the port registers' spread
still needs a branch of their own.

The detailed route of this pass (12 threads) took 1 hour 53 minutes, against
4 hours 49 minutes for the second::

  pass 0: 16,501 violations, 23 minutes
  pass 1:  3,303 violations, 35 minutes
  pass 2:  2,844 violations, 23 minutes
  pass 3:    124 violations, 14 minutes
  pass 4:     22 violations
  pass 7:      5 violations, through the last pass (64)

The five left were two spacing markers and three shorts on M6, on four nets,
all against the keep-out ring's east edge at x = 220.5 um, where M6 wires end
on the ring. The ring only guides the router and has no shape in the layout,
so ``make route-fix-top`` now takes it out of the database and runs the
router's DRC over the keep-out and 20 um around it. With the ring in place
that check finds the five markers; without it, none, and the stage wrote
``route.odb`` with no rerouting.

Swap ECO, fill and GDS
----------------------

On the extracted route of the third pass the swap ECO took setup from
-182.2 ps (total -33,890 ps) to -104.7 ps (total -252 ps) in its first round,
with 2,391 cells to SLVT. Its later rounds swapped 680 more without moving
the worst path, and hold stayed at -38.3 ps at FF (total -6,051 ps), since
the failing hold paths have no setup to give. The finish stage's extraction
reads::

  worst slack max -118.88      (SS)
  worst slack min  -38.28      (FF)
  cells 37,694: LVT 40.1%, RVT 50.1%, SLVT 9.8%; 222,424 um2, 64%
  port registers: 552, spread 91.0 ps at SS
  tile offsets, core_clk at SS: -23.6 to +37.8 ps

The first GDS put the four west tiles, which are mirrored (FN), beside the
die: KLayout's DEF reader placed them about their placement point without
the tile's width, and sign-off's LVS found the eight tiles out of place.
``flow/top/gds.py`` now moves each tile so that its outline starts where
the DEF places it (130.464 um for each west tile).

.. image:: lpm_cluster_routed.png
   :width: 300

Own checks on the routed top
----------------------------

``make flat-timing-top`` (both netlists, each tile's SPEF by ``-path``):

=====  ======  ==============  ==============
mode   corner  setup           hold
=====  ======  ==============  ==============
func   SS      -137.2 ps       -38.3 ps
func   FF      +104.1 ps       -19.0 ps
shift  SS      +5,236.1 ps     -111.5 ps
shift  FF      +5,583.2 ps     -90.5 ps
=====  ======  ==============  ==============

Every driven net is annotated; the 3,953 dummy loads of the clock trees
(``clkload*``) drive nothing. The functional misses are the top's own, as in
the finish stage. In scan shift the worst hold paths end at the first stages
of the top's reset synchronizers (``core_rst_n`` -111.5 ps, ``ring_rst_n``
-90.3 ps at SS), and then at the tiles' queue registers. The first run of
the script read the SDC with ideal clocks and gave -869.4 ps, which commit
84bf958 mended.

``make scan-shift-top`` shifted all 68 chains of the routed cluster (lengths
662 to 1,462, 34 inverting) and ``make scan-shift-tile`` the tile's 8 chains
(662 and 663), both clean.

Wire ECO on the routed top
--------------------------

The cluster's first complete sign-off run (runs/top-signoff.rst) traced
every timing and clock miss to clock arrivals that the route had moved.
``make eco-wires-top`` (``flow/top/eco_wires.tcl``) mends them on the routed
database of the third pass, timed on the route's extracted parasitics at SS
and FF, before the swap ECO:

1. Clock sinks whose slew exceeds 50 ps at SS get a ``BUFx4`` of their own
   near them (sign-off holds clock pins to 60 ps at TT, and on the long leaf
   wires that break it the wire's RC sets the slew at every corner).
2. ``core_clk``'s registers that are clocked 15 ps or more before the top's
   mean get ``BUFx2`` delay chains as high in the tree as the registers
   below allow (``flow/top/clock_balance.tcl``, planned at 20 ps a buffer).
   Registers after the mean stay, since the port budgets count from it.
3. A tile whose registers are 15 ps or more early gets a delay buffer at
   the head of its feed.
4. ``repair_design`` with a 10% slew and capacitance margin.
5. Register inputs under 10 ps of hold get a ``BUFx2`` pad each while their
   setup keeps 40 ps, in four rounds; then the same in the shift mode's
   terms (``scan_enable`` held at the scan flops, the resets entering at
   the mean with no delay outside), in up to twelve rounds.
6. Only new and changed cells move in legalisation; every other cell is
   locked. The wires of each net whose pins changed or moved are destroyed,
   and the nets are routed again, globally and in detail, with the
   keep-out ring in place for the routers only.

``repair_timing`` was tried in this stage first. On the routed top its setup
repair made no progress line in 10 minutes, with buffering and with sizing
alone, as at the tree and global-route stages, so setup is left to the swap
ECO, which now extracts the ECO's database in its own session. The
parasitic estimate from global routes could not be mixed with the
extracted parasitics either (``repair_design`` stopped with EST-0104), so
the repairs time the nets that they change without wire.

The stage on 12 threads, before its detailed route::

  eco_wires: clock pins up to 113.0 ps of slew at SS; 201 pins over 50.0 ps on 20 nets get 37 buffers
  eco_wires: core_clk 5574 registers from 777.9 to 900.3 ps at SS, mean 835.6 ps; 44 delay buffers
  eco_wires: u_tile6 core_clk -17.4 ps from the top's mean at SS, 1 delay buffers
  eco_wires: u_tile7 core_clk -27.2 ps from the top's mean at SS, 1 delay buffers
  [INFO RSZ-0038] Inserted 87 buffers in 82 nets.
  eco_wires: 953 hold pads in function, 98 in shift
  eco_wires: 1221 new nets, wires of 399 changed nets destroyed

Its detailed route needs about 37 GB, as much as the full route, and ran
out of memory twice beside other jobs. The first attempt with the machine to
itself stopped seven minutes in with DRT-1231 on
``gen_port[2].u_port.in_data[82]``'s entry register D pin, a net that the
edits had not touched and whose neighbours had not moved. The stage now
keeps the router's log for each attempt, destroys the named pin's net's
wires, and starts the router again; the second attempt got past that point.

New cells were then placed with a site of padding on either side, on the
theory that a new cell abutting a row run of cells changes the access
points that the router picks for the whole run. It did not help: that
route stopped at once on the same D pin, and its second attempt, after
the net's wires went, ran passes 0 and 1 (1,625 violations after pass 1)
and stopped in pass 2 on the scan input of ``res1_tag`` bit 7, the same
pin as the attempt before. Each restart reruns the whole route, about 45
minutes to pass 2 on 14 threads. Both pins belong to nets that the edits
did not touch, so the cause lies in how the router takes up the existing
wires of a routed database, not in the new cells; the padding stays, since
it costs nothing at this utilization. A third attempt, with both nets'
wires gone, was routing when this was written, so the wire ECO has no
timing result yet and the layout of commit 91bd202 stays the cluster's
signed-off candidate.
