# nimba-lpm

nimba-lpm is the VPC route-lookup cluster of the DPU. Four packet-engine ports
send lookups (a 24-bit VPC ID and an IPv4 address or the upper 64 bits of an
IPv6 address), and the cluster answers each with the 24-bit next hop of the
longest matching prefix in that tenant's table, out of order, by tag. A steering
top (`lpm_cluster`) hashes the VPC ID through a shard map to one of eight
hardened lookup tiles (`lpm_tile`). Each tile walks a shape-shifting trie
through `LEVELS` = 10 node levels, one lookup per cycle, with 13 SRAMs. Tables
are written over a 100 MHz control ring. The design is in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C).

**The design is not signed off.** The tile is: SIGNOFF PASS with 29 checks,
and with the release bars too. Run 42 rebuilt it from the committed files on
a replaced machine, identical to release 1.0's tile (its LEF and its timing
views byte for byte), and its sign-off run passed again. The cluster's
current RTL was laid out to GDS in run 42, from an empty build folder with
`make top`. That RTL mends two rules of the interface that were broken at the
cluster's ports (RTL freeze, below): the ring master took the next command
while its response's last flit still waited, and the request and ring ports
could accept a transfer at the fourth edge after their reset pin fell, into
logic already in reset. Run 42's flow reads the shift mode in every stage
without the functional files' exceptions, as sign-off reads it, and its
global route pads output ports and the tiles' scan inputs: on run 40 a false
path of the functional files had hidden a shift-mode output hold miss of
64.5 ps at `scan_out[3]` from every stage. The detailed route took 2 h 07 min
on 14 threads and ended on one marker against the guide ring, taken as met;
the swap ECO and the finish stage agree at setup +10.3 ps at SS and hold
+3.2 ps at FF. Sign-off's slack check on run 42 finds no failing endpoint
in either mode at any corner (setup +7.8 ps, hold +3.2 ps). In the full run
its only failures were the four pending rows of run 40's misses, which no
longer had anything under them, and with those rows gone it passes all 30
items (`signoff run --only size,placement,slack --record`).
The cluster's full sign-off run on run 42 ended SIGNOFF FAIL with 26 checks
passed, DRC, LVS, IR, power, clocks and electrical among them. Its four
failures came from how it was run, not from the layout: slack on the stale
rows, routing on a process that the kernel ended for memory when a second
sign-off run was started beside it, and levels and record on the tile's GDS
written again by the top's build after the tile's run had judged it. Made
again with the tile's run on that GDS, levels, power, IR and record pass,
and slack passes all 30 items with the stale rows gone. The routing check
was not run again, so the cluster has no complete passing run of every
check on run 42 (runs/make-signoff.rst, Run 42). Still open: the port registers spread 40.7 ps
against the specification's 30 ps, and flat timing fails (setup -22.4 ps at
SS in the functional mode at request-port input registers, hold -7.7 ps at
FF in it and -4.6 ps at FF in the shift mode at paths that cross into a
tile). At 1.25 times the measured peak power, `make ir-top` finds every
tile site within the 3% limit (2.05% at worst), but the top's own grid at
3.48% at one place just south of the monitor keep-out, and the tile's own
grid over the plan's 0.5% share at 0.58% (IR at the tile sites, below). Each
of these is a row of `signoff/pending` under a key of the project's own.
The top's 68 chains shift clean.

<img src="runs/lpm_cluster_routed.png" width="180" alt="routed lpm_cluster: eight tiles beside the spine, ports at the south edge, the monitor keep-out in the spine">

The routed cluster of run 42 (`runs/lpm_cluster_routed.png`, written by
`flow/top/final_report.tcl`): the tiles on both sides of the spine, the
ports' logic at its south end and the monitor's keep-out a third of the way
up.

## Targets and results

| target | specification | measured (run 42) | where |
|---|---|---|---|
| core clock, tile | 1.0 GHz at SS, hold at FF | setup +14.2 ps at SS, hold +10.6 ps at FF, in both modes | tile sign-off run |
| core clock, cluster | 1.0 GHz at SS, hold at FF | every endpoint met in both modes at every corner: setup +7.8 ps, hold +3.2 ps (finish stage: setup +10.3 ps at SS, hold +3.2 ps at FF, worst `scan_out` setup +30.8 ps) | cluster slack check |
| flat timing, both netlists | the same | func SS: setup -22.4 ps (`gen_port[2].u_port.in_data[43]`), hold -1.3 ps; func FF: hold -7.7 ps (`u_res_xbar.gen_mid[4].result[19]`); shift SS: hold +3.3 ps; shift FF: hold -4.6 ps (into `u_tile3` from `ring_rst_tile[3]_reg`) | `make flat-timing-top` |
| lookups per 1,000 cycles, four ports | at least 3,800 | 3,893 | sign-off bench, both levels |
| latency at LEVELS = 10 | at most 47 cycles | 44 | sign-off bench |
| hot tile | one lookup per cycle | 1,000 per 1,000 cycles | sign-off bench |
| coverage | 90% of lines and branches | tile 99.4% and 96.3% with the tile ring bench, cluster 98.2% and 94.4% on the current RTL | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 100% with the tile ring bench, cluster 100% and 90% on the current RTL | sign-off mutant check |
| cells, tile | at most 56,000 | 19,084 logic cells (20,237 at synthesis), 29,145 placed with fill, taps and buffers | tile sign-off run |
| cells, top | at most 30,000 | 23,104 logic cells (25,302 at synthesis), 40,483 placed with the tree, repair buffers, 2,125 hold pads and the scan repeaters | cluster sign-off run |
| tile starting utilization | 53% | 52.9% at placement (runs/tile-placement.rst); 57.1% routed | tile sign-off run |
| SLVT share | at most 32% per level | tile 4.8%, top 7.1% | finish reports |
| port register spread, top | at most 30 ps on routed parasitics | 40.7 ps at SS, 25.1 ps at FF (552 registers); 35.7 ps at global route | finish stage's report |
| scan | 8 balanced chains per tile, 4 in the top | tile 662 and 663 flops; all 68 chains of the cluster shift clean (lengths 662 to 1,466) | `make scan-shift-tile`, `make scan-shift-top` |
| power, sustained workload | | tile 47.1 mW; cluster 400.9 mW, of which 377.1 mW are the eight tiles at their own run's 47.14 mW each | sign-off power check |
| static IR, tile share | at most 0.5% | 0.30% in the tile's sign-off IR check; 0.58% on VDD and 0.50% on VSS in `make ir-top`'s analysis of the tile with the measured power of each instance | tile sign-off run; `make ir-top` |
| static IR at 1.25 x peak, cluster | at most 3% per rail | the eight tile sites at most 2.05% (`u_tile5`, VSS); the top's own grid 3.48% on VDD and 3.42% on VSS at one place south of the monitor keep-out, over the limit; the cluster's sign-off IR check 1.40% on VDD at the workload's power, the tiles counted at 47.14 mW each | `make ir-top`; cluster sign-off IR check |

## Closed and open

Closed on run 39:

- The top builds repeatably. Its first stage that did not repeat was the
  tree stage, whose `optimize_mirroring` ordered nets of equal length by
  their addresses; without it two builds wrote byte-identical global-route
  databases (runs/make-signoff.rst, Repeatability of the top).
- The scan tails and heads. Placement rebuilds the 128 nets between the
  tiles' scan pins and the south-edge ports as equal segments of
  `BUFx12f_ASAP7_75t_L` at most 100 um apart (doc/integration.rst, Scan heads
  and tails). `scan_out[29]` went from -42.5 to +52.6 ps in the finish stage,
  its segments from 73 to 113 ps to 64 to 77 ps; the worst `scan_out` is
  +15.2 ps and the worst tile `scan_in` +79.0 ps at SS. Sign-off's slack check passes every setup item of both modes.
- Scan-input hold. The clock gates are cloned along the chain order, and a
  scan input whose chain step joins two clock nets is padded to 30 ps at
  global route. The worst scan input holds +6.0 ps at FF in the finish stage
  (-6.4 ps in run 36). Sign-off passes hold on every scan input.
- The swap ECO aims at 10 ps of setup slack and leaves the planned repeaters
  alone: register setup +10.2 ps at SS in the finish stage.
- The tile ring bench (`tb/lpm_tile_ring_tb.sv`) catches the three mutants
  in the ring node's input flit buffer; the tile's draw is at 29 of 30 and 20
  of 20 (doc/verification.rst, Tile ring bench).
- `set_shift_case_analysis`'s guard was seen to stop on a lost scan flop
  (`tests/test_shift_case_guard.tcl`, in CI); a netlist alone could not trip
  it (runs/checks.rst).
- The review of the closing plan, CR-1 to CR-5, is in doc/design_review.rst
  with the run or test that closes each.

Changed since run 39, laid out in run 42:

- The two port defects above, each with a bench check that fails on the
  RTL before commit ce9143d (doc/verification.rst).
- The functional constraints of both levels say that no mode times
  `scan_enable`, and the integration notes (Scan) say what the chip must
  allow for it. Flat timing's shift runs now measure its reach.
- `make ir-top` takes each instance's power from the levels' sign-off power
  checks on the sustained workload (the tile's 47.1 mW and the cluster's
  400.8 mW in run 39), where it used to estimate 40.4 and 358.4 mW from an
  activity of 0.2; see IR at the tile sites.
- The pending hold rows name the FF corner of each mode alone.
- Every stage reads the shift mode without the functional files'
  exceptions, as sign-off does: the false path from `ring_clk` to the scan
  outputs had hidden the shift-mode hold miss at `scan_out[3]` from the flow.
  The global route pads output ports and the tiles' scan inputs too, and the
  ECO stages read the parasitics before the constraints, so that the port
  budgets count from the same register as in sign-off (commits 32232a3 and
  b95c77c).

Closed on run 42:

- Setup at the request inputs. The swap ECO and the finish stage read the
  parasitics before the constraints, so the port budgets count from the
  register that sign-off counts from: on run 40's route
  `gen_port[1].u_port.in_data[31]` read +10.7 ps in the ECO with the
  constraints read first and -3.3 ps with the parasitics first, as the
  finish stage read it, and the ECO left it alone (sign-off: -6.3 ps).
  Run 42's ECO and finish agree at +10.3 ps.
- Output hold at `scan_out[3]` in the shift mode (-64.5 ps at SS on run 40):
  every stage now times the shift mode without the functional files' false
  path from `ring_clk` to the scan outputs, the tree stage's shift hold
  repair and the global route's pads reach output ports, and sign-off's
  slack check passes every output hold item.
- Flat timing's shift mode at SS passes (+3.3 ps; run 40: -76.2 ps at
  `scan_out[3]`).

Open:

- The port registers spread 40.7 ps at SS on run 42's routed parasitics
  (run 40: 40.1 ps), over the specification's 30 ps, in `signoff/pending`
  under a key of the project's own; 35.7 ps at run 42's global route. The
  balancing brings every register of a clock to the latest one and does not
  aim at the port registers' own spread.
- Flat timing fails on run 42: setup -22.4 ps at SS in the functional mode
  at request-port input registers, where the flat netlist's mean clock
  arrival, which counts the tiles' registers, moves the port budgets'
  reference from the top's own (run 39: 24.6 ps); hold -1.3 ps at SS and
  -7.7 ps at FF in the functional mode, the latter from `u_tile4`'s result
  register into `u_res_xbar.gen_mid[4].result[19]`; and hold at FF in the
  shift mode, -4.6 ps from `ring_rst_tile[3]_reg` into `u_tile3`'s
  registers and -0.5 ps at `scan_out[3]`. Each level's own timing, with the
  tile's fast view, meets hold at these paths; why the flat reading is worse
  at a tile's pins is not explained yet.
- The swap ECO of run 40 read hold -10.7 ps at `u_tile4/scan_in[6]` where
  the finish stage read +4.9 ps. The ECO then read the constraints before
  the parasitics, which moves a port-fed path's arrival with the reference
  register, as at `in_data[31]`; on run 42 the two stages read the same
  worst figures, but that tile pin was not compared.
- Thin margins on run 42: hold +3.2 ps at FF in the finish stage
  (`u_res_xbar.gen_mid[2].result[28]`/SI), the swap ECO aiming at 0 ps for
  hold. The global route and the tree stage still read the constraints
  before their parasitic estimates, so their port budgets count from the
  register nearest the mean clock arrival on the timing without wires; the
  ports' hold margin of 25 ps at global route covers the move seen so far.
- The wire ECO (`make eco-wires-top`, `flow/top/eco_wires.tcl`) stays in
  the tree outside the default chain. It last ran at commit 32232a3, on run
  40's route (run 41): 394 hold pads, among them nine at `scan_out[3]`, and
  a detailed route of 3 h on 14 threads with a peak of 45.6 GB that ended on
  one marker against the guide ring, which that commit's script did not take
  as met, so it wrote no database (runs/make-signoff.rst, Run 41). Commit
  1d128d2 takes such markers as met, and commit b95c77c gives it the global
  route's pad selection; it has not run since. The global route now pads
  what it padded, ahead of the route.
- Sign-off's routing check was not run again on run 42 after its process
  was ended for memory, so no run has passed every check of the cluster on
  this layout. The tile's GDS carries the date it was written in its header,
  and `make top`, started beside `make tile`, wrote it a second time; any
  such rewrite after the tile's sign-off run fails the cluster's levels
  check until the tile's run is made again.
- Run 42 is not a `make signoff` from a fresh clone: the tile and the top
  were built with `make top` in the repository's own checkout from an empty
  build folder, and the sign-off runs, simulations, flat timing and `make
  ir-top` were started by hand on that build. Neither level's `--release`
  run was made on run 42.
- `make handoff` was not run on run 42; the hand-off views were last read
  back on run 36.
- The top's detailed route took 2 h 07 min on 14 threads in run 42 (15
  cores at 2.45 GHz), with a peak of 38.5 GB, its first pass 27 minutes of
  it; run 40's took 3 h 30 min on 15 cores at 2.0 GHz, run 39's 1 h 49 min.
- The router's own DRC check without the guide ring finds 14 markers round
  the keep-out on run 39's route, twelve of them at M5 wire ends just below
  the ring's former edge, where the route had none (runs/top-closure.rst,
  Markers round the keep-out).
- The M4 spacing markers that sign-off found at (188.09, 156.61) um in the
  second build of release 1.0 could not be read: that build is gone. The
  DRC checks of runs 39 and 42 pass.
- The tile keeps `optimize_mirroring` in its placement and tree stages, as
  signed off; its builds so far are identical. Its result depends on the
  build folder's path, not only on its inputs: the same placement stage run
  in another folder mirrored 5,119 cells against 5,120, so the tile repeats
  only when built under `build/lpm_tile`. Its setup repair after the
  shift-mode hold repair runs with the scan flops' SE pins still held
  (runs/tile-signoff.rst, fifth pass).
- The result crossbar's tail gate copy is clocked about 130 ps ahead of its
  registers at the tree stage; the swap ECO closes its enable path.
- Three mutants survive across both draws (doc/verification.rst, Surviving
  mutants): an extra SRAM read, one reset term and, at the cluster, the ring
  input buffer's second entry, which no cluster input can fill. None is
  visible at the ports of its level.
- Known weaknesses of the table format (level-0 capacity and the linear VPC
  hash) are listed in the specification and the design review.
- No locked limit was found to misstate the requirements.

## Releases

Each release is recorded in RELEASES.rst with its commit, the run it rests
on, what it contains and what is open. Release 1.0 is commit 75cc132, on run
36. Release 1.1 is not made, because the cluster is not signed off.

## Outlines

<img src="runs/lpm_tile_routed.png" width="210" alt="routed lpm_tile: bucket banks, ten node levels and the next-hop bank, pins on the west edge">

The routed tile (`runs/lpm_tile_routed.png`, the tile of runs 27, 36 and
39, which are identical): bucket banks in the first column, node levels 0 to 3
down, 4 to 7 up, 8 and 9 and the next-hop bank down, all pins on the west
edge that faces the spine.

At the 53% starting utilization the outlines are:

| level | die | area | from |
|---|---|---|---|
| `lpm_tile` | 130.464 x 207.360 um | 27,053 um2 | core 128.304 x 205.200 um, 52.9% starting utilization (runs/tile-placement.rst) |
| `lpm_cluster` | 400 x 900 um | 360,000 um2 | eight tiles in two columns, 9.98 um channels, the spine and the 50 um bump grid (runs/top-placement.rst) |

## RTL freeze

The RTL is frozen at commit 5adf4a5, whose last change reset the ring
master's `ring_out_first` and `ring_out_last` after the four-state reset
simulation found them unknown. The tile's sign-off run passed its bench,
coverage, mutants, gate simulation, equivalence and RTL checks on this RTL.
From here an RTL change needs a reason from a report, a review or a failing
test.

One change has been made since. The request port's pin register
(`lpm_req_port`, 99 bits a port) was behind a clock gate enabled by
`req<p>_valid & req<p>_ready`. The cluster's sign-off run on the layout of
commit 91bd202 (runs/top-signoff.rst) failed setup by 121.7 ps from
`req0_valid` into that gate's enable, since the gate sat high in the tree and
was clocked 160 ps ahead of the mean arrival from which the 500 ps input
budget counts. The pin register now samples every cycle and only the six
window entries keep their gates. Everything that reads it is qualified by
`in_valid`, which still registers `req_valid & req_ready`, so the cluster's
behaviour at its ports is unchanged. `signoff run signoff/lpm_cluster.toml
--only design,bench,mutants,coverage` passed on the changed RTL: 16 of 16
bench items, 98.2% of lines and 94.3% of branches, 100% of mutants and 90%
of control mutants.

Two more changes came from rules of the interface that the bench did not
check, and the bench now checks both (doc/verification.rst). The ring master
raised `ring_in_ready` while its response's last flit still waited on
`ring_out_ready`, so it could take the next command before the response had
left. In its receive state ready now also needs the output register free. And
`req<p>_ready` and `ring_in_ready` were cleared by the distribution register
at the same edge as the logic behind them, so a port could accept at the
fourth edge after its reset pin fell, into logic already in reset. Both ready
registers are now also cleared from the reset synchronizer's output, one edge
earlier (commit ce9143d). On the RTL before that commit seven of the twelve
bench runs fail; on the changed RTL `signoff run signoff/lpm_cluster.toml
--only lock,design,bench,mutants,coverage` passed: 16 of 16 bench items,
98.2% of lines and 94.4% of branches, 100% of mutants and 90% of control
mutants. Neither change reaches the tile.

## IR at the tile sites

`make ir-top` loads each level's routed grid with the power that sign-off's
power check measured on the sustained workload, which the requirements name
as the peak load, instance by instance (`power/instances.tsv` of each level's
sign-off run), and gives each tile in the top its own level's total. It adds
the top's drop at each tile site to the tile's own worst drop, scales the sum
by 1.25 and writes `build/lpm_cluster/ir/` (`ir_sites.rpt`,
`ir_sites_table.rst`, `ir_map.png`). The scaling is linear, which does not
understate the drop: on run 40's tile, twice the power gave 1.52 times the drop
in this analysis. The map in `runs/lpm_cluster_ir.png` shows both rails on
one scale that ends at the 3% limit, with the bumps where the bump plan puts
them (squares VDD, circles VSS, diamonds the monitor's own `VDD_MON`), the
tile outlines as placed, the monitor keep-out and each rail's worst point.
One grid pattern in the tile abstract serves all eight sites, the two beside
the monitor included.

On run 42, with the tile at 47.1 mW (37.3 mW of it in the SRAMs) and the
cluster at 400.9 mW, every site is within the limit, the worst `u_tile5` on
VSS at 14.36 mV (2.05%). The tile's own drop is 4.06 mV on VDD and 3.53 mV on
VSS at the workload's power (0.58% and 0.50%), over and at the plan's 0.5%
share for the tile's grid, while the tile's sign-off IR check reads 0.30%;
the top's share is at most 1.14% against its 1.9%.

| site | VDD top | VDD tile | VDD total | VSS top | VSS tile | VSS total |
|---|---|---|---|---|---|---|
| u_tile0 | 8.65 mV | 5.08 mV | 13.72 mV (1.96%) | 9.68 mV | 4.41 mV | 14.10 mV (2.01%) |
| u_tile1 | 8.51 mV | 5.08 mV | 13.59 mV (1.94%) | 9.73 mV | 4.41 mV | 14.14 mV (2.02%) |
| u_tile2 | 8.56 mV | 5.08 mV | 13.63 mV (1.95%) | 9.71 mV | 4.41 mV | 14.13 mV (2.02%) |
| u_tile3 | 8.39 mV | 5.08 mV | 13.46 mV (1.92%) | 9.70 mV | 4.41 mV | 14.11 mV (2.02%) |
| u_tile4 | 8.18 mV | 5.08 mV | 13.25 mV (1.89%) | 9.92 mV | 4.41 mV | 14.34 mV (2.05%) |
| u_tile5 | 8.21 mV | 5.08 mV | 13.28 mV (1.90%) | 9.94 mV | 4.41 mV | 14.36 mV (2.05%) |
| u_tile6 | 8.26 mV | 5.08 mV | 13.34 mV (1.91%) | 9.80 mV | 4.41 mV | 14.21 mV (2.03%) |
| u_tile7 | 8.13 mV | 5.08 mV | 13.21 mV (1.89%) | 9.76 mV | 4.41 mV | 14.18 mV (2.03%) |

The figures are at 1.25 times peak. Outside the tile sites the top's own
grid is over the limit at one place: just south of the monitor keep-out in
the spine, where the four bumps round the monitor carry its own `VDD_MON`
and the densest logic of the top lies, it drops 24.34 mV on VDD (3.48%) and
23.92 mV on VSS (3.42%). Sign-off's IR check of the cluster, which counts
each tile at its run's 47.14 mW, reads its worst drop on VDD at 9.83 mV
(1.40%) at the workload's power, where `make ir-top` reads 19.5 mV before
the scaling; why the two analyses differ by about two at that place is not
explained yet. The requirement asks for 3% flat across the
cluster, and `make ir-top` passes or fails on the eight sites only, so this
miss is a row of `signoff/pending` under a key of the project's own.

## Hand-off views

`make handoff` builds every view of both levels from the final databases into
`build/handoff/lpm_tile/` and `build/handoff/lpm_cluster/`, then reads each
one back and writes `build/handoff/checks.rpt`:

| view | written by | read back by |
|---|---|---|
| GDS | the GDS stage, copied (the cluster's with the tiles merged) | the KLayout module: top cell, extent, tile instances and orientations against the DEF |
| LEF | `write_abstract_lef` (`flow/abstract.tcl`, `flow/top/abstract.tcl`) | a fresh OpenROAD: macro, pins on the west (tile) or south (cluster) edge, obstructions to M6 or M9 |
| Liberty, slow, typical, fast | `write_timing_model`, one corner a session, from an SDC without `set_driving_cell` (`flow/views.tcl`, `flow/top/views.tcl`) | OpenSTA (pins, voltage, clock-to-output falling from slow to fast) and Yosys |
| netlist | `write_verilog`, with scan | OpenSTA with the Liberty views, ports against the LEF |
| SPEF, one per corner | OpenRCX in the view sessions | OpenSTA with the netlist: every driven net annotated |
| SDC, functional and shift | `constraints/`, copied | OpenSTA, no warnings |

The tile's LEF, GDS and Liberty are also what the cluster's sign-off reads.
`make handoff` ran on run 36's build, the layout that release 1.0 rests on:
46 checks passed, 0 failed (a truncated Liberty was seen to fail it on the
build of commit 754f614). Integration is described in doc/integration.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | the cluster testbench, the tile ring bench and the reset bench |
| model/ | reference model and table builder; `python3 -m model.gen_cases tests/cases` writes the vectors |
| tests/ | model tests and the generated vectors |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts by stage, the top's floorplan and grid, the bump plan |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| scripts/ | the project's own checks and the CI script |
| doc/ | specification, interface, design review, verification plan |
| runs/ | run records and the layout picture |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5, KLayout,
Python 3 and the ASAP7 kit with its fakeram macros (found through `$FLOW_HOME`).
Sign-off is the `signoff` command, which this project needs installed; the
project writes no sign-off checks of its own beyond those the command leaves out.
The simulations use Icarus Verilog and Verilator.

## Commands

The test command that CI runs:

    scripts/ci.sh

It runs the model tests, the test of the hold exceptions that flat timing
takes from both levels' synchroniser crossings (`tests/test_flat_crossings.py`),
the test of the route stage's reading of router
markers against the keep-out's guide ring (`tests/test_route_markers.tcl`),
the test of the shift case analysis guard (`tests/test_shift_case_guard.tcl`),
the four-state reset simulation of the RTL, `signoff
run signoff/lpm_cluster.toml --only lock,design,bench,mutants,coverage`, the
tile flow through global placement (`make ci-flow`), the tile floorplan and
scan check, the top's synthesis, and `signoff run --early` on the placed tile
and on the top's netlist. Gate simulation and everything after placement are
left to `make signoff`, which takes hours. The top's floorplan check
(`flow/top/check_floorplan.tcl`) is not in CI: it reads the placed top, which
needs the routed tile's abstract and about 25 minutes of floorplan, grid and
placement beyond CI's budget. From an empty build folder on a fresh clone
(commit b21aa42) with an empty HOME, `.ci/run` took 18 minutes on this
machine, beside two sign-off runs, and ended with `10 passed, 0 failed`.
runs/checks.rst
shows each of the project's own checks failing on a bad input.

| command | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, `signoff run` of the tile (beside the top's build) and of the cluster (beside the scan shifts, the reset simulations and flat timing), then `make ir-top` and the figures; fails if any step failed. The two runs' output goes to `build/signoff/lpm_tile.log` and `build/signoff/lpm_cluster.log` |
| `make tile` | tile to routed GDS, its abstract, netlist and one timing view per corner |
| `make top` | the cluster's top to routed GDS, from the tile's views: floorplan, grid, placement, clock trees, global route with its hold pads, detailed route, extraction, the swap ECO, fill and GDS |
| `make eco-wires-top`, `make top TOP_WIRE_ECO=1` | the wire ECO on the routed top (`flow/top/eco_wires.tcl`), outside the default chain: hold pads with the global route's selection, timed on the route's parasitics in both modes, and the nets that they touch routed again; with `TOP_WIRE_ECO=1` the swap ECO starts from it. `TOP_WIRE_ECO_SCOPE=all` adds the clock and design-rule steps |
| `make route-fix-top` | after a detailed route that ended with violations: takes out the keep-out ring and checks its surroundings, then reroutes the nets of any markers left on `route_violations.odb`, and writes `route.odb` when clean |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists |
| `make reset-x` | four-state reset simulation of the RTL and of the synthesized netlists |
| `make ir-top`, `make flat-timing-top` | static IR at the eight tile sites with its map and site table, flat timing of both levels in sta |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, each read back (see Hand-off views) |
| `python3 scripts/route_log_steps.py build/lpm_cluster/logs/top/route.log` | time, peak memory and markers of each step and pass of a detailed route |
| `make figures` | utilization, SLVT share, clock insertion and skew by level, and the bench's latency and throughput |
| `make scan-shift-bad`, `make reset-x-bad` | the simulations on planted faults; they pass only when every fault is caught |
| `python3 -m unittest tests.test_model tests.test_flat_crossings` | model tests, and the test of flat timing's crossing exceptions |

`build/` is expected to be a link to a cache folder; the make stages rerun when
the content of their inputs changes.
