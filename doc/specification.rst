==================================
Shadow sampler specification
==================================

The shadow sampler takes fragments in light space, finds the shadow-map cascade that
covers each one, fetches a 2x2 depth footprint from that cascade and from the next
one, compares both footprints against the fragment's depth and returns an 8-bit lit
fraction. One block serves all six shader cores of the GPU. It is hardened flat in
ASAP7 at 1.0 GHz, with eight ``fakeram_256x64`` SRAMs. The level, the top module and
its sign-off configuration are all named ``shadow_sampler``.

Everything seen at the ports and registers, with the outcome wherever requests meet
on one resource, is in the interface description (*Shadow sampler interface*). This
document gives the arithmetic, the microarchitecture and the derivations behind the
sizes and margins. The Python reference model (``model/``) implements the arithmetic
below bit for bit, and the testbench compares every result against it.

Lanes
=====

The RTL takes the parameter ``LANES`` from 1 to 3. Every lane has its own front end,
compare and blend, and all lanes share the tag tables, the eight banks and the
crossbar. ``LANES`` sets the widths of the west-edge buses. The default is 2 (see
*Lane count* below).

Arithmetic
==========

Formats
-------

============================ ===== ==================================================
Quantity                     Bits  Format
============================ ===== ==================================================
fragment ``x``, ``y``        20    unsigned 0.20, in the outermost cascade's space
fragment ``depth``           16    unsigned D16
cascade bounds               20    unsigned 0.20, ``x0 <= x < x1``, ``y0 <= y < y1``
band width ``band``          20    unsigned 0.20
band reciprocal ``recip``    16    unsigned, ``255 * 2^16 / band`` rounded down
``scale_x``, ``scale_y``     12    unsigned, in steps of 8 texels per unit
``offset_x``, ``offset_y``   24    signed 16.8 texels, two's complement
``bias``                     16    signed, two's complement
texel coordinate             20    unsigned 12.8 after clamping
blend weight                 8     0 to 255
result ``lit``               8     0 (shadowed) to 255 (lit)
============================ ===== ==================================================

Cascade selection
-----------------

Cascade ``c`` (0 to 3) contains a fragment when ``x0[c] <= x < x1[c]`` and
``y0[c] <= y < y1[c]``. The selected cascade ``s`` is the lowest-numbered cascade
that contains the fragment. Cascade 0 is the innermost. A fragment that no cascade
contains reads no bank. It gets ``lit = 255``, or ``lit = 0`` when the ``outside`` bit
of release 3.1 is set.

The edge distance is ``d = min(x - x0[s], x1[s] - 1 - x, y - y0[s], y1[s] - 1 - y)``,
a 20-bit unsigned value. The blend weight is::

    weight = 255                                     if s == 3 or d >= band[s]
    weight = min(255, (d * recip[s]) >> 16)          otherwise

The next cascade is ``n = s + 1``. It is read only when ``weight < 255``. The
master writes ``recip`` as ``255 * 2^16 / band`` rounded down and held at 65,535, so
bands under 256 units saturate, and a band of 0 turns the ramp off. Because the upper
bounds are exclusive 20-bit values, the coordinate ``0xFFFFF`` lies in no cascade.

Release 3.1 adds the ``control`` register, whose bit 0, ``outside``, chooses the result
of a fragment that no cascade contains. With ``outside = 0``, the reset value, the
result is 1.1's ``lit = 255``. With ``outside = 1`` it is ``lit = 0``. A fragment that
some cascade contains gets the same result under both values, and nothing else at the
ports changes, the latency included. For example, a fragment with tag ``0x3A`` and
``x = 0xFFFFF`` returns ``0x3AFF`` with ``outside = 0`` and ``0x3A00`` with
``outside = 1``.

Coordinate transform
--------------------

For each cascade ``c`` that a fragment uses (``s``, and ``n`` when read), with
``x`` and ``y`` the 20-bit integers of the fragment::

    pu = (x * scale_x[c]) >> 9          23-bit unsigned, 15.8 texels
    u  = pu + offset_x[c]               signed
    u  = clamp(u, 0, 2^20 - 1)          12.8 texels

and the same for ``v`` with ``y``, ``scale_y`` and ``offset_y``. The shift by 9
is the product ``x * scale * 8 / 2^20`` truncated toward zero to 8 fraction bits.
A scale of 4095 maps the whole 0.20 range onto 32,760 texels, so a cascade that
covers an eighth of the outermost space can still span the 4096-texel map.

Footprint
---------

The footprint origin is ``floor(u - 0.5)``, held inside the map so that its four
texels always lie in four different banks::

    t = u - 128                         signed
    if t < 0:          ox = 0,    fu = 0
    elif t >> 8 == 4095: ox = 4094, fu = 255
    else:              ox = t >> 8, fu = t & 255

and the same for ``oy`` and ``fv``. The four texels are ``(ox + i, oy + j)`` for
``i, j`` in {0, 1}, with the bilinear weights (17 bits each, summing to 65,536)::

    w00 = (256 - fu) * (256 - fv)       w10 = fu * (256 - fv)
    w01 = (256 - fu) * fv               w11 = fu * fv

Compare and filter
------------------

The biased reference of cascade ``c`` is
``ref = clamp(depth + bias[c], 0, 65535)``. A texel is lit when
``texel >= ref``. The lit sum of a cascade is the sum of the weights of its lit
texels, ``L`` from 0 to 65,536.

Release 1.1 adds a compare direction to each cascade, for shadow maps rendered with
reversed depth, where the near plane has the largest depth code. With
``compare[c] = 1`` a texel is lit when ``texel <= ref``. With ``compare[c] = 0``, the
reset value, the compare is 1.0's. A texel equal to the reference is lit in both
directions, and the bias and its clamping do not change. Each footprint is compared
in its own cascade's direction, so the selected and the next cascade of one fragment
may compare in opposite directions inside the blend band. For example, with
``ref = 1000`` a texel of 1000 is lit in both directions, one of 1200 only with
``compare = 0``, and one of 800 only with ``compare = 1``.

Blend
-----

With ``a = 256`` when ``weight == 255`` and ``a = weight`` otherwise::

    C   = L[s] * a + L[n] * (256 - a)          25 bits, at most 2^24
    lit = (C * 255 + 2^23) >> 24               rounded to nearest, ties up

When the next cascade is not read, ``a`` is 256 and ``L[n]`` does not matter.
For example, a fragment with ``fu = fv = 128`` whose texels (0,0) and (1,1) are
lit has ``L = 32768`` and, with ``weight = 255``, gives
``lit = (32768 * 256 * 255 + 2^23) >> 24 = 128``.

Depth tile buffer
=================

Cascades 0 and 2 use layer group 0 (even), cascades 1 and 3 use group 1 (odd), so
the selected and the next cascade always lie in different groups. Each group has
four banks, one for each texel parity. Bank ``b = 2 * (ty & 1) + (tx & 1)`` holds
the texels ``(tx, ty)`` of that parity. A 2x2 footprint has exactly one texel of
each parity, so it reads one word from each bank of its group.

A tile is 16 x 16 texels. For a texel ``(tx, ty)``::

    tile_x  = tx >> 4            tile_y  = ty >> 4          8 bits each
    block_x = (tx >> 2) & 3      block_y = (ty >> 2) & 3
    word    = {slot[3:0], block_y[1:0], block_x[1:0]}      8-bit bank address
    lane16  = 2 * ((ty >> 1) & 1) + ((tx >> 1) & 1)        texel at word bits [16*lane16 +: 16]

A group holds sixteen tiles in slots 0 to 15, with one tag each.

Fill format
-----------

A tile arrives as 16 fill beats in block raster order (beat ``k`` holds block
``(k & 3, k >> 2)``). A beat is one 4 x 4 block of 16 texels in row order: the
texel at ``(bx, by)`` inside the block lies at ``fill_data[16*(4*by + bx) +: 16]``.
The beat gives one word to each bank of the group, so the four banks are written in
the same cycle.

Miss request
------------

``miss_data = {14'b0, cascade[1:0], tile_y[7:0], tile_x[7:0]}``. The L1 answers a
request with exactly 16 beats of that tile.

Pipeline
========

Every lane moves through the same stages, in lockstep up to the bank read. A stage
of a lane may hold a bubble. Cycle numbers count from the cycle in which the
fragment sits in the input register.

===== ========= ===========================================================================
Cycle Stage     Work
===== ========= ===========================================================================
1     ``IN``    two-entry skid buffer; ``frag_ready`` comes from a register, and the buffer is written by the port handshake alone
2     ``SEL1``  sixteen 20-bit bound compares
3     ``SEL2``  selected cascade, its bounds, the four edge distances
4     ``XF1``   scales and offsets of ``s`` and ``n``, partial products of the four 20x12 multiplies, minimum edge distance
5     ``XF2``   products summed and truncated, offsets added, coordinates clamped, blend weight
6     ``FP``    footprint origins and fractions, tile and word of each bank's texel, bilinear weights, biased references
7     ``TAG``   tag compare against the group's 16 entries, written into the address register
8     ``ADDR``  registered bank addresses: held words, served set, miss, result credit; SRAM address and enable
9     ``RD``    SRAM access
10    ``RDQ``   read word and held word of each bank registered at the channel mouths; texel select per lane
11    ``XBAR``  group swap and parity alignment into the two footprints of each lane, depth compares
12    ``CMP``   lit sums per cascade, blend shares ``a`` and ``256 - a``
13    ``BLEND`` blend of the two cascades and rounding
14    ``OUT``   result queue and output register
===== ========= ===========================================================================

A fragment taken in cycle 0 by the port handshake shows its result at the port in
cycle 14, when nothing conflicts or misses and ``res_ready`` is high. The bound is
18 cycles. The four spare cycles are kept for long paths that placement shows.

Stall
-----

The lockstep stall is the only hold signal ahead of the bank read. It is computed in
``ADDR`` from registers alone (the address register, the held-word registers, the
credit counters and the miss handler's state) and drives the enables of the stages
from the output of ``IN`` up to ``TAG`` through clock gates. The skid buffer is the
exception: it takes every fragment that the port hands over, and only its output
follows the stall.

A valid lane in ``ADDR`` issues when it joins the served set, no miss is pending in
``ADDR``, the miss handler is idle and its result credit allows. The stall is high
when any valid lane in ``ADDR`` does not issue. A lane that issues while another
waits leaves a bubble in its ``ADDR`` slot. Stages after the read never stall.

Held words and the served set
-----------------------------

Each bank keeps the word that it read last, with its address and a valid bit. A lane
whose word is already held needs no read. The read register of a bank takes the new
word when the bank was read, and the held register takes the old contents of the
read register in the same edge. Each lane's texel select uses the held register when
its word was the held one and another lane read a new word of that bank in the same
cycle, and the read register otherwise.

The served set is built in lane order, with a claimed word for each bank. A lane
joins when every bank that it needs holds its word, is unclaimed, or is claimed for
the same word. It then claims each unclaimed bank that it reads. A lane joins and
claims whether or not its result credit lets it issue. A lane needs the
four banks of its selected cascade's group, and the four of the next cascade's group
when its weight is below 255. A fill write to a bank, the application of a new
configuration and a reset clear the held word's valid bit.

Front end
---------

The skid buffer has two entries with write and read pointers, and ``frag_ready`` is a
registered not-full flag gated by the reset synchronizer and by a waiting
configuration. Each entry is written by the port handshake alone. The stages behind
it share clock gates enabled by the stall (SEL1 with SEL2, XF1 with XF2), while their
valid flops run on the free clock so that a reset clears them even during a stall.
XF1 splits each 20x12 multiply at bit 6 of the scale into two partial products, and
XF2 adds them with the offset and does the whole 20x16 blend multiply. A fragment in
no cascade leaves the selector as cascade 3 with ``in_cascade`` low.

Outside fragments
-----------------

``in_cascade`` travels with the fragment to the ``BLEND`` register, and the blend
gives ``lit = 255`` while it is low. Release 3.1 joins the active ``outside`` bit at
that register alone. The ``BLEND`` register loads ``in_cascade`` as the fragment's own
bit OR ``outside``, and ``lit`` keeps its one multiplexer. No second multiplexer is
needed because a fragment that no cascade contains clears both of its ``needed`` bits
in ``FP``, so the depth filter lights none of its texels and both of its lit sums are
zero. Taken as contained, it rounds to ``(0 * 255 + 2^23) >> 24 = 0``. ``outside``
changes only when a configuration is applied, with no fragment between ``IN`` and
``BLEND``, so each fragment is blended under the value of its own configuration.

Result credit
-------------

Each lane has an eight-entry result queue (seven entries and the output register). A
credit counter per lane starts at 8, falls when a valid fragment of the lane issues
from ``ADDR`` and rises when a result leaves the output register. A lane issues only
with a credit above zero, so ``res_ready`` low stalls the front through the same
decision as a conflict.

Tile lookup and misses
======================

Each group has a 16-entry tag table of ``{cascade[1:0], tile_y[7:0], tile_x[7:0]}``
with a valid bit. The compare reads the ``TAG`` register and writes the ``ADDR``
register, so a fragment held in ``TAG`` is looked up again when it moves on.

A valid lane in ``ADDR`` with a missing tile stops every issue and starts the miss
handler, which works in this order:

1. It takes the first missing tile in order of lane, then cascade (selected before
   next), then bank.
2. It picks the victim slot of that group: the lowest-numbered invalid slot that no
   ``ADDR`` entry uses, else the valid slot least recently used among those that no
   ``ADDR`` entry uses. A slot is used when a fragment that needs it issues, and when
   it is filled.
3. It clears the victim's tag and sends the miss request.
4. It writes the 16 beats of the fill into the four banks of the group, one beat a
   cycle while ``fill_valid`` is high.
5. It writes the tag and patches the slot into every ``ADDR`` entry that needs this
   tile.

Fill beats are registered and each is written one cycle after it is taken.
``fill_ready`` is high from the edge at which the request moves until 16 beats have
been taken. The tag write and the patch of ``ADDR`` happen at the edge of the
sixteenth write, and the next request can move three cycles after the last beat. The
least-recently-used order is kept as one bit for every pair of slots (120 bits a
group). Slots used in the same cycle keep their earlier order among themselves, and
after a reset the lower-numbered slot counts as the older.

The handler repeats until no valid lane in ``ADDR`` misses. The lanes move into
``ADDR`` together, so its entries use at most four slots of a group per lane. With 16
slots a group always has a victim for ``LANES`` up to 3, and any change that lets
lanes enter one at a time, or adds a fourth lane, must keep at least ``4 * LANES``
slots per group. One request is outstanding at a time. No read is issued while a fill
writes, because the whole front is held, and every read issued before the miss has
already completed.

Configuration ring
==================

The ring node runs on ``ring_clk``. It registers every byte of ``ring_in_data`` with
its valid bit and sends it on at ``ring_out_data`` one ring cycle later. It decodes
byte pairs (register address, then data) into staging registers. A cycle with
``ring_in_valid`` low returns the decoder to the address byte. The ring master
leaves at least one idle cycle after every pair. Every node of the chain decodes
every pair, so all six samplers hold the same configuration.

Register map
------------

The staging registers and the commit register are listed in the *Shadow sampler
interface*, section Configuration registers. Each cascade has 29 bytes of fields in a
32-byte window in release 1.0 and 30 in release 1.1, whose ``compare`` bit sits at
offset 29. The commit register sits at ``0x80``, and release 3.1 puts the ``control``
register at ``0x81``, of which only bit 0 is kept. A reset clears every staging register
to zero.

Commit
------

A commit is a four-phase handshake from the ring clock to the core clock. The ring
side raises the request, the core copies the staging registers into its pending copy
and raises the acknowledge, the ring side drops the request and the core drops the
acknowledge. The core copies within a bounded number of core cycles of the request,
whatever its traffic, so the ring is never held up. Once the pending copy is loaded,
``frag_ready`` falls on every lane. When the pipeline holds no fragment from ``IN``
to ``BLEND``, the core applies the pending copy to the active one, invalidates every
tag and every held word, and raises ``frag_ready`` again. Every fragment is thus
filtered under exactly one configuration.

In the ring node, the staging write and the request rise one ring edge after the data
byte is captured. A commit write while the node's request is high, or while its
synchronized acknowledge is still high, is ignored. In the core, a ``load`` register
set in the cycle after the synchronized request is seen high enables the copy, and
the acknowledge rises at the same edge as the copy. A second commit while a pending
copy waits overwrites it. ``apply`` is a registered one-cycle pulse: the active copy,
the tags and the held words change at the edge that ends it, and the input buffers
open again in the same cycle. ``frag_ready`` is high during the pulse, so a fragment
taken at the edge that ends it is filtered under the new copy. A copy loaded in the
cycle in which the apply would be decided delays the pulse by one cycle, and that newer
copy is the one applied. A copy loaded during the pulse waits for the next drain, and
``frag_ready`` is low again from the edge that ends the pulse. ``pipeline_empty`` must be a function of the current
cycle's registers, because a fragment can be taken at the same edge as the copy.

Release 3.1's ``control`` bit is staged, committed and applied like a cascade's
``compare`` bit. The node writes a pair at ``0x81`` into ``staging_control``, a register
of its own on the delayed reset. ``load`` copies it into ``pending_control``, and
``apply`` copies that into ``active_control``. All three flops run on the free clock of
their domain. A ring reset clears ``staging_control``, and a core reset clears
``pending_control`` and ``active_control``, so after a core reset a fragment in no
cascade gets 255 until the master commits again.

The staging registers must stay unchanged from the commit write until the acknowledge
has come back and dropped. The minimum gap that the master must leave after the data
byte of a commit, before it writes the next byte to the node, is derived below.

Clocks, resets and modes
========================

============ ========== ========================== =========================================
Clock        Period     Setup / hold uncertainty   Domain
============ ========== ========================== =========================================
``clk``      1.0 ns     30 / 10 ps                 everything but the ring node and staging
``ring_clk`` 5.0 ns     150 / 10 ps                ring node and staging registers
============ ========== ========================== =========================================

The clocks are asynchronous to each other. ``rst_n`` and ``ring_rst_n`` are asserted
asynchronously and released through two-flop synchronizers built from
``DFFASRHQNx1`` cells. Inside each domain the logic uses the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset.

The synchronizer output falls as soon as its reset is asserted. It gates
``frag_ready``, ``fill_ready``, ``res_valid``, ``miss_valid`` and
``ring_out_valid`` directly, so no handshake completes at the edge after an
assertion. It also blocks the capture of ring bytes.

In the ring domain, the node and staging registers are reset from a copy of the
synchronized reset delayed by two more ``ring_clk`` flops. An asynchronous assertion
then reaches every ring flop at one edge, timed like any other path, so a commit can
never be raised while the staging registers are partly cleared. The port gating keeps
using the undelayed output.

After a core reset the core ignores the request for two cycles while its
synchronizer refills, and a request seen high in the third cycle is acknowledged
without a copy.

A core reset alone clears the pipeline, the result queues, the miss handler, every
tag, every held word, and the pending and active configurations. A ring reset alone
clears the ring node and staging, and the core keeps its active configuration. A
commit cut by either reset is either completed with the old staging values or
dropped, and the active configuration is never a mix of two. After a core reset the
core acknowledges a request that is already high without copying, because the master
cannot know how much of its staging it has rewritten during a long core reset. The
master must commit again after every core reset.

A node leaving ring reset neither decodes nor forwards bytes until it has seen an
idle cycle on ``ring_in_valid``.

Crossing bounds
---------------

The request and acknowledge are single bits, each through a two-flop synchronizer.
The staging registers are qualified data: the core copies them only in the cycle
after its synchronized request rises, and they are stable from at least one ring
cycle before the request rises until the acknowledge has dropped. The copy therefore
needs only that the staging outputs settle at the pending registers within one core
period, and the constraints bound every staging-to-pending path by
``set_max_delay 1.0 ns`` (``-ignore_clock_latency``) with the hold check removed.
Release 3.1's ``staging_control`` to ``pending_control`` is one more such path and
takes the same bound.
The request and acknowledge paths into their first synchronizer stage get the same
bound, so that a synchronizer stage keeps most of a cycle to settle.

Minimum reset lengths
---------------------

``rst_n`` must stay low for at least 16 core cycles (16 ns) and ``ring_rst_n`` for at
least 4 ring cycles (20 ns). In the core, one edge with the synchronizer low resets
the pipeline, and the rest of the time covers the core's request synchronizer and
acknowledge. In the ring domain, the delayed reset takes effect at the third ring edge
after the assertion, and the fourth edge clears the ring's acknowledge synchronizer.

Minimum gap after a commit
--------------------------

In ring cycles after the commit's data byte enters the node, at the slowest:

==================================================== ======
Step                                                 Cycles
==================================================== ======
data byte decoded, request flop set                  1
request through the core's synchronizer, copy, ack   1
ack through the ring's two-flop synchronizer         3
request dropped                                      1
request low through the core, ack dropped            1
ack low through the ring's synchronizer              3
==================================================== ======

The round trip is 10 ring cycles. Every node decodes every pair, so the gap holds
for the whole ring: the master must leave at least 12 idle ring cycles between the
data byte of a commit and the next address byte. The two spare cycles cover the
synchronizers' extra cycle on each side.

Modes
-----

``func`` runs at the periods above. ``shift`` is scan shift at 100 MHz on both
clocks, with ``scan_en`` high. Every flop is on a scan chain except the four
synchronizer flops of the two reset synchronizers, which have no scan twin. The
core and ring domains have chains of their own, 22 core chains of 439 or 440 flops and
2 ring chains of 420 in *Sign-off 2*, so no chain crosses a clock and no lockup latch is
needed. Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with ``SE``
tied to ``scan_en``. SRAMs, clock gates and synchronizers are reached only through the
wrappers ``sram_bank``, ``clock_gate`` and ``reset_sync``.

Lane count
==========

``LANES`` is 2. The first synthesis at each value (*Cell counts* in ``runs/``) gave:

======= ========== ======== ================================ ============================
LANES   Std cells  Flops    Cycle model, per lane per cycle  Nearest 50,000 when placed
======= ========== ======== ================================ ============================
1       27,013     7,603    0.974                            no
2       43,138     10,515   0.922                            yes
3       59,716     13,427   0.862                            no
======= ========== ======== ================================ ============================

Placement adds taps, buffers, the clock tree and repair cells, so two lanes land
nearest the planned 50,000 placed cells, and the cycle model gives them 0.922
fragments per lane per cycle on the workload against the required 0.8. The held word
carries that margin: without it, two lanes reach only 0.798.
The three-lane build (release 5.0) sets ``LANES`` to 3 for a faster part (section
Three-lane build).

Floorplan
=========

Outline
-------

At two lanes synthesis counts 12,119 um2, of which 6,615 um2 are standard cells and
5,504 um2 the eight SRAMs at the area of their Liberty view (*Cell counts* in
``runs/``). At 46% starting utilization the core needs 26,345 um2, which is 185.5 x
141.8 um at 1.3 to 1 on the row and site grid (0.27 and 0.054 um). With a 2.16 um margin
for the pins the die is 189.864 x 146.070 um. The SRAMs' LEF outline is larger (16.72 x
42 um each, 5,618 um2 for the eight), so the floorplan starts at 46.5% (*Placement 1*).

The RTL is frozen at commit a2f9deb, the last commit that changed ``rtl/``, with this
outline: a die of 189.864 x 146.070 um and a core of 185.544 x 141.750 um, sized for
46% starting utilization. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

SRAMs and channels
------------------

The SRAMs stand in two rows around the horizontal centre line, group 0 (even cascades)
above and group 1 (odd cascades) below. Each row is two facing pairs: the left SRAM of a
pair is mirrored (``MY``) and the right one is not (``R0``), so the pin edges of a pair
face one vertical channel. A pair has 2 x 139 signal pins, and we give them half of the
M3 and M5 tracks, which sets the channel at 11.23 um. The pairs stand one channel apart
around the vertical centre line, and the centre band between the rows is two channels
(22.46 um) high. Soft blockages keep logic out of the channels, and a 1.08 um halo keeps
it off the SRAM edges.

The placer, not the floorplan, decides where the logic goes. In the routed block of
*Sign-off 2* the read and held registers sit on the centre band and at the channel
mouths, the lane fronts and the configuration registers fill the west third, and the tag
tables and bank scheduler the east. Each lane's crossbar, filter, blend and result queue
stand on the strip between its SRAM row and the die edge, lane 0 on the north and lane 1
on the south, and both crossbars reach into the east half of the centre band. The
floorplan picture in the README shows it.

Pins
----

======== ==========================================================================
Edge     Pins
======== ==========================================================================
west     lane 0's fragment and result pins, then ``clk`` and ``rst_n``, then lane 1's
north    ``miss_*`` towards the west, then ``fill_*``
south    ``ring_*`` and ``scan_en``, with the scan pin pairs on both sides
======== ==========================================================================

Reserved M7 tracks
------------------

The top level reserves every third M7 track, counted from the first M7 track of the
die. The flow blocks those tracks with M7 obstructions from the floorplan on and removes
them before the hand-off LEF is written. The project's track report reads the routed DEF
and the LEF and fails on any block shape or obstruction on a reserved track.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um at a 5.4 um pitch) that
also cross the SRAMs' horizontal M4 supply pins, M6 straps (0.288 um at 5.4 um), M8
straps (0.288 um) right over the M6 ones, and M9 straps (1.6 um at 10.8 um) that carry
the block's supply pins. M7 carries no strap, because the block has only two tracks in
three there. M6 and M8 are joined by M7 pads one wire wide on the first free track after
a reserved one, every 84 tracks (36 columns, 1,755 pads), so the other free tracks stay
open over the whole die. The cuts from M8 to M9 are at a 0.114 um pitch and those from
M6 to M7 at 0.078 um, as the ASAP7 rules need.

The drop budget is 2% per rail with each SRAM counted at 3 mW on top of its own Liberty
power, about 5.8 mW in all. The flow's estimate at placement, at 10% activity and fed at
the M9 pins, was 1.01% on VDD and 1.11% on VSS (*Placement 1* in ``runs/``). Sign-off
measures it at the typical corner with the workload's activity, and found 0.77% on VDD
and 0.81% on VSS (*Sign-off 2*).

Scan chains
-----------

Each clock domain is cut into vertical stripes of equal flop count, one per chain, in
the order of the scan pins along the south edge, and a chain runs up one half of its
stripe and down the other. At two lanes the core has 9,675 flops in 22 chains of 439 or
440, and the ring domain 840 flops in 2 chains of 420. Release 1.1 inserts its 32 core
and 4 ring flops into existing links of their own clock leaf, which gives core chains
of 439 to 446 and ring chains of 420 and 424 (*ECO 1.1* in ``runs/``). No chain ends on a flop that
captures from the other domain within two gates. Once the clock tree is built, each
chain is ordered again leaf by leaf, keeping its flops, its ports and its last flop, so
that most links join two flops under one clock buffer. A link is a bare ``QN`` to
``SI`` wire, so a link between two leaves loses the skew and the derated part of the
unshared clock path, about 15 ps, and would need a hold buffer.

Clock trees
-----------

Each clock has its own tree from its west or south pin. The SRAMs' clock pins hang on
the register tree, each behind a leaf buffer of its own, so that a bank's clock arrives
inside the range of the registers around it (153 to 159 ps against 131 to 160 ps at the
fast corner in *Clock tree 1*). The ``clk`` tree is bounded to 30 ps of skew, 3% of the
period, because the port budgets count from the mean clock arrival and a tree that
trades skew for slack moves the port registers away from it. In the routed block of
*Sign-off 2* its registers see the clock at 248 to 272 ps at the slow corner (late
arrival), and the 842 sinks of the ring tree at 174 to 179 ps. The hold margin of the
repair is 5 ps before routing and 2 ps in the timing ECO, because sign-off already times
hold with the 10 ps uncertainty of the constraints (*Clock tree 1* and *ECO 1* in
``runs/``). A functional ECO on the routed block, as in release 1.1, repairs hold with
the same 2 ps and setup with a margin of 0, because sign-off times setup with the 30 ps
uncertainty and the 5% derate already in. Both repairs act only at failing ends and on
the ECO's own cells, so that every cell of the routed block keeps its place and size.

Timing budget
=============

The SRAM has a typical view only, so its arcs carry a 10% derate and every figure that
rests on them is an estimate. Its 218 ps clock-to-output (240 ps derated) and 50 ps setup
leave about 650 ps for wire and logic on each side of a bank read, after the 30 ps
uncertainty. Every other stage has the full 1.0 ns less the uncertainty and the 5%
derate, and the RTL was written for about 750 ps of logic a stage, so that wires and
scan flops fit in the rest. The stall from ``ADDR`` to the clock gates of every front
stage in both lanes is the longest control path, with about 490 ps of logic at
synthesis, which leaves about 480 ps for its buffer tree.

1.2 GHz grade
=============

The grade is release 1.1's block at 1.2 GHz, for the same six slots of the GPU. The
top level swaps the abstract and changes nothing else, so the grade keeps 1.1's
behaviour at the ports cycle for cycle and 1.0's outline, pins and pin order. It is a
new implementation from synthesis to GDS, not an ECO, and its build folder and
configuration are its own. Releases 1.0 and 1.1 are still built from the same checkout
and their final layouts do not change.

What stays cycle for cycle
--------------------------

Every register of 1.1 keeps its name and its cycle. A fragment taken in cycle 0 shows
its result in cycle 14 when nothing conflicts or misses, each lane still takes one
fragment a cycle, and stalls, misses, the commit handshake and the resets behave as
above in cycles of their own clock. The latency goal of the grade is exactly 1.1's 14
cycles, so the four spare cycles of *Pipeline* do not exist for it.

The grade's RTL is 1.1's, file for file, because no class of paths needed an RTL change
(*Grade classes* in ``runs/``). That identity is what makes the grade cycle for cycle,
and ``make grade-same-rtl`` checks it in CI. The bench alone could not show it. It
checks the values, order and count of results and misses, but the latency only of
fragments that meet no conflict, miss or back-pressure, so a change that delayed the
tag write or a credit by one cycle would pass all its runs. A later RTL change therefore
needs an equivalence proof of the grade's RTL against 1.1's, or a lock-step run that
compares both at every output in every cycle, before it lands.

Such a change may move only logic ahead of ``TAG`` that reads the fragment and the
active configuration alone. Logic that reads the tag tables, the held words, the
credits or the miss handler changes while a fragment is held, so it stays where 1.1
reads it. A copy of the stall decision must be written by the same enables, patch and
fill terms as the original, with an assertion that both agree in every cycle, and the
tag pipeline model must be run again.

Clocking
--------

============ ======== ======================== ========================================
Clock        Period   Setup / hold uncertainty Domain
============ ======== ======================== ========================================
``clk``      0.833 ns 30 / 10 ps               everything but the ring node and staging
``ring_clk`` 5.0 ns   150 / 10 ps              ring node and staging registers
============ ======== ======================== ========================================

Shift runs both clocks at 100 MHz with 1.0's shift constraints, unchanged. Their reset
and crossing bounds stay 1.0's 1.0 ns, which in shift, at 10 ns on both clocks, bound
nothing that the functional bounds do not. The ring clock is six core periods
(5.0 / 0.833 = 6.0). The bench's clock toggles at half its period, rounded to its 1 ps
step, so its core clock runs at 0.834 ns and the ratio there is 5.995. Sign-off times
setup at SS with 5% OCV and hold at FF, as for 1.0.

Port budgets
------------

The top level keeps 1.0's shares of the core period, so each budget scales with it.
The external share is the port's delay in the constraints, and the block keeps the
rest of the period, less the 30 ps setup uncertainty.

==================================== ======== ============== ============
Ports                                Share    External delay Block's part
==================================== ======== ============== ============
``frag_*``, ``res_*``                45%      374.85 ps      458.15 ps
``fill_*``, ``miss_*``               55%      458.15 ps      374.85 ps
core ``scan_*`` in ``func``          30%      249.9 ps       583.1 ps
``ring_in_*``, ``ring_out_*``        2.0 ns   2.0 ns         3.0 ns
ring ``scan_*`` in ``func``          1.5 ns   1.5 ns         3.5 ns
==================================== ======== ============== ============

The block's part counts from the mean clock arrival at the registers, as in 1.0, and
that reference does not suit every endpoint. An input into a clock-gate enable loses the
gate's earlier clock and its enable setup. ``fill_valid`` into the miss handler's beat
gate, whose clock arrives 110 ps before the mean and whose enable needs 55 ps, keeps
about 180 ps of its 375 ps. A register whose clock comes early, such as the result
credits, loses the difference too. The port paths to follow are therefore ``res_ready``
into the credit counters (the slowest, with the counters up to 211 um from the frozen
pin in *Grade 1*), ``fill_valid`` into the beat gate, and ``miss_ready``, ``miss_valid``
and ``miss_data``, whose registers sit 180 to 228 um from the north pins. The pins stay
where 1.0 put them, so these registers must not drift further east.

Stage budget
------------

A stage has 803 ps after the setup uncertainty, and the 5% derate takes about 40 ps
of that on a full stage. The SRAM's clock-to-output (240 ps derated) falls on the read
side of a bank and its setup (55 ps derated) on the address side. Each side also carries
the clock-to-output or setup of its register, so the read side keeps about 500 ps for
wire and logic and the address side about 690 ps, less the skew between the address
registers and the SRAM, which was 35 ps in *Grade 1*. Every stage lost 167 ps against
1.0. In 1.0's routed block the classes of *Closure 1* had between 49 and 138 ps of slack,
so on 1.0's netlist each of them would miss by 30 to 120 ps. Synthesis maps for the clock
that it is given, however, and at 833 ps it uses more SLVT cells and faster adder
structures. The grade therefore starts from a synthesis of the 1.1 sources at 833 ps,
and the worst paths of each class decide whether its RTL changes (*Grade classes*).

The stall from ``ADDR`` to the clock gates of every front stage in both lanes is the
longest control path, and its budget counts at the gate's enable. In *Grade 1* the worst
gate's clock arrived 143 ps before the clock of the register that starts the decision,
and its enable needs 54 ps of setup, so the window for clock-to-output, decision and
tree is about 615 ps rather than 803. With 1.0's 490 ps of decision logic that would
leave about 125 ps for the tree. Synthesis for the clock shortened the decision to about
300 ps, and the worst enable had +78 ps after the repair at the tree stage. The class is
followed at the stage gates' enables at every stage of the layout.

Crossing bounds and handshake
-----------------------------

The staging-to-pending paths and the request and acknowledge paths into the first
synchronizer stages are bounded by one core period, now ``set_max_delay 0.833 ns``
(``-ignore_clock_latency``), with their hold checks removed as in 1.0. The argument is
the one of *Crossing bounds* above, and it does not depend on the ratio of the clocks,
because the staging registers are stable for at least one ring cycle before the request
rises, which is six core cycles.

The core's side of a handshake step takes four core edges (the two synchronizer stages,
``load`` and the copy with the acknowledge) and up to one more of phase, 4.17 ns at the
grade's clock, so it still fits in one ring cycle. The table of *Minimum gap after a
commit* holds as it stands, and the master keeps its 12 idle ring cycles after a
commit's data byte. The commit model runs at both ratios (``make model``, ``commit`` and
``commit_6to1``), and at six core cycles a ring cycle it still fails with a gap of 5
and passes with 6.

Resets
------

``rst_n`` must stay low for at least 16 core cycles, which is 13.3 ns at the grade's
clock. The top level already holds it for the 16 ns that 1.0 needs, which covers both.
``ring_rst_n`` keeps its 4 ring cycles (20 ns).

The assertion of each reset is bounded by one period of its own clock: ``rst_n`` by
833 ps and ``ring_rst_n`` by 5.0 ns. The ring outputs already give 2.0 ns of the ring
period to the outside, so a core period would leave ``ring_rst_n`` less than nothing
(833 - 2000 ps). The bound reaches the ports through the synchronizers' clear and set
arcs, which the timing tools do not follow by default, so sign-off times it only into
the synchronizers. The grade's record gives the paths to the ports, timed with those
arcs turned on.

Repair margins and checks
-------------------------

The hold margins of the repairs (5 ps before routing, 2 ps in the timing ECO) and the
setup margin of 0 in an ECO rest on the uncertainty and derate that sign-off already
applies, not on the period, so the grade keeps them. The ``clk`` tree keeps its bound of
30 ps of skew, 3.6% of the grade's period. Sign-off allows 5% of the period (41.7 ps)
between the port registers, and *Grade 1* had 9.4 ps.

The SRAM's setup and hold times take the 10% derate of its typical view in the grade's
constraints, as its delays do. 1.0 and 1.1 derate only the delays. On *Grade 1* the
derated hold time of 55 ps left the fill data into one bank at +0.6 ps, below the 2 ps
margin of the ECO, which the repair now sees.

Cells, power and drop
---------------------

The SLVT share stays at most 28% of the cells. Each SRAM counts at 3.6 mW, 1.0's 3 mW
scaled with the clock, and the drop budget stays 2% per rail. The grid is 1.0's, and the
drop grows with the power, roughly with the clock, from 0.81% in 1.1.

Compact derivative
==================

The compact derivative is release 1.1's block at 1.0 GHz for a smaller cockpit GPU, in
at most 80% of 1.0's area, with spare cells for metal-only fixes. It keeps 1.1's
behaviour at the ports cycle for cycle and 1.0's ports on the same edges in the same
order, at new positions along the shorter edges, so that the top level's bus plan
carries over. Like the grade it is a new implementation from synthesis to GDS with its
own build folder, constraints and configuration, and 1.0, 1.1 and the grade are still
built from the same checkout with their final layouts unchanged.

What stays cycle for cycle
--------------------------

The derivative's RTL is 1.1's, file for file, and ``make compact-same-rtl`` checks that
in CI as ``make grade-same-rtl`` does for the grade. It runs 1.1's bench at 1.0 ns, so
latency is exactly 14 cycles, the peak rate 1.0 and the workload rate 0.922 per lane
per cycle. A later RTL change for the derivative needs the proof or lock-step run that
*1.2 GHz grade* asks for. Area comes from the implementation alone: the outline, the
floorplan, synthesis, sizing and fewer hold buffers.

Release 3.1 is such a change (*Outside fragments*). ``make outside-lockstep`` runs 3.1's
RTL and 1.1's side by side under 1.1's bench, every module of each renamed by release,
and compares every output of the top at every edge of both clocks. All twelve of 1.1's
runs pass it at ``LANES`` 1, 2 and 3, so without a 1 written to ``outside`` the new RTL
is 1.1's at the ports, cycle for cycle. The same comparison stops at ``res_data`` under
3.1's bench, which writes the 1, and on a copy of 3.1 with the miss request delayed by a
register, which 1.1's bench alone passes.

Constraints
-----------

The functional constraints are 1.0's at 1.0 ns with the grade's two corrections: the
SRAM's setup and hold times take the 10% derate of its typical view, and each reset is
bounded by a period of its own clock (``rst_n`` 1.0 ns, ``ring_rst_n`` 5.0 ns). The
grade's and the derivative's files are written from one template, which only the core
period and the port budgets that follow from it (450, 550 and 300 ps here) tell apart,
and ``make sdc-derived`` fails when a file differs from it. The shift mode keeps 1.0's
constraints.

Outline
-------

80% of 1.0's die (27,733 um2) is 22,186 um2, which at 1.3 to 1 allows at most
169.83 x 130.64 um. The die keeps 1.0's margin of 2.16 um for the pins, so its height is
4.32 um plus whole rows of 0.27 um and its width 4.32 um plus whole sites of 0.054 um.
A die of 483 rows is 130.410 um high, and 1.3 times that, on the site grid, is
169.506 um wide. One row more (130.680 um) would need 169.884 um and 22,200 um2, over
the limit. The derivative therefore has a die of 169.506 x 130.410 um (22,105 um2, 79.7%
of 1.0's, 1.2998 to 1) and a core of 165.186 x 126.090 um (20,828 um2).

At the first synthesis the cells and the SRAMs' LEF outlines take 59.1% of this core,
against 46.5% in 1.0 (*Compact 1* in ``runs/``). We take the largest outline that the
limit and the grid allow, because the area given up beyond the limit buys the top level
nothing, while every row kept is room for the crossbar's wires and the hold buffers at
the SRAM pins. *Compact 1*, the first placement and global route at this outline, used
26.2% of the routing resource (1.0: 20.3%) with no overflow and setup met, so the outline
was kept for detailed routing. The signed-off layout (*Compact 3*) uses 26.5% at global
route and places cells and SRAMs on 67.1% of the core (1.1: 53.1%).

SRAMs, band and strips
----------------------

The SRAMs keep 1.0's arrangement (*SRAMs and channels*): two rows of facing pairs
around the centre line, channels of one channel width and a band of two, and a 1.08 um
halo. The channel follows the SRAM pins and the band carries the read data of all eight
banks to the read and held registers at the channel mouths, so neither was sized for the
outline. The macro script snaps the rows to a 2.16 um grid (the row height across the M4
pitch) and the columns to the M5 pitch, so the sizes as placed differ from the nominal
11.23 and 22.46 um by up to a snap step. On the smaller die the snap took the band to
20.64 um, and *Compact 2* left one gcell edge over capacity on its lower edge. The band
carries the hottest wiring of the block (*Compact 1*, congestion map), so for the
derivative the script moves the upper row one grid step up whenever the snap leaves the
band below its nominal height, and the north strip gives the step:

====================== ============ ===============
Space                  1.0 (um)     Derivative (um)
====================== ============ ===============
Pin channels           10.93, 11.36 10.93, 11.36
Gap between the pairs  11.36        11.36
Centre band            22.80        22.80
North and south strips 17.67, 17.28 8.49, 10.80
West and east logic    42.34, 42.68 32.40, 32.26
====================== ============ ===============

The smaller core comes out of the strips and the logic on either side. Across the band,
after the straps and the reserved M7 tracks, a 0.57 um gcell keeps about 32 free
horizontal and 32 free vertical tracks. If all 512 bits of read data crossed it, they
would take at most 59% of the band's usable tracks; *Compact 1* used 29% there.

Pins
----

The pin script of 1.0 spreads each edge's pins between gaps of twenty rows from the
corners, so the same ports land on the same edges in the same order. The west edge holds
170 pins over 119.6 um, the north edge 292 over 158.7 um and the south edge 69, on their
own M4 or M5 tracks (48 nm), which leaves 11 or more tracks a pin.

Power grid
----------

The grid is 1.0's in layers, widths and pitches. The smaller die has fewer M9 straps (15
for ``VDD`` and 16 for ``VSS``) and M7 pad columns (32 columns, 30 of them with pads,
1,392 pads in all). The SRAMs draw most
of the power (46.6 of the 67.6 mW in *Compact 1*), and the logic's density rises about
1.36 times over 1.1's. The M9 straps are the supply pins along their whole length, so the
drop is set locally, at the SRAM supply pins and the clock buffers between two straps,
and not by the die's size. *Compact 1* measured 0.66% on both rails and *Compact 3* 0.66%
on ``VDD`` and 0.63% on ``VSS`` (1.1: 0.79% and 0.81%), with each SRAM at 3 mW, against the
2% budget.

Placement and repair
--------------------

After placement the logic takes 7,711 um2 (*Compact 1*). The rows left outside the
SRAMs, their halos, the channel blockages, the taps and the spares hold about
12,070 um2, so the logic fills 64% of them on average (1.0: 43%). ``PLACE_DENSITY`` is
0.68, just above that mean, so that the placer spreads the logic evenly over all the
rows; 1.0's 0.58 lies below the mean and cannot be met. The floorplan check holds the
first synthesis to 59 +- 2% of the core, the figure of this outline.

The hold repairs after the tree and after global routing pad only the ends that miss
their margin of 5 ps, as the timing ECO does, because the stock repair also pads ends
that already meet it: in *Compact 1* it spent 972 buffers on 31 ends at global route.
*Compact 3* has 2,936 hold buffers (250 um2) against 1.1's 4,753 (389 um2), most of the
saving on short paths between register stages. The derated SRAM hold time (55 ps) costs
about 2.4 buffers at each write-data pin (901 in all, 1.1: 614).
The timing ECO keeps 5 ps at every end, not 1.0's 2 ps, because sign-off counts the port
budgets from the register nearest the mean clock arrival and put a scan input's hold
3 ps below the flow's figure.

Spare cells
-----------

Spare cells sit in clusters of a fixed mix, all LVT like the logic around them:

=========== ===== ==============================================================
Cell        Count Use in a fix
=========== ===== ==============================================================
INVx2       2     polarity, and the complement of a multiplexer select
BUFx2       2     drive and delay
NAND2x1     2     any two-input function with the inverters
NOR2x1      2     any two-input function with the inverters
AOI22x1     1     a one-level and-or term
AO22x1      1     a 2 to 1 multiplexer, with a spare inverter on the select
SDFHx1      2     a missing pipeline stage or state bit
TIELOx1     1     holds every input of the cluster low
=========== ===== ==============================================================

The library has no multiplexer cell, so the AO22 stands in for one. Each cluster has 12
spare cells and its tie cell, and 42 clusters give 504 spare cells, about 1% of the
block's logic cells. They are
placed once the taps are in, in pairs of rows on a 2 um grid of free places clear of
the macro halos, the channel blockages and the taps. The first cluster goes nearest the
core centre, and each next one to the free place nearest the point of the rows that is
farthest from those already placed, by Manhattan distance. The places to cover are all of the rows, the channels included,
while the clusters themselves stay out of the channels, which the hold buffers at the
SRAM pins need. No point of the core that a cell can occupy is then more than 26 um from
a cluster, so a fix needs at most about 26 um of new wire on M2 to M6 to reach one
(about 5 fF).

A spare's inputs, the flops' data, scan and clock pins included, are on the cluster's
own tie net and its outputs are open. The spares are fixed and marked do-not-touch, so
placement, repair, the tree and the timing ECO leave them alone. They are on no scan
chain. A metal-only fix cuts the inputs of the chosen spares off the tie net, wires
them into the logic, and hangs a spare flop's clock on the nearest leaf net of its
domain. The flop then has no scan path unless the fix also stitches it in. The project's
spare check counts the spares by master on the final DEF, compares them with the placed
DEF, and measures the largest distance from the core to the nearest cluster.

Low-power build
===============

The low-power build, release 1.2, is release 1.1's block at 1.0 GHz with clock gates in
front of the SRAMs and of the register groups that seldom load. It keeps 1.1's behaviour
at every port cycle for cycle, in operation and in reset, and 1.0's outline,
pins and pin order, so that the top level only swaps the abstract. The goal is the GPU's
power budget of 55 mW per sampler on the workload, where 1.1 drew 67.6 mW at sign-off.
Like the grade and the compact derivative it is a new implementation from synthesis to
GDS with its own build folder, constraints and configuration. Its RTL is 1.1's with one
patch in ``low_power/``, which adds 20 clock gates and changes no register's value in any cycle of operation.

Where the clock goes
--------------------

In 1.1 every SRAM and most registers outside the pipeline are clocked in every cycle of
their domain, although few of them take a new value. On the bench's workload run the
groups that the build gates load in the following share of their clock's cycles, read
from the enables of the build's gates in the gate-level workload of its sign-off run
(*Low power 2*):

================================= ============== ==========================================
Group                             Size           Cycles in which it takes a new value
================================= ============== ==========================================
SRAM, group 0 (cascades 0 and 2)  4 macros       a chip enable, 10.6 to 10.9%
SRAM, group 1 (cascades 1 and 3)  4 macros       a chip enable, 17.8%
Pending and active copies         1,640 flops    a commit or a core reset, 0.13% (24 cycles)
Staging registers (``ring_clk``)  820 flops      a register write or a ring reset, 1.7%
Held words                        64 flops       a read of the bank, 9.7 to 16.5%
Miss request                      22 flops       the start of a miss, 0.14%
================================= ============== ==========================================

1.1's sign-off power on the workload (the sign-off run of 1.1's layout as released, in
*Low power 2* in ``runs/``) splits as follows. The SRAM's Liberty charges its clock-pin energy on
every rising edge, whatever the chip enable, and 1,640 of the copies' flops and their 59
leaf buffers see every edge too.

========================================== ========= ================================================
Part                                       1.1 (mW)  Instances
========================================== ========= ================================================
SRAMs, the fixed 3 mW each of the limits   24.00     8
SRAMs, their own Liberty                   22.62     8 (internal 21.54, leakage 1.03)
Registers                                  11.25     10,555, of which the copies 2.05 and staging 0.21
Clock tree and gates                       5.54      643 buffers (0.60 in the copies' 59 leaves), 83 gates
Hold buffers                               0.65      4,753
Other logic                                3.55
Total                                      67.60
========================================== ========= ================================================

Each change saves what its group drew on the edges that it removes. The SRAM's internal
power follows its clock edges, so gating it at the chip enable keeps about 14% of it.

================================== ================== ============================================
Change                             Saving (mW)        From
================================== ================== ============================================
SRAM clock gates                   18.5               21.54 of internal power, 86% of the edges gone
Copies' gates                      2.6                2.05 in the flops, 0.60 in their leaf buffers
Staging gate                       0.3                0.21 in the flops, 0.08 in the ring's leaves
Held words and miss request        0.1                0.08 and 0.03 in the flops
SRAM leaf buffers, replaced        0.1                0.15 in 1.1's eight leaf buffers
================================== ================== ============================================

This puts the block at about 46 mW, the registers at about 8.9 mW and the clock tree
with its gates at about 4.8 mW, against goals of 55, 10 and 5 mW. The clock tree is
the narrow one, so the layout keeps the tree's settings and length as in 1.0 and adds
no clock buffers of its own.

SRAM clocks
-----------

Each ``sram_bank`` wrapper holds a clock gate, ``u_macro_gate``, and its gated clock is
the macro's only clock. The enable is the chip enable that 1.1 already gives the macro:
a read issued by the bank scheduler (``read_enable`` of the bank) or a fill write to the
bank's group (``fill_write``). The macro thus sees a rising edge in exactly the cycles in
which 1.1's macro was enabled, and none in the others, in which 1.1's macro was clocked
to no effect. The gate should be placed beside the macro's clock pin, so that the gated
net is short and the bank's clock still arrives inside the range of the registers around
it, as *Clock trees* asks of 1.0's leaf buffers.

The ICG latches its enable while the clock is low. The chip enable must therefore meet
the gate's setup at the gate's clock pin instead of the macro's ``ce`` setup at the
macro's clock pin, and the gate's clock pin sees the clock earlier than the macro by the
gate's own delay. The read term comes from the scheduler's issue logic (the served set,
the miss and the credit terms), so it is as late as the stall, and the gate enables are
followed with the stall at every stage of the layout. The fill term comes from the miss
handler's beat register and is early. Address, write enable and write data keep their
setup and hold at the macro's own clock pin.

Reads and fills never share a cycle (*Tile lookup and misses*), but they can follow
each other. The scheduler can issue a read in the cycle after the last fill write of a
miss, to the bank that was just written. Each cycle's enable is latched in that cycle's
low phase and gates only the rising edge that ends it, so two adjacent accesses give
two edges, each with its own chip enable, write enable and address, as in 1.1.

In shift, ``scan_en`` opens the gate through its test enable, so the macro is clocked in
every shift cycle as in 1.1. The macro has no reset. The scheduler's valid bits and the
miss handler's beat register clear at the first edge of a core reset, and from then on
the chip enable stays low and the macro sees no edge until the reset ends. 1.1's macro
saw edges with the chip enable low, which leave the array as it was.

With the chip enable low, the macro's simulation model makes its read data unknown at
the edge, while a macro behind a shut gate holds its last read data. The read register
takes the macro's output only at the edge after a read (``was_read``), when both hold
the word that was read, so neither the registers nor the ports see the difference.

Configuration copies and staging
--------------------------------

The pending copy (``pending`` and ``pending_compare``) loads only at the edge that ends
a cycle with ``load`` high, and the active copy (``active_config`` and
``active_compare``) only with the ``apply`` pulse. Each copy has its own gate in
``config_commit``, enabled by its load term or by the core reset. The resets of both
copies are synchronous, so the reset term must open the gate, or a core reset would
leave the copies as they were. The core reset is the synchronizer's output, which rises
as soon as ``rst_n`` is asserted, so it reaches the gate unsynchronized, as it reaches
every register with a synchronous reset. The first edge of a reset may therefore miss
the gate, and the later edges of the 16-cycle minimum (*Minimum reset lengths*) open it
and clear both copies.

The staging registers (``staging`` and ``staging_compare``) take a byte only on a
register write, which is a data byte at an address below ``0x80``. Their gate in the
ring node is enabled by ``register_write`` or by the node's delayed reset
(``logic_reset``). That reset is a register of the ring domain, so the gate opens at
the ring edge at which 1.1's registers cleared. A write to a reserved offset (30 or 31)
opens the gate and changes nothing, as it did in 1.1.

The crossing is unchanged. The staging-to-pending paths still end at the data pins of
the pending registers, keep the bound of *Crossing bounds* and are sampled only at the
edge that ends a cycle with ``load`` high.

In shift every gate is open through ``scan_en``, as the free clock was. Like the
registers behind 1.0's gates, the pending, active and held registers have no load term of
their own: the gate is their enable, which saves the hold multiplexer in front of each of
them. The staging registers keep a multiplexer per field, because a write loads one field
of the 820 flops, and the miss request registers keep their load term (below). In shift a scan flop takes its scan input whatever its data input, so the
missing term shows nowhere in the netlist.

Held words and miss request
---------------------------

The held word of a bank takes the bank's read address only when the bank is read. Each
bank's word stands in a generate block of the scheduler, ``g_held_group[g].g_held_bank[b]``,
as the register ``stored`` behind the gate ``u_held_gate``, which is enabled by the bank's
``read_enable``. The valid bits (``held_valid``) stay on the free clock, because a fill
write, an apply and a reset clear them without a read. The words have no reset, as in
1.1. The enable is the issue decision itself, so these eight gates are ends of the
scheduler's issue path as the SRAM gates are.

The miss handler's request registers (``group``, ``key`` and ``slot``) load only when
the handler starts a miss (``start``: the handler is idle and a miss is pending in
``ADDR``). Their gate ``u_request_gate`` is enabled by ``start``. They have no reset and drive
``miss_data`` directly, so they keep their load term as well: until the first miss they
then hold the same unknown value as 1.1's in simulation, also while the gate's enable is
still unknown before the reset. Without the term, the lock-step run against 1.1 stopped
at ``miss_data`` in core cycle 2 (0 against unknown).

New gates
---------

Every gate is an instance of ``clock_gate`` and also opens with ``scan_en``. Paths are
under ``shadow_sampler``, with ``g`` from 0 to 1 and ``b`` from 0 to 3.

================================================================= ============ ====================================== =========================================== ===============
Instance                                                          Clock        Enable                                 Registers it clocks                         Reset term
================================================================= ============ ====================================== =========================================== ===============
``u_back.u_buffer.g_group[g].g_bank[b].u_sram.u_macro_gate``      ``clk``      ``read_enable[g][b] || fill_write[g]`` the macro ``u_macro``, one per gate         none
``u_commit.u_pending_gate``                                       ``clk``      ``load``                               ``pending``, ``pending_compare`` (820)      ``rst``
``u_commit.u_active_gate``                                        ``clk``      ``apply``                              ``active_config``, ``active_compare`` (820) ``rst``
``u_ring_node.u_staging_gate``                                    ``ring_clk`` ``register_write``                     ``staging``, ``staging_compare`` (820)      ``logic_reset``
``u_back.u_scheduler.g_held_group[g].g_held_bank[b].u_held_gate`` ``clk``      ``read_enable[g][b]``                  ``stored``, 8 flops each (64)               none
``u_back.u_miss.u_request_gate``                                  ``clk``      ``start``                              ``group``, ``key``, ``slot`` (22)           none
================================================================= ============ ====================================== =========================================== ===============

The 20 new gates clock 2,546 flops and the eight SRAMs. With 1.1's 83 the block has 103
clock gates, and synthesis keeps 1.1's 10,555 registers.

What stays cycle for cycle
--------------------------

A register behind one of the new gates sees an edge only in a cycle in which its gate
is open. Each enable is the condition under which 1.1's register takes a new value,
joined with the register's synchronous reset where it has one. In every other cycle
1.1's register keeps its value, so the edge that the gate removes changed nothing. The SRAM array is written only with the chip enable,
as before, and the macro's read data is taken only at the edge after a read, when both
builds hold the same word. Every register therefore holds 1.1's value in every cycle,
and so does every port, in operation and in reset. In shift the chains are those of
the build's own layout, as for every release.

The bench alone does not show this, for the reasons given in *1.2 GHz grade*, so the
RTL change needs a lock-step run against 1.1's RTL at every output in every cycle, as
release 3.1's has. 1.1's twelve bench runs pass on the build's sources, and their logs
match 1.1's line for line apart from the run times.

Constraints
-----------

The functional constraints come from the template of the grade and the compact
derivative at 1.0 ns (``constraints/shadow_sampler_low_power_func.sdc``), so the build
carries both corrections that 1.0 and 1.1 lack: the SRAM's setup and hold times take
the 10% derate of its typical view, and each asynchronous reset is bounded by a period
of its own clock. The shift constraints are 1.0's. The new gates need no line of their
own. Each ICG has setup and hold arcs from its enable to its clock pin, so every enable
above is timed against the gate's own clock arrival in both modes, and in ``shift`` the
case analysis on ``scan_en`` opens every gate.

Layout
------

The outline, pins, pin order, SRAM rows and power grid are 1.0's, and the layout runs
from synthesis to GDS in ``build/low_power/`` with its own settings
(``flow/low_power.mk``). Against 1.0's flow it changes four steps.

Each SRAM gate is placed beside its macro's clock pin, in the pin channel of its pair,
one halo (1.08 um) from the macro's edge, before the clock tree is built. The tree then
reaches the gate as one of its sinks, and the gated net to the macro is about 2 um long.
The gate takes the place of the leaf buffer that 1.0 gave each macro (*Clock trees*), and
it takes that buffer's drive as well: the wrapper's ICGx2 would drive the macro's 25 fF
clock pin in 88 ps at the slow corner and 40 ps at the fast one, against 34 and 20 ps for
1.0's leaf buffer, and bring seven of the eight banks' clocks outside the range of their
registers, so the layout swaps the eight SRAM gates to ICGx5.

The hold repairs after the tree and after global routing pad only the ends that miss
their margin, as in the compact derivative, where that took 2,936 hold buffers against
1.1's 4,753. Hold buffers switch with their data, so every one of them costs power.

Once setup and hold are repaired at global route, a power recovery step moves every
logic cell whose output keeps 60 ps of setup slack from SLVT to LVT and then one size
down in its family. Registers and the clock network stay. The hold repair then pads the
ends that the faster drivers of the smaller cells now miss, the changes are taken back,
the latest first, wherever a path then ends below 10 ps, and an end that still misses
through cells the step left alone goes to the setup repair. The step from global routes
to extracted wires gained 11 to 15 ps on earlier layouts of this block, so about 20 ps
are left at sign-off. The flow's own recovery step reports power with both corners
loaded and stops, and the repair's own recovery gives slack away only where the worst
slack at global route is well above 2% of the period (*Low power 1*), so the build
recovers in a step of its own.

The repairs after the tree and at global route time the assertion of ``rst_n`` through
the synchronizers' clear and set arcs to the handshake outputs, which the timer skips
by default. Without them no repair saw those paths, and on *Low power 1* the recovery
slowed the reset tree until four of them missed the bound of one core period by up to
68.7 ps (*Low power 2*).

The timing ECO on the routed database is 1.0's with a hold margin of 5 ps, as in the
compact derivative, and a setup margin of 0. With the repairs before routing padding only
the ends that miss, the ECO's 2 ps left a scan input 0.5 ps short of hold at sign-off on
*Compact 2*.

Power budget
------------

The goals are checked on the routed block by sign-off's power check, on the workload
at the typical corner with extracted wires. After the clock tree, the tree's own power
is estimated from the placement, and detailed routing starts only once that estimate
and timing are near their goals.

Split-SRAM build
================

The split-SRAM build, release 4.0, is release 1.2's block for chips whose SRAM library
offers 256-word macros no wider than 32 bits. Each of the eight depth banks (256 words of
64 bits) is held in two ``fakeram7_256x32`` macros, one for the low and one for the high
half of every word, so the block has sixteen macros where 1.0 has eight. The function,
the clock gating, the 1.0 GHz clock, the power budget and 1.0's outline, ports, pins and
pin order are 1.2's, so a top level only swaps the views. The RTL changes in the SRAM
wrapper alone.

The macro
---------

=============================== ======================== ========================
Figure                          ``fakeram_256x64`` (1.0)  ``fakeram7_256x32``
=============================== ======================== ========================
Words x bits                    256 x 64                 256 x 32
LEF size                        16.72 x 42.0 um          8.36 x 42.0 um
Liberty area                    687.97 um2               343.99 um2
Signal pins, all on one edge    139 (M4)                 75 (M4)
Clock pin                       25 fF                    25 fF
Clock to read data              218 ps                   218 ps
Setup and hold of the inputs    50 and 50 ps             50 and 50 ps
Clock energy per edge           1.345 (Liberty units)    1.345 (Liberty units)
=============================== ======================== ========================

Both views are typical only, so every arc takes the 10% derate of *Timing budget*, as in
1.2. Along the pin edge, counted from the macro's own origin, the read data pins lie
from 0.05 to 16.4 um, the write data from 17.7 to 34.1 um, the address from 35.4 to
39.1 um and the write enable, chip enable and clock at 40.4, 40.9 and 41.4 um. Since
each macro charges its clock energy at every edge it sees, two halves clocked together
cost twice what 1.2's one macro did.

The bank as two macros
----------------------

``sram_bank`` keeps its ports and its clock gate and instantiates ``u_macro_low``, which
holds bits 31 to 0 of every word, and ``u_macro_high``, which holds bits 63 to 32. Both
take every access: they share the gated clock, the address, the chip enable and the
write enable, and each takes its half of the write data. The read word is the two
halves side by side, ``{high, low}``, and goes to the bank's read register in the
tile buffer as before. A fill write writes both halves of the addressed word at the
same edge, and a read returns both halves 218 ps after the same edge, so the read
register takes the same 64 bits that 1.2's macro gave.

One clock gate serves both halves. They always share the chip enable, so a gate for
each half would latch the same enable twice and add eight gates, their clock pins and
their enable wires to the scheduler's latest path for no saving. The two clock pins
stand at the same height across one channel, 6 um apart, so one gate in the channel
reaches both. The gate keeps 1.2's instance name, so 1.2's gate checks and fault patches
apply unchanged, apart from the fault that frees the macro's clock, which the build
replaces with one for each half (*Split-SRAM build* in the verification plan).

In shift, ``scan_en`` opens the gate and both halves are clocked in every shift cycle,
as 1.2's macro was. The macros have no reset and no scan. After a core reset the chip
enable stays low until the reset ends, as in 1.2, and the tag tables start empty, so no
half is read before it is written.

Floorplan
---------

The bank pairs stand in 1.0's two rows around the horizontal centre line, group 0 above
and group 1 below, four pairs a row. The low half stands west of its pair's channel and
the high half east of it, both with their pin edges facing the channel. The upper row is
placed ``MY`` (low) and ``R0`` (high) and the lower row ``R180`` (low) and ``MX`` (high).
The lower row is flipped about the x axis, so that the read data pins of both rows lie
at the centre band, where the read and held registers sit, and the address, enables and
clock at the far end of each channel. 1.0's lower row had its read pins 42 um from the
band.

A flipped macro has its pins half an M4 pitch off the tracks, because the first pin lies
0.06 um above the macro's origin and the height is not a whole number of pitches on the
other side. The lower row therefore moves 0.024 um down from the placement grid.

A pair has 2 x 74 data, address and enable pins besides the clocks. As in 1.0 we give
them half of the M3 and M5 tracks (27.8 and 20.8 a micron), which needs 148 / 24.3 =
6.09 um. Each macro then goes to the next step of the placement grid (0.432 um, the site
width across M5 tracks) at or beyond that distance from its neighbour, and because the
macro is 19.35 steps wide every channel and every gap between pairs comes out at
6.328 um. The pairs stand one channel apart, so a row is 8 x 8.36 + 7 x 6.328 =
111.2 um wide, from 39.3 to 150.5 um, centred on the die as 1.0's row of 101 um was. The band keeps 1.0's
nominal 22.46 um, because it carries the same 512 read bits and holds the same 512 read
and 512 held registers, and comes out at 22.82 um as placed. The strips west and east of
the rows are 37.2 um wide, against 42 um in 1.0, for the lane fronts and the configuration
registers on the west and the tag tables and scheduler on the east. Soft blockages keep
logic out of the channels, and the 1.08 um halo of 1.0 stays.

========================================= ============ ============
Area (um2)                                1.0          4.0
========================================= ============ ============
Core                                      26,300.9     26,300.9
SRAMs at their Liberty area               5,503.8      5,503.8
SRAMs at their LEF size                   5,617.9      5,617.9
SRAMs with their halos                    6,669.9      7,433.0
Channels between the halos                1,524.1      1,400.4
Standard cells after synthesis            6,615        6,598
Utilization after synthesis (Liberty)     46.0%        46.0%
========================================= ============ ============

Each channel between two halos is 4.17 um wide and 42 um long in 4.0 (eight of them) and
9.07 um in 1.0 (four). The halos cost 763 um2 more than in 1.0, because sixteen narrow
macros have twice the edge of eight wide ones, and that area comes out of the strips.

Read data
---------

Each bank's 64 read bits leave its channel at the band within 16.4 um of the mouth and
end at the bank's read register, which the placer puts at the mouth. From there the
read and held words of every bank go to both lanes' crossbars, which stand on the north
and south strips and reach into the band near the vertical centre line (x = 95 um).
The nearest pairs' mouths are 15 um from that line and the farthest 44 um, so the
longest route from a read register to a crossbar is about 44 um along the band plus up
to 30 um to the strip, against 28 um plus 30 in 1.0, whose two channels stood nearer the
centre. At the slow corner the 16 um more add a few picoseconds to paths that start at a
read register, and the macro's own path (218 ps, 240 derated) ends at the read register
as before.

Power grid and drop
-------------------

The grid is 1.0's. Its M5 straps are 0.12 um wide at a 5.4 um pitch with VDD and VSS
0.192 um apart, so every 8.36 um macro is crossed by one or two straps of each net, and
each strap lands on every one of the macro's horizontal M4 supply pins (55 for each net,
0.768 um apart) through the macro grid. Sign-off counts each half at 1.5 mW on top of
its Liberty power, so the sixteen count 24 mW as 1.0's eight did. A 16.72 um macro of
1.0 had three or four straps of each net, so where a half has one strap, that strap
carries about 2.0 mW of macro power against 1.2 mW in 1.2, 1.7 times as much. The
grid above M5 is unchanged and the drop is set mostly there: the flow's grid analysis of
the first routed trial read 0.78% on VDD and 0.62% on VSS, against 0.81% and 0.95% for
1.2's final layout in the same analysis, and sign-off measures it on the routed block
(*Split SRAM 2*).

SRAM clocks and hold
--------------------

The tree builder puts each gate on the register tree as a sink and a buffer between the
gate and each half, so the macro clock comes a gate and a buffer after the tree's
leaves, at about the arrival of the registers that drive the macro inputs. The macro
asks 50 ps of hold (55 with its derate) and the constraints 10 ps of uncertainty, so every
write data and address pin then takes a chain of hold buffers: 1.2 took 1,040 for
eight macros, and this build has twice the address and enable pins. Once the tree is
built, each SRAM gate's clock pin moves one buffer up the tree, onto the net that drives
its leaf buffer, which brings both halves' clock 8 to 25 ps earlier at the fast corner
and takes as much setup time from the gate's enable. The net one level up is a trunk of
the tree, and its driver stands 22 to 87 um from the gate, so the gate's clock pin sees
a slew of 37 to 56 ps at the slow corner, within the 60 ps that sign-off allows at the
typical corner. Two buffers up would meet every SRAM input's hold without a buffer, but
the wires to the channels then load upper nets of the tree and slow the registers below
them (*Split SRAM 1*).

Power budget
------------

Against 1.2's 45.0 mW, the second half of every access adds the SRAMs' own Liberty power
once more (4.15 mW in 1.2) and the eight extra clock pins and gate buffers a little
clock power, which gives about 49.5 mW against the goal of 55 mW. The registers
(8.77 mW in 1.2, goal 10) and the clock tree with its gates (4.49 mW, goal 5) change
little, because the halves share their gates.

Constraints and layout
----------------------

The functional constraints come from the derived template with the new macro in the
derates (``constraints/shadow_sampler_split_sram_func.sdc``), and the shift constraints
are 1.0's with the same change (``constraints/shadow_sampler_split_sram_shift.sdc``),
both written by ``scripts/derive_sdc.py``. The layout runs in ``build/split_sram/`` with
1.2's settings and its own floorplan and clock steps (``flow/split_sram.mk``):
``flow/split_macros.tcl`` places the sixteen macros by query, the SRAM gates go into
their channels at the clock pins before the tree (``flow/macro_gates.tcl``), and
``flow/sram_gate_taps.tcl`` moves their clock pins up the tree after it. The power
recovery at global route leaves alone every cell that no timed path passes, such as the
buffers of ``scan_en``, which the constraints hold constant, because nothing would bound
their slew once taken down a size (*Split SRAM 2*).

Three-lane build
================

The three-lane build, release 5.0, is release 1.2's block at ``LANES`` = 3 for a premium
cockpit GPU whose shader cores need one and a half times the sampler throughput of the
standard part. It keeps 1.2's function, clock gates, eight ``fakeram_256x64`` SRAMs and
1.0 GHz clock, and gets an outline, pins, floorplan, grid, tree and scan chains of its
own, so it is a new implementation from synthesis to GDS. The RTL is 1.2's with one patch
that sets the top's ``LANES`` to 3 (``three_lane/rtl.patch``), and the latency stays at
14 cycles.

What scales with the lanes
--------------------------

Each lane has its own front (skid buffer, cascade select, transform, footprint setup),
its own entries in the tag lookup and the address register, and its own back end
(texel select, crossbar, depth filter, blend and result queue with its credit). The rest
is shared and does not grow in area: the two tag tables, the eight banks with their read and held
registers, the miss handler and the configuration ring, commit and copies. The first
synthesis at each lane count, with 1.2's patches, gives the split:

================================== ============ ============ ==========
Standard cells after synthesis     1.2 (2)      5.0 (3)      Per lane
================================== ============ ============ ==========
Cells                              43,987       59,116       15,129
Area at Liberty size (um2)         6,599.6      8,842.3      2,242.7
Registers                          10,555       13,479       2,924
================================== ============ ============ ==========

So the shared part is about 2,114 um2 of the 8,842 um2, and each lane about 2,243 um2.
Placement added 17% to 1.2's cell count, which puts this build at about 69,000 placed
cells, near the planned 70,000.

Bank conflicts and throughput
-----------------------------

The served set is built in lane order, as in 1.0, so at three lanes a lane joins when
its banks agree with the claims of both lower lanes. A lane that does not join leaves
every front held for a cycle, and a higher lane may issue before a lower one that waits.
Three lanes that need three different words of one bank take three cycles. The cycle
model (*Reference and throughput models*, Throughput study) gives on the workload:

===== ======================= =============== ===============================
LANES Groups with a conflict  Held-word hits  Fragments per lane per cycle
===== ======================= =============== ===============================
2     3.09%                   84.6%           0.922
3     7.53%                   81.7%           0.862
===== ======================= =============== ===============================

Three lanes deliver 2.59 fragments a cycle against 1.84, 1.40 times two lanes' rate,
with 0.862 per lane against the required 0.8. The bench measures the rate at three
lanes on the workload dealt over three lanes, and peak and latency as for 1.2.

The stall
---------

The stall must reach the clock gates of every stage from ``IN`` to ``TAG`` in all
three lanes within the cycle in which ``ADDR`` decides it. At three lanes the served
set is one lane deeper, so the join of lane 2 waits on the claims of lanes 0 and 1, and
the stall fans out to three fronts instead of two. In 1.2's routed block the stall met
with 105.3 ps to spare at the front stage gates, through 114 loads behind 16 buffers and
inverters, and with 85.6 ps at its worst end, a scheduler entry register (the closure
tables of *Low power 2*). The stall starts at the scheduler, east of the rows, and ends
at the skid buffers by the west pins as well as at the tag and scheduler gates, so it is
an east-west net of at least 156 um here against about 146 um in 1.2, with some 165 to 170
loads. Synthesis at three lanes takes 1.2 ps from the stage gates' slack and 30 to 49 ps
from the stall's other ends, which leaves about 55 ps (*Design review*, T2).

The third lane's join deepens other decisions in ``ADDR`` more than the stall: the SRAM
address waits on the join of lane 2, and the victim clear of the tag tables and the miss
key on the first-miss choice among three lanes. At synthesis they lose 76, 102 and 86 ps
against two lanes, which would put the SRAM address and the tag tables' valid bits near
or below zero on 1.2's routed slacks (*Design review*, T1). The stage reports give each of
them a class of its own beside the stall, from the first placement on. The stall must
act in the cycle in which ``ADDR`` decides it, so a register on it is no remedy, and
neither are the spare cycles of the latency bound. If the layout cannot close these
paths, the remedies are, in order: a copy of the stall logic by each front, since all its
inputs are registers; an SRAM address that takes the highest lane's word without its
join, which is exact because the address matters only with a chip enable; and as the
last step a miss capture one cycle later, which costs a cycle per miss (0.8607 fragments
per lane per cycle in the cycle model) and changes the miss request's timing at the
port.

Outline
-------

The first synthesis at three lanes counts 14,346.1 um2: 8,842.3 um2 of standard cells and
5,503.8 um2 of SRAMs at their Liberty area. At 46% the core needs 31,187 um2, which at a
die of 1.3 to 1 with 1.0's 2.16 um pin margin gives a core of 202.0 x 154.4 um. On the row
and site grid (0.27 and 0.054 um) that is 572 rows of 3,741 sites, a core of
202.014 x 154.440 um at 45.98%, and a die of 206.334 x 158.760 um (32,758 um2, 1.2997 to 1),
against 33,100 um2 for the outline that the three-lane count of *Cell counts* gives.
With the SRAMs at their LEF size the floorplan starts at 46.4%.

Pins
----

The west edge carries the three lanes' fragment and result ports, ``clk`` and
``rst_n``; the north and south edges are 1.0's. Each lane has 84 pins (64 fragment data,
valid and ready, 16 result data, valid and ready), 252 in all. As in 1.0 the pins keep
20 rows (5.4 um) from each corner and ``clk`` and ``rst_n`` stand in a gap of 10.8 um
after the upper half of the lanes, so each lane gets (158.76 - 2 x 5.4 - 10.8) / 3 =
45.72 um and its pins stand 0.544 um apart (11 M4 tracks), against 0.74 um in 1.0.

======== =========================================================== ===============
Edge     Pins, from the top or the west                              Span (um)
======== =========================================================== ===============
west     lane 0, lane 1, ``rst_n`` and ``clk``, lane 2               153.4 to 5.4
north    ``miss_*``, then ``fill_*``                                 5.4 to 200.9
south    core scan pairs, ``ring_*`` and ``scan_en``, ring scan      5.4 to 200.9
         pairs, core scan pairs
======== =========================================================== ===============

West pins are on M4 and north and south pins on M5. M7 runs north to south in ASAP7, and
the reserved tracks, every third of 3,224 (1,075), cover the whole die height, so they
cross no pin and take nothing from the west edge. They thin the north-south routes,
above all over the SRAM rows, where the macros take M1 to M4 (*Read data*).

Floorplan
---------

The data flow runs from the west pins through the fronts to the tag lookup and the
address registers, down both SRAM rows and out of the channels into the band, and from
the band's read and held registers to the three lanes' back ends and back to the west
pins. The floorplan keeps 1.0's form for it: two rows of four SRAMs around the horizontal
centre line with 11.23 um channels, group 0 above and group 1 below, and the centre band
of two channels (22.46 um nominal, 22.80 um as placed) between them. The band keeps 1.0's
height because it holds the same 512 read and 512 held registers; only their fan-out
grows, from two crossbars to three.

The rows do not stand in the middle of the core. The east strip keeps 1.0's 42.7 um for
the shared back end (tag tables, miss handler, scheduler), whose area does not grow, and the
west strip takes the rest, 58.8 um against 42.3 um in 1.0, for three fronts and the
configuration registers. The placer decides where the logic goes, as in 1.0, and we expect
lane 0's back end on the north strip, lane 2's on the south strip and lane 1's at the west
mouth of the band, next to its own pins, which straddle the band's height. The first
placement put lanes 0 and 2 where we expected, but lane 1's filter, blend and result
queue on the east half of the south strip, beside lane 2's, and all three crossbars'
texel registers in the band east of the centre, as 1.2's two were (*Three lane 1*).
Lane 1's result paths to its pins then run 45 to 90 um, within the port budget.

=============================== ===================== ========================
Space (um)                      1.0                   5.0
=============================== ===================== ========================
Core                            185.544 x 141.750     202.014 x 154.440
SRAM rows (x)                   44.5 to 145.0         60.9 to 161.4
West strip, east strip          42.3, 42.7            58.8, 42.7
Lower row, band, upper row (y)  19.4-61.4, 61.4-84.2, 25.9-67.9, 67.9-90.7,
                                84.2-126.2            90.7-132.7
North strip, south strip        17.7, 17.3            23.9, 23.8
=============================== ===================== ========================

Both strips are 6 um higher than in 1.0, which gives lanes 0 and 2 a third more room
than 1.0's two lanes had, and lane 1 has the west strip at the band's height (58.8 x
about 45 um) to share with the fronts.

Read data
---------

The channel mouths stand at x = 83.3 and 139.0 um. From the farther mouth a read word
travels about 84 um along the band to lane 1's crossbar at its west end, and about 55 um
along and 60 um across to the middle of lane 0's or lane 2's strip, so the longest route
from a read register to a crossbar is about 115 um, against 69 um for the longest read
and held register net in 1.2's routed block. We expect the longer wire to cost a few tens
of picoseconds of the 74.0 ps by which 1.2's paths from the mouth registers to the
crossbars and compares met (*Split SRAM 2*), and the first placement reports the class.
The crossings of the rows to lanes 0 and 2 run north to south over the macros, where M1
to M4 are taken by the macros and only M5 and the two free M7 tracks in three are open. The macro's own path (240 ps derated) ends at the read
register, at the mouth, as before.

Power grid and drop
-------------------

The grid is 1.0's, repeated over the larger core: M5 straps at 5.4 um, M6 and M8 straps
at 5.4 um, M7 pads on the first free track after a reserved one every 84 tracks, and M9
straps at 10.8 um that carry the supply pins. The power density is nearly 1.2's (about 52
mW over 32,758 um2 against 45 mW over 27,734 um2), and the straps are as wide and as far
apart, so we expect the drop to stay near 1.2's 0.82%, against the 2% limit, with each
SRAM counted at 3 mW as before.

SRAM clocks and hold
--------------------

The SRAM gates are 1.2's, one a bank, beside the macro's clock pin. As in 4.0, each gate's
clock pin moves one buffer up the tree once the tree is built, so that the macro clock
comes near the arrival of the registers that drive its inputs and the inputs need fewer
hold buffers (230 in 4.0 against 1,040 in 1.2). The cost is clock power: the gate's
clock pin then hangs on an upper net of the tree, 22 to 87 um from its driver in 4.0, and
that wire switches on every edge. In 4.0, which also has eight gates, this was most of the
0.35 mW by which the clock tree rose over 1.2, and we budget the same here. The tree has
little room for it (Power budget), so the first attempt builds the tree both ways and
keeps the tap only if the tree's power stays at or below about 6.2 mW at the tree stage,
leaving room for routing, and the gate enables' and SRAM address's setup do not fall
below the other classes (*Design review*, T4). The build keeps the tap. On the first placement it took
the SRAM inputs' hold buffers from 930 to 508 at the tree stage, and at sign-off the
tapped tree drew 6.258 mW against 6.256 mW without the tap, with 351 fewer hold buffers
(*Three lane 2*).

Scan chains
-----------

The chains keep their count (22 in the core, 2 in the ring domain) because the scan ports
are fixed by the package. The core's 12,635 or so scan flops give chains of about 575,
against 440 in 1.0, and the ring's 840 stay in two chains of 420. At the 10 ns shift clock a
chain takes about 5.8 us to load.

Power budget
------------

We scale 1.2's sign-off figures by the part of each that follows the lanes. In 1.2,
8.00 of the registers' 8.77 mW and 3.40 of the clock tree's 4.49 mW sit in the lanes, below
their clock gates, and those switch once a fragment. On the workload at three lanes each
lane takes 0.916 times the fragments a cycle that a lane of 1.2 takes, so the three lanes
together switch 1.375 times as often as 1.2's two. The SRAMs' dynamic power (3.12 of their
4.15 mW) follows the reads, 1.40 times as many a cycle in the cycle model
(*Design review*, T4 and T5):

=============================== ============= ============== =========
Power (mW)                      1.2           5.0, planned   Goal
=============================== ============= ============== =========
Registers                       8.77          11.9           13.0
Clock tree and gates            4.49          6.0 to 6.4     6.5
SRAMs, own Liberty              4.15          5.3
SRAMs, 3 mW each                24.00         24.00
Hold buffers and other logic    3.59          4.9
Total                           45.00         52.1 to 52.5   65.0
=============================== ============= ============== =========

The clock tree is again the narrowest goal, by 1 to 8% with the tap's cost at 4.0's
0.35 mW, and the registers come second, by about 8%.

Constraints and layout
----------------------

The functional constraints come from the derived template (``constraints/
shadow_sampler_three_lane_func.sdc``) and the shift constraints are 1.0's
(``constraints/shadow_sampler_three_lane_shift.sdc``), both written by
``scripts/derive_sdc.py``, so the SRAM's setup and hold derates and the bound on
``ring_rst_n`` of the design review's G4 and G6 are in both. The layout runs in
``build/three_lane/`` with 1.2's settings and the outline, SRAM placement and tap of
``flow/three_lane.mk``.
