===========================
Shadow sampler, release 3.1
===========================

Release 3.1 is release 3.0, the compact derivative, with one configuration register more:
``control`` at ring address ``0x81``, whose bit 0 (``outside``) gives a fragment that no
cascade contains ``lit = 0`` in place of 255, for renderers of indoor scenes (*Shadow
sampler interface*; *Shadow sampler specification*, Cascade selection and Outside
fragments). The bit is staged, committed and applied with the rest of the configuration.
Everything else is 1.1's at the ports, cycle for cycle. The derivative's base layers were
already fixed, so the change is a metal-only ECO on 3.0's routed block that uses 26 of
its 504 spare cells and nothing else, and changes the masks of M2 to M5 and V1 to V4 only
(*Release 3.1 ECO plan*). ``make spare-eco`` maps the RTL change onto the spares that
``eco/outside/spares.tcl`` lists and routes the 56 changed nets again on M2 to M5 around
the held wiring, into ``build/compact_eco/``. Releases 1.0, 1.1, 2.0 and 3.0 are still
built from the same checkout, and ``make signoff`` from an empty build folder builds all
five with their views and runs the project's own checks and the sign-off command on each
configuration. The release commit is built so from a clean clone, and ``signoff run
signoff/shadow_sampler_compact_eco.toml --release`` then judges that build. The record of
both runs, *Release 3.1* in ``runs/``, names the commit: 1818014.

Changes
=======

========================= ==================================================================
Item                      Change from 3.0
========================= ==================================================================
Registers                 ``control`` at ``0x81``: bit 0 ``outside`` (reset 0), bits 7:1
                          reserved; writes to ``0x82`` to ``0xFF`` stay ignored
Behaviour                 an outside fragment gets ``lit = 0`` while the applied ``outside``
                          is 1; otherwise 1.1's, cycle for cycle (latency 14, peak 1.000,
                          0.922 on the workload)
RTL                       ``eco/outside/rtl.patch`` after 1.1's: ``staging_control``,
                          ``pending_control`` and ``active_control``, and the BLEND
                          register's contained bit ORed with the active copy
Cells                     none added, removed, resized or moved; 26 spare cells wired in
                          (6 NAND2, 5 NOR2, 2 AOI22, 3 AO22, 4 INV, 3 BUF, 3 scan flops)
Wiring                    56 nets routed again on M2 to M5; M6 to M9 and V5 to V8 as 3.0
Ports, pins, outline      3.0's (sign-off ``frozen`` on 3.0's final DEF)
Scan chains               chains 0 and 1 of 442 flops and ring chain 23 of 423, one more
                          each; the other 78 spare flops off the chains
Views                     ``make compact-eco-views`` into ``build/compact_eco/views/``, the
                          same files as 3.0's
========================= ==================================================================

The *Integration notes*, section Outside control, give the master's sequence, what the
top level changes (the views only), and the spares left for the next fix. The review of
the plan found seven faults, O1 to O7 in the *Design review*, and each was fixed.

.. image:: images/floorplan_3_1.png

The final DEF of the release run (that of *Outside 2*), drawn by
``make compact-eco-picture``, with the 26 spare cells that release 3.1 uses marked.
Clusters 13, 19 and 27 lie beside the ring node and the commit logic on the west, cluster
20 in the middle repeats the active bit, and clusters 30 and 8 lie beside the BLEND
registers of lane 0 (north-east) and lane 1 (south-west).

Checks
======

The configuration includes the derivative's locked limits unchanged. Its frozen table on
3.0's final DEF keeps the base layers, ports, pins, pin order and outline, and M6 to M9
with V5 to V8; its goals hold the cells added, removed, resized and moved at zero; its
bench runs are 1.1's twelve with the four new tests after four of them, and its faults
are 18 patches of the new lines. Sign-off's ``equiv`` compares the final netlist with the
synthesis of the patched RTL and ``rtl`` with the patched RTL. The project's own checks
of the ECO are the spare check against 3.0's layout with the list of spares that the map
uses, the floorplan check with those flops on their chains, the design rule check of the
spliced layout, scan shift through all 24 chains, the reset paths and the views. The
lock-step run of 3.1's RTL against 1.1's under 1.1's twelve runs, at every output in
every cycle, is in CI.

In the release run, ``make signoff`` from a clean clone of 1818014 with an empty build
folder passed in 80 minutes. It built 1.0, the 1.1 ECO, the grade, the derivative and the
3.1 ECO on it with the views of all five and ended with ``SIGNOFF PASS`` for each,
``shadow_sampler_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels`` among
them. Frozen, equiv, rtl, the bench runs, the 18 faults, goals and the record were among
3.1's passes. The project's own checks, the floorplan, spare and reset-path checks and
the views of both modes, within 0.69 ps of flat timing, passed in the same build, and the
final DEFs of the four earlier releases came out byte for byte as released. ``signoff run
signoff/shadow_sampler_compact_eco.toml --release`` passed on that build as well.

Figures
=======

Figures of the release build, whose final DEF is that of *Outside 2* (MD5 ``0842dc53``),
against 3.0's in *Compact 3*. The worst setup and hold ends are those of 3.0, and the
paths through the new nets keep far more slack.

=================================== ================= =================
Figure                              3.0               3.1
=================================== ================= =================
Setup slack, func, SS / FF          +28.2 / +250.2 ps +28.4 / +250.2 ps
Hold slack, func, SS / FF           +18.2 / +2.5 ps   +18.2 / +2.5 ps
Setup and hold, shift, worst        +824.4, +3.2 ps   +824.4, +3.2 ps
Worst setup and hold through the    n/a               +606.3 ps (SS), +24.7 ps (FF)
new nets, func
Placed cells                        51,218            51,218
Registers in use                    10,555            10,558
Spare cells used                    0 of 504          26 of 504
Nets routed again                   n/a               56
Routed wire length                  379,782 um        380,643 um
Power on the workload, leakage (TT) 67.54, 1.117 mW   67.55, 1.117 mW
Static drop                         0.66%             0.66%
Reserved M7 tracks free             883 of 883        883 of 883
Views against flat timing           0.69 ps           0.69 ps
=================================== ================= =================

What was not checked
====================

The equivalence tool's own run on the final netlist ended inconclusive twice (919 s, and
1,392 s with the resets named); sign-off's ``equiv`` and ``rtl`` checks stood for it, and
fail on a layout built from a wrong map. After the release a third run, with the used
spare flops paired with their registers, proved the released netlist equal to the RTL
(*Outside 3*). A fix that needs more gates near one join point
than its cluster holds was not tried, and the spares' timing in a later fix rests on the
cluster placement only. The items that 3.0 leaves unchecked (the SRAM's typical view, DRC
on sampled windows, no antenna rules and no device LVS in ASAP7) hold for 3.1 as well.
