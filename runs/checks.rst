Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on
purpose, and failed. The bad copies lived in the build folder and are not
kept.

==============================  =========================================================  ==============================================
check                           bad input                                                  result
==============================  =========================================================  ==============================================
scripts/check_tile_floorplan    placed tile with one SRAM mirrored to MY, ``req_valid``    3 failed, 11 passed: ``setting_utilization``,
                                moved 50 um into the die, starting utilization 0.60        ``pins_west_edge``, ``macro_orientation``
flow/top/check_floorplan        a tile moved and mirrored, a flop and an M5 wire in the    exit 1, every planted fault named
                                keep-out, a port on the east edge, M3 unblocked over the
                                keep-out, a row outside the spine
flow stage checks               an unknown port in the SDC, ``res_*`` output delays        each stage stopped with exit 1
                                removed, an SRAM off grid, a VDD pin cut, a cell outside
                                the rows
scripts/ir_sites.py             8,000 lookups per 1,000 cycles at activity 1.0, when the   3.63 to 4.06% at every site, exit 1
                                script still estimated the power (up to run 39)
scripts/ir_sites.tcl            the tile's sign-off instance power with one flop's row     exit 1, the flop named
                                removed (run 40's tile)
scripts/flat_timing.tcl         missing netlists and parasitics, in all four mode and      exit 1
                                corner combinations
scripts/flat_timing.tcl         run 42's netlists with a functional SDC whose port delays  exit 1: "has no at_mean_arrival to count the
(port budgets' reference)       name ``-clock`` only, no ``at_mean_arrival``               port budgets from"
finish stage's port register    run 42's routed spread, 40.7 ps at slow and 25.1 ps at     FAIL; an empty result and a corner without a
verdict (``port_spread.tcl``)   fast; 30.5 ps at fast alone                                figure fail too (``tests/test_port_spread.tcl``,
                                                                                           in CI)
scripts/flat_crossings.py       a synchroniser entry whose first stage is not in the       exit 1, the name given; no SDC written
                                netlist; an entry without ``to``                           (``tests/test_flat_crossings.py``, in CI)
flow/gds.py                     a cell with no layout                                      exit 1, the cell named
tile clock tree stage           the first SRAM clock chains, with 35 ps taken for the      ``sram_clock_alignment`` failed: level 3's
(``sram_clock_alignment``)      chain's last stage                                         SRAM +30.7 ps from its target (limit 24)
finish stage                    the routed tile with a lockup latch resized to             ``sequential_clock_lvt`` failed, the latch
(``sequential_clock_lvt``)      ``DLLx2_ASAP7_75t_R``                                      named
scripts/figures.py              a missing area report; an SLVT share of 36.4%              exit 1 each, the file or the share named
scripts/scan_shift.py           two flops' scan inputs swapped; one flop's scan enable     exit 1 each: wrong chain lengths and 28
                                left open (tile and top); chain 0 reported as 664 flops    flops on no chain; 257 unknown bits; 63
                                                                                           wrong bits; report and netlist disagree
scripts/scan_shift.py, build    the cluster's scan enable left open on one flop, run 36's  exit 1: SCAN SHIFT FAIL, wrong bits
in two steps (commit b6fe57a)   netlists, 14 jobs (``make scan-shift-bad-top``)
scripts/reset_x.py              the tile queue's ``hold_valid`` reset removed              exit 1, the queue state and ``res0_valid``
                                                                                           unknown after reset
route stage                     the routed tile's global route, detailed-routed with       ``router_violations`` failed with 1,171
(``router_violations``)         ``route_iterations`` = 1 (two passes)                      violations, exit 1
global-route stage              the tile's clock tree database, global-routed with 97% of  ``global_route_overflow`` failed with a total
(``global_route_overflow``)     the tracks held back on every layer and                    overflow of 267,078 (GRT-0116), exit 1
                                ``congestion_iterations`` = 2
top route stage, ring markers   marker reports with a marker inside the keep-out, one 5    each counted as a marker not against the
(``route_markers.tcl``)         um from the ring, one between two nets, one without an     ring, so ``router_violations`` would fail;
                                obstruction, one unparsed block                            ``tests/test_route_markers.tcl``, in CI
top route stage                 run 35's routed database with its guide ring already       ``guide_ring_removed`` failed: 0 of the 5
(``guide_ring_removed``)        removed (the removal run a second time)                    obstructions removed
shift case analysis guard       three scan flops, with the timer's cell search made to     stopped: "2 SE pins found for 3 scan flops";
(``set_shift_case_analysis``)   lose the last one (``tests/test_shift_case_guard.tcl``,    the same netlist without the fault passes
                                in CI)
==============================  =========================================================  ==============================================

The bad-input runs of the two simulations can be repeated with ``make
scan-shift-bad`` and ``make reset-x-bad``, which pass only when each planted
fault is caught. The reset run also failed once on the design itself: the
ring master's ``ring_out_first`` and ``ring_out_last`` had no reset and were
unknown after it, which commit 5adf4a5 mended.

The shift case analysis guard could not be tripped by a netlist alone. A scan
flop without a timing view, one whose view lacks the SE pin and one inside a
kept module were each still found with its SE pin, so its test plants the
fault in the timer's answer instead.
