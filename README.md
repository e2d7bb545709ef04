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
and with the release bars too. Its layout and timing views are release 1.0's,
rebuilt byte for byte from the committed files in run 42, where its sign-off
run passed again.

The cluster's current layout is run 44, on the current RTL and that tile
(runs/make-signoff.rst, Run 44). Its complete sign-off run, every check in
one run, ended SIGNOFF PASS with 29 checks passed. Frozen, antenna, rebuilt,
faults and record were not applicable; record because the run was made with
`--record` and wrote runs/signoff.csv instead of comparing it (its area,
wire length and power lie within 0.03% of run 43's, and setup and hold are
0.3 and 0.1 ps better). Flat timing across both levels
passes in both modes at SS and FF, all 68 scan chains shift clean and the
four-state reset simulation passes.

The design is still not signed off, since run 44 misses two targets that
sign-off does not judge, each a row of `signoff/pending` under a key of the
project's own. The port registers spread 33.6 ps at SS against 30 ps, which
fails the finish stage's check and is 0.3 ps more than run 39 read on the
RTL before commit ce9143d. In `make ir-top` the top's own grid drops 3.48%
at one place just south of the monitor keep-out against 3% (the eight tile
sites pass, at 2.05% at worst). In the same analysis the tile's own grid
drops 0.58% against the plan's 0.5% share (IR at the tile sites, below).

<img src="runs/lpm_cluster_routed.png" width="180" alt="routed lpm_cluster: eight tiles beside the spine, ports at the south edge, the monitor keep-out in the spine">

The routed cluster of run 44 (`runs/lpm_cluster_routed.png`, written by
`flow/top/final_report.tcl`): the tiles on both sides of the spine, the
ports' logic at its south end and the monitor's keep-out a third of the way
up.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| core clock, tile | 1.0 GHz at SS, hold at FF | setup +14.2 ps at SS, hold +10.6 ps at FF, in both modes (run 42) | tile sign-off run |
| core clock, cluster | 1.0 GHz at SS, hold at FF | every endpoint met in both modes at every corner: setup +10.4 ps, hold +4.3 ps (run 44) (finish stage: setup +10.4 ps at SS, hold +4.3 ps at FF; run 44) | cluster slack check |
| flat timing, both netlists | the same | func SS: setup +10.4 ps, hold +16.2 ps; func FF: hold +4.3 ps; shift SS: hold +12.3 ps; shift FF: hold +3.1 ps (run 44) | `make flat-timing-top` |
| lookups per 1,000 cycles, four ports | at least 3,800 | 3,893 (run 44) | sign-off bench, both levels |
| latency at LEVELS = 10 | at most 47 cycles | 44 (run 44) | sign-off bench |
| hot tile | one lookup per cycle | 1,000 per 1,000 cycles (run 44) | sign-off bench |
| coverage | 90% of lines and branches | tile 99.4% and 96.3% with the tile ring bench (run 42), cluster 98.2% and 94.4% (run 44) | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 100% with the tile ring bench (run 42), cluster 100% and 90% (run 44) | sign-off mutant check |
| cells, tile | at most 56,000 | 19,084 logic cells (20,237 at synthesis), 29,145 placed with fill, taps and buffers (run 42) | tile sign-off run |
| cells, top | at most 30,000 | 23,104 logic cells (25,302 at synthesis), 40,940 placed with the tree, repair buffers, hold pads and the scan repeaters (run 44) | cluster sign-off run |
| tile starting utilization | 53% | 52.9% at placement (runs/tile-placement.rst); 57.1% routed | tile sign-off run |
| SLVT share | at most 32% per level | tile 4.8% (run 42), top 7.3% (run 44) | finish reports |
| port register spread, top | at most 30 ps on routed parasitics | 33.6 ps at SS, 20.6 ps at FF (552 registers); 26.6 ps at global route (run 44) | finish stage's report, FAIL |
| scan | 8 balanced chains per tile, 4 in the top | tile 662 and 663 flops; all 68 chains of the cluster shift clean (lengths 662 to 1,466; run 44) | `make scan-shift-tile`, `make scan-shift-top` |
| power, sustained workload | | tile 47.1 mW (run 42); cluster 401.4 mW, of which 377.1 mW are the eight tiles at their own run's 47.14 mW each (run 44) | sign-off power check |
| static IR, tile share | at most 0.5% | 0.30% in the tile's sign-off IR check; 0.58% on VDD and 0.50% on VSS in `make ir-top`'s analysis of the tile with the measured power of each instance (run 44) | tile sign-off run; `make ir-top` |
| static IR at 1.25 x peak, cluster | at most 3% per rail | the eight tile sites at most 2.05% (`u_tile5`, VSS); the top's own grid 3.48% on VDD and 3.42% on VSS at one place south of the monitor keep-out, over the limit (run 44); the cluster's sign-off IR check 1.40% on VDD and 1.38% on VSS at the workload's power, the tiles counted at 47.14 mW each (run 44) | `make ir-top`; cluster sign-off IR check |

The bench's figures come from the cluster's sign-off run of run 44 on the
RTL; every tile figure marked run 42 is from the tile's sign-off run on the
layout that run 44 uses.

## Open

Rows of `signoff/pending`, each under a key of the project's own, since
sign-off does not judge them:

- `port_register_spread`: 33.6 ps at SS and 20.6 ps at FF over the 552
  port registers on run 44's routed parasitics, against the specification's
  30 ps; 26.6 ps at its global route. The global route balances them among
  themselves with delay chains and a BUFx2 step, then moves registers
  outside the densest 20 ps window to nearby leaf nets of the same clock
  gate. The two ends are a register that no round moved (in a trial on run
  43's global route the -30 ps setup floor refused its move) and one whose
  clock gate has no leaf net inside the window, and the route stretches the
  spread by about a quarter. Six ways of balancing them were tried at the global route (26.6
  to 40.5 ps there; runs/make-signoff.rst, Runs 43 and 44). On the current
  RTL runs 42 and 43 read 40.7 and 38.7 ps; run 39, on the RTL before
  commit ce9143d, read 33.3 ps, which run 44 misses by 0.3 ps.
- `ir_top_grid`: at 1.25 times the sustained workload's measured power, the
  top's own grid drops 3.48% on VDD and 3.42% on VSS at one place just south
  of the monitor keep-out (run 44), over the requirement's 3% across the
  cluster; `make ir-top` judges the eight tile sites only, and they pass.
  Why sign-off's IR check reads about half that drop there is not explained.
- `ir_tile_share`: the tile's own grid drops 0.58% on VDD and 0.50% on VSS
  at the workload's power in `make ir-top` (run 44), against the plan's 0.5%
  share; the tile's sign-off IR check reads 0.30%.

Other open items and known weaknesses:

- The tile's timing views read hold at the tile's pins up to 12.6 ps kinder
  than the tile's netlist does at FF. On run 43 two paths were traced to
  the end (runs/make-signoff.rst, Tile views against flat timing). A
  clock-to-output arc is built from the latest arrival inside the tile, 8.2
  ps after the earliest at `res_nexthop[7]` since the Liberty's pin
  capacitances have ranges, and its load table counts the pin's own wire
  twice (about 3.9 ps). A hold check at a tile input carries the tile's
  internal clock and data delays without the 5% derates that flat timing
  applies to them (13.3 ps at `ring_rst_n`). Sign-off times the cluster by
  those views, so only flat timing sees the difference, and the global
  route pads the tiles' input pins, and register inputs fed from a tile's
  output, to 25 ps of hold for it. The other paths' differences were not
  taken apart one by one.
- The wire ECO on the routed top (`flow/top/eco_wires.tcl`, `make
  eco-wires-top`) stays in the tree outside the default chain and CI. It ran
  once, at commit 32232a3 on run 40's route (run 41): its route ended on one
  marker against the guide ring, which that commit's script did not take as
  met, so it wrote no database. It has not run at any later commit; run 44
  does not need it.
- Run 44 is not a `make signoff` from a fresh clone. Its top was built in
  steps in the repository's own checkout, on run 43's build folder (the
  tile, the top's synthesis, floorplan, grid, placement and tree stage), and
  its sign-off run, simulations, flat timing and `make ir-top` were started
  as `make signoff` starts them, against the tile's sign-off run of run 42
  on the same tile GDS. Neither level's `--release` run was made on run 44.
- `make handoff` was not run on runs 42 to 44; the hand-off views were last
  read back on run 36.
- The router's own DRC check without the guide ring finds 14 markers round
  the keep-out on run 39's route, twelve of them at M5 wire ends just below
  the ring's former edge (runs/top-closure.rst, Markers round the keep-out).
  Sign-off's DRC check passes.
- The tile keeps `optimize_mirroring` in its placement and tree stages, as
  signed off. Its result depends on the build folder's path, not only on its
  inputs: the same placement stage run in another folder mirrored 5,119
  cells against 5,120, so the tile repeats only when built under
  `build/lpm_tile`. Its setup repair after the shift-mode hold repair runs
  with the scan flops' SE pins still held (runs/tile-signoff.rst, fifth
  pass).
- The tile's GDS carries the date it was written in its header, so writing
  it again after the tile's sign-off run (as `make top` does when started
  beside `make tile`) fails the cluster's levels check until the tile's run
  is made again.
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
36. Release 1.1 is not made, because the design is not signed off (above).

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

On run 44, with the tile at 47.1 mW (37.3 mW of it in the SRAMs) and the
cluster at 401.4 mW, every site is within the limit, the worst `u_tile5` on
VSS at 14.36 mV (2.05%); every site figure equals run 42's to the hundredth
of a millivolt. The tile's own drop is 4.06 mV on VDD and 3.53 mV on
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
and the densest logic of the top lies, it drops 24.36 mV on VDD (3.48%) and
23.94 mV on VSS (3.42%). Sign-off's IR check of the cluster, which counts
each tile at its run's 47.14 mW, reads its worst drop on VDD at 9.83 mV
(1.40%)
at the workload's power, where `make ir-top` reads 19.5 mV before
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
the test of the finish stage's verdict on the port registers' spread
(`tests/test_port_spread.tcl`),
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
of commit 89b61c8 with an empty HOME, `.ci/run` took 11 minutes on this
machine, with the machine to itself, and ended with `11 passed, 0 failed`.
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
| `make ir-top`, `make flat-timing-top` | static IR at the eight tile sites with its map and site table; flat timing of both levels in sta, with the port budgets counted from the top's own registers as sign-off counts them |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, each read back (see Hand-off views) |
| `python3 scripts/route_log_steps.py build/lpm_cluster/logs/top/route.log` | time, peak memory and markers of each step and pass of a detailed route |
| `make figures` | utilization, SLVT share, clock insertion and skew by level, and the bench's latency and throughput |
| `make scan-shift-bad`, `make reset-x-bad` | the simulations on planted faults; they pass only when every fault is caught |
| `python3 -m unittest tests.test_model tests.test_flat_crossings` | model tests, and the test of flat timing's crossing exceptions |

`build/` is expected to be a link to a cache folder; the make stages rerun when
the content of their inputs changes.
