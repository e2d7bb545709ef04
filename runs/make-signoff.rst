make signoff from a clean checkout
==================================

Repeatability of the top
------------------------

A second clean build of commit 75cc132 at the same thread count gave the same
tile as run 36 but a different top from the global route on (setup -111.8
against -113.8 ps there, and at sign-off -3.6 ps of register setup, -16.1 ps
of hold, three slews and two M4 markers). A stage's hash covers its input
database, so the first stage whose hash differs between two builds is the one
after the stage that did not repeat. Builds on this machine, at 14 threads:

=========  ================  ================  ================  ================
stage      second build of   run 37, same      run 39, commit    run 39 twin,
           75cc132           commit            068fce8           same commit
=========  ================  ================  ================  ================
synth      6fa2d4945d1a      6fa2d4945d1a      6fa2d4945d1a      6fa2d4945d1a
floorplan  826bb0a7d551      826bb0a7d551      508c4fa59e02      508c4fa59e02
pdn        0f685793a0f4      0f685793a0f4      befba6dcd92a      befba6dcd92a
place      dccb91c39df5      dccb91c39df5      500eecef3ec2      500eecef3ec2
cts        89d2399989ac      89d2399989ac      3c9a46b13c41      3c9a46b13c41
grt        95ee26521bf3      050a6063be26      92fdceaebfeb      92fdceaebfeb
route      0ae0b15dc8fe      not run           992b2b36c24f      same database
=========  ================  ================  ================  ================

The tile's views of every build began af1511c2821c (fast), aadceafab1d1
(slow) and ea41b85e2b5d (typical), as the second build's did. Run 37 took the
flow of commit a07e990, whose flow files equal 75cc132's, and agreed with the
second build up to the tree stage's input, so the tree stage's output
differed. Run 38 built the new placement twice, identical, and the tree
stage on it twice. The two tree stages' logs (whose script differs from
75cc132's only in how clock gates are split) agree line by line up to
``optimize_mirroring``, which mirrored 17,279 cells in one and 17,276 in the
other. It sorts nets by length from a table keyed by their
addresses, so nets of equal length are taken in a different order in each
session. A thread count does not change that, so the top's tree stage no
longer calls it (commit 729c3a2). With it gone, two builds of the new flow
wrote byte-identical global-route databases (sha256 777251e8a73b8997), the
twin running beside the main build at a lower priority. The floorplan and
grid of the new flow were built once and copied; those stages repeated
between run 37 and the second build. The tile's own placement and tree
stages still call ``optimize_mirroring``; the tile is kept as signed off, and
its three builds so far are identical.

Run 42
------

Run 42 is the tile and the top built from commit b95c77c with an empty build
folder, on a replaced machine (15 cores at 2.45 GHz, 47 GB), as ``make top``
builds them at ``THREADS=14 ROUTE_THREADS=14``, in the repository's own
checkout. The flow is run 40's with the shift mode read without the
functional files' exceptions in every stage, and the global route's pads
reaching tile scan inputs and output ports; the wire ECO is out of the chain.

========================  ===========  =====================================================
step                      ended (UTC)  result
========================  ===========  =====================================================
tile, RTL to GDS, views   04:54        route stage hash ``78ebdac8ceb9`` and LEF and timing
                                       views byte-identical to release 1.0's (``3054f2947aeb``,
                                       fast ``af1511c2821c``, slow ``aadceafab1d1``); 43 min
tile ``signoff run``      05:35        SIGNOFF PASS, 29 passed: setup +14.2 ps, hold
                                       +10.6 ps, power 47.14 mW; 29 min at ``-j 4``
top synthesis             04:16
top placement, tree       05:21        the tree stage's shift-mode hold repair from -150.9
                                       to +10.0 ps
top global route          05:40        no overflow, setup -112.4 ps at SS; 2,088 functional
                                       and 37 shift-mode hold pads; functional hold +10.3 ps,
                                       shift-mode hold -12.0 to +10.3 ps; port registers
                                       35.7 ps at SS, 22.9 ps at FF
top detailed route        07:55        2 h 07 min on 14 threads, peak 38.5 GB, 49 passes:
                                       27 min and 12,226 markers, then 2,119, 1,906, 90,
                                       3; one marker against the guide ring, taken as
                                       met, and the ring removed
swap ECO                  08:03        2,274 cells to SLVT, 11 to RVT; setup -153.6 to
                                       +10.3 ps (aim 10 ps), hold -24.3 to +3.2 ps
finish, GDS, picture      08:10        setup +10.3 ps at SS (``gen_port[0].u_port.
                                       gen_entry[3].tile_hot[7]``), hold +3.2 ps at FF
                                       (``u_res_xbar.gen_mid[2].result[28]``/SI), the
                                       same figures as the swap ECO's; worst
                                       ``scan_out`` setup +30.8 ps (``scan_out[61]``);
                                       port registers 40.7 ps at SS, 25.1 ps at FF; SLVT
                                       7.1% of 40,483 cells; 64% utilization
scan shift, top           08:12        SCAN SHIFT PASS, 68 chains, lengths 662 to 1,466
flat timing               08:29        func SS FAIL: setup -22.4 ps, hold -1.3 ps; func FF
                                       FAIL: hold -7.7 ps; shift SS PASS: hold +3.3 ps;
                                       shift FF FAIL: hold -4.6 ps (``scan_out[3]``
                                       -0.5 ps); ``scan_enable`` reach 4.72 ns at SS,
                                       2.75 ns at FF
scan shift tile, reset-x  08:32        SCAN SHIFT PASS (8 chains), RESET X PASS (RTL and
                                       both synthesized netlists)
cluster slack check       09:09        in the full ``signoff run``, started 08:10: 30 of 34
                                       items passed; the four failures are the pending
                                       rows setup/func/SS and output_hold/shift at SS, TT
                                       and FF, under which nothing failed any more
cluster ``signoff run``   10:15        SIGNOFF FAIL: 26 passed; failed routing, slack,
                                       levels and record; DRC, LVS, IR, power, clocks,
                                       electrical, SDC, function, coverage and mutants
                                       pass
cluster slack, again      10:45        ``signoff run --only size,placement,slack --record``
                                       with the stale rows gone: SIGNOFF PARTIAL, slack 30
                                       of 30 items passed (setup +7.8 ps, hold +3.2 ps);
                                       runs/signoff.csv renewed from it
tile ``signoff run``,     10:42        SIGNOFF PASS, 29 passed, on the tile GDS that the top's
again                                  build wrote
cluster levels, power,    11:26        ``signoff run --only levels,power,ir,record`` after
IR, record                             the tile's run again: 4 of 4 passed; power 400.9 mW
                                       with each tile at 47.14 mW; IR 1.40% on VDD
                                       (9.83 mV), 1.37% on VSS (9.61 mV) at the workload's
                                       power; record within 2% of runs/signoff.csv
``make ir-top``           09:29        8 of 8 sites within 3% at 1.25 times peak, the worst
                                       ``u_tile5`` on VSS at 2.05%; the top's own grid
                                       3.48% on VDD south of the monitor keep-out
========================  ===========  =====================================================

- The flat timing misses: the functional setup misses are request-port
  input registers (``gen_port[2].u_port.in_data[43]`` -22.4 ps,
  ``gen_port[1].u_port.in_data[31]`` -21.8 ps), timed from the flat
  netlist's mean clock arrival; the functional hold miss at FF runs from
  ``u_tile4``'s result register into ``u_res_xbar.gen_mid[4].result[19]``;
  the shift-mode misses at FF run from ``ring_rst_tile[3]_reg`` into
  ``u_tile3``'s registers (-4.6 to -1.3 ps), and ``scan_out[3]`` reads
  -0.5 ps.
- The cluster run's four failures are not the layout's. Slack failed on
  the stale pending rows alone (above). The routing check's process was
  ended by the kernel's out-of-memory killer after 2 h 03 min, at 18.4 GB,
  when a second sign-off run (``--only size,placement,slack --record``) was
  started beside it. Levels failed because no tile run had judged the tile's
  GDS: ``make tile`` and ``make top`` had been started side by side, and the
  top's build wrote the tile's GDS again at 08:08, after the tile's sign-off
  run had judged the first one (the same layout, with another date in its
  header). Without the tile's run the power check counted the top's own
  cells alone (23.8 mW), so record failed on power against 401.2 mW. With
  the tile's run made again on that GDS, levels, power, IR and record pass,
  and slack passes with the stale rows gone. The routing check was not run
  again: it takes about two hours here, more than the session had left.
  Sign-off's DRC and LVS passed in the full run.
- The global route padded 37 inputs in the shift mode and none were left
  under a margin; the tree stage's shift hold repair, which now sees the
  paths from ``ring_clk`` registers to the scan outputs, had taken the
  shift mode from -150.9 to +10.0 ps.

Run 43
------

Run 43 is the top laid out again on run 42's tile, placement and tree stage
(the tree stage built again, with the same port register figures), in the
repository's own checkout at ``THREADS=14 ROUTE_THREADS=14``, to close the
port registers' spread and the flat hold misses at the tiles' pins. Its
global route was built four times, each on the tree stage's database, before
one was routed:

=========  ======================================  ===============  =============================
commit     port register step                      spread at SS     hold pads (functional,
                                                   (FF) at global   shift)
                                                   route
=========  ======================================  ===============  =============================
55dc526    delay chains toward 5 ps below the      30.5 ps          2,222 and 40; 38
           latest port register, measured each     (21.9 ps)
           round: 3, 8 and 18 buffers, as each
           round's chains moved the latest later
211d51b    chains toward a target fixed in the     40.5 ps          not recorded
           first round (3, 4 and 1 buffers), then  (24.9 ps)
           every driver more than 5 ps from the
           port registers' mean one size up or
           down, four rounds: 49, 29, 18 and 14
           of 81 drivers
b8e5fdf    the same chains, then only the latest   32.7 ps          2,091 and 35; 40
           and earliest registers' drivers         (21.0 ps)
           resized, a change kept where the timer
           read the spread narrower: none kept,
           the readings taken on parasitics that
           each swap had left stale (29.7 ps
           before the trials, 39.2 ps after)
294dead    the same chains, then a BUFx2 for at    33.6 ps          2,370 and 44; 41
           most four port registers within 5 um    (19.4 ps)
           that were still more than 9 ps before
           the target: 125 buffers, measured at
           23.6 ps each
=========  ======================================  ===============  =============================

The target of the last three was 832.3 ps at SS. After the last one the
earliest port register sat 8.4 ps before it and the latest 25.2 ps after it
(``gen_port[3].u_port.in_data[1]``), where a single step of 23.6 ps from
more than 9 ps before the target reaches at most 14.6 ps past it; the hold
pads placed after the balance move the clock wires too. Each try's global
route read setup -112.4 ps at SS (``u_req_xbar.credit_count[7]``, as in run
42) and functional hold +10.0 ps, without overflow. The last one, commit
294dead, was routed.

The routed layout, with the flow of commit 294dead:

========================  ===========  =====================================================
step                      ended (UTC)  result
========================  ===========  =====================================================
top global route          14:14        as in the last row above
top detailed route        15:44        1 h 27 min on 14 threads, peak 40.9 GB, 57 passes:
                                       16,833 markers, then 2,824, 2,254, 56 and 4; one
                                       marker against the guide ring, taken as met, and
                                       the ring removed
swap ECO                  15:47        2,443 cells to SLVT, 11 to RVT; setup -148.7 to
                                       +10.1 ps (aim 10 ps), hold -24.1 to +4.3 ps
finish, GDS, picture      15:59        setup +10.1 ps at SS (``u_req_xbar.gen_mid[6].
                                       u_gate.enable``), hold +4.3 ps at FF
                                       (``u_res_xbar.gen_mid[2].result[28]``/SI, from a
                                       top register); worst ``scan_out`` setup +16.5 ps
                                       (``scan_out[64]``); port registers 38.7 ps at SS
                                       (``gen_port[3].u_port.in_data[87]`` at 804.9 ps to
                                       ``in_data[88]`` at 843.7 ps), 19.2 ps at FF: the
                                       verdict FAIL; SLVT 7.5% of 40,946 cells; 64%
                                       utilization
scan shift, tile and top  16:06        SCAN SHIFT PASS, 8 and 68 chains
reset-x                   16:08        RESET X PASS, RTL and both synthesized netlists
flat timing               16:18        every mode and corner PASS: func SS setup +10.1 ps,
                                       hold +15.2 ps; func FF hold +4.3 ps; shift SS hold
                                       +11.1 ps; shift FF hold +3.6 ps; ``scan_enable``
                                       reach 4.71 ns at SS, 2.74 ns at FF
``make ir-top``           16:56        8 of 8 sites within 3% at 1.25 times peak (401.4 mW),
                                       the worst ``u_tile5`` on VSS at 2.05%, every site as
                                       in run 42; the top's own grid 3.48% on VDD (24.36 mV)
                                       and 3.42% on VSS south of the monitor keep-out
cluster ``signoff run``   17:49        ``--record -j 8``, started 16:04, beside the rows
                                       above: SIGNOFF PASS, 29 passed; not applicable:
                                       frozen, antenna, rebuilt, faults and record (written,
                                       not compared); setup +10.1 ps, hold +4.3 ps; port skew
                                       39.1 ps from the mean at SS (limit 50 ps); power
                                       401.4 mW; IR 1.40% on VDD, 1.38% on VSS; routing
                                       check 1 h 36 min
========================  ===========  =====================================================

- The port registers went from 33.6 ps at the global route to 38.7 ps
  routed (run 42: 35.7 to 40.7 ps). The two ends are neighbouring bits of
  port 3's pin register.
- The flat hold misses at the tiles' pins are closed: the worst flat hold
  path at FF in the functional mode is the top's own
  ``u_res_xbar.gen_mid[2].result[28]``/SI (+4.3 ps, the finish stage's
  figure too), and the first from a tile's output,
  ``u_res_xbar.gen_mid[4].result[13]``, holds +8.2 ps. In the shift mode
  at FF the worst is the top's ``ring_out_valid_reg`` (+3.6 ps), and the
  paths from ``ring_rst_tile[3]_reg`` into ``u_tile3`` hold +7.0 ps (run 42:
  -4.6 ps).
- The sign-off run was started by hand, as ``make signoff`` starts it after
  the tile's run, and the scan shifts, the reset simulation and flat timing
  ran beside it; ``make ir-top`` ran beside it too, once its power check had
  passed, with its own processes' out-of-memory score raised so that they
  would go first. The tile's sign-off run is run 42's, on the same tile GDS,
  which the levels check accepted. The figures that ``--record`` wrote lie
  within 2% of run 42's record: cell area +0.6%, wire length +0.2%, power
  +0.04%, setup and hold 2.3 and 1.1 ps better.

Tile views against flat timing
------------------------------

Made on run 43's netlists and parasitics at FF, in OpenROAD sessions of one
thread: the top with the tile's fast view as sign-off times it, the same top
flat with both netlists, and the tile alone with the conditions under which
its view is written (no derate, no output load, no input driving cell).

==========================================  ===========  ===========  ==========
path, mode                                  top, view    flat         difference
==========================================  ===========  ===========  ==========
``u_tile4/res_nexthop[7]`` into             +22.98 ps    +11.30 ps    11.68 ps
``u_res_xbar.gen_mid[4].result[19]``, func
``ring_rst_tile[3]_reg`` into               +19.59 ps    +7.02 ps     12.57 ps
``u_tile3/ring_rst_n``, shift
==========================================  ===========  ===========  ==========

- Clock-to-output arcs. ``write_timing_model`` builds them from the latest
  arrival and leaves the derates out, so the top derates a late figure
  early. Without derates, early and late inside the tile differ only by the
  Liberty's pin capacitance ranges: 218.77 against 226.92 ps at
  ``res_nexthop[7]``, and the view holds the later. A view written from
  Liberty copies with each range at its low end read that path 7.89 ps
  tighter (+15.09 ps).
- The output load. The arc's table adds the top's load to an arrival that
  already holds the tile's own 3.15 fF output wire, about 3.9 ps on that
  path; the clock pin's entry adds 0.4 ps the other way.
- Hold checks at input pins. The view's hold figure at ``ring_rst_n`` is
  the tile's internal clock less its data path plus the flop's hold, without
  derates: 202.02 - 62.96 + 5.01 = 144.07 ps, which the top reads
  unchanged. With the tile's 5% derates it is 157.32 ps, 13.25 ps more. The
  view's zero input slew at the pin (-3.1 ps), the clock pin's entry
  (+1.9 ps) and the pad's lumped pin capacitance (+0.6 ps) take that to the
  12.6 ps measured.
- Ruled out by measurement: the parasitics (the views' SPEF equals the
  tile's final SPEF but for its date line), common clock path pessimism
  (the same both ways), table extrapolation, and the SRAMs, which lie on
  neither path.

The top's 25 ps of hold at the tiles' pins covers the largest of these. The
spread of the difference over other paths (5.1 to 12.6 ps on run 42) was not
taken apart path by path, and the slow corner was not looked at. A flat run
carries only the top's 6.72 fF on a tile's output net, without the tile's
own wire; what that costs flat was not measured.

Flat timing on run 42, traced
-----------------------------

Made after run 42 on its netlists and parasitics, in sta at 2 to 4 threads.

- The reference of the port budgets. Flat, ``at_mean_arrival core_clk``
  counted all 45,558 registers, of which 39,976 are the tiles': their mean
  arrival at SS is 839.7 ps against the top's 808.9 ps (5,582 registers;
  the port registers' own mean is 810.0 ps), so the reference was a
  gated ``u_tile5`` register 27 ps later than sign-off's, and the request
  inputs' arrival moved with it. Commit 55dc526 has
  ``scripts/flat_timing.tcl`` read each ``at_mean_arrival`` as the register
  outside the tiles nearest their mean. With it, run 42 reads func SS
  PASS (setup +7.8 ps, hold +3.3 ps, the figures of sign-off's slack check),
  shift SS PASS (hold +12.5 ps), func FF FAIL (hold -7.7 ps) and shift FF
  FAIL (hold -4.6 ps); ``scan_out[3]`` no longer misses. The ring clock's
  reference moves too: 948.2 ps over the top's 281 registers against
  930.3 ps over all 2,817.
- The hold difference at the tiles' pins. Every hold path under 40 ps at FF
  was listed in both readings: the top's own, with the tile's fast view, as
  sign-off times it, and flat. Over the 35 paths from a tile's output into a
  top register that both list, the view read 9.0 to 12.0 ps kinder (median
  11.8 ps); over the 42 paths from a top register into a tile, 5.1 to
  12.6 ps, the largest at the ``ring_rst_n`` pins (12.5 ps at each of
  ``u_tile1`` to ``u_tile7``). The shift mode gives 8.9 to 12.6 ps. At
  ``u_res_xbar.gen_mid[4].result[19]`` the top reads the view's
  clock-to-output arc for ``res_nexthop[7]`` as 222.0 ps with the early
  derate, where the tile's netlist gives 213.9 ps from the tile's clock pin
  to its output buffer, with the same derate. Before derating the view's
  falling arc is 233.7 ps there; the tile's netlist timed alone, from an
  ideal clock pin, gives 230.8 ps falling and 221.9 ps rising. Which part of
  the remaining difference comes from the clock pin's drive and which from
  the view's tables was not traced further. A tile view written
  without the derate lines of the tile's constraints came out byte-identical
  to the flow's, so the derates do not enter the views.
- The miss is the view's, as ``signoff help levels`` allows ("the top is
  timed by that Liberty as given"), and the top's flow can only pad at its
  side of the pin. Commit 55dc526 pads the tiles' input pins, and register
  inputs with a hold path from a tile's output, to 25 ps at the global
  route: the largest difference, 12.6 ps, and the general margin of 10 ps,
  rounded up.

Run 41
------

Run 41 is the wire ECO of commit 32232a3 on run 40's routed database, on run
40's machine, at 14 threads, with the machine to itself. The ECO timed the
route's parasitics, read before the constraints, in both modes and added 394
hold pads:

- 17 in front of register inputs in the functional mode;
- 23 at tile scan-input pins, to the scan margin of 30 ps in both modes;
- 345 in front of register inputs in the shift mode;
- 9 in front of ``scan_out[3]``'s output buffer, which the ECO read at
  -68.5 ps of shift-mode hold at SS (sign-off's slack check: -64.5 ps).

The wires of the 259 nets that the pads touch were taken out and routed
again:

========================  =====================================================
detailed route pass       result
========================  =====================================================
0                         60 min, 2,372 markers
1                         58 min, 1,995
2                         26 min, 1,989
3                         26 min, 14
4 to the end              one marker: M6 spacing between the guide ring's
                          obstruction and ``net28542`` at (220.50, 309.95) um
========================  =====================================================

The route took 2 h 59 min 36 s with a peak of 45.6 GB. The script of commit
32232a3 counted the marker against the guide ring as a violation and stopped
before writing a database. Commit 1d128d2 applies the route stage's rule
(markers against the guide ring taken as met, the ring removed) and keeps a
failed route as ``eco_wires_failed.odb``. An attempt to get the routed
database out of the running process through a debugger crashed it, so run
41 left no database.

- Reading order. On run 40's route, the swap ECO read the setup slack of
  ``gen_port[1].u_port.in_data[31]`` as +10.7 ps with the constraints read
  before the parasitics and as -3.3 ps with the parasitics first, which is
  the finish stage's figure (sign-off: -6.3 ps). The constraint file picks
  the register of mean clock arrival when it is read, on the timing it sees
  then: a payload register of ``gen_port[0]`` in the first order,
  ``u_req_xbar.pointer[16]_reg`` in the second. Commit 32232a3 has both ECO
  stages read the parasitics first and the constraints again after them. The
  global route and tree stages still read the constraints before their
  parasitic estimates.
- The shift-mode views of the flow kept the functional file's false path
  from ``ring_clk`` to ``scan_out``, which hid ``scan_out[3]``'s hold miss
  from every flow stage; the wire ECO removes that path and the 1,000 ps
  bounds between the clocks before it times the shift mode. The global
  route's shift padding still reads them.
- Beside the wire ECO, the cluster's power and IR checks (``signoff run
  --only power,ir``) ran on run 40: power passed 4 of 4 in 1,024 s, the
  tiles at 47.14 mW each; the IR check's process was ended by the kernel's
  out-of-memory killer. Its output folder was emptied later by another run
  into it, so ``make ir-top`` had no power report to read and did not run.
- The swap ECO from run 40's route with the new reading order
  (``TOP_WIRE_ECO=0``) was started and stopped when the machine was shut
  down. Its build folder went with the machine.

Run 40
------

Run 40 is the top rebuilt on the RTL of commit ce9143d (the ring master's
ready against the response tail and both ports' ready cleared one edge ahead
of the reset) with the global route's port-input hold margin of commit
7170612, on a replaced machine whose 15 cores run at 2.0 GHz. The build
folder was empty, and the tile and the top were built as ``make tile`` and
``make top`` build them, at ``THREADS=14 ROUTE_THREADS=14``, in the
repository's own checkout. It is not a ``make signoff`` from a fresh clone.

========================  ===========  =====================================================
step                      ended (UTC)  result
========================  ===========  =====================================================
tile, RTL to GDS, views   17:56        LEF and timing views byte-identical to release 1.0's
                                       (``3054f2947aeb``, fast ``af1511c2821c``, slow
                                       ``aadceafab1d1``, typical ``ea41b85e2b5d``); route
                                       stage hash ``78ebdac8ceb9`` as in the second build
                                       of 75cc132
tile ``signoff run``      18:27        SIGNOFF PASS, 29 passed: setup +14.2 ps, hold
                                       +10.6 ps, power 47.1 mW
top synthesis             16:44        46 s; ``signoff run --early`` on it: 4 passed
top placement, tree       18:48
top global route          19:14        no overflow, setup -113.3 ps at SS
                                       (``u_req_xbar.credit_count[7]``), hold +10.2 ps at
                                       FF, shift-mode hold +5.7 ps at ``u_tile0/scan_in[6]``;
                                       2,071 functional and 26 shift hold pads; port
                                       registers 36.4 ps at SS, 23.3 ps at FF
scan shift tile, reset-x  19:25        SCAN SHIFT PASS (8 chains), RESET X PASS (RTL and
                                       both synthesized netlists)
top detailed route        22:47        3 h 30 min on 14 threads (run 39: 1 h 49 min), peak
                                       39.9 GB, 49 passes: 52 min, 16,136 markers; 1 h
                                       11 min, 2,576; 45 min, 1,821; 25 min, 45; then one
                                       marker against the guide ring, taken as met, and
                                       the ring removed
swap ECO                  22:51        2,250 cells to SLVT, 11 to RVT; setup -146.7 to
                                       +0.2 ps (aim 10 ps); hold -10.7 ps at SS in the
                                       functional mode, at ``u_tile4/scan_in[6]`` and
                                       ``u_tile0/scan_in[6]`` (-10.2 ps); at FF the worst
                                       is +2.9 ps (``u_tile4/scan_in[0]``) and the ring
                                       inputs +5.4 ps (``ring_in_data[7]``)
finish, GDS, picture      23:14        setup -3.3 ps at SS at ``gen_port[1].u_port.
                                       in_data[31]`` (a request input); hold +4.2 ps at FF
                                       (``u_res_xbar.gen_mid[2].result[28]``/SI), the two
                                       tile heads +4.9 and +5.5 ps at SS; worst
                                       ``scan_out`` +14.2 ps (``scan_out[33]``); port
                                       registers 40.1 ps at SS, 24.4 ps at FF; SLVT 7.1%
                                       of 40,451 cells; 64% utilization
flat timing               23:40        func SS FAIL: setup -38.1 ps, hold +5.9 ps; func FF
                                       FAIL: hold -2.0 ps; shift SS FAIL: hold -76.2 ps;
                                       shift FF FAIL: hold -81.0 ps, both at
                                       ``scan_out[3]``; ``scan_enable`` reach 4.76 ns at
                                       SS, 2.79 ns at FF
scan shift, top           23:35        SCAN SHIFT PASS, 68 chains, lengths 662 to 1,466
cluster slack check       00:00        ``signoff run --only slack``: 26 of 33 items passed;
                                       failed setup/func/SS -6.3 ps (``req1_addr[21]`` to
                                       ``gen_port[1].u_port.in_data[31]``) and
                                       output_hold/shift at ``scan_out[3]``, -64.5 ps at
                                       SS, -61.1 ps at TT, -60.5 ps at FF; every register
                                       hold item met (func: +2.6 ps at SS, +4.1 ps at FF)
========================  ===========  =====================================================

- The cluster's function check on the changed RTL (``signoff run
  signoff/lpm_cluster.toml --only lock,design,bench,mutants,coverage``):
  16 of 16 bench items, 98.2% of lines and 94.4% of branches, 100% of 30
  mutants and 90% of 20 in control, the same two control survivors as before
  (level 0's reset term of ``node_valid``, the ring input buffer's second
  entry).
- The tile's placement stage gives another result when the build folder has
  another path: run once more in a scratch folder on the same floorplan, with
  the old and the new constraint file alike, it mirrored 5,119 cells where
  ``build/lpm_tile`` mirrored 5,120. Inside ``build/lpm_tile`` the comment
  added to its constraint file changed nothing, as the identical views show.
- The port registers spread 36.4 ps at the global route, against run 39's
  28.9 ps there: the earliest ``gen_port[1].u_port.in_data[29]`` at 808.2 ps,
  the latest ``gen_port[3].u_port.in_data[35]`` at 844.7 ps, the mean 820.1 ps.
- The two hold misses at SS are tile scan heads: ``scan_in[42]`` reaches
  ``u_tile4/scan_in[6]`` through one ``BUFx12f`` repeater in 32 ps, and the
  tile's slow view asks 203.8 ps of hold after the tile's clock pin, which
  the top clocks 168.7 ps ahead of the port's reference. No pad could reach
  a tile pin at global route. Commit 2b42378 pads such pins there, to the
  scan margin; it has not run through a global route yet.
- The ring inputs that missed at sign-off in run 39 read +5.4 ps at FF after
  the ECO (+12.9 ps at SS): padded to 25 ps at global route, the route moved
  them by about 20 ps, more than the 11.1 ps of run 39.
- The finish stage reads the two tile heads at +4.9 and +5.5 ps at SS,
  where the ECO stage read -10.7 and -10.2 ps: on the finish stage's own
  extraction after fill the data reaches ``u_tile4/scan_in[6]`` at 782.5 ps
  against 766.8 ps, for the same required time. The cause of that 15.6 ps
  was not traced.
- The setup miss of the finish stage is a request port's input into its pin
  register, whose budget counts from the port registers' mean arrival; the
  port registers now spread 40.1 ps.
- The shift-mode hold miss at ``scan_out[3]``: the top's chain 3, stitched
  by placement, now ends on ``ring_rst_tile[4]_reg``, a tile pin register
  that hangs on ``u_tile4``'s ring clock feed, which starts early to make up
  for the tile's own insertion delay. Its output reaches the port about
  80 ps before the shift mode's zero hold budget allows, and the global
  route pads no output port. In run 32 the chain ended on a ring master
  word register.
- Sign-off's slack check agrees with the finish stage that the ring inputs
  and the tile scan heads hold: the three pending hold rows of run 39 and
  the swap ECO stage's figure at the tile heads are gone. It left
  ``signoff/pending`` with setup/func/SS and output_hold/shift at SS, TT and
  FF.
- The cluster's full ``signoff run`` and ``make ir-top`` were not run on
  run 40.

Run 39
------

Run 39 is not a ``make signoff`` from a fresh clone. On a replaced machine
with an empty build folder, the tile and the top's synthesis were built as
``make signoff`` builds them (``-j 2 tile synth-top``, ``THREADS=14
ROUTE_THREADS=14``), and the top in steps from checkouts whose flow files
equal commit 068fce8 (the swap ECO of 6f065b3), 22:27 to 02:43 UTC. The
sign-off runs and the project's own checks were then made on that build.

========================  ===========  =====================================================
step                      ended (UTC)  result
========================  ===========  =====================================================
tile, RTL to GDS, views   23:12        every stage hash as in the second build of 75cc132
top placement, tree       00:02        placement and tree stage each built twice, identical
top global route          00:20        setup -109.7 ps, hold +10.2 ps, no overflow; the twin
                                       build's database byte-identical
top detailed route        02:15        1 h 49 min on 14 threads, peak 39.8 GB, no marker
swap ECO                  02:23        setup -143.1 to +8.9 ps, hold -7.5 to +0.1 ps (first
                                       try stopped on a repeater kept from resizing)
finish, GDS, picture      02:43        setup +10.2 ps, hold +0.3 ps, ``scan_out[29]``
                                       +52.6 ps
tile ``signoff run``      02:47        SIGNOFF PASS, 29 passed; ``--release``: SIGNOFF
                                       PASS, 29 passed
scan shift, tile and top  02:47        SCAN SHIFT PASS, 8 and 68 chains
reset-x, RTL and netlist  02:40        RESET X PASS, both
flat timing               03:05        func SS FAIL: setup -14.1 ps; func FF FAIL: hold
                                       -4.5 ps; shift SS PASS (+9.0 ps); shift FF PASS
                                       (+2.3 ps)
cluster ``signoff run``   05:03        SIGNOFF FAIL: 28 passed; failed: slack (hold -0.9 ps
                                       at FF in both modes, 3 endpoints) and record
                                       (runs/signoff.csv held run 35's figures)
CI, fresh clone b21aa42   03:36        10 passed, 0 failed, 18 min
========================  ===========  =====================================================

- The cluster's sign-off hold miss: ``ring_in_data[4]`` through its input
  buffer and three RVT gates into ``u_ring_master.gen_word[2].word[4]``,
  whose ``ring_clk`` arrives late through the alignment chain. The global
  route padded it to its 10 ps margin, the route took that to +0.3 ps in the
  finish stage and -0.9 ps at sign-off, and the swap ECO has no cell on it
  left to slow. A hold target of 5 ps in the swap ECO was tried on the same
  route and found no cell to swap, so it was dropped again.
- The rest of the cluster's run: DRC (720 of 3,600 windows), LVS, routing
  (the check took most of the run's 2 h 15 min), clocks (port skew 19.6 ps
  from the mean at SS, clock slew 44.2 ps at TT), electrical, IR 1.40%,
  power 400.8 mW, coverage 98.2% and 94.3%, mutants 100% and 90%, levels and
  goals pass. Setup is +8.7 ps at SS, the swap ECO's aim of 10 ps not quite
  reached.
- The cluster's ``--release`` run was stopped after its slack check failed
  the same way. ``signoff run --only drc --seed 2`` passed on another draw
  of 720 windows (78 min); the draw with seed 3 did not finish in the
  session.
- ``runs/signoff.csv`` was renewed from this build with ``signoff run
  signoff/lpm_cluster.toml --only size,placement,slack --record`` (cell area
  5,995.6 um2, setup +8.7 ps, hold -0.9 ps); that run ended SIGNOFF FAIL on
  the same two hold items.
- ``make ir-top``, the figures and ``make handoff`` were not run on this
  build.

Run 36
------

``make signoff THREADS=14 ROUTE_THREADS=14 SIGNOFF_JOBS=14`` ran once, from a
fresh clone of commit 22d5a06 with an empty build folder, on this machine
(15 cores, 48 GB). It started at 08:34 UTC and ended at 13:53 UTC, 5 h 19 min in all, and
exited with status 1, for the two failed steps below (scan shift of the
cluster and flat timing).

At 09:54, with the top's global route done and its detailed route starting,
the checkout moved to commit 6e83a57, and at 11:47, after the top's finish
stage, to commit 310a83a. Those commits change no input of any flow stage:
every stage's input hash at commit 310a83a equals the one that the run had
built (checked for the tile's route and finish and the top's placement,
clock tree, global route and route). They add flat timing's crossing
exceptions, the wire ECO's hold scope (not in ``make signoff``'s chain) and
records, and they set ``signoff/pending`` to this run's misses, read from its
finish stage before the cluster's sign-off run started. The cluster's
sign-off run, the scan shifts, the reset simulations, flat timing and
``make ir-top`` therefore ran as at commit 310a83a. A later commit changes
only the scan shift script (below).

========================  ===========  =====================================================
step                      ended (UTC)  result
========================  ===========  =====================================================
tile, RTL to GDS, views   09:05        built; top synthesis beside it
tile ``signoff run``      09:18        SIGNOFF PASS: 28 passed (setup +14.2 ps at SS, hold
                                       +10.6 ps at FF, as run 27)
top floorplan, grid       09:18
top placement             09:26
top clock trees           09:39
top global route          09:54        setup -113.8 ps, hold +10.0 ps, no overflow
top detailed route        11:28        1 h 33 min on 14 threads, peak 40.9 GB; one marker
                                       against the guide ring, taken as met; ring removed
extract, swap ECO         11:31        setup -166.0 to -51.0 ps, hold -8.7 to -6.4 ps
finish, GDS               11:48        setup -42.5 ps (``scan_out[29]``), hold -6.4 ps
scan shift, tile          beside it    8 chains PASS
scan shift, top           beside it    FAIL: Verilator's build stopped (below)
reset-x, RTL and netlist  beside it    RESET X PASS, both
flat timing               12:08        func SS FAIL: setup -20.9 ps (``scan_out[29]``), hold
                                       +1.8 ps; func FF FAIL: hold -6.4 ps; shift SS PASS:
                                       hold +23.2 ps; shift FF FAIL: hold -1.1 ps
cluster ``signoff run``   13:41        SIGNOFF OPEN: 28 passed; open: slack (output setup
                                       -40.0 ps at ``scan_out[29]``, hold -6.4 ps at FF)
ir-top                    13:53        8 of 8 sites within 3%: at most 1.46% on VDD, 1.60%
                                       on VSS at 1.25 x peak
figures                   13:53        PASS
========================  ===========  =====================================================

- Tile: identical to run 27 (every stage hash from the floorplan on equals
  that build's), SIGNOFF PASS with 28 checks. ``signoff run
  signoff/lpm_tile.toml --release`` on the same build: SIGNOFF PASS, 28
  passed.
- Cluster, from the flow's own reports: every register setup endpoint met at
  SS (worst 0.0 ps), output setup -42.5 ps at ``scan_out[29]`` and -2.3 ps at
  ``scan_out[31]`` in the functional mode (``u_tile3``'s chain tails, about
  700 um down the spine), hold -6.4 ps at FF on three scan inputs of the
  result crossbar (``gen_mid[5].result[0]``, ``gen_mid[2].result[17]``,
  ``mid_valid[0]``); port registers spread 29.0 ps at SS and 19.1 ps at FF
  (plan: at most 30 ps); SLVT 7.6% of 39,014 cells; 64% utilization.
- The top's scan shift stopped in Verilator's build: a generated C++ file of
  the tile block was cut short (``expected ')' at end of input``). Verilator's
  makefile for a hierarchical build names the block's two outputs in one rule
  without grouping them, so a parallel make at 14 jobs verilated the block
  twice at once. Run again on the same netlists it passed at 4 and at 14 jobs
  (SCAN SHIFT PASS, 68 chains, lengths 662 to 1,466). Commit b6fe57a now
  verilates first and compiles after; with it the same netlists pass at 14
  jobs, and the planted scan-enable fault (``make scan-shift-bad-top``) still
  fails.
- ``make handoff`` on this build: 46 checks passed, 0 failed.
- Cluster sign-off: output setup -40.0 ps at ``scan_out[29]`` (1 of 247
  endpoints; ``scan_out[31]``, -2.3 ps in the finish stage, passes), hold
  -6.4 ps at FF on three scan inputs in both modes, every other slack item
  met. Port skew 20.6 ps from the mean at SS (limit 50 ps), clock slew
  40.1 ps at TT (limit 60 ps), no electrical miss, 0 router markers, DRC and
  LVS clean, IR 1.40%, power 401.0 mW, 27,189 timed endpoints, 98.2% of
  lines and 94.3% of branches, 100% of mutants and 90% of control mutants.
  The routing check took 1 h 48 min of the run's 1 h 53 min.
- The cluster's ``signoff run --release`` ran beside the sign-off run with
  the highest out-of-memory score and was ended by the kernel in its IR
  check; started again at 13:47 on its own, it ended at 15:36 with
  SIGNOFF FAIL: 28 passed, failed: slack (the same two misses).
- ``runs/signoff.csv`` still holds run 35's figures: neither sign-off run of
  ``make signoff`` writes it (``--record``).

Run 24
------

``make signoff THREADS=14 ROUTE_THREADS=14 SIGNOFF_JOBS=11`` ran once, from a
fresh clone of commit 754f614 with an empty build folder, on this machine
(15 cores, 48 GB). It started at 09:01 UTC and ended at 14:29 UTC, 5 h 28 min
in all, and exited with status 1, as it must while sign-off is open and the
flat timing misses stand.

========================  ===========  =====================================================
step                      ended (UTC)  result
========================  ===========  =====================================================
tile, RTL to GDS, views   09:36        built; top synthesis beside it
tile ``signoff run``      09:49        SIGNOFF OPEN: 25 passed; open: ir, clocks
top floorplan, grid       09:47
top placement             09:53
top clock trees           10:13
top global route          10:16
top detailed route        12:08        5 markers at the keep-out ring; the chained repair
                                       rerouted them: 0 violations
extract, swap ECO         12:11
finish, GDS               12:26
cluster ``signoff run``   14:10        SIGNOFF OPEN: 25 passed; open: slack, clocks,
                                       electrical, levels
scan shift, tile          beside it    8 chains PASS
scan shift, top           beside it    68 chains PASS (SCAN SHIFT PASS)
reset-x, RTL and netlist  beside it    RESET X PASS, both
flat timing               12:42        FAIL (the known misses, below)
ir-top                    14:29        8 of 8 sites within 3%
figures                   14:29        PASS
========================  ===========  =====================================================

Every figure equals that of the stage-by-stage build of commit 91bd202
(runs/tile-signoff.rst, runs/top-signoff.rst): the flow repeats exactly at
fixed thread counts.

- Tile: setup +21.1 ps at SS, hold +3.9 ps at FF, 46.9 mW, 23,684 timed
  endpoints. Open: IR on VSS 0.507% against 0.5%, clock slew 68.3 ps at TT on
  19 pins.
- Cluster: setup -121.7 ps at SS (req0_valid into port 0's input clock gate),
  hold -38.3 ps at SS in the functional mode and -121.5 ps in shift (core_rst_n
  into the reset synchronizer's first stage), port skew 57.1 ps against 50,
  clock slew 108.8 ps at TT on 62 pins, data slew 409.2 ps at SS on 127 pins,
  levels open on the tile. Power 397.95 mW, 26,877 timed endpoints. DRC, LVS,
  routing, crossings, IR and the rest pass.
- Flat timing: func SS setup -137.2 ps, hold -38.3 ps; func FF setup
  +104.1 ps, hold -19.0 ps; shift SS hold -111.5 ps; shift FF hold -90.5 ps.
- Static IR at the eight tile sites, 1.25 x peak: at most 1.89% on VDD and
  1.99% on VSS.
- Figures: tile 56% utilization, 4.77% SLVT; cluster 64% utilization,
  9.77% SLVT; bench latency 44 cycles, 3,893 lookups per 1,000 cycles.

Every miss has its row in ``signoff/pending``; the cluster's run is OPEN
rather than FAIL because those rows now cover all of them.

The tile's sign-off run went on beside the top's build and the cluster's
beside the simulations and flat timing, as the ``signoff`` target now
arranges; the wire ECO (``TOP_WIRE_ECO=1``) was not in the chain.
