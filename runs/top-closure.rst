Top closure pass on the signed-off tile
=======================================

This pass rebuilds the cluster on the tile of run 27 (commit d327deb, SIGNOFF
PASS) and takes the cluster's open items class by class. The earlier figures
are those of the cluster's sign-off run on the layout of commit 91bd202
(runs/top-signoff.rst) and of the make-signoff run of commit 754f614 (run 24).

Setup into the pin register's clock gate
----------------------------------------

``req<p>_valid`` went through one AND into the enable of the clock gate of the
99-bit pin register. The gate sat high in the tree, clocked 160 ps ahead of the
mean arrival from which the 500 ps input budget counts, and its enable setup at
a 119 ps clock slew was 91 ps, so the path failed by 121.7 ps at SS. Of the two
cures, placing and cloning the gate at its registers would still leave a gate
clocked one branch ahead of its registers, with the enable setup of an ICG on
an input path. We chose the RTL change: the pin register samples every cycle
and only the six window entries keep their gates (README, RTL freeze). The
enable path is gone, and ``req<p>_valid`` now ends at ``in_valid``, an ordinary
flop. The bench, coverage and mutants pass on the change (16 of 16 bench items,
98.2% of lines, 94.3% of branches, 100% and 90% of mutants). The slack of the
four ``req<p>_valid`` paths is given below for the global route and, when it
exists, the routed layout.

Clock structure
---------------

Three causes were read from the routed layout of commit 91bd202 and from a
trial of the old flow on the new clock layers (placement density 0.70, tile
views of commit 91bd202):

- The balance chains end in a BUFx2 that drives all the registers of its group.
  On 16 port registers that gave 76.9 ps of clock slew at SS on placement
  estimates, and the routed layout's 108.8 ps at TT came from the same leaves.
- The tree is balanced on placement estimates, which miss the vias down to the
  register pins. On the global route the top's registers came 47 ps later than
  at the tree and the port registers spread 63.1 ps against 22.6 ps.
- A balance chain could be put ahead of a port repair buffer that feeds the
  tiles as well as the tree. It then delayed the tiles with the registers: on
  the new tile the tiles ended 84 to 98 ps after the top's mean, and the tile
  rounds, which can only add delay, could not bring them back.

The fixes, all in ``flow/top/``:

- clock nets on M5 to M7, whose resistance the tree's estimate assumes;
- a buffer of its own for register clock pins more than 40 um from their leaf
  driver (as in the tile), and a BUFx4 as the last buffer of every balance
  chain;
- no chain ahead of a cell whose output feeds a tile, and the latest tile's
  arrival in the balance target, so that the top's registers wait for a tile
  that cannot be made earlier;
- a second balance of the registers and the tile feeds on global-route
  parasitics, three rounds, each routing its own buffers;
- a flow clock slew target of 45 ps at SS on estimated parasitics, reported at
  the tree and at the global route.

The port registers share the free tree with the rest of the top's registers.
After the RTL change they are ungated, so no clock gate stands between them
and the tree, and both balances bring them within the spread below.

Hold in both modes
------------------

The shift-mode miss from ``core_rst_n`` into the first stage of the reset
synchronizer was never repaired by the flow. Its shift repair held the scan
enables and removed the crossings' hold exceptions, but kept the functional
``set_false_path -hold`` from the reset pins, which have no input delay in that
mode. The flow now reads the sign-off shift constraints for its shift repair at
the tree and pads in that mode at the global route (``pad_shift_hold``). The
shift constraints' port delays are keyed to a reference pin and cannot be
taken back by ``unset_input_delay``, so the shift work comes last in each
stage. At the tree the functional reports after the shift repair therefore
carry a 4 ns input delay on the reset pins; the global route writes its
functional reports before the shift padding. No chain ends on a
synchronizer's first stage (the stitcher moves such a flop away from a chain's
end).

Placement density
-----------------

The detailed router of run 24 spent about 80 of its 110 minutes, and most of
its memory growth, in a 40 x 200 um patch at the south end of the spine that
held 67% of the spine's cell area and 70% of its signal pins, at a placement
density of 0.70. A placement at 0.55 read worst setup -4.0 ps and total -8.4 ps
against -4.3 ps and -34.8 ps at 0.70 (both on the tile views of commit 91bd202),
so the lower density costs no timing at placement and is taken.

Global route of this pass
-------------------------

``make grt-top THREADS=14`` on commit 9c3477e (run 29) routed without overflow
and gave, on global-route parasitics:

- port registers (552) spread 33.2 ps at SS and 40.3 ps at FF, mean 932.9 ps;
- the tiles' registers within -15.2 to +0.8 ps of the top's mean at SS on
  core_clk, and within 17.7 ps at FF;
- 68 clock pins over the flow's 45 ps target at SS, the worst 52.0 ps;
- hold +4.8 ps at FF in the functional mode, and shift hold met after 9
  pads (``shift_hold_pad``), with 340 functional pads;
- 26 data pins over the 320 ps slew limit, up to 380.7 ps in the request
  crossbar (``u_req_xbar`` ``routed[17]``), after the padding and balancing
  that followed ``repair_design``;
- setup -173.4 ps at SS, total -27,072 ps, 560 endpoints.

The worst path from each ``req<p>_valid`` now ends at the port's ready
register, through the window count, since the gate's enable path is gone:

==========  =============================  ==========
port        endpoint                       slack, SS
==========  =============================  ==========
0           a ``req0_valid`` state flop    -14.5 ps
1           ``req1_ready``                 -98.8 ps
2           ``req2_ready``                 +18.0 ps
3           ``req3_ready``                 -122.0 ps
==========  =============================  ==========

The setup misses are new. The worst three are the reset distribution from the
top's synchronizer (``core_rst_sync``) to the north tiles' ``core_rst_n``:
the synchronizer is clocked at 985 ps, 52 ps after the mean, and the path
crosses the whole spine through nine buffers in 723 ps. The rest are the
ports' tile selection (``take_tile`` into the next port's window logic,
-119 ps), launched from registers that the balance delayed by chains of up to
eight BUFx2 in their own branch. On a tree of about 930 ps of insertion, a
chain that diverges at a branch takes the 5% derate on its full length at
both ends, about 50 ps each way, and clock reconvergence takes back only the
shared part. This is the limit of balancing by adding delay at the branches:
the raw tree spread from 549 to 813 ps before balancing, so the early branches
needed up to 350 ps of chain.

Two of the paths, expanded on global-route parasitics at SS::

  take_tile, port 0 into port 3
    launch clock at the register      1012.8 ps (late, derated)
    capture clock at the register      864.3 ps after the edge (early, derated)
    clock reconvergence pessimism       52.2 ps
    data path                          979.7 ps
    slack                             -122.2 ps

  req3_valid into req3_ready
    input delay from the reference    500.0 ps at 1504.1 ps
    capture clock at the register      862.9 ps after the edge
    clock reconvergence pessimism        0.0 ps
    slack                             -122.0 ps

In both, about 100 to 140 ps of the loss is the derate on the 930 ps
insertion: the launch or reference clock is read late and the capture clock
early, and for an input the reference pin shares nothing with the capture
register. The take_tile path also has a 980 ps data path from port 0 to port 3,
longer than at placement. The lower placement density is not its cause: the
trial of run 28 with the second balance, at a density of 0.70, read the same
``take_tile`` paths at -134 to -138 ps and a result crossbar gate's enable at
-191 ps.

A ``repair_timing -setup`` on the global route (first attempt at the setup
class) made no headway in 25 minutes from -203.0 ps on 441 endpoints and was
stopped. A second attempt went at the raw spread: the tree builder counts the
313 clock gates as macro sinks and had clustered them in fours over up to
415 um, so a tree stage with ``-macro_clustering_size 8
-macro_clustering_max_diameter 50`` was run from the same placement. The
registers still spread from 548.0 to 820.5 ps before balancing (549 to 813 ps
before), so the gates' clustering is not what parts the branches, and the
change was not kept. The detailed route was not started, since global-route
timing was not within 20 ps.

Counting the balance buffers in each register's clock path on the tree of
run 29 shows which registers were early:

=================================  =========  ============================
registers                          count      balance buffers, mean (max)
=================================  =========  ============================
behind a clock gate                4,819      6.0 (9)
on the free tree                   1,027      11.3 (16)
=================================  =========  ============================

The free registers, the ports' pin registers among them since the RTL change,
are the early ones: the tree builder's gated branches carry the gate and its
own subtree, and the free registers' leaves get about 250 ps of chain each,
in many separate chains. A third attempt tried that: before the tree, the 882 free
registers of core_clk were moved behind a buffer of their own at their
centroid, so that the tree builder made them a branch and the balance could
put their delay at its head. It made things worse at the tree stage: the
registers spread from 662.8 to 1061.2 ps before balancing and from 1010.5 to
1086.1 ps after it (859 to 899 ps in run 29), with the tiles 217 to 640 ps
early, so the change was not kept. The free registers now start a separate
tree whose root sits one buffer below the port, while the gated branches'
latency grew with their share of the tree; a shared branch needs its delay
sized against the gated branches when the tree is built, not after it.

What should follow:

- a tree whose divergence comes late: the tree builder's raw spread (gated
  branches about 260 ps after the free ones) must shrink before balancing,
  for example by building the clock gates' subtrees first and placing the
  gates at their registers, so that the shared trunk carries the common delay;
- the reset distribution retimed near the north tiles, or its synchronizer
  placed at the spine's middle;
- a smaller insertion for the top's own registers: they are balanced up to
  the latest tile (about 930 ps at SS), and every port budget and every path
  between branches pays the derate on that. Clocking the top's registers
  earlier than the north tiles moves the cost to the paths between top and
  tiles, where hold pads and the tiles' own margins can take it;
- ``repair_design`` again after the hold padding, for the crossbar's slews.

Figures
-------

================================  ==============  ===============  ===============  ================
figure                            91bd202 routed  run 28, global   run 29, tree     run 29, global
                                                  route (trial)                     route
================================  ==============  ===============  ===============  ================
port registers spread at SS       91.0 ps         63.1 ps          28.0 ps          33.2 ps
worst clock slew at SS            112.4 ps        83.6 ps          48.3 ps          52.0 ps
tiles from the top's mean, SS     within 17 ps    -26.5 ps         +28.2 ps         -15.2 to +0.8 ps
worst setup at SS                 -121.7 ps       not read         not repaired     -173.4 ps
worst hold at FF                  -19.0 ps        -16.9 ps         +8.3 ps          +4.8 ps
shift hold                        -121.5 ps       -18.5 ps         +10.0 ps         met
================================  ==============  ===============  ===============  ================

Run 28 is the trial of the old balancing on the new clock layers, on the tile
views of commit 91bd202 at a placement density of 0.70; its clock slew and
spread led to the strong chain ends and the second balance. Run 29 is this
pass on the signed-off tile.
Run 28's functional setup was not read, since its reports came after the
shift-mode repair and carried that mode's 4 ns input delay on the reset pins.

Detailed route time and memory
------------------------------

The top's detailed route spends almost all of its time and memory in the first
four passes over the whole die, and within them in one small part of the
spine. Every figure here is from the make-signoff run of commit 754f614 (run
24, route on 14 threads), from its route log, its per-pass marker reports, its
``grt.odb`` and its ``route_violations.odb``, unless another run is named. The
router took 1 h 50 min (17 h 30 min of CPU) and peaked at 38.4 GB. The column
headed highest GB gives the largest memory reading within each phase, the
router's own peak included.

========================  ========  =======  =========  ==========  ===============
phase                     wall min  CPU min  GB at end  highest GB  violations left
========================  ========  =======  =========  ==========  ===============
pin access                     0.5        6        1.1         1.5
track assignment               0.4        1        3.9         4.4
pass 0 (initial route)        22.8      229       29.9        33.9           16,501
pass 1                        31.3      348       33.2        38.4            3,303
pass 2                        23.7      216       32.1        35.5            2,844
pass 3                        12.8      130       31.6        32.1              124
pass 4                         3.9       15       31.6        31.6               22
passes 5 and 6                 1.0        1       31.6        34.4               10
passes 7 to 60 (42 ran)       14.3      110       31.5        35.2                5
all                          110.3    1,050       31.5        38.4                5
========================  ========  =======  =========  ==========  ===============

Passes 0 to 3 take 90.6 of the 110.3 minutes. Each of them walks the die in
four checkerboard groups, and the progress lines show where the time goes. The
10% steps that cross the middle of the spine take 91%, 92%, 97% and 98% of
passes 0 to 3, while the steps over the tiles and the empty parts of the spine
take about 35 s each. Pass 0 left 16,501 violations, 58% of them on M2 and 25%
on M3 (6,699 end-of-line keep-out, 3,461 recheck, 2,580 spacing, 2,155 shorts,
1,152 end-of-line spacing, 454 cut spacing). The router writes no marker
report for pass 0, so the locations below start at pass 1. They were binned on
a 20 x 50 um grid and grouped by region, the ring and the tile edges being
assigned first.

============================================  ======  ======  ======  ======  ===
region                                        pass 1  pass 2  pass 3  pass 4  end
============================================  ======  ======  ======  ======  ===
spine, x 180 to 220 um, y 50 to 250 um         2,697   2,332      91       4    0
spine north of the monitor, y 350 to 450 um      346     321      14       0    0
rest of the spine                                213     148       1       0    0
south edge pins, y below 5 um                     19      20       0       0    0
keep-out ring, within 2 um                        19      19      18      18    5
tile pin edges, within 3 um                        9       4       0       0    0
over the tiles                                     0       0       0       0    0
all regions                                    3,303   2,844     124      22    5
of these, against VDD or VSS                     616     502      26       2    0
of these, on V7 to M9 (bump straps)                0       0       0       0    0
============================================  ======  ======  ======  ======  ===

The first row is where the placement packed the request ports' logic and the
shard map (the nets of its markers are mostly theirs). It is 8,000 um2, 7% of
the spine, yet it holds 67% of the standard-cell area and 70% of the signal
pins (up to 69% cell area and 17 signal pins per um2 in a 20 x 50 um bin),
while the spine as a whole is about 5% full. In pass 1 its markers are mostly
M2 end-of-line keep-out (1,308) and spacing on M2 and M3. Four in five of the
markers against the grid are on M3, at the 0.09 x 0.034 um M3 landing pads of
the M2 to M5 via stacks under the M5 straps (all 486 of them lie on a pad).
None lie on V7 to M9, where the bump straps and their vias are. The south edge
markers are V4 cut spacing at the vias below the 766 M5 pins and are gone by
pass 3. After pass 4 only the ring's markers and four in the column remain,
and from pass 7 on only the ring's. The five markers that pass 7 left and passes
8 to 60 kept are M6 wires ending on the ring's east edge at x = 220.5 um, and
``make route-fix-top`` found none once the ring was out of the database. So
the 14.3 minutes of passes 7 to 60 were spent on markers that the layout does
not have.

The tiles do not add work. The abstract's obstruction is one rectangle per
layer from M1 to M6 over the whole tile, flush with the edge that faces the
spine, so it already acts as a cover. Each tile has 236 signal pins on that
edge, 138 on M4 (0.6 x 0.024 um) and 98 on M6 (0.6 x 0.032 um), inside its own
obstruction. Pin access found 5,076 planar access points on the tile pins, all
valid, and 1,568 valid via access points, and left no pin without access. The
tiles cover 216,424 um2, 60.1% of the die. Of the 457,593 global-route guides
in ``grt.odb`` (M1 109,722, M2 180,059, M3 111,285, M4 39,725, M5 12,093, M6
3,953, M7 756) none lies inside a tile and 1,815 reach into one at a pin edge.
No M7 guide crosses a tile, and no net without a tile pin reaches more than 5
um into one.

Memory does not follow the guides or the GCells. The 457,593 guides and the
701 x 1,578 GCell grid are read at 1.2 GB, and track assignment ends at 3.9
GB. The progress lines of pass 0 read 8.9, 23.9, 28.5, 26.7, 28.3, 29.5, 32.9
and 30.9 GB, so most of the climb (15 GB) comes in its first step across the
dense column. The process then stays at about 31.5 GB to the end, even in
passes that run only a few workers. The router builds every worker of a pass
at once and commits their results batch by batch, and we read the figures as
memory following the work of the densest batch. Threads are a small term. A
2-thread trial of the same route on run 24's ``grt.odb``, stopped after
7.8 minutes, peaked at 1.18 GB in pin access (1.47 GB on 14 threads), ended
track assignment at 2.50 GB (3.94 GB) and read 6.24 GB at pass 0's 10% (8.91
GB), then went on climbing to 9.3 GB before 20%. The route of commit 91bd202
(run 21, 12 threads) peaked at 35.9 GB in 1 h 53 min, against 38.4 GB in 1 h
50 min here, so two more threads cost about 2.5 GB and saved about 3 minutes on this
shared machine. The 4 h 49 min route (run 17, 12 threads) differed in its
input: 42,395 violations after pass 0, and a tail at a ring that only the
detailed router knew. The wire ECO's 37 to 42 GB are taken from its record,
since its logs were not part of this study. Its route also starts with a pass
over the whole die, so the same column is the likely cause there too.

Possible cuts, largest first:

#. Spread the logic of the dense column. It carries 82% of pass 1's markers,
   the progress steps that contain it take about 85 of the 110 minutes, and
   the memory climbs in those same steps. A lower ``place_density`` than 0.70,
   wider cell padding, or a lower density limited to that part of the spine
   are the options. The risk is the port timing, because the high density is
   what keeps the port registers by their pins, so this needs one full run
   from placement to route with its timing compared.
#. Stop the tail at the ring. Passes 5 to 60 take 15.3 minutes and 111 CPU
   minutes at 31.5 GB to go from 22 markers to five false ones. A
   ``route_iterations`` of 10 instead of 64 would have saved 12.5 minutes
   here, and ``make route-fix-top`` already handles what is left. The same
   setting also limits the repair's and the wire ECO's routes. A route that
   still has real markers after pass 10 would then fall to that repair, whose
   own detailed route walks the whole die. Taking the ring out of the database
   after global routing and before the detailed route would also end the tail.
   Run 13, routed with no ring at all, ended on M6 shorts at the keep-out's
   own edge, so this needs a full route to prove.
#. Fewer route threads for memory. Going from 14 to 12 threads saves about 2.5
   GB at the peak and cost about 3 minutes (run 21 against run 24). That is margin
   for the wire ECO's route, not a cut in time.

These offer nothing. Pin access takes 27 s, so ``-min_access_points`` and
other pin access settings cannot cut much, and the tile edges hold no marker
after pass 2. Lighter abstracts would change nothing, since the obstruction is
already a single rectangle per layer and no guide runs over a tile. M7 over
the tiles carries no guide at all. A different layer adjustment could move
markers between M2 and M3 in the dense column, but it leaves the pins and
their density as they are, and only a full route could show a gain.

We did not run a full detailed route, a placement trial or a global route with
other adjustments. The 2-thread trial was stopped on purpose and gives no
times for the later passes. The M1 to M2 rail vias (10.7 million V1 cuts, 99%
of the router's V1 shapes) are part of the kit's usual grid and were not
tried.

This pass takes the first cut: the placement density is 0.55 (see Placement
density above). Its effect on the router has not been measured, since no
detailed route of this pass ran.

Routed pass on the signed-off tile (run 30)
-------------------------------------------

The global route of run 29 went on to a detailed route, the swap ECO, the
finish stage, GDS and a full ``signoff run`` (commit 4559afe, whose flow is
that of commit 9c3477e, ``THREADS=14``). It is the first routed layout of
the cluster on the signed-off tile.

=====================  ==========================================================
step                   result
=====================  ==========================================================
detailed route         1 h 27 min, 16 h CPU, peak 39.1 GB, 0 violations after
                       pass 6 (no ring tail; passes 7 to 60 did not run)
swap ECO               2,551 cells to SLVT, 15 to RVT; setup -148.1 to
                       -107.3 ps, total -23,040 to -284 ps; 8.6% SLVT
sign-off               SIGNOFF FAIL, crossings failed; slack and electrical
                       open (below)
=====================  ==========================================================

The detailed route's passes, against run 24 (density 0.70):

=========  ========  ===========  ========  ===========
pass       run 30    violations   run 24    violations
=========  ========  ===========  ========  ===========
0          25.6 min  13,737       22.8 min  16,501
1          31.7 min  2,275        31.3 min  3,303
2          18.0 min  1,791        23.7 min  2,844
3          9.9 min   44           12.8 min  124
4 to 6     1.8 min   0            4.9 min   10
7 to 60    not run                14.3 min  5
=========  ========  ===========  ========  ===========

The lower placement density cut the first passes' markers by 17 to 31%, but
not their time (the machine also ran a six-thread tree stage beside the
route). The saving is the tail: the route ended clean after pass 6, where
run 24 spent 14 minutes on five markers at the keep-out ring.

After the swap ECO only the reset distribution misses setup: the paths from
the synchronizer's output flop, at the spine's south end, into the reset pins
of ``u_tile7`` (-107.3 ps), ``u_tile3`` (-106.7 ps) and ``u_tile2``
(-45.7 ps), and one port input, ``req3_valid`` into ``req3_ready``
(-25.5 ps). Every other setup endpoint passes. The swaps took the ports'
tile selection and ready paths from -99 to -122 ps at global route to these
figures. The routed port registers spread 51.6 ps
at SS (845.7 to 897.4 ps, mean 869.5 ps), within 28 ps of their mean.

The sign-off run's misses:

=====================  ========================================================
check                  miss
=====================  ========================================================
slack, setup           -107.3 ps at SS, 4 endpoints: the reset distribution
                       and ``req3_valid`` into ``req3_ready`` (-25.5 ps)
slack, hold func       -12.7 ps at SS, -11.5 ps at FF, 25 endpoints at FF,
                       port pin registers and scan inputs in the port patch
slack, hold shift      -107.0 ps at SS, -69.6 ps at FF, from ``ring_rst_n``
                       and ``core_rst_n`` into their synchronizers' first
                       stages
electrical             22 pins over 320 ps at SS, up to 402.1 ps, at the
                       request crossbar's ``routed[17]``, ``[18]``, ``[44]``
                       and ``[57]`` gates
crossings              the entries' synthesized names no longer match the
                       netlist (below)
=====================  ========================================================

The shift-mode hold on the reset inputs was never repaired by the flow,
although the global route's shift padding reported nothing to do. The flow
read the shift constraints on top of the functional ones, and the functional
mode's ``set_false_path -hold`` on the reset inputs (and between the two
clocks) stayed, so no stage timed those paths at all (found in run 34, below;
fixed in commit fa631c1). In sign-off the input delay counts from a reference
register on the clock's tree, read early, and the synchronizer's clock is
read late. Both run through about 0.9 ns of clock, the ring tree's 35 BUFx2
alignment chain among it, and no reconvergence credit is given between a
reference pin and a capture register, so the derate takes about 90 ps.

The slews are on nets of 120 to 150 um driven by a BUFx3 on M2 and M3 (for
example ``net18867``, three loads over 122 um), where the wire's resistance
sets the slew. ``repair_design`` ran at global route before the padding and
balance rounds, and the swap ECO's only remedy is a faster threshold voltage.

The crossings check failed because its entries name flops by the strings that
synthesis built from the logic around them. The RTL change of the pin register
(commit 84de8dd) made synthesis rename the ring master's flops, so the entries
no longer matched (2,843 crossings unlisted, 8 entries matching nothing). The
structure they describe is unchanged.

Flat timing (``make flat-timing-top``) on this layout: functional SS setup
-141.3 ps and hold -40.5 ps, FF setup +189.0 ps and hold -11.9 ps, shift SS
hold -115.1 ps and FF -78.0 ps. The functional hold misses in flat timing are
at ``scan_in`` ports into the tiles' first scan flops (``scan_in[42]`` into
``u_tile4``, -40.5 ps), where the top's own run stops at the tile pin. Scan
shift passed for all 68 chains once its parser read the stitcher's new summary
line (the first attempt failed on it as an unparsed line), and the four-state
reset simulation passed on RTL and netlist. ``make ir-top`` read at most
1.46% on VDD and 1.60% on VSS at the eight tile sites at 1.25 x peak, the
tile's own share 0.39% and 0.37%.

Reset distribution, register names and resistance-aware routing
---------------------------------------------------------------

The RTL gives each tile its own copy of the core and ring reset registers
(``core_rst_tile[7:0]``, ``ring_rst_tile[7:0]``, ``core_rst_top``,
``ring_rst_top``). Synthesis merged each set of equal registers into one flop
at the spine's south end, and that flop drove all eight tiles through 700 um
of buffered wire, which is the setup miss above. Three changes, judged at
global route on trial builds at six threads (commit 1baf38e and its
successor 899081e, now on the main line):

- synthesis keeps the listed registers apart (``keep_registers`` in the
  cluster's configuration) and names every flop after its RTL register bit
  with the suffix ``_reg`` (``rtl_register_names``), so the crossing entries
  can name ``u_ring_master.map_req_reg`` and the like;
- after global placement each tile's copies move beside its reset pins
  (``flow/top/tile_pin_registers.tcl``);
- the global route weighs net resistance (``-resistance_aware``), which lifts
  long critical nets to the upper layers.

In a session that routed run 29's global route again both ways, the resistance
weighting took the reset path into ``u_tile3`` from -149.4 to +76.4 ps and the
worst setup from -149.4 to -112.8 ps.

============================  ============  ============  ============  ============
figure, global route, SS      run 29        trial 1       run 31        run 32
============================  ============  ============  ============  ============
distribution registers        merged        top's tree    tiles' feeds  core: tree,
                                                                        ring: feeds
worst setup                   -173.4 ps     not reached   -144.6 ps     -134.7 ps
total setup                   -27,072 ps    not reached   -17,344 ps    -23,774 ps
reset distribution            -173.4 ps     not reached   -111.3 ps     passes
data pins over 320 ps         26            not reached   0             0
worst hold at FF              +4.8 ps       not reached   +7.3 ps       +10.0 ps
port registers spread         33.2 ps       32.3 ps       31.7 ps       34.1 ps
core_clk registers            858 to 899    821 to 858    up to 906     821 to 858
(tree stage)
ring_clk registers            926 to 941    1,221 to      up to 952     up to 934
(tree stage)                                1,255
============================  ============  ============  ============  ============

Trial 1 clocked the distribution registers from the top's tree. The ring
clock's tree then had to reach sixteen registers spread up the die, and its
registers arrived at 782 to 1,243 ps before balancing. Its tree stage also
stopped on a ``tee`` of ``report_cell_usage`` (STA-0565) that did not recur
in the same stage of trial 2; the cause was not found. Trial 2 took the
distribution registers' clock from their tiles' feeds. That kept the ring
tree short, but the core copies were then captured at the tile pin's arrival,
about 370 ps ahead of the synchronizer that launches them, and missed setup
by 111 ps across the spine. The data slews were gone (the resistance weighting
lifts the long crossbar nets), and the remaining setup misses were in the
result crossbar's tail clock gate enable (-144.6 ps) and port 3's
``tile_hot`` registers (-80 to -95 ps), the kind of paths that the swap ECO
closed in run 30. Run 32 (commit 899081e) keeps the
core copies on the top's tree and puts only the ring copies on the tiles'
feeds. The reset paths then pass at global route, no data pin is over the
slew limit and hold is met with 490 functional pads. The worst setup, -134.7 ps,
is the result crossbar's tail clock gate enable (``u_res_xbar.gen_port[1]``),
then port 3's and port 0's ``tile_hot`` and ``valid`` registers at -103 to
-110 ps. Those are the kind of paths that the swap ECO closed in run 30, but
the gate's enable is new and no route of run 32 has been made, so the detailed
route, the ECO and sign-off of this flow are the next step.

A fourth attempt at the ports' setup ran ``repair_timing -setup
-skip_last_gasp`` on run 29's tree stage (placement parasitics, one thread).
In ten minutes and 172 iterations the total went from -21,034 to -18,970 ps,
and the worst path, the merged reset flop into ``u_tile3``, stayed at
-110.8 ps, so it was stopped and not put in the flow.

Where the top's insertion goes
------------------------------

A study of run 29's tree stage (placement parasitics, slow corner) followed
the clock to four registers and rebuilt the tree alone on its placement. The
builder's own tree puts the core clock's registers at 549 to 813 ps before the
flow balances them, and wire is only 13 to 19% of that. The rest is stages:

- The builder roots each tree at the centre of its sinks. Eighteen free
  registers lie north of y = 300 um, so the register tree's root sits at
  (199, 347) um, and a port register 100 um from the clock port sees about
  520 um of clock path, up the spine and back.
- It pads the clock gates' tree to its latest branch with 80 BUFx12 delay
  buffers. That branch is the request crossbar's mid gate
  ``u_req_xbar.gen_mid[6]``, placed at (206, 483) um with 101 registers over
  190 um, whose subtree takes 192 ps.
- The north tiles' feeds climb 650 um through 12 to 13 repeaters, so
  ``u_tile7``'s registers sit at 888 ps, later than every top register, and
  the top is balanced up to them.

A trunk of BUFx16f repeaters up the spine every 100 um, with the port's sinks
split into three bands behind taps and the tree builder given the tap nets
(``-clk_nets``), brought the raw range to 321 to 732 ps and the port pin
registers to 321 to 384 ps, and the builder inserted no delay buffers. With
``-no_insertion_delay`` alone the range was 587 to 937 ps and 861 clock pins
passed 45 ps. The trunk's remaining tail is the crossbars' mid gates. Placing
those gates at their registers and setting the balance target from the top's
own registers rather than the north tiles should bring the insertion to about
550 ps at the tree stage, a derate loss of about 60 ps against 93 ps now.
None of these trials ran the balance, hold repair or a route.

Clock gates by place and a spine trunk (run 34)
-----------------------------------------------

Two of the study's proposals went into the tree stage (commit 1be2bde,
``flow/top/clock_structure.tcl``), on run 32's placement (six threads):

- Every clock gate with more than 25 registers is cloned, one copy for each
  group of its registers by place (cuts across the longer side of the group's
  box), each copy at its group's centre with the gate's clock, enable and test
  enable. 56 gates became 184: the request crossbar's mid gates (101
  registers) into five, the ports' entry gates (99) into four, the result
  crossbar's gates and the ring master's word gates into two.
- The core clock runs from its port into a BUFx12f and BUFx16f repeaters up
  the spine's centre line at y = 45, 130, ... 630 um. Its sinks are cut into
  three bands by height, each behind a BUFx12 tap at its sinks' centre (south
  1,239 sinks, middle 81, north 3), and the tree builder gets the taps, the
  gated nets and the ring clock as its roots. Each tile's core clock feed
  hangs from the trunk stop nearest its pin.

The balance target stayed the later of the top's latest register and the
latest tile, as before.

===========================================  ==================  ==================
figure                                       run 32              run 34
===========================================  ==================  ==================
raw core_clk arrival, tree stage             488.5 to 842.0 ps   318.0 to 594.0 ps
after balancing, tree stage                  820.8 to 857.6 ps   806.8 to 840.2 ps
balance buffers, tree stage (core_clk)       641                 550
setup at global route, SS                    -134.7 ps           -132.3 ps
total negative slack at global route         -23,774 ps          -23,071 ps
hold at global route                         +10.0 ps            +8.5 ps
hold pad buffers at global route             490                 278
port register spread, slow / fast            34.1 / 29.5 ps      30.9 / 18.1 ps
tile registers from the top's mean, fast     +15.7 ps            +71.4 ps
worst clock slew at slow (global route)      50.5 ps             45.7 ps
design area                                  222,653 um2         222,617 um2
===========================================  ==================  ==================

The raw tree is 250 ps shorter, but the balance target did not move: the
north tiles' registers, fed from the trunk's top stop, still arrive at about
810 ps at the slow corner (tile pin plus the tile's 284.4 ps), later than
every top register, so the top is padded up to them as before. The gain is in
what the padding costs: fewer buffers, half the hold padding, a port spread
at the plan's 30 ps and lower clock slew. Setup barely moved, for two reasons
read from the paths:

- The result crossbar's tail gate, now ``u_res_xbar.gen_port[1].u_tail_gate.u_icg_group1``
  with 18 registers, is still clocked about 130 ps ahead of them at the tree
  stage: the builder puts a two-level subtree and a dummy load under each
  copy, and the balance chains below it make up the registers' spread. Its
  enable path from ``u_res_xbar.gen_mid[0].port[1]`` is 857 ps of logic and
  wire, and reads -132.3 ps at global route.
- The band taps split the tree at the trunk's head, so a path between bands
  shares only the port buffer and the first repeater. The worst tree-stage
  path, ``u_req_xbar.credit_ok[5]`` (middle band) into port 2's
  ``tile_hot[5]`` (south band), takes 950 ps of data path and only 10.9 ps
  of reconvergence credit.

At the fast corner the north tiles, fed through the trunk's wires, come out
71 ps after the top's mean, while the south tiles' feeds were delayed with
BUFx2 chains, which speed up more at the fast corner than wire does. The feed
balance works at the slow corner only; the hold padding covers both corners.

The shift-mode hold of the reset inputs was read on this global route too.
``report_checks -path_delay min -from core_rst_n`` in the flow's shift mode
found no path: the functional mode's hold false paths on the reset inputs and
between the clocks stayed when the flow read the shift constraints over them,
so no repair had ever seen the miss that sign-off reports. With those
exceptions unset first (commit fa631c1, ``read_shift_constraints``), the same
database reads:

==============  ==========================  ==========  ==========
start           end                         SS          FF
==============  ==========================  ==========  ==========
``core_rst_n``  ``u_core_reset.meta_reg``   -81.0 ps    -50.0 ps
``ring_rst_n``  ``u_ring_reset.meta_reg``   -122.4 ps   -73.4 ps
==============  ==========================  ==========  ==========

(placement parasitics on run 34's global-route database), which the tree
stage's and the global route's shift repairs now take. Run 34 itself was
routed on the flow before that change.

Routed pass of the clock structure (run 35)
-------------------------------------------

Run 35 is run 34 with the shift-mode fix (commit fa631c1), from the tree stage
on run 32's placement, at 14 threads. The tree stage's balance figures are
those of run 34 to the picosecond (the stage repeats across thread counts);
its shift-mode hold repair now starts from -141.6 ps and ends at +10.0 ps.

=============================================  ==========================================
figure, global route                           run 35
=============================================  ==========================================
setup at SS                                    -144.7 ps (the result crossbar's tail gate
                                               copy ``u_res_xbar.gen_port[1].u_tail_gate.u_icg_group1``)
total negative slack                           -23,332 ps
hold, functional                               +7.9 ps
hold pad buffers, functional / shift           268 / 10
worst shift-mode hold after padding            +10.1 ps
port register spread, slow / fast              31.6 / 16.8 ps
tile registers from the top's mean, fast       +71.1 ps
worst clock slew at slow                       45.9 ps
overflow                                       0
=============================================  ==========================================

The detailed route took 1 h 32 min (17 h 7 min of CPU, peak 41.1 GB) and
ended with three spacing markers on M6 against the monitor keep-out's ring
obstruction at x = 220.5 um (y = 283.8, 298.2 and 310.1 um), the ring that
guides the router round the keep-out. Its passes took 19.8, 33.0, 16.2 and
10.3 minutes to 15,666, 1,581, 1,129 and 17 markers; passes 4 to 64 took
about five minutes in all and left three. The flow's repair
(``flow/top/route_fix.tcl``) then took the ring away, found 46 markers within
20 um of the keep-out without it, and routed the three markers' nets again.

The repair's detailed route was a second full route: its first pass walked
the whole die for 25 minutes and ended with 1,948 markers, at 36.8 GB, so it
was stopped there. The route's own database with its three markers against
the ring obstruction was taken on to the extraction, the swap ECO and the
finish by hand (copied to ``route.odb``); ``make`` does not do that, and the
layout's real geometry is judged by sign-off's DRC and routing checks below.
The ring is a routing obstruction of the flow's own and no layer of the
layout, and sign-off's DRC and LVS passed on this layout. The route stage now
takes markers against the ring, and only those, as met (commit 08edb50,
``flow/top/route_markers.tcl``, tested in CI on this run's report and five bad
ones), so the repair runs only for other markers. The 46 markers that the
router's own DRC check reported within 20 um of the keep-out once the ring was
gone, where the route itself had reported none, are not understood; sign-off's
DRC found nothing there.

The swap ECO then stopped on its sequential check: the placement's repair of
run 32 had made the chain-3 lockup latch ``scan_lockup_3_0`` a DLLx2 RVT, since
placement had no register dont-use list (the stages from the tree on had one). Commit
a6efeec gives placement the list and makes the ECO swap any register or latch
off LVT back to its twin first; run 35's ECO ran with that step (one latch),
on run 32's placement.

==============================================  ==================  ==================
routed figure                                   run 30              run 35
==============================================  ==================  ==================
setup at SS before the swap ECO                 -148.1 ps           -165.4 ps
total before the swap ECO                       -23,040 ps          -38,212 ps
setup at SS after the swap ECO                  -107.3 ps           -38.3 ps
total after the swap ECO                        -284 ps             -38.3 ps
swaps to SLVT / to RVT                          2,551 / 15          2,072 / 8
setup at SS, finish                             -107.3 ps           -27.9 ps (one
                                                                    endpoint, ``scan_out[29]``)
functional hold at FF, finish                   -11.5 ps            -17.2 ps (5 endpoints)
functional hold at SS, finish                   -12.7 ps            met
data pins over 320 ps, finish                   22 (sign-off)       0
port register spread at SS / FF                 51.6 ps / n/a       33.0 / 22.0 ps
SLVT share                                      8.6%                7.4%
design area                                     222,654 um2         222,617 um2
==============================================  ==================  ==================

The one setup miss left after the finish is ``scan_out[29]`` in the
functional mode, from ``u_tile3``'s chain out of the north-west tile down the
spine to the south edge. The five hold misses are at FF, four of them scan
inputs of the result crossbar's mid registers and the ring master's word
register, and one data input (``u_res_xbar.gen_mid[0].result[21]``, -4.1 ps).

``signoff run signoff/lpm_cluster.toml -j 14 --record`` on run 35's layout
(started 05:57 UTC, from a checkout whose ``signoff/pending`` still held run
30's rows):

=====================  ========================================================
check                  result
=====================  ========================================================
function               design, bench (16 of 16), gate simulation, coverage,
                       mutants, size, equivalence, RTL and structure pass
drc, lvs               pass
grid, placement,       pass
macros, parasitics,
corners, power
crossings              every crossing listed and matched; failed only on run
                       30's pending row, which has nothing under it
electrical             no pin over a limit; failed only on run 30's slew row
slack                  output setup -26.3 ps at SS (``u_tile3/scan_out[1]`` to
                       ``scan_out[29]``, one of 247 endpoints); hold -17.2 ps
                       at FF in both modes (5 endpoints, 44.7 ps in all); every
                       register setup endpoint passes, so run 30's setup row
                       has nothing under it; the reset inputs' shift hold is met
clocks, sdc,           pass (port skew and clock slew among clocks' items)
constrained,
exceptions, ir
routing                failed: the three markers against the guide ring, which
                       stayed in the database that the check reads (2 Metal
                       Spacing, 1 Short, M6, x = 220.5 um)
verdict                SIGNOFF FAIL, 24 passed; failed: crossings, routing,
                       slack, electrical (levels and goals pass)
=====================  ========================================================

The hold misses are the scan inputs of ``u_res_xbar.gen_mid[2].result[17]``
(-17.2 ps, from ``gen_mid[0].result[1]``), ``gen_mid[5].result[0]`` (-7.5 ps),
``mid_valid[0]`` (-5.3 ps) and ``u_ring_master.gen_word[0].word[31]``
(-10.7 ps), and the data input of ``gen_mid[0].result[21]`` (-4.1 ps). The scan
steps join registers under different copies of the cloned crossbar gates, the
global route had them at +7.9 ps or better, and the swap ECO has no cell to
swap on a wire from an output to a scan input. ``signoff/pending`` now holds
the two misses of this run in place of run 30's five rows.

The project's own checks on run 35 (``make flat-timing-top THREADS=4`` and
``make scan-shift-top``, from the same build):

==========================  ===================================================
check                       result
==========================  ===================================================
scan shift, cluster         SCAN SHIFT PASS: all 68 chains, lengths 662 to
                            1,466, in 99 s
reset-x, netlist            RESET X PASS (``make reset-x-netlist``)
flat timing, func SS        FAIL: setup -7.3 ps (``scan_in[61]`` into a first
                            scan flop of ``u_tile7``; ``scan_out[29]`` -4.1 ps),
                            hold -17.1 ps
flat timing, func FF        FAIL: setup +167.4 ps, hold -17.2 ps
flat timing, shift SS       FAIL: hold -60.0 ps, into the D input of each
                            tile's ``u_queue`` hold-load register (seven of the
                            eight tiles, -60.0 to -0.3 ps)
flat timing, shift FF       FAIL: hold -31.1 ps
==========================  ===================================================

The functional hold matches the top's own run. The shift-mode misses into the
tiles' queue registers appear only in flat timing, which times both levels'
netlists with their parasitics; their cause was not read in this session.

Sign-off's routing check reads the database's obstructions, so the guide ring
counted against the three wires even though it is no layer of the layout.
The route stage now removes the ring once routing is done (check
``guide_ring_removed``, seen to pass on run 35's route and to fail when run a
second time on the same database, with no ring left). No route has run with
it yet. Power on run 35 is 401.2 mW (401.4 mW on run 30), 27,189 timed
endpoints.
