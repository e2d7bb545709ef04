=======================
nimba-lpm specification
=======================

nimba-lpm is the route-lookup cluster of the DPU. The packet engines send it a
tenant (a 24-bit VPC ID) and a destination address, and it answers with the
24-bit next-hop index of the longest matching prefix in that tenant's route
table. The chip has one cluster. It contains eight identical lookup tiles
(``lpm_tile``) and a steering top (``lpm_cluster``) that picks a tile for each
lookup from the VPC ID and brings the results back to the four request ports.
The route tables are written by control software over a slow ring. The design is
in ASAP7 with ``core_clk`` at 1.0 GHz (SS, 0.63 V, 100 C) and ``ring_clk`` at
100 MHz.

The ports, transfers, ordering rules and reset behaviour seen from outside are
given in *nimba-lpm interface*. This document explains how the cluster works and
how its sizes were chosen.


Function
========

A lookup carries a VPC ID, a family bit (IPv4 or IPv6) and 64 address bits. For
IPv4 the address sits in ``addr[63:32]``. For IPv6 the cluster sees the upper
64 bits, which is all that routing needs. Every tenant's routes live in exactly
one tile, chosen by hashing the VPC ID into a 256-entry shard map. Each tile
completes one lookup per cycle, and the four ports together offer up to four
lookups per cycle.

Inside a tile a lookup starts at a *root*. A root stands for one tenant, one
family and the leading 16 address bits (IPv4) or 32 address bits (IPv6). The
root points to a shape-shifting trie that covers the remaining bits, and the
walk through that trie keeps the longest prefix seen so far. The last step reads
the next-hop word, which also names the owning tenant and family, so a lookup
can never return another tenant's route.

A miss means that no route of /16 or longer (IPv4) or /32 or longer (IPv6)
covers the key. The packet engine then applies the tenant's default route. We
keep /0 out of the cluster because a default route would need 65,536 IPv4 roots
while a tile holds 2,048. Prefixes between /1 and /15 (IPv4) or /1 and /31
(IPv6) are expanded into roots by software.


Structure
=========

Top
---

==================  ===========================================================
unit                contents
==================  ===========================================================
request port (x4)   input register at the pins and a six-entry request window.
                    The cycle after capture computes the shard (``fold(vpc)``
                    into the shard map) and stores it with the entry.
                    ``req<p>_ready`` is registered.
shard map           256 entries of 3 bits in flip-flops, four read ports, one
                    write port from the ring master, entry *i* reset to
                    ``i[2:0]``
request crossbar    two passes per cycle of request, grant and accept. Each
                    tile with a credit grants by round robin over the ports
                    that hold an entry for it, and each port accepts its oldest
                    granted entry. The second pass offers the tiles left over
                    to the ports that got no grant in the first. A tile's
                    pointer moves only when its first-pass grant is accepted.
                    A port sends at most one lookup per cycle and a tile
                    receives at most one.
credits             one counter per tile, reset to the credit loop length (six),
                    returned by the tile's ``req_credit`` pulse
spine registers     a south and a mid-spine register on the way to every tile
                    and a mid-spine register on the way back. Every tile sees
                    the same stages, so every tile has the same latency.
result path         per port, a two-entry result buffer that takes up to two
                    results in a cycle and sends one, then the output register
ring master         ``ring_clk`` logic that terminates the external ring, sends
                    each command round the internal ring, returns the response
                    and writes the shard map through a handshake
reset               one ``lpm_reset_sync`` per reset, then registered
                    distribution along the spine to the tiles
==================  ===========================================================

Tile
----

==================  ===========================================================
unit                contents
==================  ===========================================================
input queue         input register, then a one-entry holding register with
                    bypass in front of the queue-output register Q. The holding
                    register is used only when a ring access forces a slot.
hash                one cycle from Q to the address pins of both bucket banks
bucket banks        two ``fakeram_256x128`` (banks 0 and 1) of four root
                    entries per word, eight tag compares in the read cycle and
                    root select in the next
node levels         ``LEVELS`` (default 10) ``lpm_node_level`` instances, each
                    with one ``fakeram_256x64`` and exactly three cycles (read,
                    decode 1, decode 2)
next-hop bank       one ``fakeram_256x64`` read at the best result, then the
                    owner and family compare and the result format
ring node           receives and forwards flits on the internal ring, claims
                    commands for this tile and hands each bank access to the
                    core side through a request/acknowledge handshake with held
                    data
==================  ===========================================================

The walk pipeline never stalls. A lookup that has finished (a miss at the
bucket, or no child at some level) rides on to the end with its bank reads
disabled. Every SRAM write is a whole word because the macros have no write
mask.


Lookup pipeline
===============

Tile
----

Cycle *c* is the cycle in which the lookup is on the tile's ``req_*`` pins.

=========================  ==================================================
cycle                      work
=========================  ==================================================
*c*                        tile input register captures the lookup
*c* + 1                    queue stage picks the holding register, the input
                           register or a ring slot, and loads Q
*c* + 2                    hash from Q onto both bucket banks' address pins
                           (``req_credit`` is high in this cycle)
*c* + 3                    bucket read, eight tag compares, match bits and
                           pointers registered
*c* + 4                    root select, level-0 pointer onto the level-0
                           bank's address pins
*c* + 5 + 3\ *k*           level *k* read (*k* = 0 to ``LEVELS`` - 1)
*c* + 6 + 3\ *k*           level *k* decode 1, from the registered node word
*c* + 7 + 3\ *k*           level *k* decode 2, pointer onto the next bank's
                           address pins (level *k* + 1, or the next-hop bank)
*c* + 5 + 3 x ``LEVELS``   next-hop read
*c* + 6 + 3 x ``LEVELS``   owner and family compare, tile output register
*c* + 7 + 3 x ``LEVELS``   result on the tile's ``res_*`` pins (*c* + 37 at
                           ``LEVELS`` = 10)
=========================  ==================================================

Between stages a lookup carries a token: valid, live (the walk is still going),
the ring marker, the next bank address ``ptr[7:0]``, the remaining key
``key[31:0]``, ``best_valid`` and ``best[7:0]``, and the meta fields
``{vpc[23:0], ipv6, tag[9:0], port[1:0]}``.

A level is fixed at three cycles because of the SRAM. Its clock-to-output is
218 ps (240 ps with the 10% derate), the setup at its pins is 50 ps, and
30 ps of uncertainty comes off the 1,000 ps period. Decode 1 therefore works
only from the registered node word and the leading key bits. It forms the
prefix popcounts of the shape bitmap (the rank of every slot), the parent, side
and depth of each trie node, the ancestor sets and the prefix popcounts of both
other bitmaps. With each trie node's own key bit it knows the slot by which the
walk would leave that node, so it also precomputes the candidate child pointer
for every way out and the result pointer for every trie node. Only the low bits
of each base are added (four of the child base, three of the result base), and
the carry is registered with the sum. Decode 2 then only selects. It finds the
exit node and the deepest internal prefix on the path, picks the matching sums,
takes each base's high bits or the high bits plus one by the carry, shifts the
key and drives the next bank's address.

We aim for 250 ps of slack in each of these cycles at synthesis with ideal
wires, which leaves room for the hop between SRAMs. A level that misses is fixed
by moving logic between the two decode cycles, never by a multicycle path. The
first tile placement, at ``LEVELS`` = 8, found such a case. The pointer adds
then came after the exit select in decode 2, which placed with only 22 ps of
slack. Moving them into decode 1 raised the synthesis slack of decode 2 from 255
to 484 ps and made each level slightly smaller. Timing repair now stops at zero
slack, so the worst placed path of the tile (+8.4 ps) lies in decode 1
(runs/tile-placement.rst).

Cluster and latency
-------------------

Cycle *a* is the cycle in which the request transfers on the port
(``req<p>_valid`` and ``req<p>_ready`` both 1). Without contention the lookup
reaches the tile in cycle *a* + 4, so *c* = *a* + 4.

======================  ==========  ================================================
cycle                   cycles      stage
======================  ==========  ================================================
*a* + 1                 1           request input register, shard hash and map
                                    read
*a* + 2                 1           arbitration and crossbar into the south spine
                                    register
*a* + 3                 1           south spine register to mid-spine register
*a* + 4                 1           mid-spine register to the tile, tile input
                                    register
*a* + 5                 1           queue stage into Q
*a* + 6                 1           hash into the bucket address pins
*a* + 7                 1           bucket read and tag compare
*a* + 8                 1           root select into the level-0 address pins
*a* + 9 onwards         3 x LEVELS  node levels
*a* + 9 + 3 x LEVELS    1           next-hop read
*a* + 10 + 3 x LEVELS   1           compare and format into the tile output
                                    register
*a* + 11 + 3 x LEVELS   1           tile output register to the mid-spine result
                                    register
*a* + 12 + 3 x LEVELS   1           mid-spine result register to the result
                                    buffer
*a* + 13 + 3 x LEVELS   1           result buffer to the result output register
*a* + 14 + 3 x LEVELS               ``res<p>_valid`` = 1
======================  ==========  ================================================

The latency, counted from the transfer cycle to the cycle in which
``res<p>_valid`` is 1, is therefore 14 + 3 x ``LEVELS`` cycles, which is 44 at
``LEVELS`` = 10. The limit is 41 cycles at eight levels plus three per added
level, 41 + 3 x (``LEVELS`` - 8) = 17 + 3 x ``LEVELS``, which is 47 at
``LEVELS`` = 10. Three cycles stay in reserve for wire stages that placement
may add. A forced ring slot can add one cycle in the tile and a wait behind
another result in the buffer one more, so even the worst uncontended case
(46 cycles) is inside the limit. Waiting in the request window under contention
is not part of the latency budget. Its bound is given under Flow control.


Hash
====

Both bucket banks are addressed in the cycle after Q with a 32-bit value that
mixes the leading address bits with the VPC ID and family. Each bank uses its
own mixing so that keys that share a bucket in one bank spread out in the other.

.. code-block:: text

   x    = ipv6 ? addr[63:32] : {16'h0000, addr[63:48]}
   key  = ipv6 ? addr[31:0]  : {addr[47:32], 16'h0000}     key[31] is walked first
   fold = vpc[7:0] ^ vpc[15:8] ^ vpc[23:16]
   H0   = {vpc[23:0], fold ^ {7'b0, ipv6}}
   H1   = {vpc[11:0], vpc[23:12], fold ^ {ipv6, 7'b0}}
   a0   = x ^ (x << 8)          P0 = a0 ^ (a0 >> 13)       32-bit logical shifts
   a1   = x ^ (x >> 8)          P1 = a1 ^ (a1 << 11)
   r_b  = P_b ^ H_b             index_b = r_b[7:0]         tag_b = r_b[31:8]

Why a tag match is exact
------------------------

Each step ``y = a ^ (a << s)`` can be undone from the low bits upward, and each
``y = a ^ (a >> s)`` from the high bits downward, so ``P0`` and ``P1`` are
bijections of 32 bits. For one VPC and family, ``H_b`` is a constant, and the
XOR with it is a bijection too. The bucket stores all 32 bits of ``r_b``
(8 as the word address, 24 as the tag), so a root of VPC *v* and family *f*
matches a lookup of the same *v* and *f* only if the lookup has exactly the
root's leading bits. A fingerprint of fewer bits would let a wrong key match
about once in 2\ :sup:`23` stored entries, which at full rate means many wrong
routes per second.

A lookup of another VPC or family can still land on a root's ``{index, tag}``.
It then walks a foreign trie, and the owner and family compare in the next-hop
word turns the result into a miss. The software rules below make sure such a
foreign match never hides a lookup's own root.

The family bit enters ``H0`` at index bit 0 and ``H1`` at index bit 7, so an
IPv4 key and an IPv6 key of one tenant with the same ``x`` never share a
bucket. For IPv4,
where ``x`` has 16 live bits, the pair ``(index_0, index_1)`` is itself
one-to-one with those bits. Two IPv4 roots of one tenant therefore never share
a bucket in both banks.

The shard of a lookup is ``map[fold]``. All tenants with the same ``fold`` live
in the same tile.

Examples
--------

The reference model and the RTL must agree on these values.

========  ======  =================  ==========  ==========  =======  ========  =======  ========
VPC       family  address            ``x``       ``key``     index_0  tag_0     index_1  tag_1
========  ======  =================  ==========  ==========  =======  ========  =======  ========
0x000005  IPv4    10.1.213.7         0x00000A01  0xD5070000  0x54     0x000A0E  0x0E     0x000052
0x123456  IPv6    2001:db8:0:1::/64  0x20010DB8  0x00000001  0xAC     0x3339EB  0x45     0x6D2587
========  ======  =================  ==========  ==========  =======  ========  =======  ========

The first VPC has ``fold`` = 0x05 and goes to tile 5 with the reset shard map,
the second has ``fold`` = 0x70 and goes to tile 0.


Table formats
=============

Bucket word (banks 0 and 1, 128 bits)
-------------------------------------

Entry *e* (0 to 3) occupies bits ``[32e+31:32e]``.

========  ==================================================
bits      field
========  ==================================================
[31:8]    tag
[7:0]     level-0 pointer, 0xFF marks an empty entry
========  ==================================================

An entry matches when its tag equals ``tag_b`` and its pointer is not 0xFF.
Root select takes the first match in the fixed order bank 0 entries 0 to 3,
then bank 1 entries 0 to 3. With no match the lookup is a miss.

Node word (banks 2 to 1 + ``LEVELS``, 64 bits)
----------------------------------------------

Level *k* is bank 2 + *k*, so at ``LEVELS`` = 10 the node levels are banks 2 to
11.

========  ==================================================
bits      field
========  ==================================================
[15:0]    shape bitmap SB
[23:16]   internal bitmap IB
[32:24]   external bitmap EB
[40:33]   child base (address in the next level's bank)
[48:41]   result base (address in the next-hop bank)
[63:49]   zero, ignored by the lookup
========  ==================================================

A node word holds a small binary trie of *n* = 1 + popcount(SB) trie nodes,
at most eight, numbered in breadth-first order. Node 0 stands for the bits
consumed before this level. Slot *s* = 2\ *i* + *b* is the child of trie node
*i* on key bit *b*. When ``SB[s]`` is set, that child exists and is node
rank(\ *s*) + 1, where rank(\ *s*) = popcount(``SB[s-1:0]``). ``IB[i]`` is set
when a stored prefix ends at trie node *i*. The slots that are not set within
the *n* nodes are the node's *n* + 1 external slots, numbered by
*e* = *s* - rank(\ *s*), and ``EB[e]`` is set when external slot *e* has a
child node in the next level.

The walk of one node with the remaining key K goes as follows.

1. Start at node 0 at depth 0.
2. At node *i* and depth *t*, take bit *b* = ``K[31-t]`` and slot
   *s* = 2\ *i* + *b*. If ``SB[s]`` is set, move to node rank(\ *s*) + 1 at
   depth *t* + 1 and repeat.
3. Otherwise the walk leaves the node at slot *s* from node *d* = *i*. It has
   consumed depth(\ *d*) + 1 bits, and the next level sees
   ``K << (depth(d) + 1)``.
4. With *e* = *s* - rank(\ *s*), if ``EB[e]`` is set the lookup continues at
   child base + popcount(``EB[e-1:0]``) (mod 256) in the next level. Otherwise
   the walk ends after this level.
5. Among the nodes on the path (node 0 to *d*), the deepest *m* with ``IB[m]``
   set gives best = result base + popcount(``IB[m-1:0]``) (mod 256), which
   replaces the best carried from earlier levels.

After the last level the next-hop bank is read at the best, or the lookup is a
miss if no best was found. A child pointer out of the last level is not
followed.

Next-hop word (bank 2 + ``LEVELS``, 64 bits)
--------------------------------------------

The next-hop bank is bank 12 at ``LEVELS`` = 10.

========  ==================================================
bits      field
========  ==================================================
[23:0]    next hop
[47:24]   owner VPC
[48]      family (1 = IPv6)
[49]      valid
[63:50]   zero, ignored by the lookup
========  ==================================================

The lookup hits when valid is 1 and the owner VPC and family equal the
lookup's. The result is then the next hop with status 0. Anything else is a
miss with status 1 and next hop 0.

Worked example
--------------

Tenant 0x000005 has these IPv4 routes under the root 10.1.0.0/16.

====================  ==============  ============
prefix                bits below /16  result
====================  ==============  ============
10.1.0.0/16           (none)          0x40
10.1.128.0/17         1               0x41
10.1.64.0/18          01              0x42
10.1.192.0/19         110             0x43
10.1.212.0/22         1101 01         0x44
====================  ==============  ============

The first four fit in one level-0 node, placed at bank 2 address 0x10. Software
builds this trie inside it.

=====  ===========  ===============  ======  ===========
node   bits         parent and side  IB      from slot
=====  ===========  ===============  ======  ===========
0      (none)       root             1       
1      0            0, side 0        0       0
2      1            0, side 1        1       1
3      01           1, side 1        1       3
4      11           2, side 1        0       5
5      110          4, side 0        1       8
=====  ===========  ===============  ======  ===========

So SB = ``0000 0001 0010 1011`` (0x012B, slots 0, 1, 3, 5 and 8), *n* = 6,
IB = ``0010 1101`` (0x2D, nodes 0, 2, 3 and 5). The seven external slots are
slots 2, 4, 6, 7, 9, 10 and 11, numbered *e* = 0 to 6. Two of them have
children in level 1: *e* = 2 (slot 6, 10.1.64.0/19) and *e* = 6 (slot 11,
10.1.208.0/20). So EB = ``0 0100 0100`` (0x044). With child base 0x20 and
result base 0x40 the node word is 0x0000_8040_442D_012B.

The root entry lives in bank 0 at ``index_0`` = 0x54 (see the hash example) as
the 32-bit entry 0x000A_0E10, which is tag 0x000A0E and pointer 0x10.

Now take the lookup for 10.1.213.7. Its key is 0xD5070000, so the bits walked
first are ``1101``.

=====  =====  =====  =========  ====  ========  ==============================
step   node   depth  key bit    slot  SB[slot]  next
=====  =====  =====  =========  ====  ========  ==============================
1      0      0      K[31] = 1  1     1         node rank(1) + 1 = 1 + 1 = 2
2      2      1      K[30] = 1  5     1         node rank(5) + 1 = 3 + 1 = 4
3      4      2      K[29] = 0  8     1         node rank(8) + 1 = 4 + 1 = 5
4      5      3      K[28] = 1  11    0         leaves the node
=====  =====  =====  =========  ====  ========  ==============================

The walk leaves at slot 11 from node 5 at depth 3, so four bits are consumed and
the next key is 0x50700000. rank(11) = popcount(``SB[10:0]``) = 5 gives
*e* = 6, and ``EB[6]`` is set, so the child pointer is 0x20 +
popcount(``EB[5:0]``) = 0x20 + 1 = 0x21. The path holds nodes 0, 2, 4 and 5,
and the deepest with an IB bit is node 5, so best = 0x40 +
popcount(``IB[4:0]``) = 0x40 + 3 = 0x43 (10.1.192.0/19).

Level 1 at address 0x21 holds the /22 as a trie of three nodes (SB = 0x0009,
IB = 0x04, EB = 0, result base 0x44). Its walk takes bits ``010`` and leaves
node 2 at slot 4 with ``EB[2]`` clear, so the walk ends and best becomes 0x44.
Level 1 at 0x20 holds routes below 10.1.64.0/19 that the example leaves out.
Levels 2 to 9 pass with their reads disabled. The next-hop bank at 0x44 holds
0x0002_0000_0500_0512 (valid, IPv4, owner 0x000005, next hop 0x000512), so the
lookup hits with next hop 0x000512.


Rules for software
==================

The tables are built by software, and the hardware relies on these rules.

1. Roots are /16 for IPv4 and /32 for IPv6. A shorter prefix other than /0 is
   expanded into every root it covers. In a root that also holds longer
   prefixes it becomes the internal prefix of level-0 node 0, unless the root's
   own /16 or /32 exists. Roots that carry only the expanded prefix may share
   one level-0 node word, so a /8 costs 256 roots but one node.
2. /0 is never stored. The packet engine applies the default route on a miss.
3. No walk goes beyond ``LEVELS`` levels. Nodes in the last level have EB = 0.
4. Node words are well formed. A parent's index is below its child's, and no
   slot of a node numbered *n* or higher is set.
5. No two entries in one bank have the same ``{index, tag}``.
6. An installed key (the VPC, family and leading bits of an installed root)
   matches only its own root, in either bank. When a root is placed, no other
   installed key may reach its ``{index, tag}``, and its own key may not reach
   a root placed earlier.
7. A root goes into bank 0 when its bank-0 bucket has a free entry and rule 6
   allows it, otherwise into bank 1.
8. Level-0 address 0xFF is never a root's pointer, because 0xFF marks an empty
   entry.
9. Every bucket word of every tile is written (with empty entries) before
   lookups are relied on, because the SRAMs power up with unknown data.
10. Updates go child first. New next-hop words are written first, then new
    nodes from the deepest level up, and last the word that links them (the
    parent node or the bucket word). A word that the old tables reached is
    reused only after the drain time in *nimba-lpm interface*.
11. Bucket words are written whole, so software keeps a copy of each bucket
    word and changes one entry by rewriting all four.
12. A shard map entry moves every tenant with that ``fold`` value at once.

Capacity
--------

A tile holds 2,048 root entries (2 banks x 256 words x 4 entries), 256 node
words per level (255 usable in level 0, see below) and 256 next-hop words. A
node consumes between one and eight key bits, so ten levels cover the 32 bits
below an IPv6 root whenever the nodes on a path consume 3.2 bits on average. A
dense trie consumes fewer bits per node, and software then has to fit the routes
into ``LEVELS`` levels or refuse them.

Known weaknesses
----------------

These limits are known and accepted for now. The first two reduce how many
routes fit in a tile and never change a lookup result. The last two concern the
testbench only.

* **Level-0 nodes.** A root entry's pointer has 8 bits and 0xFF marks an empty
  entry, so a tile holds at most 255 distinct level-0 nodes. The figure of
  2,048 roots holds only when roots share level-0 nodes, as the roots of an
  expanded short prefix all point to one node. A tenant with 256 /16 roots
  whose next hops all differ needs 256 level-0 nodes and cannot be installed
  in one tile. The table builder refuses the 256th.
* **Linear hash.** ``H0`` and ``H1`` are linear in the VPC ID, and ``P0`` is
  linear in ``x``. A key of one tenant therefore reaches the bank-0
  ``{index, tag}`` of another tenant's root whenever their leading bits
  differ by one fixed XOR offset, set by ``H0(v1) ^ H0(v2)``. For VPC IDs that
  differ in the low byte by certain values, tenants with the same address plan
  collide in bank 0 at such fixed offsets for most of their roots. Rules 6 and
  7 then send the colliding roots to bank 1, which can halve a tile's root
  capacity for these tenants. For example, the table builder places 488 of the
  500 roots of two such tenants with 250 roots each in bank 1. Mixing the VPC
  ID non-linearly before the XOR would remove the effect. It is not changed.
* **Fast ring clock in the testbench.** The testbench runs ``ring_clk`` at
  1.2 ns (plusarg ``+load_ring_ns``) while it loads tables, and for the table
  read-back and bad-command checks that follow a load, to keep the runs short.
  Every other ring command, and the whole workload run after its table load,
  uses 10 ns. The crossings are four-phase handshakes, so the clock ratio does
  not matter to the function, but the fast ring is far beyond the specified
  100 MHz.
* **Unwritten bucket words in simulation.** A lookup to a tile whose bucket
  words were never written reads undefined data. Rule 9 covers the hardware,
  because software writes every bucket word at power-up. The bench vectors
  write only the bucket words that hold roots, so a lookup that reads another
  word sees X in a four-state simulator. Only a two-state simulator, where the
  word reads as zero, runs them as they are. The vector generator checks that
  every lookup gives the same result when such words read as zero as when they
  hold empty entries.


Flow control
============

Request windows and arbitration
-------------------------------

A request enters the port's input register, gets its shard in the next cycle
and waits in the six-entry window. ``req<p>_ready`` is registered and is 1 while
the window occupancy plus the input register is at most five, so the window
never overflows. Six entries were chosen because a freed entry is only refilled
three cycles later (ready register, input register, shard cycle). A cycle model
of this arbitration gives 3.94 lookups per cycle with six entries under uniform
random shards, against 3.75 with four. Lookups from one port can leave the
window out of order.

Each tile's round-robin pointer is updated as in iSLIP. When a port accepts the
tile's first-pass grant, the pointer moves to the port after it. A first-pass
grant that is declined, and a lookup taken in the second pass, leave the pointer
where it is, so a port can never be skipped while it waits. This gives every
entry a bound on its wait. A port declines a grant only to take an older entry,
and an entry has at most five older entries in its window, so the port declines
at most five times before it takes the tile's grant. An entry with *j* older
entries for the same tile (*j* <= 5) is granted after at most *j* + 1 rounds of
the tile's pointer. In each round the three other ports take at most six cycles
each, and the entry's own port spends at most six cycles in accepts and declines
in all. A tile runs out of credits at most once per forced slot, and forced
slots come at most once in 17 cycles. So an entry waits at most 6 x 18 + 6 + 7 =
121 cycles beyond the uncontended case, and we state the bound as 128. The
longest latency of any lookup is then 16 + 3 x ``LEVELS`` + 128 cycles (174 at
``LEVELS`` = 10).

Credits
-------

A credit is taken in the grant cycle *g* and returns as follows. The lookup is
in the south spine register in *g* + 1, on the tile pins in *g* + 2, in the
tile input register in *g* + 3 and in Q in *g* + 4, where ``req_credit`` is
high. The mid-spine credit register holds the pulse in *g* + 5, the counter
takes it at the end of that cycle, and the credit can be granted again in
*g* + 6. The credit loop is therefore six cycles, and each counter resets to
exactly six. Fewer credits would cap a tile below one lookup per cycle. The
reason more would be wrong is explained below.

Ring slots
----------

A ring access (a read or write of one bank word) needs one slot, a cycle in
which no lookup enters Q. It takes a free slot when one comes (holding register
empty and nothing in the input register). After it has waited 16 cycles without
one, and only while the holding register is empty, it takes the next cycle as a
forced slot, and the lookup arriving in that cycle waits one cycle in the
holding register. The slot moves down the pipeline as a bubble with the ring
marker. When the marker reaches the cycle in which a lookup would drive bank
*B*'s pins, the ring access drives bank *B* instead with the address, write
enable and write data from the handshake's held registers. Read data is
captured in the next cycle. Every lookup that entered Q before the slot sees the
old word in every bank, and every later lookup sees the new word.

The core side therefore holds an access for a bounded time. The request takes
up to three cycles to pass ``lpm_sync`` and start, up to 17 more to get its
slot, and 3 x ``LEVELS`` + 3 from Q to the next-hop bank's address cycle. Read
data capture and the acknowledge take two more. From the rise of ``req`` to the
rise of ``ack`` that is at most 3 x ``LEVELS`` + 25 ``core_clk`` cycles (55 at
``LEVELS`` = 10). The reset length below depends on this bound.

Bounds
------

**A lookup waits at most one cycle in the tile.** The holding register fills
only in a forced slot, and a forced slot needs the holding register empty. While
it is full no slot of either kind can be taken, so its lookup enters Q in the
next cycle. At most one lookup arrives per cycle, so the register is refilled
at most as fast as it drains, never overflows, and holds each lookup exactly one
cycle.

**A port meets at most two results in a cycle, so two buffer entries suffice.**
Every path from the grant to the result buffer has the same fixed length *D*
for all eight tiles, except the wait *w* of 0 or 1 in the tile. A port sends
at most one lookup per cycle, so the results arriving in cycle *t* can only come
from grants in cycles *t* - *D* (with *w* = 0) and *t* - *D* - 1 (with
*w* = 1), which is at most two. Over any *n* consecutive cycles, at most
*n* + 1 results arrive for one port, because they come from grants in *n* + 1
cycles. Take a busy period of the buffer starting in a cycle *s* in which it is
empty. At the end of cycle *t* it holds the arrivals of cycles *s* to *t*
(at most *t* - *s* + 2) less the *t* - *s* results already sent, which is at
most two. A result therefore waits at most one extra cycle in the buffer.

**The credit count must equal the loop.** Under a hot tile the top sends to it
in every cycle. After a forced slot every following lookup waits one cycle in
the holding register, so every credit comes back one cycle late. With exactly
six credits the counter then reaches zero once, the top skips one cycle, the
holding register drains in that cycle, and later lookups bypass it again. Note
that the holding register is never empty while a lookup waits in the input
register, so under a hot tile no free slot ever comes and every ring access
waits for a forced slot. With a seventh credit the top would never skip, the
holding register would stay full for as long as the tile stays hot, and the
next ring access would never get its slot. With exactly six, ring accesses
complete at one per 17 cycles or better under any load.


Ring
====

The external ring carries commands from software into the ring master and
responses back. Its flits, packets, operations and status codes are defined in
*nimba-lpm interface*. Inside the cluster the master forwards each command
round an internal ring with the same framing, which visits tile 0 to 3 up the
west column and tile 7 to 4 down the east column before it returns to the
master.

The tiles are identical and carry no number. The master replaces ``dest`` by a
hop count (tile 0 to 3 becomes 0 to 3, tile 7 to 4 becomes 4 to 7). A node
claims a command whose hop count is 0 and otherwise decrements it and passes
the command on. A tile's response carries the hop count it claimed, 0, in
``dest``. Responses (op 8 and above) pass unchanged, and the master puts
``dest`` back before it sends a response out. The master carries one command at
a time, so at most one packet is ever on the internal ring and a node never has
to merge its own response with traffic passing through.

The master checks the op, ``dest``, ``bank`` and the number of data flits
and answers a bad command itself. It carries its own ``LEVELS`` parameter for
the bank check, which must equal the tile's default, and the tile's ring node
checks the bank again against its own. Shard map commands (``dest`` = 8) are
served by the master itself.

A claimed command becomes one bank access, handed to the core side through a
four-phase handshake. The ring side holds ``{we, bank, index, wdata}`` in
registers and raises ``req``. The core side sees ``req`` through an
``lpm_sync``, waits for a slot, performs the access, holds any read data and
raises ``ack``. The ring side sees ``ack`` through its own ``lpm_sync``,
captures the read data, lowers ``req``, and starts a new request only when it
sees ``ack`` low again. The shard map writes use the same handshake between the
master and the top's core logic. The held data is stable for at least two
``core_clk`` cycles before the core side uses it, and the read data for at
least two ``ring_clk`` cycles before the ring side uses it.


Clocks
======

========  ========  =====================================================
clock     period    use
========  ========  =====================================================
core_clk  1.0 ns    request ports, top datapath, every tile's pipeline
ring_clk  10 ns     ring ports, ring master, every tile's ring node
========  ========  =====================================================

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 8 ps for both. Every clock-domain crossing is one of these.

============  ==================  ============================================
direction     scheme              signal
============  ==================  ============================================
ring to core  ``lpm_sync``, held  ``req`` of a tile's ring access or of a
              ring registers      shard map write
core to ring  ``lpm_sync``, held  ``ack`` and read data
              core registers
core to ring  ``lpm_sync``        the tile's core reset, seen by its ring node
                                  and by the master
asynchronous  ``lpm_reset_sync``  ``core_rst_n`` and ``ring_rst_n`` pins
============  ==================  ============================================

Each level has one tree per clock. The top balances its own registers and the
tiles' clock pins against the tile's own insertion delay. The port budgets
(500 ps input delay on the requests, 450 ps output delay on ready and results,
4 ns each way on the ring) count from the mean clock arrival at the port
registers, because the chip balances the cluster's insertion delay against the
packet engines. What the cluster must control is the spread, so the request
and result port registers sit together at the south edge on one branch of the
tree with at most 30 ps between them. SRAM clock pins hang on the register
tree. Flip-flops and clock buffers are LVT, and SLVT cells stay at or below 32%
of the cells in each tile and in the top.


Resets
======

Both resets are active low and asynchronous at the pins. The top synchronizes
each with an ``lpm_reset_sync`` and distributes it through registers along the
spine, so the tiles receive resets that are already synchronous to their
clocks. Every flip-flop has a synchronous reset or none, because ASAP7 has no
scan flip-flop with an asynchronous reset. Both clocks must therefore run while
a reset is held.

A reset of one domain leaves the other domain running.

* A core reset clears every lookup in flight, the windows, the credits (back to
  six), the result buffers and the shard map (back to entry *i* = ``i[2:0]``).
  The tables in the SRAMs are kept, because no write can happen while the ring
  marker registers are held in reset.
* A ring reset clears the master, every ring node and every packet on the
  rings. Lookups carry on.

Each side of a handshake sees the other side's reset. The core side sees a ring
reset as ``req`` falling, finishes or drops its access and lowers ``ack``. The
ring side sees the core reset through its ``lpm_sync``. While the core is in
reset, or when the core enters reset during an access, the ring side answers
the command with status 1 and lowers ``req``. It starts a new access only when
it sees the core running and ``ack`` low. Three details keep this safe.

* The ring side's held data registers have no reset. A ring reset can then never
  change the data under a ``req`` that the core side is still sampling.
* The ring side's copy of the core reset is valid two ``ring_clk`` cycles
  after a ring reset ends. A command cannot reach the point where that copy is
  checked any sooner, so after a ring reset alone the first command is served
  normally.
* The top and the tiles get each reset from one distribution register, so they
  enter and leave reset in the same cycle.

The request ports' ready registers and the ring master's ``ring_in_ready``
are also cleared straight from the synchronizer, one edge ahead of the
distribution register, so that no port accepts a transfer while the logic
behind it is in reset.

Minimum length
--------------

Each reset is held low at the pins for at least 8 ``ring_clk`` periods (80 ns),
alone or together with the other. The longest case is a core reset during a
ring access, where the reset must cover every step until both halves of the
handshake are idle and each side has seen it. We count the steps one after the
other in the worst phase, which is conservative.

=======  ===========================================================
periods  step inside the reset
=======  ===========================================================
1        the top's synchronizer (two flops) and the distribution
         register carry the fall to the tile, about 4 ns
3        the tile's ring side sees the core reset through its
         ``lpm_sync`` (one period to the first clean edge, two flops)
1        the ring side answers status 1 and lowers ``req``
3        the lowered ``req`` reaches the core side's synchronizer
         before that side leaves reset, and the ``ack`` that the reset
         cleared passes the ring side's ``lpm_sync``, so no stale
         acknowledge can meet the next request
8        total
=======  ===========================================================

A ring reset alone needs less on the ring side. It takes four periods through
the top's synchronizer and the distribution register and one edge to apply it,
and the ring node lowers ``req`` as it enters reset. The core side, however,
does not drop an access that it has started. It finishes the access, keeps
using the held data until then, and lowers ``ack`` two cycles after it sees
``req`` low. The ring side can load its held registers again only after the
reset has ended and a new command has reached it, so the held data stays stable
as long as the longest access (see Ring slots) is shorter than the reset.

.. code-block:: text

   (3 x LEVELS + 25) x 1 ns  <  8 x 10 ns

This holds up to ``LEVELS`` = 18, and at ``LEVELS`` = 10 the access takes at
most 55 ns. The 80 ns minimum therefore covers every legal ``LEVELS`` (6 to 10).
The other ``core_clk`` steps are small against these, since a ``core_clk``
cycle is a tenth of a ``ring_clk`` period.


Modes and test
==============

=====  ========  ========  ===========  =========  ==========================
mode   core_clk  ring_clk  scan_enable  test_mode  use
=====  ========  ========  ===========  =========  ==========================
func   1.0 ns    10 ns     0            0          normal operation
shift  10 ns     10 ns     1            1          scan load and unload
=====  ========  ========  ===========  =========  ==========================

In shift mode both clocks come from one 100 MHz tester clock and both reset pins
are held high. ``test_mode`` bypasses the reset synchronizers so that the reset
pins reach the flip-flops directly in test.

Every register is a scan flip-flop. Each tile has eight chains balanced within
one flip-flop and the top has four, numbered as in *nimba-lpm interface*,
section Test pins (tile 0 uses 4 to 11, tile 7 uses 60 to 67). In RTL the top
ties its own ``scan_out[3:0]`` to 0 and connects the tile bits straight
through, and the tile ties its ``scan_out`` to 0. The flow stitches the chains in placement
order after global placement. Where a chain passes from one clock's flip-flops
to the other's it gets a lockup latch, transparent while the launching clock is
low, because the two trees have different insertion delays even though shift
mode drives them from one clock.

At about 4,000 flip-flops per tile a tile chain is about 500 long. The top has
about 6,300 (mostly the windows, the spine registers and the shard map), so its
chains are about 1,600 long and set the shift time at about 16 us per load.
These counts are still the plan's estimates, made for ``LEVELS`` = 8. The
flip-flops have not been counted since, and a tile at ``LEVELS`` = 10 holds
more of them.

Clock gating
------------

The payload of each pipeline register (node words, keys, meta, pointers) is
clock-gated by the valid of the data arriving, through ``lpm_clock_gate``.
Valid bits, ring markers, counters and control state are clocked every cycle.
Register banks that are written rarely (window entries, the shard map, the
result buffers) are gated by their write enable. Every gate's test enable is
``scan_enable``, so shift mode clocks every flip-flop. The SRAMs read only when
a live lookup or a ring access needs them.


Floorplan
=========

Cluster
-------

The tiles stand in two columns of four with the steering spine between them.
The east column is placed R0 and the west column MY, so that every tile's pins
face the spine. Channels between tiles are 10 um. Cluster ports and the ring sit
on the south edge of the spine. The coordinates below follow from the placed
tile's size through the top's floorplan scripts. The top has not been placed
yet.

.. code-block:: text

     y
    880 +--------+--------------+--------+
        | tile 3 |              | tile 7 |
    672 +--------+              +--------+
        | tile 2 |              | tile 6 |
    455 +--------+  mid-spine   +--------+
        | tile 1 |   monitor    | tile 5 |
    238 +--------+              +--------+
        | tile 0 |   windows    | tile 4 |
     20 +--------+  crossbar    +--------+
        0       138    ports   262      400  x

The spine holds, from the south, the request input registers and windows, the
shard map, the crossbar and south spine registers, the result buffers and
output registers beside the request inputs, and the ring master. The mid-spine
registers sit near the middle, between rows 1 and 2. Top signals use M1 to M7
and pass over tiles only on M7.

The keep-out for the chip's process and voltage monitor is 40 x 40 um, centred
in the spine with its centre a third of the way up the die (x 180 to 220 um,
y 280 to 320 um). It takes no cells and no grid on any layer, and signals cross
it only on M7. It sits beside tile row 1 and south of the mid-spine registers,
so all eight tile buses pass it on either side (about 41 um each) or over it on
M7. That is about 1,140 wires (102 request bits, 39 result bits and a credit
per tile). Beside it M3, M5 and M7 offer about 5,300 vertical tracks and M7
over it about 620 more, so the spine is not crowded there. The longest
single-cycle hop is from a mid-spine register to the far end of a row-0 or
row-3 tile, about 430 um.

Tile
----

A tile is a rectangle of 1.6:1 with all its ports on the long edge that faces
the spine (the west edge in R0), on M4 and M6. Its signals and its grid use M1
to M6 (M1 and M2 rails, M5 and M6 straps, supply pins on M6). The 236 tile pins
take a small part of the 207 um edge, so each group can sit beside the unit it
serves.

The two bucket banks stand in a column of their own next to the front end. The
ten node levels and the next-hop bank follow in three columns in read order, the
first running down (levels 0 to 3), the second up (levels 4 to 7) and the third
down again (levels 8 and 9 and the next hop). Every SRAM stands upright with its
pin edge (M4) facing the logic channel to its west, and each level's decode is
placed in that channel close to the address pins of the bank it feeds. The SRAMs
obstruct M1 to M4, and the decode buses cross them on M5 and M6. The snake keeps
every hop short. From one level's pin edge to the next it is 43.2 um within a
column and at most 35.6 um at a column change (runs/tile-placement.rst).

.. code-block:: text

    x = 0 (spine side, all pins)                         x = 130.46
    +--------+----+--------+----+--------+----+------+----+
    | queue  | B1 | ch 1   | L0 | ch 2   | L7 | ch 3 | L8 |
    | hash   |    | cmp    | L1 | L3-6   | L6 | L7-9 | L9 |
    | ring   |----| select | L2 | dec    | L5 | dec  | NH |
    | result | B0 | L0-2   | L3 |        | L4 |      |    |
    | out    |    | dec    |    |        |    |      |    |
    +--------+----+--------+----+--------+----+------+----+

Hold at the SRAM pins is about 50 ps at every corner, and the pins are all on
one edge, so room for hold buffers is left along each pin edge.

Sizes
-----

The tile figures are measured at ``LEVELS`` = 10, and the cluster die follows
from them by the bump grid.

================  =============================================================
item              derivation
================  =============================================================
tile cells        3,404 um\ :sup:`2` of standard cells after placement and
                  timing repair (runs/tile-placement.rst). The tile
                  synthesizes to 20,250 instances with its 13 SRAMs
                  (runs/levels.rst).
tile SRAM         2 x 1,404.48 um\ :sup:`2` (256x128, 16.72 x 84 um) plus
                  11 x 702.24 um\ :sup:`2` (256x64, 16.72 x 42 um), which is
                  10,533.6 um\ :sup:`2`
tile core         13,937.6 um\ :sup:`2` at the 53% target and 1.6:1 gives
                  about 128.2 x 205.1 um. Rounded up to the placement grid the
                  core is 128.30 x 205.20 um (1.60:1), 52.9% utilized at the
                  floorplan.
tile die          the core plus a 1.08 um margin on each side, 130.46 x
                  207.36 um (runs/tile-placement.rst)
cluster height    4 tiles of 207.36 um, 3 channels of 10 um and 2 edges of
                  10 um make 879.44 um, rounded up to 900 um (18 bump pitches)
cluster width     2 tiles of 130.46 um, a spine of at least 80 um and 2 edges
                  of 8 um make 356.92 um, rounded up to 400 um (8 bump
                  pitches). The spine takes the spare width and is about
                  123 um wide.
top cells         25,266 instances at synthesis (runs/levels.rst). Their area
                  has not been reported yet. The spine's width is set by the
                  monitor, the wires past it and the bump grid, not by its
                  cells.
south edge pins   766 (404 request, 148 result, 72 ring, 138 test, 4 clock and
                  reset) over about 123 um, which fits on alternate M5 tracks
                  alone
================  =============================================================

The 80 um minimum spine holds the 40 um monitor with the request and result
buses passing on both sides of it. The top's floorplan scripts derive the die
from the tile's abstract in the same way, so a change of tile size moves the die
by whole bump pitches.


Power grid
==========

Bumps
-----

Core bumps sit at a 50 um pitch with the first 25 um from each edge, so the
400 x 900 um die carries an 8 x 18 grid of 144 sites at (25 + 50\ *i*,
25 + 50\ *j*). VDD and VSS alternate in both directions, with VDD where
*i* + *j* is even. The four sites at x 175 and 225 um and y 275 and 325 um lie
on the monitor and carry its own supply, which leaves 70 VDD and 70 VSS core
bumps. The bump plan is a committed table, and the top's IR run is fed at the
bumps.

Grid
----

M8 and M9 run over the whole die except the monitor. M7 straps bring the
supply down to the tiles' M6 supply pins and to the spine's own M5 and M6 grid.
The tile's grid (M1 and M2 rails, M5 and M6 straps, supply pins on M6) is one
pattern for all eight sites and is sized for the worst site, which is beside the
monitor where four bumps and the top grid over 40 x 40 um are missing. The
tile's M5 and M6 straps take tracks from the level-to-level buses and from the
102-bit request port, so their pitch is chosen with those buses in view.

IR budget
---------

The limit is 3% static drop per rail at 1.25 times the peak load. Static drop
scales with current, so that is 2.4% at peak. The drops of the two levels add,
so the budget is split between them.

=================================  ========  ================
level                              at peak   at 1.25 x peak
=================================  ========  ================
top, bumps to tile supply pins     1.9%      2.375%
tile, own grid                     0.5%      0.625%
sum                                2.4%      3.0%
=================================  ========  ================

The tile gets the smaller share because it is fed from above over its whole area
and its current only has to spread locally. The top carries every tile's current
from the bumps and detours around the monitor. A project script adds the top's
drop at each tile site to the tile's own drop, scales the sum by 1.25 and checks
3% at all eight sites.

Peak load
---------

The peak load is the testbench's sustained run: all four ports issuing one IPv6
lookup per cycle, random keys over the eight tiles, and every walk through every
level. The macros have no characterized power, so we count each 256x64 at 3 mW
and each 256x128 at 5 mW when read every cycle, scaled by the read rate that the
run measures. Every lookup reads every macro of its tile once, so each macro's
read rate is the tile's lookup rate *r* = ``lookups_per_kcycle`` / 8,000. The
bench at commit b769ad3 measured 3,915 lookups per 1,000 cycles, so *r* is
0.49. Every other figure in this table is an estimate.

======================================================  ========  ====================
item, at ``LEVELS`` = 10                                per tile  cluster
======================================================  ========  ====================
SRAM read every cycle, 2 x 5 mW + (LEVELS + 1) x 3 mW   43 mW     344 mW
SRAM at *r* = 0.49                                      21 mW     168 mW
logic and clock (rough planning figure)                 10 mW     85 mW with the top
total at peak                                           31 mW     about 250 mW
at 1.25 x peak and 0.7 V                                          about 450 mA, or
                                                                  6.5 mA per VDD bump
======================================================  ========  ====================

The logic figure is a rough planning number (4,000 flip-flops at about 2 fJ per
clock with half the stages busy, plus combinational switching and the clock
tree). The power check on the sustained run replaces it.


Sizing
======

The node levels per tile set the size. Each level adds one SRAM and three cycles
of latency, and the throughput does not change. The plan set ``LEVELS`` within
6 to 10 to bring the cluster nearest 239,000 instances, counting eight tiles of
about 28,000 and a top of about 15,000.

The first synthesis at ``LEVELS`` = 8 gave 159,300 instances, with 16,766 per
tile and 25,191 in the top. A level with its SRAM costs about 1,640 instances,
far less than the plan assumed for the two-cycle decode, so even ten levels stay
short of the plan. We chose ``LEVELS`` = 10, the nearest to the plan within the
allowed range, and corrected the planned size instead of the function. At
``LEVELS`` = 10 the cluster synthesizes to 187,266 instances, 8 x 20,250 for the
tiles and 25,266 for the top, not counting tap cells (runs/levels.rst).

The cluster instantiates the tiles with no parameter override, so ``LEVELS`` is
changed at the tile's default. With ``LEVELS`` levels the cluster has
8 x (3 + ``LEVELS``) SRAMs, its latency is 14 + 3 x ``LEVELS`` and its limit
17 + 3 x ``LEVELS``.

===============================  ============  =============
figure                           ``LEVELS`` 8  ``LEVELS`` 10
===============================  ============  =============
SRAMs per tile                   11            13
SRAMs in the cluster             88            104
node level banks                 2 to 9        2 to 11
next-hop bank                    10            12
latency, cycles                  38            44
latency limit, cycles            41            47
longest latency, any traffic     168           174
===============================  ============  =============


Measured figures
================

Figures without a source are estimates. A measured figure names the run it
comes from.

================================  ====================  ======================  ===========================
figure                            plan                  now                     source
================================  ====================  ======================  ===========================
``LEVELS``                        8                     10                      runs/levels.rst
tile instances at synthesis       28,000                20,250                  runs/levels.rst
instances per node level          not given             about 1,640             runs/levels.rst
top instances at synthesis        15,000                25,266                  runs/levels.rst
cluster instances                 239,000               187,266                 runs/levels.rst
cluster SRAMs                     88                    104                     follows from ``LEVELS``
tile standard-cell area           4,000 um\ :sup:`2`    3,404 um\ :sup:`2`      runs/tile-placement.rst
tile die                          124 x 200 um          130.46 x 207.36 um      runs/tile-placement.rst
worst setup slack, placed tile    none given            +8.4 ps                 runs/tile-placement.rst
SRAM hop in the tile              one channel           43.2 um in a column,    runs/tile-placement.rst
                                                        at most 35.6 um at a
                                                        column change
cluster die                       350 x 850 um          400 x 900 um            derived, top not placed
uncontended latency               38 cycles             44 cycles               bench at commit b769ad3
lookups per 1,000 cycles          3,940                 3,915                   bench at commit b769ad3
peak power                        230 mW                about 250 mW            estimate
worst IR drop at 1.25 x peak      3.0% (limit)          not measured
================================  ====================  ======================  ===========================
