=======================
nimba-lpm design review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it and recomputing its budgets.
Each finding below comes with the case that fails. The latency budget, the queue and result buffer bounds,
the node format, the areas, pin counts, spine wire stages, level timing, scan
and IR split were recomputed and found consistent. The interface definition that
followed got a second review of the same kind (SR rows). The plan and the
specification carry every fix.

CR rows come from a review of the closing plan for release 1.1, made before
its work began, against the records of runs 24 to 36.

IM rows come from building and running the design: the first synthesis, the
tile placements and the model and bench work at ``LEVELS`` = 10. Rows marked
open are accepted for now and listed in *nimba-lpm specification*, section
Known weaknesses.

Bench runs are named by their plusargs (``+test=NAME``), model tests live in
tests/, and sign-off checks are named as the signoff command reports them.

.. list-table::
   :header-rows: 1
   :widths: 6 28 10 30 8 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - status
     - covered by
   * - DR-1
     - Tenant V holds 10.0.0.0/16 and 0.0.0.0/0. A lookup for 8.8.8.8 finds no
       root and returns a miss where the route is the gateway.
     - serious
     - A miss now means that no route of /16 or longer (IPv4) or /32 or longer
       (IPv6) covers the key, and the packet engine applies the default route.
       Shorter prefixes other than /0 are expanded into roots by software.
     - fixed
     - ``prefixes`` (default-only tenant, address outside every root, /8
       expanded into 256 roots)
   * - DR-2
     - A lookup for VPC 7 at 2001:db9::1 matches the 23-bit fingerprint of the
       same tenant's 2001:db8::/32 root and returns its route as a hit. IPv4
       keys alias the same tenant's IPv6 roots.
     - serious
     - Per bank, ``{index, tag}`` is a bijection of the leading bits XOR a
       tenant and family term, stored whole. The family joins the next-hop
       compare, and software never stores equal ``{index, tag}`` in a bank.
     - fixed
     - model tests HashTest and IsolationTest, ``isolation`` (IPv4 key against an IPv6 root
       with the same leading bits, another tenant's root with equal
       ``{index, tag}`` in the same bucket)
   * - DR-3
     - Four window entries with a registered ready carry 3.65 to 3.75 lookups
       per cycle instead of 3.94, because a freed entry is refilled three
       cycles later.
     - serious
     - Six entries, and ready counts the window plus the input register
       (3.94 in the same cycle model).
     - fixed
     - ``workload``, goal ``bench_lookups_per_kcycle`` of at least 3,800
   * - DR-4
     - A ring reset after the header of a three-flit write makes the master
       decode the next data flit as a header, corrupting a table word and all
       later framing.
     - serious
     - A ``last`` bit on every ring, later joined by ``first`` (SR-1). A node
       leaving reset drops flits up to a packet boundary.
     - fixed
     - ``ring_reset``
   * - DR-5
     - A forced slot needs an empty queue, so the planned six-entry tile queue
       never holds more than one lookup and about 4,100 flip-flops in the
       cluster are never written.
     - minor
     - A one-entry holding register with bypass, and credits equal to the
       credit loop so that a late credit leaves one gap.
     - fixed
     - ``hot``, ``update``, result accounting in every run
   * - DR-6
     - Taken from the ideal clock edge, the 450 ps output budget fails for port
       registers clocked 320 to 560 ps late.
     - serious as reported, not a fault as budgeted
     - None to the budget, which counts from the mean clock arrival at the port
       registers. The port registers must sit on one branch at the south edge
       with at most 30 ps of spread on routed parasitics. The cluster's routed
       layout of commit 91bd202 spread them 91.0 ps at SS (runs/top-signoff.rst)
       and that of run 30 51.6 ps (within 28 ps of their mean, so sign-off's
       port skew passes). Run 35's, with the core clock's trunk and the cloned
       clock gates, spreads its 552 port registers 33.0 ps at SS and 22.0 ps
       at FF (finish stage). Run 36, ``make signoff`` from a clean checkout on
       the same flow, spreads them 29.0 ps at SS and 19.1 ps at FF on routed
       parasitics (finish stage), and sign-off's port skew reads 20.6 ps from
       the mean at SS against 50 ps (runs/make-signoff.rst, Run 36). On the
       current RTL the global route balances the port registers among
       themselves and moves them between nearby leaf nets, and run 44
       spreads them 33.6 ps at SS on routed parasitics (runs/make-signoff.rst,
       Run 44).
     - open on run 44 (``signoff/pending``, ``port_register_spread``)
     - sign-off ``clocks`` and ``sdc``, flat timing script
   * - SR-1
     - A ring reset that ends just before a header makes a node drop that whole
       command up to its last flit, and the command is never answered. A
       response cut by a ring reset runs into the next one at the receiver.
     - serious
     - A ``first`` bit on every flit. A node leaving reset drops flits until
       ``first`` = 1, and a receiver that sees ``first`` = 1 inside a packet
       drops the unfinished one.
     - fixed
     - ``ring_reset`` (reset ending at a packet boundary and at each flit of a
       write and of a read response)
   * - SR-2
     - A key reaches its own root in bank 1 and another tenant's root with the
       same ``{index, tag}`` in bank 0. The choice between them was not
       defined, so the model and the RTL could differ, and bank 0 gives a miss.
     - serious
     - Root select has a fixed priority (bank 0 entries 0 to 3, then bank 1).
       Software places roots in bank 0 first, and an installed key may match
       only its own root in either bank.
     - fixed
     - model tests RootSelectTest and IsolationTest, ``isolation``
   * - SR-3
     - A core reset during a ring write clears the tile's acknowledge. The ring
       side waits for it forever and the cluster takes no further command.
     - serious
     - The ring side sees the core reset through a synchronizer, answers the
       command with status 1 and drops its request. Every accepted command gets
       exactly one response.
     - fixed
     - ``core_reset``, ``reset_xfer``, ``reset_both``
   * - SR-4
     - With the same mixing in both banks, keys of one tenant that share a
       bucket in bank 0 share one in bank 1 too, so nine such roots cannot be
       placed in an almost empty tile.
     - minor, capacity only
     - Each bank has its own mixing (``P0`` and ``P1``) and ``H1`` rotates the
       VPC ID. For IPv4 the two bucket indices together are one-to-one with
       the leading 16 bits.
     - fixed
     - model tests LookupTest and IsolationTest, ``prefixes`` (a root placed in bank 1
       after its bank-0 bucket is full)
   * - IM-1
     - The first synthesis at ``LEVELS`` = 8 gives 159,300 instances against
       the planned 239,000, and even ``LEVELS`` = 10 stays about 22% short,
       because a node level costs about 1,640 instances rather than what the
       plan assumed.
     - minor, size only
     - ``LEVELS`` = 10, the nearest to the plan within 6 to 10. The planned
       size is corrected to 187,266 instances and the function is unchanged
       (runs/levels.rst).
     - fixed
     - goal ``bench_levels``, goal figure ``all_levels_cells``
   * - IM-2
     - At the first tile placement decode 2 of every level has about 22 ps of
       setup slack, because the child-pointer add follows the exit select.
     - serious, no margin left for routing
     - Decode 1 precomputes the candidate child pointer of every exit and the
       result pointer of every trie node (low bits with carry), and decode 2
       only selects. Decode-2 slack at synthesis rose from 255 to 484 ps
       (runs/tile-placement.rst).
     - fixed
     - sign-off setup timing, ``latency``, ``random``
   * - IM-3
     - A tenant with 256 /16 roots whose next hops all differ needs 256
       level-0 nodes, but a root pointer of 0xFF marks an empty entry, so only
       255 exist. The 2,048-root figure holds only when roots share level-0
       nodes.
     - minor, capacity only
     - None. The table builder refuses the 256th node.
     - open, listed
     - model test BuilderTest (level-0 capacity)
   * - IM-4
     - Two tenants of 250 roots each with the same address plan, whose VPC IDs
       differ in the low byte by certain values, collide in bank 0 at fixed
       offsets because ``H0`` and ``H1`` are linear in the VPC ID. The builder
       places 488 of the 500 roots in bank 1, which can halve a tile's root
       capacity for such tenants.
     - minor, capacity only
     - None. Mixing the VPC ID non-linearly would remove it.
     - open, listed
     - model test IsolationTest (roots moved to bank 1 by a collision). No
       check of capacity.
   * - IM-5
     - The testbench runs ``ring_clk`` at 1.2 ns while it loads tables and for
       the read-back and bad-command checks after a load, far faster than the
       specified 100 MHz.
     - minor, verification only
     - None. The crossings are four-phase handshakes, so the ratio does not
       matter to the function, and every other ring command and the workload
       run use 10 ns. The fast ring keeps the runs within their time budget.
     - open, listed
     - ``update``, ``shard``, ``hot`` and the reset runs at 10 ns
   * - IM-6
     - A lookup that reads a bucket word the vectors never wrote sees X in a
       four-state simulator. The bench vectors write only the bucket words
       that hold roots.
     - minor, verification only
     - None in the vectors, which only a two-state simulator runs as they are.
       Software writes every bucket word at power-up (rule 9), and the
       generator checks that a word read as zero gives the same results as
       empty entries.
     - open, listed
     - model test VectorTest, four-state reset simulation (not yet run)
   * - CR-1
     - The plan sized the spine's dense patch from run 24, at a placement
       density of 0.70. The density has been 0.55 since run 29, which cut the
       route's first markers by 17 to 31% but neither its time nor its memory
       (about 41 GB in runs 35 and 36).
     - minor, planning only
     - No cost target from old figures. The route of run 39 was measured by
       step (``scripts/route_log_steps.py``) and its densest bins by the
       picture stage; run 36's own build no longer existed to measure.
     - closed on run 39
     - runs/top-closure.rst, Route time, memory and density
   * - CR-2
     - The route gate of the plan, setup within about 20 ps at global route,
       never held: runs 29 to 36 read -173.4 to -113.8 ps there, and register
       setup closes only in the swap ECO after the route.
     - serious, blocks every route
     - The gate asks for no overflow, the scan inputs' hold margin, the
       ``scan_out`` margin and register setup no worse than run 36's global
       route. Run 39 met it (setup -109.7 ps, ``scan_out[29]`` +85.6 ps, no
       overflow).
     - closed on run 39
     - runs/top-closure.rst, Release 1.1
   * - CR-3
     - A fix in a file of the tile's stage hashes (``flow/common.tcl``,
       ``flow/scan_stitch.tcl``) rebuilds the signed-off tile and, through its
       Liberty view, every top stage.
     - serious, schedule
     - The tile stays as signed off, and release 1.1 changes only the top's
       own files. Every tile stage hash of run 39 equals run 36's second
       build's, and its sign-off is SIGNOFF PASS. The tile's setup repair with
       the SE pins still held stays listed.
     - closed on run 39
     - tile ``signoff run`` of run 39
   * - CR-4
     - The global route's hold margin on scan inputs came from one run, while
       the route moved that hold by 16.4 ps in run 36, at least 25.1 ps in
       run 35 and 26.2 ps in the second build of 75cc132. The chains are
       grouped by original gate before the tree stage clones those gates.
     - serious
     - The cloner splits each gate's registers along the chain order, and a
       scan input whose chain step joins two clock nets is padded to 30 ps at
       global route. Measured again on run 39: such steps dropped by up to
       58.2 ps (33.6 ps apart from one ring-side step), steps within one
       clock net by up to 13.5 ps. Hold is met at the finish stage (worst scan
       input +6.0 ps), but the margin is below the largest drop.
     - partly closed: met on run 39, margin short of the measured drop
     - runs/top-closure.rst, Scan-input hold
   * - CR-5
     - The mutants in the ring node's input flit buffer could not be reached:
       the tile's bench is the cluster bench, and the ring master never fills
       that buffer.
     - minor, verification only
     - A tile ring bench (``lpm_tile_ring_tb``), written from the
       specification without reading the ring node's RTL, drives the tile's ring ports with
       back-to-back flits and back-pressure. It catches all three buffer
       mutants; the tile reaches 29 of 30 and 20 of 20.
     - closed
     - sign-off mutants of the tile (``--only bench,mutants``)
