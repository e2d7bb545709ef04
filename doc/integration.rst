=====================
nimba-lpm integration
=====================

``lpm_cluster`` is the DPU's route-lookup block, delivered as one hard macro
of 400 x 900 um in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It contains eight
copies of the hardened ``lpm_tile`` in two columns of four and a steering
spine between them. Every signal pin sits on the south edge of the spine, the
supply enters through a 50 um bump grid on M9, and a 40 x 40 um keep-out in
the spine is left for the chip's process and voltage monitor. The ports, their
transfers and the reset behaviour are defined in *nimba-lpm interface*.

The block is not signed off (see Status and open items). Each figure here
names the run that produced it, numbered as in the project's runs table.


Views
=====

``make handoff`` builds the views of each level into
``build/handoff/<level>/``. They are build outputs, not kept in the
repository, so they are rebuilt from a checkout. The cluster's set is in
``build/handoff/lpm_cluster/``.

==============================  =====================================================
file                            contents
==============================  =====================================================
``lpm_cluster.gds``             layout of the whole block, the eight tiles' own
                                layout included
``lpm_cluster.lef``             abstract for chip floorplanning and routing
``lpm_cluster_slow.lib``        timing model at the SS corner
``lpm_cluster_typical.lib``     timing model at the TT corner
``lpm_cluster_fast.lib``        timing model at the FF corner
``lpm_cluster.v``               gate-level netlist with the scan chains and lockup
                                latches stitched, the tiles as ``lpm_tile``
                                instances ``u_tile0`` to ``u_tile7``
``lpm_cluster_slow.spef``       parasitics of the top at SS, tiles excluded
``lpm_cluster_typical.spef``    the same at TT
``lpm_cluster_fast.spef``       the same at FF
``lpm_cluster.func.sdc``        functional mode
``lpm_cluster.shift.sdc``       scan shift mode
``lpm_cluster.func_scan.sdc``   read after the functional file: a false path
                                from ``ring_clk`` to ``scan_out``
``lpm_cluster.tile_ties.sdc``   read after either mode: ``res_status[1]`` of
                                each tile is a constant
==============================  =====================================================

``build/handoff/lpm_tile/`` holds the same set for the tile
(``lpm_tile.{gds,lef,v}``, ``lpm_tile_{slow,typical,fast}.lib`` and
``.spef``, ``lpm_tile.func.sdc``, ``lpm_tile.shift.sdc``). The chip needs the
tile's views only for flat timing or gate-level simulation of the cluster. The
SPEF of the top covers the top alone, so a flat run reads the tile's SPEF once
for each instance, as ``scripts/flat_timing.tcl`` does:

.. code-block:: tcl

   read_verilog lpm_tile.v
   read_verilog lpm_cluster.v
   link_design lpm_cluster
   read_spef lpm_cluster_slow.spef
   foreach tile {0 1 2 3 4 5 6 7} {
     read_spef -path u_tile$tile lpm_tile_slow.spef
   }

The tile's timing views read hold at the tile's pins kinder than its netlist,
by 5.1 to 12.6 ps at FF over the paths that the top's own timing and a flat
run both list under 40 ps (run 42). Two properties of OpenSTA's
``write_timing_model`` cause it. A clock-to-output arc is built from the
latest arrival inside the tile and then derated early at the top, and a hold
check at an input pin holds the tile's internal clock and data delays
without the derates that a flat run applies to them. On run 43 the first
made ``res_nexthop[7]`` 7.9 ps kinder and the second made ``ring_rst_n``
13.3 ps kinder (runs/make-signoff.rst, Tile views against flat timing). The
top's flow pads the tiles' input pins, and register inputs fed from a
tile's output, to 25 ps of hold for that reason, and a chip that times the
cluster by the views alone should leave a like margin there or time those
paths flat.

The mode files source the signoff command's ``sdc.tcl`` for
``at_mean_arrival``, so they are read where that command is installed. In a
flat run that command averages over the tiles' registers as well, about
40,000 of them against the top's 5,600, and puts the reference about 27 ps
later than the top's own at SS (run 42). The budgets count from the top's registers,
so ``scripts/flat_timing.tcl`` reads each ``at_mean_arrival`` as the
register outside the tiles nearest their mean; a chip-level flat run needs
the same.
Sign-off reads ``lpm_cluster.func_scan.sdc`` after the functional file and
``lpm_cluster.tile_ties.sdc`` after either mode, and a chip-level run should
read them the same way. The SRAM macros have a typical
timing view only, which every corner uses with a 10% derate.


Instancing
==========

The block is instanced once, with no parameters. ``LEVELS`` is fixed at 10
inside the tile. Port 0 is shown in full below, and ports 1 to 3 connect in the
same way. The chip-side names are only examples.

.. code-block:: verilog

   lpm_cluster u_lpm_cluster (
     // clocks and resets
     .core_clk       (core_clk),
     .ring_clk       (ring_clk),
     .core_rst_n     (lpm_core_rst_n),
     .ring_rst_n     (lpm_ring_rst_n),

     // lookup port 0, from packet engine 0
     .req0_valid     (pe0_lpm_req_valid),
     .req0_ipv6      (pe0_lpm_req_ipv6),
     .req0_vpc       (pe0_lpm_req_vpc),       // [23:0]
     .req0_addr      (pe0_lpm_req_addr),      // [63:0]
     .req0_tag       (pe0_lpm_req_tag),       // [9:0]
     .req0_ready     (pe0_lpm_req_ready),
     .res0_valid     (pe0_lpm_res_valid),
     .res0_nexthop   (pe0_lpm_res_nexthop),   // [23:0]
     .res0_status    (pe0_lpm_res_status),    // [1:0]
     .res0_tag       (pe0_lpm_res_tag),       // [9:0]

     // ports 1 to 3 alike

     // control ring
     .ring_in_valid  (ctl_to_lpm_valid),
     .ring_in_first  (ctl_to_lpm_first),
     .ring_in_last   (ctl_to_lpm_last),
     .ring_in_data   (ctl_to_lpm_data),       // [31:0]
     .ring_in_ready  (ctl_to_lpm_ready),
     .ring_out_valid (lpm_to_ctl_valid),
     .ring_out_first (lpm_to_ctl_first),
     .ring_out_last  (lpm_to_ctl_last),
     .ring_out_data  (lpm_to_ctl_data),       // [31:0]
     .ring_out_ready (lpm_to_ctl_ready),

     // test
     .scan_enable    (dft_scan_enable),
     .test_mode      (dft_test_mode),
     .scan_in        (dft_lpm_scan_in),       // [67:0]
     .scan_out       (dft_lpm_scan_out)       // [67:0]
   );

Inside the block the west column holds tiles 0 to 3 (mirrored, MY) and the
east column tiles 4 to 7 (R0), tile 0 and tile 4 at the south. The spine is
about 123 um wide. The tables are loaded over the ring after power-up, and
every bucket word must be written before lookups are relied on, because the
SRAMs power up unknown (*nimba-lpm specification*, section Rules for
software).


Interfaces
==========

The port tables are in *nimba-lpm interface*, section Cluster ports, with the
transfers in the sections Lookups and Ring and the test pins in section Test
pins. The interfaces are:

============================  ============================  =========================  ============
interface                     ports                         width                      clock
============================  ============================  =========================  ============
lookup request, ports 0 to 3  ``req<p>_*``                  100 in, 1 out per port     ``core_clk``
lookup result, ports 0 to 3   ``res<p>_*``                  37 out per port            ``core_clk``
ring input                    ``ring_in_*``                 35 in, 1 out (ready)       ``ring_clk``
ring output                   ``ring_out_*``                35 out, 1 in (ready)       ``ring_clk``
test                          ``scan_enable``,              2 + 68 in, 68 out          ``core_clk``
                              ``test_mode``, ``scan_in``,                              in shift
                              ``scan_out``
clocks and resets             ``core_clk``, ``ring_clk``,   4 in                       resets
                              ``core_rst_n``,                                          asynchronous
                              ``ring_rst_n``
============================  ============================  =========================  ============

That is 766 pins in all. ``flow/top/pins.tcl`` places them along the south
edge of the spine on the vertical pin layer M5, in groups from west to east:

=====  ==========================================================
group  ports
=====  ==========================================================
1      ``scan_in`` and ``scan_out`` 4 to 35 (west tiles), in pairs
2      ``ring_in_*``
3      ``req0_*``, ``res0_*``, ``req1_*``, ``res1_*``
4      ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
5      ``req2_*``, ``res2_*``, ``req3_*``, ``res3_*``
6      ``ring_out_*``
7      ``scan_enable``, ``test_mode``, then ``scan_in`` and ``scan_out``
       0 to 3 and 36 to 67 (east tiles), in pairs
=====  ==========================================================


Clocks
======

=============  ==============  ==============  =========================================
clock          func            shift           source
=============  ==============  ==============  =========================================
``core_clk``   1.0 ns          10 ns           the chip's core clock, asynchronous to
                                               ``ring_clk``
``ring_clk``   10 ns           10 ns           the control ring's clock
=============  ==============  ==============  =========================================

Both constraint files use 30 ps of setup and 8 ps of hold uncertainty, and
5% on-chip variation on cells and nets. Every crossing between the clocks
inside the block goes through a two-flop synchronizer or is held data
qualified by one, and is bounded to one core period.

Each level builds one tree per clock. The tile's ``ring_clk`` tree is delayed
at its root until its registers' mean arrival meets ``core_clk``'s, and the
top does the same with its own ring tree before it balances each tile's feed
against the top's registers. The tile views give an insertion at SS of
284.4 ps for ``core_clk`` and 352.3 ps for ``ring_clk`` (tile of runs 27 and
36). On the routed layout of run 36 the top's ``core_clk`` registers are
clocked at a mean of 825.1 ps at SS and 476.4 ps at FF, and the tiles'
registers lie within -10.9 and +29.5 ps of that mean at SS and -6.7 and
+71.5 ps at FF, the north tiles latest (finish stage). The core clock runs from its pin up a trunk of
repeaters along the spine, which also feeds the tiles.
The chip balances the block's insertion against the packet engines, so it is
this mean, not the pin edge, that the chip's tree aligns. It moves with every
rebuild of the top and is read from the hand-off netlist and SPEF of the
build in use.

In shift mode both clock pins must be driven from one 100 MHz tester clock.
The two trees are aligned for this, and the constraints time both clocks as
one in that mode. A chip that gates or muxes the clocks for test must keep
the two pins in phase.


Resets
======

Both resets are active low and asynchronous at the pins. Every flip-flop in the
block has a synchronous reset or none, because the kit has no scan flip-flop
with an asynchronous reset, so both clocks must run while a reset is held.

============  =============================  ===============================  ==============================
reset         synchronizer                   distribution                     after the rise
============  =============================  ===============================  ==============================
core_rst_n    ``u_core_reset``               ``core_rst_top`` and             ``req<p>_ready`` rises within
              (``lpm_reset_sync``, two       ``core_rst_tile[7:0]``, one      16 ``core_clk`` cycles
              flops on ``core_clk``)         register stage
ring_rst_n    ``u_ring_reset``               ``ring_rst_top`` and             ``ring_in_ready`` rises within
              (``lpm_reset_sync``, two       ``ring_rst_tile[7:0]``, one      8 ``ring_clk`` cycles
              flops on ``ring_clk``)         register stage
============  =============================  ===============================  ==============================

The ring side also sees the core reset as a level, through an ``lpm_sync``
in the ring master (``u_core_sync``) and one in each tile's ring node
(``u_sync_core_rst``). It sees the core running again at most 8 ``ring_clk``
periods after ``core_rst_n`` rises.

Each reset must be held low for at least 8 ``ring_clk`` periods (80 ns), alone
or with the other. Either reset can be asserted alone, and both may be released
in either order. The derivation is in *nimba-lpm specification*, section
Resets, and the behaviour at the ports in *nimba-lpm interface*, section
Resets. In functional timing each reset pin only has to reach its
synchronizer's first stage within one period of its clock (1,000 ps and
10,000 ps, clock latency ignored, no hold check). In shift mode both reset pins
are held at 1, and ``test_mode`` bypasses the synchronizers so that the pins
reach the flip-flops directly.


Scan
====

Every register is a scan flip-flop. The block has 68 chains: 8 in each tile
and 4 in the top. Chains 0 to 3 belong to the top, and chain 4 + 8\ *t* + *c*
of the cluster is chain *c* of tile *t*, wired straight through to the tile's
pins. The flow stitches the chains in placement order after global placement
(``flow/scan_stitch.tcl``) and cuts each level's flops into chains balanced
within one flop. It orders ``core_clk`` flops first and ``ring_clk`` flops
last, so a chain changes clock at most once, and it never ends a chain on a
flop fed from the other domain. Where a chain passes from ``core_clk`` to
``ring_clk`` it gets a lockup latch (``DLLx1``, LVT, named
``scan_lockup_<chain>_<n>``), transparent while the launching clock is low.

==================  ==============  ===================  ============================================
chains              owner           flops per chain      clocks
==================  ==============  ===================  ============================================
0 to 2              top             1,461 or 1,462       ``core_clk``
3                   top             1,461 or 1,462       ``core_clk``, then ``ring_clk`` after a
                                                         lockup latch, ends on a ring output
                                                         register
4 + 8\ *t* + *c*,   tile *t*        662 or 663           ``core_clk``
*c* = 0 to 6
11 + 8\ *t*         tile *t*,       662 or 663           ``core_clk``, then ``ring_clk`` after a
                    chain 7                              lockup latch, ends on a ring-side
                                                         write-data flop
==================  ==============  ===================  ============================================

The scan shift simulations on the layout of commit 91bd202 (the netlists of
runs 18 and 22, repeated in run 24) found the tile's chains at 662 and 663
flops and the cluster's 68 chains at 662 to 1,462 flops, 34 of them
inverting, since the chains are stitched through ``QN``. The four top chains
came out at 1,462, 1,462, 1,461 and 1,461 at the first top placement (run 5,
stand-in tile views), and no record lists the routed top's chain by chain.
The longest chain sets a load at 1,462 shift cycles. For the build in hand,
``make scan-shift-top`` prints each chain's length, polarity, lockup latches
and clocks, and the stitching writes ``reports/scan_chains.rpt`` under
``build/lpm_cluster/`` and ``build/lpm_tile/``, numbering the chains of its
own level.

In shift mode ``scan_enable`` and ``test_mode`` are both 1, and both clocks
run at 100 MHz from the tester clock. ``scan_enable`` selects the scan input
of every flop and is the test enable of every clock gate, so shift clocks
every flop. ``test_mode`` bypasses the reset synchronizers. In functional
operation both are 0. The repository constrains only these two modes, and
capture timing and the test patterns are outside it.

No mode times ``scan_enable`` itself, at either level. The functional mode
holds it at 0 and the shift mode at 1 by case analysis, so its nets to every
scan flop's SE pin and every clock gate's test enable are left out of both.
The chip must therefore change ``scan_enable`` only while both clocks are
stopped, and start them again only after it has settled at every pin. Flat
timing's shift runs measure that settling time with the case analysis lifted
(``make flat-timing-top`` prints ``scan_enable reach``). Over the whole
cluster it is 4.72 ns at SS and 2.75 ns at FF, to
``u_tile3/g_level[7].u_level.node_exit_sum[35]`` (run 42), of which 1.84 ns
at SS lies inside the tile (run 40).

Scan heads and tails
--------------------

A tile chain's ``scan_in`` and ``scan_out`` run between the south-edge port
and the tile's pin with no register on the way, up to about 750 um for the
north tiles. In functional mode they still carry the 100 ps port budgets
below, so the wire itself must be fast. Placement's repair buffers these nets
for slew alone, with ``BUFx2`` about 100 um apart, and in run 36 the tail to
``scan_out[29]`` took seven segments of 73 to 113 ps and missed output setup
by 40.0 ps.

The placement stage therefore rebuilds all 128 of them as equal segments of
``BUFx12f_ASAP7_75t_L``, at most 100 um long, on a lane 3 um out from the
tile's edge (``flow/top/spine_repeaters.tcl``), and keeps those repeaters from
later resizing. A buffer of drive resistance *R*, intrinsic delay *t*\ :sub:`0`
and input capacitance *C*, driving *l* um of wire with *r* and *c* per um,
takes about *t*\ :sub:`0` + *R*\ (*cl* + *C*) + *rl*\ (*cl*/2 + *C*), and the
delay per um is least at *l* = sqrt(2(*t*\ :sub:`0` + *RC*)/(*rc*)). With the
SS Liberty at 40 ps of input slew
and the kit's layer RC:

=======================  =======  ===============  ======  =====  ========  =========
buffer                   *R*      *t*\ :sub:`0`    *C*     layer  best *l*  segment
                         (kΩ)     (ps)             (fF)           (um)      of 100 um
                                                                            (ps)
=======================  =======  ===============  ======  =====  ========  =========
``BUFx2_ASAP7_75t_L``    2.57     25.0             0.52    M3     97        96
                                                           M5     126       88
``BUFx12f_ASAP7_75t_L``  0.455    23.2             2.26    M3     93        67
                                                           M5     121       53
                                                           M7     162       43
=======================  =======  ===============  ======  =====  ========  =========

The ``BUFx2`` row reproduces run 36's segments. The stronger buffer saves
about 30 ps per 100 um on the lower layers and more where the global router
lifts the net, about 200 ps on a 750 um tail.


Port budgets
============

Every budget counts from the mean clock arrival at the top's port registers
(``at_mean_arrival`` in the SDC), not from the clock pin. Every input is driven
by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 3 fF.

====================================  ======  ====================  ====================
ports                                 mode    input delay           output delay
                                              (max, min)            (max, min)
====================================  ======  ====================  ====================
``req<p>_*`` inputs                   func    500 ps, 0
``req<p>_ready``, ``res<p>_*``        func                          450 ps, 0
``ring_in_*``, ``ring_out_ready``     func    4 ns, 0
``ring_out_*``, ``ring_in_ready``     func                          4 ns, 0
``scan_in``, ``scan_out``             func    100 ps, 0             100 ps, 0
data, scan and reset ports            shift   4 ns, 0               4 ns, 0
====================================  ======  ====================  ====================

The request and result budgets work only if the port registers are clocked
close together. The specification's limit is 30 ps of spread between them,
and sign-off checks each port register against the mean to within 50 ps.
The clock trunk up the spine and the tree's balancing keep the 552 port
registers on one branch at the south edge, and the global route balances them
among themselves (``flow/top/port_balance.tcl``). On run 44's routed
parasitics they spread 33.6 ps at SS (``gen_port[2].u_port.in_data[82]`` at
801.6 ps to ``res0_tag[1]`` at 835.2 ps) and 20.6 ps at FF, over the
specification's 30 ps, after 26.6 ps at its global route. The worst setup
path of the request budget in run 44's finish stage is
``gen_port[2].u_port.in_data[28]`` at +12.6 ps at SS.

Bumps and supply
================

The bump plan is ``flow/bumps/lpm_cluster.bumps.csv``, written by
``flow/bumps/bump_plan.py --die-width 400 --die-height 900`` together with
``flow/bumps/lpm_cluster.sources.toml``, the feed points on M9 that sign-off
uses for IR. ``make bumps-top`` runs the generator again from the tile's
LEF, and the top's floorplan check fails if the table's die differs from its
own.

=================  ==================================================
item               value
=================  ==================================================
grid               8 columns x 18 rows, 144 sites, 50 um pitch, the
                   first 25 um from each edge, 16 um pads
core bumps         70 ``VDD`` and 70 ``VSS`` in a checkerboard, ``VDD``
                   where row + column is even
monitor bumps      4 ``VDD_MON`` at (175, 275), (225, 275), (175, 325)
                   and (225, 325) um
table columns      ``name,row,column,x_um,y_um,net``, names
                   ``B<row>_<column>``
=================  ==================================================

The monitor keep-out is 40 x 40 um, centred in the spine a third of the way up
the die (x 180 to 220 um, y 280 to 320 um). It holds no cells and no grid on
any layer. The four sites whose pads overlap it are taken out of the core grid
for the monitor's own supply. The plan names all four ``VDD_MON`` and does not
divide them between supply and return.


IR drop
=======

The limit is 3% static drop per rail at 1.25 times the peak load. The two
levels share it, and the project's own check adds the top's drop at each tile
site to the tile's own drop.

==============================  ========  ==============  ==============================================
share                           at peak   at 1.25 x peak  measured
==============================  ========  ==============  ==============================================
top, bumps to tile supply pins  1.9%      2.375%          1.13% on VDD, 1.42% on VSS at the sign-off
                                                          power (cluster sign-off run, run 23)
tile, own grid                  0.5%      0.625%          0.507% on VSS, VDD passes (tile sign-off run,
                                                          commit 91bd202, run 18). On the flow as
                                                          committed 0.298% on VSS and 0.264% on VDD
                                                          (tile fourth pass, run 25)
sum at each of the 8 sites                3.0%            at most 1.89% on VDD and 1.99% on VSS, 8 of 8
                                                          pass (``make ir-top`` on run 23's layout,
                                                          and again in run 24)
==============================  ========  ==============  ==============================================

``make ir-top`` used the bench's rate of 3,893 lookups per 1,000 cycles, a tile
power of 40.4 mW and 35.0 mW for the top's logic, a cluster peak of 358.4 mW.
Sign-off's power check on the sustained workload read 397.95 mW for the
cluster (run 23) and 46.9 mW for one tile (run 18).


Routing layers
==============

=============  ======================  ===================  ==================================================
level          signals and clocks      pins                 supply
=============  ======================  ===================  ==================================================
``lpm_tile``   M2 to M6                M4 and M6, on the    M1 and M2 rails, M5 and M6 straps, supply pins
                                       edge facing the      on M6. M5 at 5.4 um in the tile of commit
                                       spine                91bd202, 4.32 um on the flow as committed
top            M2 to M7, only M7 over  M5, south edge of    M1 and M2 rails, M5 and M6 straps in the spine,
               the tiles; clocks M5    the spine            M7 straps down to the tiles' M6 pins, M8 and M9
               to M7 from this pass
                                                            over the whole die but the keep-out, bumps on M9
=============  ======================  ===================  ==================================================

Only M7 crosses the monitor keep-out. The floorplan blocks every other routing
layer over it, the grid stage blocks M7 too while the straps are built, and
global routing checks that no guide inside it lies off M7. The first top
placement estimated 273 segments across it, all on M7 (run 5). The route stage
adds a half-micron ring on M2 to M6 around the keep-out, which guides the
router only and has no shape in the layout.


Status and open items
=====================

Sign-off verdicts as recorded:

==================================================  ===========================================================
run                                                 verdict
==================================================  ===========================================================
tile sign-off run, commit 91bd202, run 18           SIGNOFF OPEN: 25 passed; open: ir, clocks. The cluster
                                                    is built on this tile.
tile fourth pass, run 25                            SIGNOFF FAIL: 24 passed, electrical failed on four
                                                    slews
tile fifth pass, commit d327deb, run 27             SIGNOFF PASS: 28 passed
cluster sign-off run, layout of commit 91bd202,     SIGNOFF FAIL: 25 passed; failed: clocks; open: slack,
run 23                                              electrical, levels
make-signoff run of commit 754f614, run 24          tile SIGNOFF OPEN (open: ir, clocks), cluster SIGNOFF
                                                    OPEN: 25 passed; open: slack, clocks, electrical,
                                                    levels. The target exits with status 1.
cluster sign-off run, routed layout of commit       SIGNOFF FAIL: 25 passed, clocks and levels among them;
4559afe on the tile of run 27, run 30               failed: crossings; open: slack, electrical
cluster sign-off run, routed layout of run 35       SIGNOFF FAIL: 24 passed; failed: routing (three guide-ring
(flow of commit fa631c1, ECO step of a6efeec)       markers), slack, crossings, electrical. Function,
                                                    DRC, LVS, clocks, SDC, IR, grid, placement, macros,
                                                    parasitics, corners and power passed;
                                                    electrical and crossings failed only on pending
                                                    rows of run 30 with nothing under them
make-signoff run 36, clean checkout of commit       tile SIGNOFF PASS (28 passed; with the release bars too);
22d5a06 (checks of 310a83a)                         cluster SIGNOFF OPEN: 28 passed; open: slack
run 39, top of commit 068fce8 on the same tile      tile SIGNOFF PASS (29 passed; with the release bars too);
                                                    cluster: slack failed on hold at FF, -0.9 ps at three
                                                    ring input paths (runs/make-signoff.rst, Run 39)
run 42, tile and top of commit b95c77c, the         tile SIGNOFF PASS (29 passed); cluster SIGNOFF FAIL:
current RTL                                         26 passed; slack failed only on four pending rows
                                                    with nothing under them, which are gone; routing,
                                                    levels and record failed on how the run was made,
                                                    and pass when made again, routing aside, which was
                                                    not run again (runs/make-signoff.rst, Run 42)
run 43, top of commit 294dead on run 42's tile      cluster SIGNOFF PASS, 29 passed, every check in one run
                                                    (record written with ``--record``, not compared); the
                                                    port registers' spread and the top's own IR drop
                                                    miss (runs/make-signoff.rst, Run 43)
run 44, top of commit 885572e on run 42's tile      cluster SIGNOFF PASS, 29 passed, every check in one run
                                                    (record written with ``--record``, not compared); the
                                                    port registers' spread and the top's own IR drop
                                                    miss (runs/make-signoff.rst, Run 44)
==================================================  ===========================================================

Run 44 passes flat timing in both modes at SS and FF. Its misses, rows of
``signoff/pending`` under keys of the project's own:

=================================  =====================================================================
check                              miss
=================================  =====================================================================
port register spread               33.6 ps at SS on routed parasitics, over the specification's 30 ps
IR drop, top's own grid            3.48% on VDD and 3.42% on VSS at 1.25 times peak in ``make ir-top``,
                                   just south of the monitor keep-out, over the requirement's 3%
IR drop, tile's share              0.58% on VDD in ``make ir-top``, over the plan's 0.5%
=================================  =====================================================================

Beyond the pending rows these items are open:

* The wire ECO on the routed top (``make eco-wires-top``, with
  ``TOP_WIRE_ECO_SCOPE=hold`` for hold pads only) has not completed a run:
  twice it stopped on pins without access point (DRT-1231), once its route
  reached 34.4 GB in its first pass and was ended for memory, and at commit
  32232a3 its route ended on one marker against the guide ring that its
  script then did not take as met (run 41). It runs only with
  ``TOP_WIRE_ECO=1`` and has not run at any commit after 32232a3; runs 42
  and 43 did not need it.
* The views in this document come from run 36 (``make handoff``, 46 checks);
  ``make handoff`` was not run on runs 39, 42 and 43.
* The tile itself is signed off (runs 27, 36 and 39, SIGNOFF PASS).
* The limits of the table format (level-0 capacity and the linear VPC hash)
  are listed in *nimba-lpm specification*, section Known weaknesses. They
  reduce how many routes fit in a tile and never change a result.
