===================
nimba-lpm interface
===================

``lpm_cluster`` has three interfaces: four lookup ports on ``core_clk``, the
control ring on ``ring_clk``, and the test pins. Every output comes from a
flip-flop, and every lookup and ring input is registered on entry. The reset
pins go into synchronizers. The tile ``lpm_tile``
is a hardened block inside the cluster, and its ports are listed here too
because it is signed off on its own.


Cluster ports
=============

``<p>`` is 0 to 3.

=====================  ===  =====  =========  ==========================================
port                   dir  width  clock      description
=====================  ===  =====  =========  ==========================================
``core_clk``           in   1                 1.0 ns
``ring_clk``           in   1                 10 ns, asynchronous to ``core_clk``
``core_rst_n``         in   1      async      core reset, active low
``ring_rst_n``         in   1      async      ring reset, active low
``req<p>_valid``       in   1      core_clk   request present
``req<p>_ipv6``        in   1      core_clk   1 for IPv6, 0 for IPv4
``req<p>_vpc``         in   24     core_clk   tenant (VPC ID)
``req<p>_addr``        in   64     core_clk   IPv4 address in ``[63:32]`` (``[31:0]``
                                              ignored), or the upper 64 bits of IPv6
``req<p>_tag``         in   10     core_clk   requester's tag, returned with the result
``req<p>_ready``       out  1      core_clk   registered, independent of ``req<p>_valid``
``res<p>_valid``       out  1      core_clk   result present, no ready
``res<p>_nexthop``     out  24     core_clk   next-hop index, 0 on a miss
``res<p>_status``      out  2      core_clk   0 hit, 1 miss (2 and 3 never produced)
``res<p>_tag``         out  10     core_clk   tag of the request
``ring_in_valid``      in   1      ring_clk   flit present
``ring_in_first``      in   1      ring_clk   first flit of a packet
``ring_in_last``       in   1      ring_clk   last flit of a packet
``ring_in_data``       in   32     ring_clk   flit data
``ring_in_ready``      out  1      ring_clk   registered
``ring_out_valid``     out  1      ring_clk   flit present
``ring_out_first``     out  1      ring_clk   first flit of a packet
``ring_out_last``      out  1      ring_clk   last flit of a packet
``ring_out_data``      out  32     ring_clk   flit data
``ring_out_ready``     in   1      ring_clk   receiver takes the flit
``scan_enable``        in   1                 1 in shift mode
``test_mode``          in   1                 1 in shift mode
``scan_in``            in   68                chain inputs
``scan_out``           out  68                chain outputs
=====================  ===  =====  =========  ==========================================

All ports sit on the south edge at the spine. The port budgets count from the
mean clock arrival at the port registers.

=====================================================  ====================
ports                                                  budget in func mode
=====================================================  ====================
``req<p>_*`` inputs                                    500 ps input delay
``req<p>_ready``, ``res<p>_*``                         450 ps output delay
``ring_in_*``, ``ring_out_ready``                      4 ns input delay
``ring_out_*``, ``ring_in_ready``                      4 ns output delay
=====================================================  ====================


Tile ports
==========

The reset inputs are already synchronous to their clocks, and the ring ports
form one hop of the internal ring.

=================================  ===  =====  =========  ==================================
port                               dir  width  clock      description
=================================  ===  =====  =========  ==================================
``core_clk``, ``ring_clk``         in   1
``core_rst_n``                     in   1      core_clk   synchronous, active low
``ring_rst_n``                     in   1      ring_clk   synchronous, active low
``req_valid``, ``req_ipv6``        in   1      core_clk   as at the cluster port
``req_vpc``                        in   24     core_clk
``req_addr``                       in   64     core_clk
``req_tag``                        in   10     core_clk
``req_port``                       in   2      core_clk   requesting cluster port, returned
                                                          with the result
``req_credit``                     out  1      core_clk   one-cycle pulse for each lookup
                                                          that enters the queue-output
                                                          register
``res_valid``                      out  1      core_clk
``res_nexthop``                    out  24     core_clk
``res_status``                     out  2      core_clk
``res_tag``                        out  10     core_clk
``res_port``                       out  2      core_clk
``ring_in_valid/first/last``       in   1      ring_clk   from the previous hop
``ring_in_data``                   in   32     ring_clk
``ring_in_ready``                  out  1      ring_clk
``ring_out_valid/first/last``      out  1      ring_clk   to the next hop
``ring_out_data``                  out  32     ring_clk
``ring_out_ready``                 in   1      ring_clk
``scan_in``, ``scan_out``          in,  8                 ``scan_out`` tied 0 in RTL
                                   out
``scan_enable``, ``test_mode``     in   1                 ``scan_enable`` drives every clock
                                                          gate's test enable
=================================  ===  =====  =========  ==================================

The top never sends a tile a lookup without a credit, and a tile receives at
most one lookup per cycle. A tile's ``req_credit`` and ``res_valid`` carry no
ready. While a tile's core reset is held, its ``req_credit`` and ``res_valid``
have no meaning. The top holds each tile reset low for at least 8 ``ring_clk``
periods (80 ns). A flit offered in the first cycle of a tile's ring reset is
dropped, and its sender is in reset in the same cycle.


Lookups
=======

Request
-------

A request transfers in a cycle in which ``req<p>_valid`` and ``req<p>_ready``
are both 1, and the payload is sampled in that cycle only. ``req<p>_ready``
does not depend on ``req<p>_valid``, so the requester may raise, hold or drop
``req<p>_valid`` and change the payload in any cycle. ``req<p>_ready`` can fall
in any cycle, including the cycle after a transfer. A port that sees
``req<p>_ready`` high can transfer in every cycle. Over the four ports the
cluster sustains at least 3,800 lookups per 1,000 cycles with random tenants
spread over the tiles. When the four ports send to four different tiles, the
cluster takes a lookup on every port in every cycle.

The requester owns its tags. The cluster does not look at them.

Result
------

Every accepted lookup returns exactly one result on the port that sent it, as a
single cycle with ``res<p>_valid`` = 1. There is no ready, and the requester
must take a result in every cycle. ``res<p>_nexthop``, ``res<p>_status`` and
``res<p>_tag`` have no meaning while ``res<p>_valid`` is 0.

========  ====================  ================================================
status    ``res<p>_nexthop``    meaning
========  ====================  ================================================
0         next hop              hit: the longest stored prefix that covers the
                                key belongs to this tenant and family
1         0                     miss: no route of /16 or longer (IPv4) or /32
                                or longer (IPv6) covers the key, and the packet
                                engine applies the tenant's default route
========  ====================  ================================================

The lookup's address bits are matched as described in *nimba-lpm
specification*, section Table formats.

Latency
-------

The latency is counted from the cycle in which the request transfers to the
cycle in which ``res<p>_valid`` is 1.

==========================================================  ==========================
condition                                                   latency in cycles
==========================================================  ==========================
no other lookup or ring access in the cluster               exactly 14 + 3 x LEVELS
                                                            (44 at LEVELS = 10), equal
                                                            for all eight tiles
any traffic, the request window not contended (a lookup     at most 16 + 3 x LEVELS
that transfers in cycle *a* is granted in cycle *a* + 2,    (46 at LEVELS = 10)
its first arbitration cycle)
any traffic                                                 at most 144 + 3 x LEVELS
                                                            (174 at LEVELS = 10)
==========================================================  ==========================

For example, with the tables of the worked example in the specification, a
request from port 2 with VPC 0x000005, ``req2_ipv6`` = 0, address
0x0A01D507_00000000 and tag 0x155 that transfers in cycle 100 gives
``res2_valid`` = 1 in cycle 144 with next hop 0x000512, status 0 and tag 0x155
(``LEVELS`` = 10).


Ring
====

Flits and packets
-----------------

A flit is ``{first, last, data[31:0]}`` and transfers in a ``ring_clk`` cycle in
which valid and ready are both 1. Once ``ring_out_valid`` is 1 the cluster holds
the flit until it transfers, except across a ring reset. On ``ring_in`` the
sender may pause between flits.

A packet is one header flit with ``first`` = 1 followed by 0 to 4 data flits.
Its final flit has ``last`` = 1, so a one-flit packet has both bits set. Data
flits carry the least significant 32 bits of a word first.

Header
------

=========  ========  ==========================================================
bits       field     use
=========  ========  ==========================================================
[31:28]    op        operation, see below
[27:24]    dest      tile 0 to 7, or 8 for the shard map
[23:20]    bank      bank within the tile (see Tables visible to software)
[19:16]    status    0 in commands (not checked), the outcome in responses
[15:8]     index     word address in the bank, or shard map entry
[7:0]      seq       software's sequence number, echoed
=========  ========  ==========================================================

== =============== ===================================================
op meaning         data flits
== =============== ===================================================
1  write           4 for banks 0 and 1, 2 for the other banks, 1 for
                   the shard map (entry in bits ``[2:0]``)
2  read            0
9  write response  0
10 read response   as for a write of that word when status is 0,
                   otherwise 0
== =============== ===================================================

A response echoes the command's ``dest``, ``bank``, ``index`` and ``seq``, and
its op is the command's op with bit 3 set (9 for a write, 10 for a read, and
likewise for a bad op).

====== ====================================================================
status meaning
====== ====================================================================
0      done
1      cancelled by a core reset. The access may or may not have happened,
       and software rewrites the word or reads it back.
2      bad command: op other than 1 or 2, ``dest`` above 8, ``bank`` above
       2 + LEVELS, or a wrong number of data flits. Nothing is written.
====== ====================================================================

Status 2 is decided before status 1, so a bad command is answered with 2 even
while the core is in reset. Status 3 is never produced.

Command handling
----------------

The cluster carries one command at a time. It takes a whole command packet from
``ring_in``, performs it and sends the whole response on ``ring_out`` before it
takes the next command. ``ring_in_ready`` is 1 while the cluster waits for a
command or is receiving one, and 0 from the cycle after a command's last flit
until the response's last flit has transferred. With ``ring_out_ready`` held at
1, the response's last flit transfers within 200 ``ring_clk`` cycles of the
command's last flit. Every accepted command gets exactly one response, unless a
ring reset comes first.

A command is accepted when its last flit transfers. The cluster applies these
framing rules on ``ring_in``, and a receiver on ``ring_out`` is expected to
apply the same.

* Outside a packet, a flit with ``first`` = 0 is dropped.
* A flit with ``first`` = 1 inside a packet drops the unfinished packet and
  starts a new one. The dropped packet gets no response.
* A packet that runs past five flits is taken up to its last flit and answered
  with status 2.
* After a ring reset, flits are dropped until one with ``first`` = 1.

Example
-------

Writing the root entry of the specification's worked example into tile 5
(bank 0, index 0x54, sequence number 1, the other three entries empty) and
reading back the next-hop word at bank 12, index 0x44 (``LEVELS`` = 10):

===============  =====  ====  ============  =================================
direction        first  last  data          content
===============  =====  ====  ============  =================================
``ring_in``      1      0     0x1500_5401   write, dest 5, bank 0, index 0x54
``ring_in``      0      0     0x000A_0E10   entry 0, tag 0x000A0E, pointer 0x10
``ring_in``      0      0     0x0000_00FF   entry 1 empty
``ring_in``      0      0     0x0000_00FF   entry 2 empty
``ring_in``      0      1     0x0000_00FF   entry 3 empty
``ring_out``     1      1     0x9500_5401   write response, status 0
``ring_in``      1      1     0x25C0_4402   read, dest 5, bank 12, index 0x44
``ring_out``     1      0     0xA5C0_4402   read response, status 0
``ring_out``     0      0     0x0500_0512   word bits [31:0]
``ring_out``     0      1     0x0002_0000   word bits [63:32]
===============  =====  ====  ============  =================================


Tables visible to software
==========================

The cluster has no control or status registers. Everything software sees is a
table word, addressed by the ring header's ``dest``, ``bank`` and ``index``.
The word formats are given in *nimba-lpm specification*, section Table
formats.

======  ====================  ========  =====  =======  =====================
dest    bank                  index     width  flits    contents
======  ====================  ========  =====  =======  =====================
0 - 7   0                     0 - 255   128    4        bucket bank 0
0 - 7   1                     0 - 255   128    4        bucket bank 1
0 - 7   2 to 1 + LEVELS       0 - 255   64     2        node level bank - 2
0 - 7   2 + LEVELS            0 - 255   64     2        next-hop bank
8       0 to 2 + LEVELS       0 - 255   3      1        shard map entry
======  ====================  ========  =====  =======  =====================

At ``LEVELS`` = 10 the banks of a tile are 0 to 12. The shard map does not use
``bank``, but it is checked like any other, and software sends 0. A read returns the word as it
was written, including bits that the lookup ignores. A shard map read returns
the entry in ``data[2:0]`` with the other bits 0, and a shard map write ignores
``data[31:3]``. Shard map entry *i* holds the tile of every tenant whose
``vpc[7:0] ^ vpc[15:8] ^ vpc[23:16]`` equals *i*. It resets to ``i[2:0]``. The
SRAM words power up unknown and keep their contents through every reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a lookup and a write to a word it reads
     - decided by the write's slot in the tile, see below
   * - a lookup and a read of a word
     - no effect on each other. The read returns the word at its slot.
   * - a lookup and a shard map write
     - decided by the cycle after the lookup's capture, see below
   * - lookups with equal tags outstanding
     - The cluster does not check tags. Each lookup gets its own result, in any order.
   * - results of one port
     - in any order, also for lookups to one tile. The requester matches them by tag.
   * - lookups from several ports to one tile
     - The tile takes one per cycle by round robin over the ports, and the order is free.
   * - two results for one port in one cycle
     - Both are sent, in consecutive cycles and in either order.
   * - ring commands, to one bank word or anywhere
     - one at a time in the order accepted. A later write wins, and a read returns the last write before it.
   * - a command and a core reset
     - see Resets

Table writes and lookups
------------------------

A write takes a slot in the tile's queue-output register. Lookups that entered
that register before the slot see the old word in every bank, and later ones
see the new word. Seen from the ports, a lookup accepted after the write's
response has left ``ring_out`` sees the new word, and a lookup whose result
came out before the write command's header was accepted on ``ring_in`` saw the
old one. A lookup in between sees one or the other, never a mix.

An update that spans several words is written child first (see *nimba-lpm
specification*, section Rules for software), so a lookup that sees any prefix
of the sequence of writes finds a consistent trie. A word that the old tables
reached may be reused once 3 x ``LEVELS`` + 4 ``core_clk`` cycles (34 ns at
``LEVELS`` = 10) have passed after the response of the write that unlinked it.

Shard map changes
-----------------

A lookup reads the shard map in the cycle after its capture in the port's input
register, and goes to that tile even if the entry changes later. A lookup
accepted after the shard map write's response has left ``ring_out`` goes to the
new tile. One accepted before may go to the old or the new tile, and none is
lost or sent twice. Software therefore writes the new tile's tables first, then
the map entry, and keeps the old tile's tables for every tenant of that entry
until 140 + 3 x ``LEVELS`` ``core_clk`` cycles (170 ns at ``LEVELS`` = 10) after
the response. That time is the longest wait in the request window plus the
path from the window to the last bank read.


Resets
======

Each reset is held low at the pins for at least 8 ``ring_clk`` periods
(80 ns), alone or together with the other, with both clocks running. The
derivation is in *nimba-lpm specification*, section Resets.

=====================  ==========================================  ==========================================
effect                 ``core_rst_n`` alone                        ``ring_rst_n`` alone
=====================  ==========================================  ==========================================
lookup ports           ``req<p>_ready`` is 0 from the fourth       unaffected, lookups carry on
                       ``core_clk`` edge after the fall and
                       ``res<p>_valid`` from the fifth, until
                       after the rise
ring ports             unaffected. Commands are answered with      ``ring_in_ready`` is 0 from the fourth
                       status 1 (see below)                        ``ring_clk`` edge after the fall and
                                                                   ``ring_out_valid`` from the fifth, until
                                                                   after the rise
lost                   every lookup whose result has not left      every packet on the rings. Commands in
                       the port, the request windows               flight get no response.
kept                   every table word                            every table word and the shard map
reset to default       shard map (entry *i* = ``i[2:0]``),
                       credits
after the rise         ``req<p>_ready`` rises within 16            ``ring_in_ready`` rises within 8
                       ``core_clk`` cycles                         ``ring_clk`` cycles
=====================  ==========================================  ==========================================

Both resets together give the union of both columns, and they may be released
in either order. A reset pin reaches the logic behind the ports through two
synchronizer flops and one distribution register, so that logic takes the reset
at the fourth edge of its clock after the pin falls. The ready registers are
also cleared from the synchronizer, one edge earlier. A port can therefore
accept only in the first three edges after the fall, and such transfers are
lost. A command completed in those edges is dropped like any other in flight.

The testbench checks these bounds as stated. ``req<p>_ready`` and
``ring_in_ready`` must be 0 from the fourth edge and ``res<p>_valid`` and
``ring_out_valid`` from the fifth, and after the release ``req<p>_ready`` must
rise within 16 ``core_clk`` cycles and ``ring_in_ready`` within 8 ``ring_clk``
cycles. It does not time the ring side's view of a core release (below), which
is derived.

Core reset and ring commands
----------------------------

The cluster sees the core in reset at most 4 ``ring_clk`` periods after
``core_rst_n`` falls. While it sees the core in reset, every well-formed
command is answered with status 1 and performs no access. A command whose
access is in progress when the core reset arrives also gets exactly one
response with status 1, and the access may or may not have happened.

* A write leaves the old or the new word, never a mix of the two.
* A read returns no data flits.
* A shard map write leaves the entry at its reset value.

The cluster sees the core running again at most 8 ``ring_clk`` periods after
``core_rst_n`` rises. A command whose header is accepted after that is answered
with status 0.

Ring reset and commands
-----------------------

A ring reset drops every command in flight with no response, and a write among
them may or may not have happened (old or new word). A response that was being
sent on ``ring_out`` stops without its last flit, and the next response starts
with ``first`` = 1. After the reset software sends again every command that got
no response.

First access after a reset
--------------------------

A lookup offered from the first cycle after a core reset transfers as soon as
``req<p>_ready`` rises and returns the right result from the tables written
before the reset, routed by the default shard map. A command offered in the
first ``ring_clk`` cycle after a ring reset, with the core running, is taken as
soon as ``ring_in_ready`` rises and is answered with status 0.


Test pins
=========

``scan_enable`` and ``test_mode`` are 0 in func mode and 1 in shift mode, where
both clocks run at 10 ns from one tester clock (see *nimba-lpm specification*,
section Modes and test). In shift mode both reset pins are held at 1. Chains 0 to 3 belong to the top.
Chain 4 + 8\ *t* + *c* is chain *c* of tile *t* (*t* = 0 to 7, *c* = 0 to 7),
so ``scan_in[4+8t+c]`` and ``scan_out[4+8t+c]`` connect straight to that tile's
``scan_in[c]`` and ``scan_out[c]``. The chains are stitched in placement order,
so their contents are listed by the flow, not here.
