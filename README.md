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

<img src="runs/lpm_tile_routed.png" width="210" alt="routed lpm_tile: bucket banks, ten node levels and the next-hop bank, pins on the west edge">

The routed tile (commit 91bd202, `runs/lpm_tile_routed.png`): bucket banks in
the first column, node levels 0 to 3 down, 4 to 7 up, 8 and 9 and the
next-hop bank down, all pins on the west edge that faces the spine.

**The design is not signed off.** On the tile's flow as committed, its
`signoff run` (runs/tile-signoff.rst, fourth pass, first run) passes IR
(0.298% on VSS) and clock slew (43.7 ps at TT) and leaves one miss, four
data slews up to 333.8 ps at SS, in `signoff/pending`. The figures that
follow are on the tile of commit 91bd202, which the cluster was built on: its
`signoff run` (runs/tile-signoff.rst, third pass) ends SIGNOFF OPEN: 25 checks pass,
slack among them in both modes at every corner, and two stay open in
`signoff/pending` with their figures (IR on VSS at 0.507% against 0.5%, and
clock slew at TT of 68.3 ps against 60 ps on 19 pins). The cluster's top has
a clean detailed route and a GDS (runs/top-backend.rst, third pass), shown
in `runs/lpm_cluster_routed.png`. Its first complete `signoff run`
(runs/top-signoff.rst, layout of commit 91bd202) ends SIGNOFF FAIL: 25
checks pass, DRC, LVS, routing, IR and crossings among them; clocks fail
(port register skew 57.1 ps against 50 ps, clock slew at TT 108.8 ps against
60 ps on 62 pins), and slack (setup -121.7 ps at SS, hold -38.3 ps in the
functional mode and -121.5 ps in shift), electrical (127 pins over the slew
limit) and levels (the tile's own run is open) stay open. Every miss is a
row of `signoff/pending` with its figure.

`make signoff` from a clean checkout of commit 754f614 rebuilt both levels
from RTL to GDS and ran both `signoff run`s and the project's own checks in
5 h 28 min (runs/make-signoff.rst). Every figure equals the ones above; the
cluster's run now ends SIGNOFF OPEN, since the pending rows cover each miss,
and the target exits with status 1 while sign-off is open and flat timing
misses.

## Outlines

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

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| core clock, tile | 1.0 GHz at SS, hold at FF | setup +21.1 ps at SS, hold +3.9 ps at FF, in both modes | tile sign-off run, commit 91bd202 |
| core clock, top | 1.0 GHz at SS, hold at FF | setup -121.7 ps at SS, hold -38.3 ps at SS and -19.0 ps at FF in the functional mode, -121.5 ps at SS in shift (layout of commit 91bd202); flat timing -137.2 and -38.3 ps in func at SS | cluster sign-off run, runs/top-signoff.rst |
| lookups per 1,000 cycles, four ports | at least 3,800 | 3,893 | tile sign-off run, commit d7b5d36 |
| latency at LEVELS = 10 | at most 47 cycles | 44 | tile sign-off run, commit d7b5d36 |
| hot tile | one lookup per cycle | 1,000 per 1,000 cycles | tile sign-off run, commit d7b5d36 |
| coverage | 90% of lines and branches | 97.8% and 91.7% over the tile's RTL (commit d7b5d36), 98.2% and 94.3% over the cluster's (commit d7b5d36) | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | tile 86.7% and 95% (commit d7b5d36), cluster 90% and 90% (commit d7b5d36) | sign-off mutant check |
| cells, tile | at most 56,000 | 19,084 logic cells, 24,011 placed | tile sign-off run |
| cells, top | at most 30,000 | 25,235 at synthesis, 37,694 at global route with buffers (commit 91bd202) | runs/levels.rst, runs/top-backend.rst |
| tile starting utilization | 53% | 52.9%; 55.6% routed | runs/tile-placement.rst, tile sign-off run |
| SLVT share | at most 32% per level | tile 4.8%, top 9.8% after the swap ECO (commit 91bd202) | finish reports |
| scan | 8 balanced chains per tile, 4 in the top | tile 662 and 663 flops; all 68 chains of the routed cluster shift clean (commit 91bd202) | `make scan-shift-tile`, `make scan-shift-top` |
| tile power, sustained workload | | 47.0 mW | tile sign-off run |
| static IR, tile share | at most 0.5% | VDD passes, VSS 0.507% | tile sign-off run, commit 91bd202 |
| static IR at 1.25 x peak, cluster | at most 3% per rail | the top's own grid at its measured power: 1.13% on VDD, 1.42% on VSS (sign-off IR check, layout of commit 91bd202); at the eight tile sites, top and tile drops added at 1.25 x peak: at most 1.89% on VDD and 1.99% on VSS, 8 of 8 pass (`make ir-top`, map in `runs/lpm_cluster_ir.png`) | cluster sign-off run, runs/top-signoff.rst |
| port register spread, top | at most 30 ps | 34.2 ps at SS, 44.0 ps at FF after the tree; 91.0 and 61.5 ps routed (commit 91bd202); sign-off's port skew 57.1 ps from the mean against its 50 ps | runs/top-backend.rst, cluster sign-off run |

## Open items

Each miss of a sign-off check is a row of `signoff/pending` with its figure.
Beyond those:

- The top's timing and clocks. Every miss of the cluster's first complete
  sign-off run comes from clock arrivals that the route moved (setup
  -121.7 ps, hold -38.3 ps in function and -121.5 ps in shift, port skew
  57.1 ps, clock slew 108.8 ps at TT; runs/top-signoff.rst). The wire ECO
  (`make eco-wires-top`, runs/top-backend.rst) mends them on the routed
  database. Its detailed route needs 37 to 42 GB and stops on pins without
  access point (DRT-1231) on nets that the edits did not touch, two so far,
  each stop costing a rerun of the whole route; it has no timing result
  yet and has not been through sign-off. So it is not in the default chain:
  `make top` and `make signoff` run it only with `TOP_WIRE_ECO=1`.
- A trial with the top's clock nets on M5 to M7 kept the tiles within 17 ps
  of the top's registers where M2 to M7 let them drift by 45 ps
  (runs/top-backend.rst); that is for the next full pass of the top, with
  the request and result port registers on a clock branch of their own
  (design review DR-6).
- `set_shift_case_analysis` in `flow/common.tcl` now finds the scan flops'
  SE pins through their cells and stops if it finds fewer than there are
  scan flops; it used to build the names from the instances' names and
  missed every flop whose name has escaped brackets, which made the shift
  hold repair of both levels pessimistic. The new count guard has not been
  seen to fail on a bad input. Every recorded run of the top, and
  the tile's up to commit 91bd202, was made the old way; the top has not yet
  been rebuilt with it.
- The tile's flow now puts its M5 straps at 4.32 um and gives register clock
  pins more than 40 um from their leaf driver a buffer of their own
  (`flow/clock_leaves.tcl`). The top has not yet been rebuilt on the tile
  that this makes, so every figure of the cluster above is on the earlier
  tile (runs/tile-signoff.rst).
- The stages of the top up to the route do not read
  `constraints/lpm_cluster.func_scan.sdc` yet, which makes the tiles' scan
  tails false in the functional mode. Sign-off, the ECO, finish and flat
  timing read it.
- Six mutants survive the bench (doc/verification.rst, Surviving mutants):
  they change only an extra SRAM read, the ring input buffer's second entry,
  which the cluster never fills, and one reset term. None is visible at the
  cluster's ports.
- The bench runs took 41 s in all in the tile's sign-off run, and the probe
  roots add about 5% of simulated time, over the 40 s that keeps gate
  simulation and mutants fast.
- Known weaknesses of the table format (level-0 capacity and the linear VPC
  hash) are listed in the specification and the design review.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | the cluster testbench |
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

It runs the model tests, the four-state reset simulation of the RTL, `signoff
run signoff/lpm_cluster.toml --only lock,design,bench,mutants`, the tile flow
through global placement (`make ci-flow`), the tile floorplan and scan check,
the top's synthesis, and `signoff run --early` on the placed tile and on the
top's netlist. Coverage, gate simulation and everything after placement are
left to `make signoff`, which takes hours. From an empty build folder on a
fresh clone (commit 7be7e2b) it took 13 minutes on this machine, and
ended with `8 passed, 0 failed`. runs/checks.rst
shows each of the project's own checks failing on a bad input.

| command | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, `signoff run` of the tile (beside the top's build) and of the cluster (beside the scan shifts, the reset simulations and flat timing), then `make ir-top` and the figures; fails if any step failed. The two runs' output goes to `build/signoff/lpm_tile.log` and `build/signoff/lpm_cluster.log` |
| `make tile` | tile to routed GDS, its abstract, netlist and one timing view per corner |
| `make top` | the cluster's top to routed GDS, from the tile's views: floorplan, grid, placement, clock trees, global and detailed route, extraction, the swap ECO, fill and GDS |
| `make eco-wires-top`, `make top TOP_WIRE_ECO=1` | the wire ECO on the routed top, and the top built with it ahead of the swap ECO; without `TOP_WIRE_ECO=1` the swap ECO starts from the route |
| `make route-fix-top` | after a detailed route that ended with violations: takes out the keep-out ring and checks its surroundings, then reroutes the nets of any markers left on `route_violations.odb`, and writes `route.odb` when clean |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists |
| `make reset-x` | four-state reset simulation of the RTL and of the synthesized netlists |
| `make ir-top`, `make flat-timing-top` | static IR at the eight tile sites, flat timing of both levels in sta |
| `make figures` | utilization, SLVT share, clock insertion and skew by level, and the bench's latency and throughput |
| `make scan-shift-bad`, `make reset-x-bad` | the simulations on planted faults; they pass only when every fault is caught |
| `python3 -m unittest tests.test_model` | model tests |

`build/` is expected to be a link to a cache folder; the make stages rerun when
the content of their inputs changes.
