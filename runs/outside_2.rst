Outside 2
=========

The signed-off layout of release 3.1: the outside control built from 26 of 3.0's spare
cells by a metal-only ECO on its routed block (final DEF ``91a1a531``), with the fixes of
the review (*Design review*, O1 to O7). It was made by ``make spare-eco`` on the build of
3.0 at 8 threads in under two minutes, and its final DEF has MD5 ``0842dc53``.

The ECO
-------

The edit wired 23 gates and 3 flops and left 56 nets to route. In the scratch route the
global router found the clock nets (886) and the touched nets were routed with no
violation, none among the held nets either, and the router's design rule check of the
whole spliced layout found none. No cell was added, removed, resized or moved, and no
filler either.

.. image:: ../doc/images/floorplan_3_1.png

The used spares are the dots beside the ring node and the commit logic on the west edge
(clusters 13, 19 and 27), at the middle of the die (cluster 20) and beside the BLEND
registers of lane 0 to the north-east and lane 1 to the south-west (clusters 30 and 8).

Spares used, from the spare check against 3.0's final DEF:

========= ==== ====
Master    Used Free
========= ==== ====
AO22x1    3    39
AOI22x1   2    40
BUFx2     3    81
INVx2     4    80
NAND2x1   6    78
NOR2x1    5    79
SDFHx1    3    81
Total     26   478
========= ==== ====

By cluster: c08 2 (inv0, nand0), c13 8 (aoi0, flop0, inv0, mux0, nand0, nand1, nor0,
nor1), c19 11 (all but inv1), c20 1 (buf0), c27 2 (mux0, nor0), c30 2 (inv0, nand0). The other 36 clusters are whole,
and every free spare keeps all of its inputs on its tie net.

The 56 rerouted nets are the 26 new ones, the 6 tie nets of the clusters used, 20
existing signal nets that gained or lost a pin (the address register's outputs, the
commit handshake, the core and ring resets, the ring data bit, the two contained bits and
the three scan links that were cut), 2 clock leaves (``clknet_leaf_2_ring_clk`` and
``clknet_leaf_43_clk``) and 2 ``scan_en`` nets. Their wiring by layer before and after,
from ``make spare-eco-wiring``:

============ ====== ===== ======
Layer        Before After Change
============ ====== ===== ======
M2 wire (um) 85.6   123.0 +37.4
M3 wire (um) 94.0   233.7 +139.6
M4 wire (um) 48.9   487.6 +438.7
M5 wire (um) 49.2   294.5 +245.3
M1-M2 vias   319    349   +30
M2-M3 vias   322    411   +89
M3-M4 vias   72     208   +136
M4-M5 vias   16     170   +154
============ ====== ===== ======

Nothing changed on M6 to M9 or through V5 to V8, so the change costs the masks of M2 to
M5 and V1 to V4 (sign-off's per-layer wire lengths of M6 and M7 are 3.0's to the
micron). The chains that took a new flop are chain 0 (441 to 442 flops,
``pending_control``), chain 1 (441 to 442, ``active_control``) and ring chain 23 (422 to
423, ``staging_control``); the other 21 keep their lengths.

Sign-off
--------

``signoff-compact-eco`` ran the own checks (4 of 4: M7 tracks, design figures, scan shift
through all 24 chains, reset from X), the floorplan check (7 of 7, the three used flops
on their chains and 81 spare flops off them), the spare check (26 used, all listed by the
map) and the sign-off command, which passed 30 checks, ``faults`` 18 of 18 among them,
and failed only ``record``, because ``runs/signoff.csv`` had no row for the new
configuration yet. Its figures were then recorded. The views of both modes at SS and FF
are within 0.69 ps of flat timing on every bit, and the seven reset paths pass (worst
``rst_n`` to ``fill_ready`` at +130.4 ps).

Against release 3.0
-------------------

Figures of sign-off (3.0: *Compact 3*). Slacks in ps, power at TT on the workload.

=================================== ================= =================
Figure                              3.0               3.1
=================================== ================= =================
Placed cells                        51,218            51,218
Registers in use                    10,555            10,558
Routed wire length                  379,782 um        380,643 um
Vias                                521,658           522,067
Nets rerouted                       (whole layout)    56
Leakage                             1.117 mW          1.117 mW
Power on the workload               67.54 mW          67.55 mW
Static drop                         0.66%             0.66%
Clock latency, skew (SS)            226.7, 23.2 ps    227.2, 23.2 ps
Setup, func, SS / FF                +28.2 / +250.2    +28.4 / +250.2
Hold, func, SS / FF                 +18.2 / +2.5      +18.2 / +2.5
Setup, shift, SS / FF               +824.4 / +910.9   +824.4 / +910.9
Hold, shift, SS / FF                +18.2 / +3.2      +18.2 / +3.2
=================================== ================= =================

The worst ends are 3.0's. Through the ECO's own nets, from ``make spare-eco-paths`` on
this sign-off run:

============ ======================================== ===============================================
Mode, corner Worst setup through a new net            Worst hold through a new net
============ ======================================== ===============================================
func, SS     +606.3 ps, active copy to lane 0's BLEND +54.3 ps, lane 1's CMP to BLEND contained bit
func, FF     +769.2 ps, the same                      +24.7 ps, the same
shift, SS    over 9 ns                                +32.4 ps, staging copy to pending copy
shift, FF    over 9 ns                                +6.5 ps, the same
============ ======================================== ===============================================

In shift mode the commit crossing has no exception, so the path from the staging copy to
the pending copy is timed for hold there, as 3.0's staging registers are.

What was not checked
--------------------

The equivalence tool's own run on the final netlist against the patched RTL (``make
spare-eco-equiv``) ended inconclusive after 919 s, and again after 1,392 s with the
resets named, both times finding no relation between the registers. Sign-off's ``equiv``
(final netlist against the synthesis of the patched RTL) and ``rtl`` checks pass, and a
layout built from a map with two AO22 inputs swapped fails ``equiv``. A functional ECO
that needs a register beyond the spare flops, or more gates near one join point than a
cluster holds, was not tried. The spare cells' own timing in a later fix rests on the
cluster placement only.
