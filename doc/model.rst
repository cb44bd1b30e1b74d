=================================
Reference and throughput models
=================================

The Python package ``model`` holds three things: a bit-exact model of the shadow
sampler's arithmetic and port words, the sustained workload of the verification plan,
and a cycle model of the ``ADDR`` stage that we use to compare lane counts before the
RTL exists. The testbench generates its expected results with the reference model, so
any difference between the two is a bug in one of them. The arithmetic itself is
defined in the *Shadow sampler specification*, section Arithmetic, and the words at
the ports in the *Shadow sampler interface*, section Words.

The package needs Python 3.11 with NumPy, and the tests need pytest. Every command
below runs from the repository root.

============================= =============================================================
Module                        Contents
============================= =============================================================
``model.reference``           configuration and fragment classes, the stages of the arithmetic, port words, fill beats, ring stream, texel source
``model.workload``            cascade configuration and fragment groups of the sustained workload
``model.performance``         cycle model of ``ADDR``: held words, served set, tag tables and misses
``tests/test_model.py``       directed tests of the reference model, the served set and the victim choice
============================= =============================================================

Reference model
===============

A configuration is a list of four ``CascadeConfig`` objects, cascade 0 first, with the
fields of the register map. ``offset_x``, ``offset_y`` and ``bias`` are signed Python
integers. ``compare`` is the direction of release 1.1, 0 by default, so a
configuration written for 1.0 compares as 1.0 did. A ``Fragment`` has ``x``, ``y``,
``depth`` and ``tag``. A texel source is any function ``texel(cascade, tx, ty)`` that
returns a 16-bit depth, and ``texel_depth`` (below) is the default. For example:

.. code-block:: python

   from model.reference import Fragment, pack_fragment, sample, evaluate
   from model.workload import cascade_config

   config = cascade_config()
   fragment = Fragment(x=589193, y=523333, depth=30249, tag=0)
   pack_fragment(fragment)          # 0x76297fc458fd89
   sample(config, fragment)         # 0x00d5, tag 0 and lit 213

``sample`` returns the 16-bit result word. ``evaluate`` returns every intermediate
value of the same fragment (selected cascade, edge distance, blend weight and, per
cascade read, ``u``, ``v``, origin, fractions, weights, reference, direction, the texel
of each bank and the lit sum), which is what we print when a result does not match.
Each stage is its own function:

=================== ====================================================================
Stage               Functions
=================== ====================================================================
selection           ``select_cascade``, ``edge_distance``, ``blend_weight``, ``next_cascade``
transform           ``transform``
footprint           ``footprint_axis``, ``footprint_texels``, ``bilinear_weights``
bank texels         ``bank_of``, ``tile_of``, ``block_of``, ``texel_index``, ``word_address``, ``bank_texels``, ``footprint_tiles``
compare             ``biased_reference``, ``texel_lit``, ``lit_sum``
blend               ``blend``
=================== ====================================================================

The port words are packed and unpacked by ``pack_fragment``, ``pack_result``,
``pack_miss`` and ``pack_fill_beat`` and their ``unpack_`` partners. ``fill_beats``
gives the 16 beats that answer a miss request, and ``bank_word`` the 64-bit word that
one beat writes into one bank. ``ring_stream`` gives the configuration as
``(address, data)`` pairs in address order with the reserved bytes left out, followed by
the commit pair ``(0x80, data)``. The idle cycles that the ring master must leave are not
part of the list. ``decode_ring_stream`` applies pairs to staging registers as a node
does.

The register map differs between the releases, so ``register_map``, ``check_config``,
``ring_stream`` and ``decode_ring_stream`` take a ``release`` argument, ``"1.1"`` by
default. Release 1.1 has 30 bytes of fields per cascade, offsets 0 to 29, and
``ring_stream`` gives 30 pairs per cascade. Release 1.0 has 29 and reserves offset 29,
so its decoder drops writes there and ``check_config`` refuses a ``compare`` of 1. The
vector generator passes ``release="1.0"`` for ``tests/cases`` and ``"1.1"`` for
``tests/cases_1_1`` (``--release 1.1``).

Texel source
------------

Every test, the workload and the testbench's L1 model use the same texel function.
With 32-bit wrap-around arithmetic::

    h     = (tx * 0x9E3779B1) ^ (ty * 0x85EBCA77) ^ (cascade * 0xC2B2AE3D)
    h     = h ^ (h >> 15)
    h     = h * 0x2C1B3C6D
    depth = h >> 16

Each product is taken modulo 2^32 before the exclusive or. A few values to check an
implementation against:

======= ====== ====== ======
cascade ``tx`` ``ty`` depth
======= ====== ====== ======
0       0      0      0
1       2      3      44173
2       100    200    52407
3       4095   4095   48299
======= ====== ====== ======

Workload
========

The workload is a 256 x 128-pixel screen region that straddles the right edge of
cascade 0. The four cascades are nested squares about the center of the light space
(``0x80000``), and each is twice as wide as the one inside it. Each cascade maps its
width onto the 4096-texel map, except that cascade 0 would need a scale of 4096, so it
uses 4095 and covers 4095 texel columns. The band is a sixteenth of the cascade's
width.

======= ============= ============= ======= ======= ====== ========== ======
Cascade ``x0 = y0``   ``x1 = y1``   band    recip   scale  offset     bias
======= ============= ============= ======= ======= ====== ========== ======
0       ``0x70000``   ``0x90000``   8192    2040    4095   -3669120   -64
1       ``0x60000``   ``0xA0000``   16384   1020    2048   -1572864   -128
2       ``0x40000``   ``0xC0000``   32768   510     1024   -524288    -256
3       ``0x00000``   ``0xFFFFF``   65536   255     512    0          -512
======= ============= ============= ======= ======= ====== ========== ======

Both scales of a cascade are equal, as are both offsets. Cascade 3 ends at
``0xFFFFF`` because the exclusive bound has 20 bits, so the coordinate ``0xFFFFF`` lies
in no cascade.

The screen maps onto the light space by a rotation of 30 degrees and a step of a
quarter texel of the selected cascade per pixel. The centre of the region sits on the
right edge of cascade 0. With ``dx = px - 128`` and ``dy = py - 64``, a pixel first
takes the cascade 0 step of 8 units of the 0.20 space (0.2499 texel)::

    along  = dx * 454047 - dy * 262144
    across = dx * 262144 + dy * 454047
    x = 0x90000 + ((along + 2^15) >> 16)
    y = 0x80000 + ((across + 2^15) >> 16)

A pixel that lands at or beyond the edge is scaled by two about the centre instead
(``x = 0x90000 + ((2 * along + 2^15) >> 16)`` and ``across`` doubled), so it steps 16
units, a quarter of a cascade 1 texel. Of the 32,768 fragments, 16,407 lie in cascade 0
and all of them inside its band, so they read both groups. The other 16,361 lie in
cascade 1 away from its band and read only the odd group.

The fragment depth is a plane just below the texel mean with noise::

    noise = (texel_depth(4, px, py) mod 4096) - 2048
    depth = clamp(28672 + 16 * px + 32 * py + noise, 0, 65535)

Cascade number 4 is used by no map, so the noise is independent of the texels. About
half of every footprint is lit on average (mean ``lit`` 127.5), with 2.6% of the
results fully shadowed and 4.3% fully lit. The tag of a fragment is its position in the
stream modulo 256.

The pixels are taken by 32 x 32-pixel screen tiles in row order (eight tiles across,
four down), and in row order inside each tile. This stream is dealt out ``LANES``
pixels at a time, one pixel per lane, so lanes hold horizontally adjacent pixels. With
three lanes a group can wrap onto the next row or into the next screen tile, and the
last of the 10,923 groups has two pixels. The region touches 26 tiles (11 of
cascade 0 at the right edge of its map and 15 of cascade 1), so each group's table
holds its whole working set and every miss is a first touch.

``cascade_config()`` returns the configuration and ``fragment_groups(lanes)`` the list
of groups, each a list of ``LANES`` fragments with ``None`` for an empty lane. The L1
model offers the first beat of a fill 16 cycles after the miss request moves
(``L1_LATENCY``) and then one beat every cycle.

Throughput study
================

The cycle model holds one fragment group in ``ADDR`` each cycle and follows the
*Shadow sampler specification*, sections Held words and the served set, and Tile
lookup and misses. A lane issues when it joins the served set and no lane misses. A
group that leaves lanes waiting holds the front for another cycle, and the next group
enters ``ADDR`` in the cycle after its last lane issues. The model assumes that:

* a new group is always ready behind ``ADDR``,
* results are always accepted, so the result credit never stops an issue (at most six
  fragments of a lane are between ``ADDR`` and the output register, against eight
  credits),
* a miss stops issue for 34 cycles: the request, 16 cycles of L1 latency, 16 beats and
  the tag write,
* slots used in the same cycle keep their previous order among themselves, and before
  any use the lower-numbered slot counts as the older.

We run the model with and without held words, so that the effect of the held word can
be seen on its own:

.. code-block:: console

   $ python3 -m model.performance

It takes about 8 seconds and prints:

=====  ==========  ======================  ==============  ==========================  ============================
LANES  Held words  Groups with a conflict  Held-word hits  Misses per 1,000 fragments  Fragments per lane per cycle
=====  ==========  ======================  ==============  ==========================  ============================
1      off         0.00 %                  0.0 %           0.79                        0.974
1      on          0.00 %                  90.0 %          0.79                        0.974
2      off         19.84 %                 0.0 %           0.79                        0.798
2      on          3.09 %                  84.6 %          0.79                        0.922
3      off         40.89 %                 0.0 %           0.79                        0.656
3      on          7.53 %                  81.7 %          0.79                        0.862
=====  ==========  ======================  ==============  ==========================  ============================

A conflict counts once for each group in which some lane had to wait for the served
set. The held-word hit rate is the share of the bank words of issued fragments that
were found in the held register, so those need no SRAM read. With held words, two
lanes take 17,774 cycles for 16,384 groups. Of the 1,390 lost cycles, 506 are conflicts
and 884 are the 26 misses. Three lanes lose 858 cycles to conflicts over 10,923 groups.

Every lane count meets the 0.8 fragments per lane per cycle of the workload when the
banks keep their held words. Without them, two lanes reach only 0.798 and three lanes
0.656, so the held word is what carries the workload at two lanes and more. One lane
has no conflicts, and only the misses cost it throughput.

What was run
============

The tests (``python3 -m pytest tests/test_model.py``) cover the worked blend example,
the selection order, the blend weight at the band's edges and in cascade 3, the
transform at scale 4095 and at both clamps, the footprint origin at the map's edges,
the four distinct banks of every footprint, fill beats against bank words, the ring
stream's layout in both releases, the texel function against a NumPy version, and, in
the cycle model, two served-set cases and the victim choice. For release 1.1 they add
equality in both directions, clamped references in both directions, a selected and a
next cascade of opposite directions, the decode of offset 29 (bit 0 only, ignored by
release 1.0) and a check that ``compare = 0`` gives the 1.0 results. Each test was seen
to fail on a deliberately wrong input before it was kept.

The testbench compares every result of the RTL with this model bit for bit, in every
run (*Shadow sampler verification plan*). The cycle model agrees with the RTL on the workload: both
give 0.922 fragments per lane per cycle at two lanes. It models no stage ahead of
``ADDR``, and its fixed miss cost can be a cycle or two away from the RTL's for each
miss, which is about 0.3% of the run at 26 misses.
