===========================
Shadow sampler, release 1.1
===========================

Release 1.1 adds a compare direction to each cascade, for shadow maps rendered with
reversed depth (*Shadow sampler specification*, Compare and filter). It is the routed
1.0 block changed by a functional ECO (*Release 1.1 ECO plan*), with the same ports,
pins, outline, placement, clock tree and power grid. Release 1.0 stays buildable from
the same checkout: ``rtl/`` and ``tb/`` are 1.0's, and ``eco/`` holds the 1.1 patches.
``make eco-all`` applies them to a copy of the RTL and bench, synthesizes that copy, cuts
the changed cones into 1.0's routed block and streams the result out into ``build/eco/``.
``make signoff`` from an empty build folder builds 1.0, the ECO on it and the views of
both, and runs the project's own checks and the sign-off command on both
configurations. The release commit is built so from a clean clone, and
``signoff run signoff/shadow_sampler_eco.toml --release`` then judges that build. The
record of both runs, *Release 1.1* in ``runs/``, names the commit: 2439d97.

Changes
=======

========================= ==================================================================
Item                      Change from 1.0
========================= ==================================================================
Register map              ``compare`` at offset 29, bit 0, of each cascade; reset value 0
Behaviour                 with ``compare = 1`` a texel is lit when ``texel <= ref``; with 0
                          as in 1.0; equality lights in both directions
Ports, pins, outline      unchanged (sign-off ``frozen``: 0 changes)
Latency, throughput       unchanged: 14 cycles, 1.000 peak and 0.922 on the workload
Scan chains               36 more flops; core chains of 439 to 446, ring chains of 420
                          and 424; chain 11 now inverts and chain 13 no longer does
Views                     ``make eco-views`` into ``build/eco/views/``, the same files as 1.0
========================= ==================================================================

The *Integration notes*, section Release 1.1, give the chain table and what changed in
the Liberty views, the power and the drop.

.. image:: images/floorplan_1_1.png

The final DEF of *ECO 1.1*, drawn by ``make eco-picture``, with the 467 cells that the
ECO added marked as dots. The new compares sit between their inputs, 1.0's alignment
selects on the centre band, and the ``lit`` registers of each lane's filter that they
feed. The new direction registers lie near the pipeline stages that they join.

Checks
======

The ECO configuration (``signoff/shadow_sampler_eco.toml``) includes the same locked
limits as 1.0 and adds a frozen table on the routed 1.0 database (ports, pins, pin order,
outline, placement, clock tree and the M8 and M9 grid), goals on the cells added, removed
and moved and the nets routed again, the crossing of the new staging bits and seven
faults of the new logic. Its equivalence check compares the ECO layout with the
resynthesized patched netlist, and its RTL check with the patched RTL. In *ECO 1.1*
(commit 7e6094f) it ended with ``SIGNOFF PASS shadow_sampler_eco: 30 passed; not
applicable: antenna, rebuilt, levels, record`` (``record`` because that run wrote the
figures). The ECO's own checks passed in the same build: 989 of 989 reserved M7 tracks
free in its DEF and LEF, every chain delivering at its new length in shift, no control
output unknown after reset, and its views within 1.00 ps of flat timing.

In the release run, ``make signoff`` from a clean clone of 2439d97 with an empty build
folder ended with ``SIGNOFF PASS shadow_sampler: 29 passed`` for 1.0 and ``SIGNOFF PASS
shadow_sampler_eco: 31 passed; not applicable: antenna, rebuilt, levels`` for 1.1. Frozen,
equiv, rtl, goals, the seven faults of the new logic and the record were among the
passes, and the own checks and views checks of both releases passed in the same run.
``signoff run signoff/shadow_sampler_eco.toml --release`` passed on that build as well.

Figures
=======

Every figure is from *ECO 1.1*, whose final DEF the release build reproduced byte for
byte.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Outline                             189.864 x 146.070 um (27,733 um2), unchanged
Setup slack, func, SS / TT / FF     +13.2 / +213.5 / +257.0 ps
Hold slack, func, SS / TT / FF      +20.3 / +8.9 / +3.8 ps
Setup and hold, shift, worst        +824.0 ps, +3.8 ps
Clock arrival, mean, SS / FF        ``clk`` 242 / 146 ps, ``ring_clk`` 164 / 103 ps
Clock skew, port skew (SS)          23 ps, 12 ps
Placed cells                        51,647 (467 added, 324 removed, none moved)
Nets routed again                   1,275
Power, workload (TT)                67.6 mW a copy, 46.6 mW of it in the SRAMs
Static drop, VDD / VSS              0.79% / 0.81% against 2%
Coverage, lines and branches        99.8%, 99.6%
Mutants caught                      30 of 30, 20 of 20
Faults of the new logic caught      7 of 7
=================================== ==========================================

Known limits
============

The worst setup end is the new compare at +13.2 ps at SS, where 1.0 had +49.4 ps at the
blend multiply. The ECO reads 1.0's alignment selects instead of copying them, which
changes a third as much of the block, and the compare ripple then sits behind their
buffer tree (*ECO 1.1*, Setup at the compare). The worst hold end at FF, +3.8 ps, is a
link between two of the new direction registers. Every limit of release 1.0 holds as
well: the typical-only SRAM view, the sampled DRC windows, no antenna rules and no
device-level LVS deck for ASAP7, equivalence with ``scan_en`` low only, and no timing
view of the shift mode.
