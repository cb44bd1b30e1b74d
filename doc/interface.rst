==========================
Shadow sampler interface
==========================

This document gives everything that can be seen at the ports of ``shadow_sampler``:
the ports, the transfers on them, the configuration registers, and the outcome
wherever two requests meet on one resource. The arithmetic that turns a fragment
into a result is in the *Shadow sampler specification*, section Arithmetic.

The low-power build (release 1.2) shows release 1.1's behaviour at every port, cycle for
cycle, in operation and in reset. Its clock gates change no transfer, latency or reset
value, so everything below that holds for 1.1 holds for it as well. Its scan chains are
those of its own layout.

The split-SRAM build (release 4.0) shows release 1.2's behaviour, and so 1.1's, at every
port, cycle for cycle, in operation and in reset. It holds each bank in two 256 x 32
SRAMs instead of one 256 x 64 SRAM, which changes no port, transfer, latency or reset
value, and it keeps 1.0's outline, pins and pin order. Its scan chains are those of its
own layout.

The three-lane build (release 5.0) is release 1.2's block at ``LANES`` = 3, with three
lanes' fragment and result ports on the west edge of an outline and pin order of its own
(*Shadow sampler specification*, Three-lane build). Every transfer, latency and reset
value below holds for it, lane for lane. Where three lanes meet on one bank or on the
result path, the outcome is given in Where requests meet.

Ports
=====

``LANES`` is a parameter from 1 to 3 (default 2). Lane buses are packed with lane 0
in the low bits. ``SCAN_CHAINS`` is 24.

================== ================ ========= ============ ===============================
Port               Width            Direction Clock        Edge
================== ================ ========= ============ ===============================
``clk``            1                in                     west
``rst_n``          1                in        async        west
``frag_data``      64 x ``LANES``   in        ``clk``      west
``frag_valid``     ``LANES``        in        ``clk``      west
``frag_ready``     ``LANES``        out       ``clk``      west
``res_data``       16 x ``LANES``   out       ``clk``      west
``res_valid``      ``LANES``        out       ``clk``      west
``res_ready``      ``LANES``        in        ``clk``      west
``fill_data``      256              in        ``clk``      north
``fill_valid``     1                in        ``clk``      north
``fill_ready``     1                out       ``clk``      north
``miss_data``      32               out       ``clk``      north
``miss_valid``     1                out       ``clk``      north
``miss_ready``     1                in        ``clk``      north
``ring_clk``       1                in                     south
``ring_rst_n``     1                in        async        south
``ring_in_data``   8                in        ``ring_clk`` south
``ring_in_valid``  1                in        ``ring_clk`` south
``ring_out_data``  8                out       ``ring_clk`` south
``ring_out_valid`` 1                out       ``ring_clk`` south
``scan_en``        1                in        static       south
``scan_in``        ``SCAN_CHAINS``  in        see below    south
``scan_out``       ``SCAN_CHAINS``  out       see below    south
================== ================ ========= ============ ===============================

Words
=====

=============== ======================================================== ==================
Word            Layout                                                   Port
=============== ======================================================== ==================
fragment        ``{tag[7:0], depth[15:0], y[19:0], x[19:0]}``            ``frag_data``
result          ``{tag[7:0], lit[7:0]}``                                 ``res_data``
miss request    ``{14'b0, cascade[1:0], tile_y[7:0], tile_x[7:0]}``      ``miss_data``
fill beat       16 texels of one 4 x 4 block, texel ``(bx, by)`` at bits ``[16*(4*by+bx) +: 16]`` ``fill_data``
=============== ======================================================== ==================

The tag of a fragment comes back unchanged in its result.

Transfers
=========

Every channel is valid/ready on the rising edge of its clock: a word moves at an edge
where both valid and ready are high. A source must hold its word and valid until the
word moves. The block never lowers ``res_valid`` or ``miss_valid``, and never changes
their words, before the transfer, except in reset.

Fragments and results
---------------------

``frag_ready`` comes from a register and does not depend on ``frag_valid`` or on any
ready input in the same cycle. Each lane takes one fragment per cycle while
``frag_ready`` is high. Results of a lane leave in the order in which its fragments
came in. Results of different lanes are independent: their relative order is free.

Without bank conflicts or misses, with ``res_ready`` high, each lane accepts a
fragment in every cycle, and the result of a fragment taken at edge 0 moves at edge
14. The latency bound is 18 cycles.

``frag_ready`` is low on every lane while a committed configuration waits to be
applied (see Configuration). Each lane holds at most 8 results in its queue and in
flight behind the bank read. When a lane's queue is full, its ``res_ready`` low stalls
every lane as soon as that lane has a fragment in the address stage, because the lanes
move in lockstep up to the bank read.

Misses and fills
----------------

A fragment that needs a tile not held in the block stalls every lane and raises a
miss request for the tile. Exactly one request is outstanding at a time. The L1 must
answer a request with exactly 16 beats of that tile in block raster order (beat
``k`` holds block ``(k & 3, k >> 2)``), and may send them with any gaps. The block
raises ``fill_ready`` only while it waits for the beats of its outstanding request.
The next request moves no earlier than the edge after the last beat.

A fragment that touches several tiles raises one request for each missing tile, in
order of lane, then cascade (selected before next), then bank. When 16 tiles of a
group are held, the block replaces the least recently used tile that no fragment in
the address stage needs. A fragment behind that stage may then miss again on a tile
that was just replaced. A tile is used when a fragment that needs it leaves the
address stage, also when its words come from held words, and when it is filled. The L1
can thus see a tile requested again after 16 other tiles of its group have been used
since.

Configuration ring
------------------

The ring carries bytes on ``ring_clk``. A node copies every byte it takes, with its
valid bit, to ``ring_out_data`` and ``ring_out_valid`` at the next ring edge. A node
decodes the bytes that it takes in pairs: a register address, then its data. A cycle
with ``ring_in_valid`` low returns the decoder to the address byte. The ring master
must follow these rules:

1. Leave at least one idle cycle (``ring_in_valid`` low) after every pair.
2. After the data byte of a commit (address ``0x80``), leave at least 12 idle cycles
   before the next address byte.
3. After a core reset, commit again, and leave at least 12 idle cycles after
   ``rst_n`` rises before the next write. The core drops a commit that a core reset
   cut or that was written during it. One whose data byte enters the node in the last
   ring cycle before ``rst_n`` rises may instead be applied whole. A node ignores a
   commit write while its own request is still high.
4. After a ring reset, leave at least 6 idle cycles after ``ring_rst_n`` rises, then
   write every register again, ``control`` included, and commit: staging is cleared.

Every node decodes every pair, so all nodes of a chain hold the same configuration.
``ring_clk`` may stop while ``ring_rst_n`` is high and no byte is in the ring. A commit
in flight then completes once it runs again.

Configuration registers
=======================

Cascade ``c`` (0 to 3) occupies addresses ``32*c`` to ``32*c + 31``. Multi-byte fields
are little-endian, and the bits of a field's top byte above its width are ignored.
Writes to reserved addresses and to addresses from ``0x82`` to ``0xFF`` are ignored.
Reset clears every register to zero.

====== ============ ===== ==================================================
Offset Field        Bytes Meaning
====== ============ ===== ==================================================
0      ``x0``       3     left bound, unsigned 0.20, inclusive
3      ``x1``       3     right bound, unsigned 0.20, exclusive
6      ``y0``       3     top bound, unsigned 0.20, inclusive
9      ``y1``       3     bottom bound, unsigned 0.20, exclusive
12     ``band``     3     transition band width, unsigned 0.20
15     ``recip``    2     ``255 * 2^16 / band`` rounded down
17     ``scale_x``  2     12 bits, in steps of 8 texels per unit
19     ``scale_y``  2     12 bits, in steps of 8 texels per unit
21     ``offset_x`` 3     signed 16.8 texels
24     ``offset_y`` 3     signed 16.8 texels
27     ``bias``     2     signed 16-bit depth bias
29     ``compare``  1     bit 0: 0 lights texels at or beyond the reference
                          (``texel >= ref``), 1 at or before it
                          (``texel <= ref``); bits 7:1 reserved. Added in
                          release 1.1, reserved in 1.0
30     reserved     2
====== ============ ===== ==================================================

======== ========== ====================================================
Address  Register   Meaning
======== ========== ====================================================
``0x80`` commit     a write with any data commits the staging registers
``0x81`` control    bit 0, ``outside``: the result of a fragment that no
                    cascade contains, ``lit = 255`` with 0 (the reset
                    value) and ``lit = 0`` with 1; bits 7:1 reserved.
                    Release 3.1 only. Every other release ignores
                    writes to ``0x81``.
======== ========== ====================================================

Configuration
-------------

A commit copies all staging registers at once into a pending copy in the core, within
a few core cycles of the commit's data byte, whatever the core's traffic. From then on
``frag_ready`` is low on every lane. Once no fragment remains between the input
register and the blend, the pending copy becomes active, every tile and held word in
the block is invalidated, and ``frag_ready`` rises again in the last cycle before the
new copy is active, so that the first fragment under it moves at the edge at which it
becomes active. Each fragment is therefore filtered under exactly one configuration:
fragments taken before ``frag_ready`` falls use the old one, and fragments taken after
it rises use the new one, the ``compare`` bits of release 1.1 and the ``outside`` bit
of release 3.1 included. Results already in the queues leave as usual. The first
fragments after a commit miss on every tile.

Where requests meet
===================

============================================================================================ ========================================================================================================================================================
Case                                                                                         Outcome
============================================================================================ ========================================================================================================================================================
Two lanes need the same word of one bank                                                     both are served in the same cycle
Two lanes need different words of one bank                                                   the lower lane is served first, the other one cycle later; every lane's front holds for that cycle
A lane needs the word that its bank read last                                                served without a read, even when another lane reads a new word of that bank in the same cycle
Two lanes miss in the same cycle                                                             requests in lane order, one at a time; both fragments wait
A miss and a fragment hit in the same cycle                                                  no lane issues until every miss is filled
A fill beat and a fragment's read                                                            never in the same cycle: reads wait for the fill
A result queue full and a conflict                                                           the same stall; the order of results is unchanged
A lane without result credit, and a higher lane that needs another word of one of its banks  the higher lane waits until the lower lane issues
Three lanes need the same word of one bank                                                   all three are served in the same cycle
Lanes 0 and 1 share a word, lane 2 needs another                                             lanes 0 and 1 are served first, lane 2 one cycle later
Lanes 0 and 2 share a word, lane 1 needs another                                             lanes 0 and 2 are served first, lane 1 one cycle later, so lane 2's fragment issues before lane 1's
Three lanes need three words of one bank                                                     one lane a cycle in lane order, over three cycles; every front holds for two cycles
A lower lane waits, a higher lane does not                                                   the higher lane issues and the lower one waits; results of different lanes stay independent
Three lanes miss in the same cycle                                                           requests in lane order, one at a time; all three fragments wait
One lane's result queue full, three lanes                                                    every lane stalls once that lane has a fragment to issue, as with two lanes. The other lanes' results keep leaving
A commit during traffic                                                                      see Configuration
A commit that flips a cascade's ``compare`` bit                                              fragments taken before ``frag_ready`` falls compare in the old direction, those taken after ``frag_ready`` rises in the new one (release 1.1)
Selected and next cascade with opposite directions                                           each footprint is compared in its own cascade's direction (release 1.1)
A commit that flips ``outside``                                                              a fragment in no cascade gets the old value's result when taken before ``frag_ready`` falls, and the new value's when taken after it rises (release 3.1)
Two commits closer than the minimum gap                                                      not allowed; the outcome is undefined
A staging write between a commit and its gap's end                                           not allowed; the pending copy may hold either value
============================================================================================ ========================================================================================================================================================

Resets
======

Both resets are active low and asserted asynchronously. Each is released inside the
block through a two-flop synchronizer, so the block leaves reset at the second edge of
its clock after the release. While a domain is in reset its ports accept nothing:
``frag_ready``, ``fill_ready``, ``res_valid`` and ``miss_valid`` (core) and
``ring_out_valid`` (ring) are low from the moment of the assertion, so no handshake
completes at the edge after it, and no ring byte is taken or sent.

======================= ======================= ==========================================================================================
Reset                   Minimum low time        Clears
======================= ======================= ==========================================================================================
``rst_n`` alone         16 ``clk`` cycles       pipeline, result queues, miss handler, tags, held words, pending and active configuration, release 3.1's ``outside`` included
``ring_rst_n`` alone    4 ``ring_clk`` cycles   ring node and staging registers, ``control`` included; the core keeps its active configuration
both together           both minimums           everything
======================= ======================= ==========================================================================================

A core reset cancels an outstanding miss request: the L1 resets its side of the miss
and fill channels with ``rst_n``, drops ``fill_valid`` before ``rst_n`` rises, and never
sends the rest of the beats. A beat offered while ``fill_ready`` is low is never taken. After a core
reset the active configuration is zero, ``outside`` included, so every fragment falls in
no cascade and gets ``lit = 255`` until the master commits again. A commit cut by
either reset is either completed with the old staging values or dropped, and the active
configuration is never a mix of two. A ring node leaving reset takes no byte until it
has seen an idle cycle. The first fragment after the core reset ends can move at the first edge after
the block leaves reset.

Scan
====

In scan shift (``scan_en`` high, both clocks at 10 ns), ``scan_in[i]`` feeds chain
``i`` and ``scan_out[i]`` shows its last flop. Chains 0 to 21 hold core-domain flops on
``clk`` and chains 22 and 23 ring-domain flops on ``ring_clk``. The four reset
synchronizer flops are on no chain. With ``scan_en`` low, ``scan_in`` is ignored and
``scan_out`` carries no meaning.
