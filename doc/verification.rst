============================
nimba-lpm verification plan
============================

The cluster is verified against a reference model, by a self-checking testbench
that drives only the cluster's ports, by a few scripts of the project's own, and
by the signoff command at both levels. The model and the testbench follow
*nimba-lpm specification* and *nimba-lpm interface*, not the RTL. The results
at the end of this document are filled in from runs.


Reference model and vectors
===========================

The reference model is written in Python and does software's job as well as
the hardware's. From a list of routes per tenant it builds the tables by the
rules for software (roots, node words, next-hop words, the shard map), and it
computes the expected result of every lookup. A committed generator writes one case per bench
run that needs tables into ``tests/cases/<case>/``. Every file is read with
``$readmemh``, and its first line is the number of entries that follow.

============  ==========  ======================================================
file          word        contents
============  ==========  ======================================================
ring.hex      36 bits     ``{2'b0, first, last, data[31:0]}`` as 9 hex digits.
                          The ring packets that load the tables and the shard
                          map, in order. The bench sends them and expects
                          status 0 for each.
lookups.hex   128 bits    ``[127:104]`` vpc, ``[103:40]`` addr, ``[39:34]`` 0,
                          ``[33:32]`` expected status, ``[31:25]`` 0, ``[24]``
                          ipv6, ``[23:0]`` expected next hop
============  ==========  ======================================================

A case that needs more files names them in its own line in the generator. A
case writes only the bucket words that hold its roots, to keep the ring files
short. Every other bucket word must read as four empty entries or as zero, and
the generator checks that each lookup gives the same result either way. The
SRAM models read unknown data from a word that was never written, so the
vectors run as they are only in a two-state simulator (see *nimba-lpm
specification*, section Known weaknesses).

For example, the write of the root entry from the specification's worked
example starts with the lines ``215005401``, ``0000A0E10``, ``0000000FF``,
``0000000FF`` and ``1000000FF`` in ring.hex.

Model tests
-----------

The model's own tests (``python3 -m unittest tests.test_model``) need no
simulator.

==================  ============================================================
test class          checks
==================  ============================================================
HashTest            the hash examples of the specification, a bit-level
                    transcription of the formulas, ``P0`` and ``P1`` one-to-one
                    (exhaustive over 2\ :sup:`16` IPv4 and 2\ :sup:`20` IPv6
                    leading bits, and through their inverses), and the family
                    changing the index
WordTest            field positions and round trips of the three word formats
WalkTest            the worked example of the specification and other single
                    node walks, including pointer wrap-around
RootSelectTest      bank 0 before bank 1, lower entry first, empty pointer,
                    next-hop owner and family compare
LookupTest          random route sets against a plain longest-prefix match, at
                    ``LEVELS`` = 6, 8 and 10, and tenants large enough to fill
                    both banks
IsolationTest       foreign roots in either bank, IPv4 keys against IPv6 roots,
                    neighbouring tenants, and roots moved to bank 1 by a
                    collision
BuilderTest         rules for software: no /0, no walk beyond ``LEVELS``, bad
                    routes refused, level-0 capacity, children written first
RingTest            packet layout, responses, bad commands and framing
UpdateTest          every intermediate state of an update gives the old or the
                    new route
VectorTest          the generator rebuilds the committed cases byte for byte,
                    every committed case replays on the model with the expected
                    results, and each case's ring file stays within its
                    command budget
RandomCaseTest      the random case's node words are well formed, every level
                    of every tile holds a full-size node, its walks reach
                    the last level of every tile, and the probe roots' walks
                    take the paths they were built for
==================  ============================================================


Testbench
=========

The self-checking testbench instantiates ``lpm_cluster`` alone, loads the
tables over the ring and drives the four request ports. It reaches nothing
inside the cluster, so every check is made at the ports. These checks hold in
every run.

* Every accepted lookup gets exactly one result on its own port, with the
  expected status and next hop, and no result appears without a lookup. A lost
  or duplicated lookup in a window or a tile's holding register would fail
  here, so this accounting is also the overflow check.
* Every lookup's result arrives within 600 cycles, and no port has more than
  7 + 17 + 3 x ``LEVELS`` lookups outstanding. The latency run measures the
  uncontended latency exactly, and the sign-off goal compares it with the
  limit.
* Every ring command gets exactly one response, with op, ``dest``, ``bank``,
  ``index`` and ``seq`` as the interface gives them and the expected status,
  within 200 ``ring_clk`` cycles.
* No port transfers while the logic behind it is in reset, by the bounds in the
  interface's reset table: ``req<p>_ready`` and ``ring_in_ready`` are 0 from
  the fourth edge after a reset pin falls, ``res<p>_valid`` and
  ``ring_out_valid`` from the fifth.
* The cluster takes one ring command at a time. ``ring_in_ready`` must be 0
  from the cycle after a command's last flit until its response's last flit
  has left ``ring_out``, and 1 while no response is owed.
* A watchdog ends a run that stops making progress. The last line of a passing
  run is ``BENCH PASS``.

The ring clock runs at 10 ns, drifting by a few picoseconds per period against
``core_clk`` so that the crossings see every phase. To keep the runs short the
bench switches it to 1.2 ns (plusarg ``+load_ring_ns``) while it loads a case's
tables and for the table read-back and bad-command checks that follow. Every
other ring command, and all lookups of the workload run, see the 10 ns ring.

Runs
----

=================  ============================================================
run                drives and checks
=================  ============================================================
``latency``        one lookup at a time to every tile, IPv4 and IPv6, hits and
                   misses, the specification's examples, and a burst with
                   equal tags. Checks the exact uncontended latency for all
                   eight tiles and prints ``FIGURE latency_cycles N`` and
                   ``FIGURE levels N``.
``workload``       the sustained run and the power workload: all four ports
                   every cycle, random IPv6 keys over the eight tiles, every
                   walk through every level. Prints
                   ``FIGURE lookups_per_kcycle N`` (at least 3,800).
``prefixes``       IPv4 and IPv6 route sets on four tiles with prefixes ending
                   at every depth up to the last level, misses, a default-only
                   tenant, a tenant with no routes, an address outside every
                   root, expanded short prefixes up to a whole /8 (256 roots
                   on one tile, each in its own bucket word), and roots placed
                   in bank 1 after their bank-0 bucket is full. Also reads
                   table words back and sends bad commands.
``isolation``      tenants with the same leading bits, an IPv4 key against an
                   IPv6 root with the same ``x``, another tenant's root with
                   the lookup's ``{index, tag}`` in the same bucket (miss), and
                   the root priority (own root in bank 0 with an equal foreign
                   entry in bank 1 gives a hit)
``update``         child-first updates and removals over the ring under
                   saturated traffic, which forces slots. Each result must be
                   the old or the new route, and lookups accepted after a
                   response must see the new one.
``shard``          shard map moves with lookups in flight, the old and new
                   tile holding different next hops. Lookups accepted after the
                   response go to the new tile. Also shard map read-back and
                   bad shard map commands, and a node read whose last response
                   flit waits 20 cycles on ``ring_out_ready`` with a shard map
                   read offered behind it, which must be taken in the cycle
                   after that flit leaves.
``hot``            all four ports on one tile with ring writes to that tile.
                   Every write completes, the tile keeps one lookup per cycle
                   less one per forced slot, and a directed sequence makes two
                   results for one port meet in the result buffer.
``ring_reset``     ring reset alone at the minimum length, at each flit of a
                   write on ``ring_in``, of a read response on ``ring_out`` and
                   of packets on the internal ring, and ending at a packet
                   boundary. Lookups carry on throughout. Afterwards a command
                   in the first cycle, a write and an exact read-back, and
                   every kind of bad command (status 2). The reset also falls
                   while a five-flit write is offered in every cycle, and
                   ``ring_in_ready`` must be 0 at the fourth edge.
``core_reset``     core reset alone at the minimum length in mid-traffic. Ports
                   go quiet, commands during the reset get status 1, and after
                   the release a lookup from the first cycle returns the right
                   result from the kept tables under the default shard map.
                   The reset also falls while all four ports offer a lookup in
                   every cycle, and no ``req<p>_ready`` may be 1 at the fourth
                   edge.
``reset_both``     both resets together at the minimum length from random
                   traffic, released in either order, then full function
``reset_xfer``     core reset, ring reset and both, at the minimum length,
                   starting in each ``ring_clk`` cycle of a tile write, a tile
                   read and a shard map write between the clocks. Checks one
                   response (status 0 or 1) or none as the interface says, old
                   or new word, then a rewrite and an exact read-back.
``random``         random tables on all eight tiles, with full-size node words
                   of random shape at every level, routes of both families and
                   expanded short prefixes. Every lookup vector is sent once
                   at full rate on all four ports, and the vectors leave every
                   node word at every exit and reach the last level of every
                   tile. Also reads back every shard map entry. Tiles 0 to 3
                   also hold a probe root whose words have eight trie nodes
                   at every level, node 7 at depth 3 to 7, so that lookups
                   leave by the deep nodes and by slot 7 after an odd count of
                   children, and take eight key bits in two successive levels.
=================  ============================================================

All runs together must stay under 40 seconds, because the gate-level runs and
the mutants repeat them many times. The figures map to the signoff goals as
``bench_latency_cycles``, ``bench_levels`` and ``bench_lookups_per_kcycle``.

Tile ring bench
---------------

The cluster's ring master sends one command at a time and is always ready for
the reply, so a tile's ring node never holds a second flit in its input
buffer. A second bench of the tile alone (``lpm_tile_ring_tb``, an extra
bench of the tile's sign-off configuration) drives the tile's ring ports
directly and checks every ``ring_out`` flit exactly and in order against the
words it wrote: responses with status and read data, forwarding with one hop
taken off, framing, no lost or extra flit, and ``ring_in_ready`` honoured.

==========================  ======================================================
run                         drives
==========================  ======================================================
``back_to_back``            every bank written and read back with no idle
                            cycle, each pairing of bit 31 in the flits queued
                            behind a claimed command, long forwarded streams,
                            bad banks, a burst during a core reset
``backpressure``            ten fixed ``ring_out_ready`` patterns, ``ring_out``
                            held low while flits keep arriving until
                            ``ring_in_ready`` falls, stalls of 1, 2 and 5 cycles
                            inside five-flit responses, random stalls
``random``, seeds 1 and 2   about 480 random packets with changing gaps and
                            stalls and a core reset in the middle
==========================  ======================================================

Sign-off counts an extra bench in the coverage and mutant checks but not in
its bench check or at a release. Not covered: ring reset, broken framing on
``ring_in``, wrong data-flit counts, ring accesses during lookup traffic and
a core reset during an access. The bench requires only that ``ring_in_ready``
falls, since the specification gives the tile's buffer no depth.


Project scripts
===============

These cover what the signoff command does not measure. Each fails when it can't
run. Until one passes, its miss stands in ``signoff/pending`` with its figure,
under a key without a colon.

=====================  =========================================================
script                 passes when
=====================  =========================================================
scan shift simulation  on each level's stitched netlist in shift mode, a
                       pattern shifted through every chain (8 in the tile, 68
                       in the cluster) comes out after exactly the chain's
                       length, inverted when the chain holds an odd number of
                       inverting stages, and the chains of each level are
                       balanced within one flip-flop
four-state simulation  in Icarus, with every flip-flop and memory unknown at
                       the start and both resets held for the minimum length,
                       no control output (``req<p>_ready``, ``res<p>_valid``,
                       ``ring_in_ready``, ``ring_out_valid``, ``ring_out_first``,
                       ``ring_out_last``) is unknown after reset
flat timing            OpenSTA reads both levels' final netlists and parasitics,
                       links the cluster with every tile flat, and finds no
                       negative setup or hold slack in either mode at the slow
                       and fast corners, across the tile boundary included.
                       The port budgets count from the register outside the
                       tiles nearest their mean clock arrival, the reference
                       that sign-off takes at the top
IR at eight sites      for every rail and each of the eight tile sites, the
                       top's drop at the site plus the tile's own drop, times
                       1.25, is at most 3%
SLVT share             SLVT cells are at most 32% of the cells in each tile and
                       in the top
floorplan check        on the placed database (in CI): utilization, the monitor
                       keep-out (no cells, no grid, only M7 signals across it),
                       tile pins on the long edge facing the spine, east column
                       R0 and west column MY, SRAM orientation, chain count and
                       balance, and routing layers (tile M1 to M6, top signals
                       M1 to M7, top supply on M8 and M9)
=====================  =========================================================


Sign-off
========

Sign-off is the installed ``signoff`` command, configured for the tile in
``signoff/lpm_tile.toml`` and for the cluster in ``signoff/lpm_cluster.toml``.
Both include the locked limits. ``make signoff`` rebuilds both levels from a
clean checkout to GDS, runs ``signoff run`` on the tile and then on the cluster,
and runs the project scripts above. The design is signed off when one such run
gives ``SIGNOFF PASS`` at both levels and every script passes.

The command checks the testbench on RTL and on the synthesized and final
netlists, coverage and mutants, equivalence, clock-domain crossings, structure,
setup and hold in func and shift at the slow and fast corners with extracted
parasitics and 5% OCV, port budgets and clock skew at the port registers, slew,
capacitance and fanout, placement, routing, the power grid, static IR drop at
the sustained run's power (1.9% for the top, 0.5% for the tile), DRC, LVS, and
the goals: at least 3,800 lookups per 1,000 cycles and a latency margin
41 + 3 x (``LEVELS`` - 8) - latency of at least 0.

CI runs on every landing: ``signoff run --only lock,design,bench`` on both
configurations (with mutants once the bench passes and coverage from RTL
freeze), the flow through global placement of ``lpm_tile``, ``signoff run
--early`` on each level, and the floorplan check.


Results
=======

Each result names the run it comes from. Items marked not run have not been
run yet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - model tests
     - 44 tests pass (CI)
   * - bench runs on RTL at ``LEVELS`` = 10
     - all 12 runs pass in the tile's sign-off run (commit 91bd202) and with
       the probe roots
   * - ``latency_cycles``
     - 44, against a limit of 47 (tile sign-off run, commit d7b5d36)
   * - ``lookups_per_kcycle``
     - 3,893, against a goal of 3,800 (tile sign-off run, commit d7b5d36)
   * - coverage
     - 99.4% of lines and 96.3% of branches over the tile's RTL with the
       tile ring bench (``--only bench,coverage``, commit c86d789), 97.8% and
       91.7% with the cluster bench alone; 98.2% and 94.3% over the cluster's
       (``signoff run --only lock,design,bench,coverage,mutants`` on the
       cluster, commit d7b5d36)
   * - mutants
     - 96.7% of 30 and 100% of 20 in control logic at the tile with the tile
       ring bench (bars 85% and 70%; ``signoff run signoff/lpm_tile.toml
       --only bench,mutants``), 90% and 95% with the cluster bench alone;
       100% of 30 and 90% of 20 at the cluster, both with the probe roots.
       The survivors left are listed below.
   * - gate-level simulation
     - every run passes on the tile's synthesized and final netlists from
       three random starts and from all ones (commit d7b5d36). The first run
       failed from every start: the bench took a result in the first edges
       of reset, which commit cd476ff corrected in the bench.
   * - equivalence, RTL match, structure, crossings
     - pass on the routed tile (commit d7b5d36)
   * - tile layout (placement, routing, grid, macros, DRC, LVS)
     - pass (commit d7b5d36)
   * - tile timing
     - setup +14.2 ps at SS and hold +10.6 ps at FF in both modes (tile
       sign-off runs 27 and 36)
   * - SLVT share
     - tile 4.8%, top 7.3% (run 44, finish reports)
   * - scan shift simulation
     - all 8 chains of the final tile netlist pass (662 and 663 flops,
       chain 7 with a lockup latch); all 68 chains of the routed cluster pass
       (run 44, lengths 662 to 1,466)
   * - four-state reset simulation
     - passes on the RTL in every release order and on the synthesized
       netlists of both levels (run 44)
   * - IR at eight sites, worst site and rail
     - 8 of 8 pass; worst 2.05% on VSS at ``u_tile5`` and 1.96% on VDD at
       1.25 x peak (run 44, ``make ir-top``); the top's own grid outside the
       sites reaches 3.48%
   * - flat timing, worst setup and hold slack
     - run 44: every mode and corner passes; func SS setup +10.4 ps and
       hold +16.2 ps, func FF hold +4.3 ps, shift SS hold +12.3 ps, shift FF
       hold +3.1 ps. The levels' declared synchroniser crossings get hold
       exceptions, as in each level's own sign-off run, and the port budgets
       count from the top's own registers
   * - ``signoff run`` verdict, ``lpm_tile``
     - PASS, 29 checks (run 42), also with ``--release`` (run 39; 28 checks
       in runs 27 and 36, before the tile ring bench)
   * - ``signoff run`` verdict, ``lpm_cluster``
     - PASS, 29 checks, every check in one run on run 44, made with
       ``--record`` (record written, not compared), as on run 43; run 42:
       FAIL on how the run was made (runs/make-signoff.rst, Runs 42 to 44)

Surviving mutants
-----------------

With the tile ring bench the tile's draw has one survivor left and the
cluster's keeps its own. No test at the ports of its level can see any of
them.

* Level 5's bank enable ignoring whether a lookup is still live (tile). A
  finished lookup then reads the bank once more, and only power changes,
  because the node register loads for live lookups alone. No port carries
  the bank's enable or the words it reads for a finished lookup.
* Level 0's reset term of ``node_valid`` removed (cluster). The register's
  source is reset, so it clears one cycle into a reset. The interface's core
  reset lasts far longer than one cycle, and no port answers during it.
* The ring node's input flit buffer with its second entry never valid
  (cluster, ``valid1`` stuck at 0). Inside the cluster the tiles' ring
  inputs are driven by the ring master alone, which sends one command at a
  time and is always ready for the reply, so no input of the cluster can make
  a tile's buffer hold a second flit. The tile ring bench catches the same
  fault in the tile's draw, with the buffer's other two (entry 0's clock gate
  always enabled, bit 31 of entry 1 inverted).
