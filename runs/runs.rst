Runs
====

One row for each run that decided something. Slack is the worst at SS for
setup and at FF for hold once the tree is built (ideal clocks before it), in
ps. Area is the design area that OpenROAD reports, SRAMs and tiles included.

=====  ===========  =========  ===============  =======  =========  =======  ========  ========  ==================  ==================
run    level        commit     stage reached    WNS      TNS        hold     overflow  DRC       area                record
=====  ===========  =========  ===============  =======  =========  =======  ========  ========  ==================  ==================
1      lpm_tile     57cd19a    placement        +22.3    0          +11.2    0 (est.)  not run   12,235 um2, 54%     tile-placement.rst
2      lpm_tile     b769ad3    placement        +8.4     0          +11.2    0 (est.)  not run   14,269 um2, 54%     tile-placement.rst
3      lpm_tile     055f894    clock tree       -35.8    -35.8      +7.6     n/a       not run   14,636 um2, 56%     tile-backend.rst
4      lpm_tile     055f894    global route     -89.8    -198.6     -3.6     0         not run   14,702 um2, 56%     tile-backend.rst
5      lpm_cluster  055f894    placement        -318.6   -9,325.7   +40.4    0 (est.)  not run   222,860 um2, 64%    top-placement.rst
6      lpm_cluster  2587a68    placement        -96.4    -425       +40.4    0 (est.)  not run   not recorded        top-placement.rst
7      lpm_tile     9f92ee0    clock tree       +9.2     0          +6.1     n/a       not run   not recorded        tile-backend.rst
8      lpm_tile     9f92ee0    global route     -7.2     -9.0       +5.5     0         not run   not recorded        tile-backend.rst
9      lpm_tile     40988b5    finish           +13.9    0          +5.4     0         0 (DRT)   14,650 um2, 56%     tile-backend.rst
10     lpm_tile     d7b5d36    sign-off         +13.9    0          -152.7   0         0         27,053 um2 die      tile-signoff.rst
11     lpm_cluster  d7b5d36    placement        -9.2     -26.5      +40.9    0 (est.)  not run   not recorded        top-backend.rst
12     lpm_cluster  d7b5d36    global route     -516.9   -114,763   -41.4    0         not run   222,225 um2, 64%    top-backend.rst
13     lpm_cluster  d7b5d36    detailed route   n/a      n/a        n/a      0         3 (DRT)   not recorded        top-backend.rst
14     lpm_cluster  086894d    clock tree       -162.0   -21,972    +8.2     n/a       not run   not recorded        top-backend.rst
15     lpm_cluster  086894d    global route     -185.3   -43,066    -40.6    0         not run   222,265 um2, 64%    top-backend.rst
16     lpm_cluster  086894d    swap ECO trial   -57.9    -196       -40.7    0         not run   not recorded        top-backend.rst
17     lpm_cluster  086894d    detailed route   n/a      n/a        n/a      0         1 (DRT)   not recorded        top-backend.rst
18     lpm_tile     91bd202    sign-off         +21.1    0          +3.9     0         0         27,053 um2 die      tile-signoff.rst
19     lpm_cluster  91bd202    clock tree       -285.1   -24,271    +8.2     n/a       not run   not recorded        top-backend.rst
20     lpm_cluster  91bd202    global route     -252.7   -56,917    -39.5    0         not run   222,424 um2, 64%    top-backend.rst
21     lpm_cluster  91bd202    detailed route   n/a      n/a        n/a      0         0 (DRT)   not recorded        top-backend.rst
22     lpm_cluster  91bd202    finish           -118.9   -393       -38.3    0         0 (DRT)   222,424 um2, 64%    top-backend.rst
23     lpm_cluster  91bd202    sign-off         -121.7   -453       -121.5   0         0         360,000 um2 die     top-signoff.rst
24     both         754f614    make signoff     -121.7   -453       -121.5   0         0         360,000 um2 die     make-signoff.rst
25     lpm_tile     a22e26a+   sign-off         +21.0    0          +2.7     0         0         27,053 um2 die      tile-signoff.rst
26     lpm_tile     a22e26a+   sign-off         -40.8    -248.8     +0.3     0         0         27,053 um2 die      tile-signoff.rst
27     lpm_tile     d327deb    sign-off         +14.2    0          +10.6    0         0         27,053 um2 die      tile-signoff.rst
28     lpm_cluster  0d4eb0b+   global route     n/a      n/a        -16.9    0         not run   not recorded        top-closure.rst
29     lpm_cluster  9c3477e    global route     -173.4   -27,072    +4.8     0         not run   222,654 um2, 64%    top-closure.rst
30     lpm_cluster  4559afe    sign-off         -107.3   -285       -11.5    0         0         222,654 um2, 64%    top-closure.rst
31     lpm_cluster  1baf38e    global route     -144.6   -17,344    +7.3     0         not run   222,632 um2, 64%    top-closure.rst
32     lpm_cluster  899081e    global route     -134.7   -23,774    +10.0    0         not run   222,653 um2, 64%    top-closure.rst
33     lpm_cluster  899081e    detailed route   n/a      n/a        n/a      0         not run   not recorded        top-closure.rst
34     lpm_cluster  1be2bde    global route     -132.3   -23,071    +8.5     0         not run   222,617 um2, 64%    top-closure.rst
35     lpm_cluster  fa631c1+   sign-off         -26.3    -26.3      -17.2    0         3 (DRT)   222,617 um2, 64%    top-closure.rst
36     both         22d5a06+   sign-off         -40.0    -40.0      -6.4     0         0         222,610 um2, 64%    make-signoff.rst
37     lpm_cluster  a07e990    clock tree       -4,121   -30,714    +9.0     n/a       not run   222,557 um2, 64%    make-signoff.rst
38     lpm_cluster  b21c5b7\*  global route     -113.5   -21,713    +10.5    0         not run   223,074 um2, 64%    top-closure.rst
39     both         068fce8+   sign-off         +10.2    0          -0.9     0         0 (DRT)   222,809 um2, 64%    make-signoff.rst
40     both         7170612    finish           -3.3     -3.3       +4.2     0         1 (DRT)   222,803 um2, 64%    make-signoff.rst
41     lpm_cluster  32232a3    wire ECO route   n/a      n/a        n/a      n/a       1 (DRT)   not recorded        make-signoff.rst
42     both         b95c77c    sign-off         +10.3    0          +3.2     0         1 (DRT)   222,805 um2, 64%    make-signoff.rst
43     lpm_cluster  294dead    sign-off         +10.1    0          +4.3     0         1 (DRT)   222,839 um2, 64%    make-signoff.rst
44     lpm_cluster  885572e    sign-off         +10.4    0          +4.3     0         1 (DRT)   222,838 um2, 64%    make-signoff.rst
=====  ===========  =========  ===============  =======  =========  =======  ========  ========  ==================  ==================

Run 30 is run 29's global route taken through the detailed route, the swap
ECO, GDS and ``signoff run`` (SIGNOFF FAIL: crossings failed on stale
synthesized names; slack and electrical open); its hold is the functional
mode's at FF, the shift mode's being -107.0 ps at SS. Run 31 is a trial of the
kept reset distribution registers, RTL register names and the resistance-aware
global route at six threads, with the distribution registers clocked from the
tiles' feeds. Run 32 is the same at six threads with only the ring copies on
the tiles' feeds. Run 33 is run 32's detailed route at eight threads,
stopped in its first pass after 40 minutes for run 34. Run 34 is run 32's placement with the
cloned clock gates and the spine trunk, at six threads; its detailed route was
stopped in its first pass for run 35, which adds the shift-mode hold fix. Run 35
is routed at 14 threads on run 32's placement with the ECO's register VT step of
a6efeec; its three router markers are against the flow's own ring obstruction
round the keep-out, and its route was taken on by hand (see its record). Run 36 is
``make signoff`` from a clean checkout of commit 22d5a06 (checks and pending
rows of 310a83a): the tile as run 27, SIGNOFF PASS; the cluster SIGNOFF OPEN
with slack open, its figures in the row; its route's one marker is against
the guide ring and the ring is gone from the database. Run 37 is the top of
commit a07e990 (the flow of release 1.0) built again on this machine to the
global route, which was stopped once the tree stage's output was seen to
differ from the second clean build's; its WNS is the tree stage's report,
before the functional constraints' crossing exceptions. Run 38 is the flow of
commit b21c5b7 with the tree stage's ``optimize_mirroring`` still in (marked
\*), every scan input padded to 30 ps at global route (5,794 pads), two builds
of its placement identical and of its tree stage not. Run 39 is the top of
commit 068fce8 with the swap ECO of 6f065b3 on a rebuilt tile identical to
run 36's, built in steps and not by ``make signoff``; its hold figure is the
cluster's sign-off run at FF, and its setup and DRC figures the finish stage's
and the router's. Run 40 is the top on the RTL of commit ce9143d with the
port-input hold margin, on run 39's tile rebuilt identical; its row is the
finish stage's (hold at FF; the swap ECO stage read -10.7 ps at SS), and its
one router marker is against the guide ring. Run 41 is the wire ECO of commit 32232a3 on run
40's route: 394 hold pads, a detailed route of 3 h ending on one marker
against the guide ring, which that commit's script did not take as met, so
no database was written and no timing was read after it. Run 42 is the tile and the
top of commit b95c77c built with ``make top`` from an empty build folder on a
replaced machine; its setup and hold figures are the finish stage's (hold at
FF), and sign-off's slack check found no failing endpoint. Run 43 is the top
of commit 294dead built on run 42's tile and placement, its global route
tried four times for the port registers' balance; its setup and hold figures
are the cluster's sign-off run (hold at FF), which passed every check.
Run 44 is the top of commit 885572e on run 43's tree stage, with the port
registers' sink moves at the global route and the spine repeaters' swaps in
the ECO; its figures are its sign-off run's, which passed every check. Run 18's hold is +3.9 ps in both modes, the shift-mode miss of run 10 mended
(tile-backend.rst, third pass). Runs 19 and 20 rebuilt the top on run 18's
tile views; run 20's worst setup paths are four ``scan_out`` pins in the
functional mode (see top-backend.rst). Run 21 ended with five markers against
the keep-out ring, which only guides the router, and is clean without it. Run
22 is after the swap ECO, with the scan tails false in the functional mode.
Run 23 is the cluster's first complete sign-off run on run 22's layout
(SIGNOFF FAIL: clocks failed, slack and electrical open); its hold figure is
the shift mode's at SS, the functional mode's being -38.3 ps at SS and
-19.0 ps at FF. Runs 25 and 26 are the tile's fourth pass (commit a22e26a with the flow changes
of the next commit), at slew margins of 5% and 15%. Run 24 is ``make signoff`` from a clean checkout, both levels rebuilt from
RTL and signed off in one go; its figures equal runs 18, 22 and 23. Run 1 is at ``LEVELS`` = 8, every later run at ``LEVELS`` = 10. Run 10's
hold is in scan shift; functional hold is +5.5 ps at FF. Runs 11 to 15 use
the routed tile's views. Run 13 kept no database, since its stage stopped on
the router-violation check before writing one. Run 16 is the swap ECO of
``flow/top/eco.tcl`` tried on run 15's database with global-route
parasitics, not on a routed one. Run 17 is the detailed route of run 15: 55
passes in 4 hours 49 minutes on 12 threads, ending with one spacing marker
against the monitor keep-out ring, kept as ``route_violations.odb``. The tile's
first detailed route (after run 4) was still in its optimization passes when
this table was written, so it has no row. Runs 5 and 6 used stand-in tile views
with a scratch clock tree, not routed ones. Run 5's failing endpoints were all
scan ports in the functional mode, and run 6 is the same placement with their
budget corrected (see its record).
