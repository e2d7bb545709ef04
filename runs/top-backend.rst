Top clock tree and global route
===============================

The top's back end (commit d7b5d36, ``make top``) placed the cluster with the
routed tile's views, built the clock trees, and routed globally with no
overflow. Timing is far from closed, and the detailed route had not finished
when this record was written.

Placement
---------

Placing without ``-skip_io`` keeps the request and result logic beside its
pins at the south edge. The last placement with stand-in views failed by
96.4 ps on ``req<p>_valid``, which sat mid-spine about 350 ps of wire from its
pin. With the pins seen by the placer it reads::

  tns max -26.51
  wns max -9.15
  worst slack min 40.87

The remaining misses are the shard map's read from the request data through
its 256-way mux into the hot-tile registers, which is logic depth, not wire.

Clock tree
----------

The tiles' clock pins come off the port net before the tree and get feeds of
their own, one buffer beside each tile and delay buffers at the head of each
feed until every tile's registers (pin arrival plus the tile view's own
insertion) meet the latest tile. A first version balanced only the average and
left the tiles from -178 to +191 ps around the top's mean, since a feed from
the south edge reaches the top row about 330 ps later than the bottom row.
Balanced one by one, they end at +38 to +49 ps at SS::

  tile clock round 0: top registers 707.0 ps, tile offsets -325.2 to +47.1 ps
  tile clock round 4: top registers 706.4 ps, tile offsets +37.7 to +48.8 ps

The top's own registers are not balanced. The tree clocks them between 345
and 759 ps, 413 ps of skew, with 313 clock gates (256 in the shard map) on
branches that the tree builder does not balance against the free ones. Setup
before repair was -236 ps, worst on the shard map's clock-gate enables.
Setup repair made no headway in 20 minutes (its first pass never ended), so
the stage repairs design rules and hold only. Hold repair with setup misses
allowed brought hold to +6.4 ps and took setup to -493 ps.

The 552 request and result port registers spread over 123.4 ps at SS and
74.5 ps at FF, against the 30 ps that the design review asks (DR-6). A loop
that delayed the early ones to the latest reached the window but cost 370 ps
of setup on the paths beside them, so it was taken out.

Global route
------------

=====================================  ===============
top at global route                    commit d7b5d36
=====================================  ===============
overflow                               0 (7.2% of the resources used)
wire length                            899,288 um
setup, SS                              -516.9 ps
total negative slack                   -114,763 ps
hold, FF                               -41.4 ps
cells, SLVT share                      34,910, 2.0%
design area                            222,225 um2, 64%
=====================================  ===============

Hold repair on global-route parasitics (777 endpoints, -57.6 ps) also made no
headway in 15 minutes, so this pass leaves hold to sign-off as well.

Detailed route
--------------

The top's detailed route started from this global route on 8 threads. Its
first pass was still running after 65 minutes, at 28 GB and about 10,000
violations at 80% of the die, so it was stopped: at that pace the remaining
passes would not end within the session. The router works over the whole
400 x 900 um die, most of it tile area where only M7 is free, and the next
pass should limit the top's signal routing there and use more threads.

Next
----

The tree needs the gated branches balanced against the free ones, either by
building each gated net's tree with ``-clk_nets`` at a matched depth or by
placing the shard map's 256 entry gates as one cluster on a single branch,
and the port registers on one branch at the south edge. With the skew down to
the tile's (about 65 ps), setup and hold repair should again finish in
minutes.
