===========================
Shadow sampler, release 1.2
===========================

Release 1.2 is release 1.1's block at 1.0 GHz within the GPU's power budget of 330 mW for
its six samplers: each copy draws 45.0 mW on the workload at the typical corner, against
1.1's 67.6 mW, in 1.0's outline and pins, so that the top level keeps its floorplan and
its six placements and changes only the views. The behaviour at the ports is 1.1's,
cycle for cycle. Twenty clock gates, each behind the clock-gate wrapper, stop the
clocks of the eight SRAMs outside their chip enables, of the pending and active
configuration copies and of the ring's staging registers outside their loads and resets,
and of the held words and the miss request outside theirs (*Shadow sampler
specification*, Low-power build). The build is new from synthesis to GDS in
``build/low_power/`` (``make low-power-layout``), with constraints from the template of
the grade and the derivative, which carry the SRAM's derated setup and hold times and
the bound of each reset by a period of its own clock, its own layout settings
(``flow/low_power.mk``) and sign-off configuration
(``signoff/shadow_sampler_low_power.toml``). Releases 1.0, 1.1, 2.0, 3.0 and 3.1 are
still built from the same checkout, and ``make signoff`` from an empty build folder
builds all six with their views and runs the project's own checks and the sign-off
command on each configuration. The release commit is built so from a clean clone, and
``signoff run signoff/shadow_sampler_low_power.toml --release`` then judges that build.
The record of both runs, *Release 1.2* in ``runs/``, names the commit: 56deded.

Changes
=======

========================= ==================================================================
Item                      Change from 1.1
========================= ==================================================================
Behaviour                 none at the ports: 1.1's, cycle for cycle (latency 14, peak 1.000,
                          0.922 on the workload), shown by a lock-step run of both RTLs
                          under 1.1's bench at one, two and three lanes
RTL                       ``low_power/rtl.patch`` after 1.1's: a clock gate in each
                          ``sram_bank`` on its chip enable; gates of the pending and active
                          copies on their loads or the core reset, of the staging registers
                          on a register write or the ring node's reset, of each bank's held
                          word on its read and of the miss request on ``start``
Constraints               from the template of the grade and the derivative at 1.0 ns, with
                          the SRAM's setup and hold derated and each reset bounded by a
                          period of its own clock
Layout                    new from synthesis: each SRAM gate beside its macro at the drive of
                          1.0's leaf buffer, hold repair only where hold misses, a power
                          recovery by slack at global route, the reset's clear and set arcs
                          timed in the repairs, the timing ECO with a 5 ps hold margin
Ports, pins, outline      1.0's (sign-off ``frozen`` on 1.0's final DEF)
Scan chains               the build's own, by 1.0's rules: 22 core chains of 441 or 442
                          flops and two ring chains of 422
Views                     ``make low-power-views`` into ``build/low_power/views/``, the
                          grade's files with the shift models at SS and FF
========================= ==================================================================

The *Integration notes*, section Low-power build, give what the top level changes (the
views only), the clocks with the SRAM gates in the tree, and the power and drop. The
review of the plan, held before the first layout, found five faults, L1 to L5 in the
*Design review*, and each was fixed.

.. image:: images/floorplan_1_2.png

The final DEF of the release run (that of *Low power 2*), drawn by ``make
low-power-picture``, with the new clock gates and the copies and staging registers
behind them marked. The copies and the staging registers fill the west third beside
the lane fronts, as in 1.0, and the eight SRAM gates stand in the pin channels beside
their macros' clock pins.

Checks
======

The configuration includes the locked limits of the build unchanged: 1.0's clocks, port
budgets, drop and SLVT limits, the goals of 1.1's function (latency at most 14, peak 1.0,
the workload at least 0.8), 1.0's die, and the three power goals on the workload at TT
(whole block 55 mW, registers 10 mW, clock tree 5 mW). Its frozen table on 1.0's final
DEF keeps the ports, pins, pin order and outline; its bench runs are 1.1's twelve; its
faults are 18 patches of the new enables, each of which fails the miss run with the
gate checks bound in. The project's own checks add the lock-step run against 1.1 at
three lane counts, the gate checks with their fault patches, the own checks of the
layout, the floorplan check, the reset paths with the clear and set arcs and the views
of both modes.

In the release run, ``make signoff`` from a clean clone of 56deded with an empty build
folder built 1.0, the 1.1 ECO, the grade, the derivative, the 3.1 ECO and the low-power
build with the views of all six and ended with ``SIGNOFF PASS`` for each,
``shadow_sampler_low_power: 31 passed; not applicable: antenna, rebuilt, levels`` among
them, in 109.1 minutes. The final DEFs of the five earlier releases came out byte for
byte as released, and the low-power build's is that of *Low power 2* (``2f5208aa``).
``signoff run signoff/shadow_sampler_low_power.toml --release`` passed on that build as
well. ``make signoff`` itself ended with exit 2, because the equivalence of the grade's
and the derivative's placed netlists, moved there from CI in this release, ran before
anything had written those netlists; 6f4de50 mends the order, and both checks passed on
the release build after it (*Release 1.2* in ``runs/``).

Figures
=======

Figures of the release build against 1.1's sign-off on its released layout (*Low power
2* gives the tables by group, cause, class and path).

=================================== ================= =================
Figure                              1.1               1.2
=================================== ================= =================
Power on the workload (TT)          67.6 mW           45.0 mW
of it registers, clock tree         11.25, 5.54 mW    8.77, 4.49 mW
of it the SRAMs' own Liberty        22.6 mW           4.2 mW
Leakage                             1.133 mW          1.123 mW
Setup slack, func, SS / FF          +13.2 / +257.0 ps +36.1 / +255.7 ps
Hold slack, func, FF / SS           +3.8 / +20.3 ps   +0.8 / +12.4 ps
Setup and hold, shift, worst        +824.0, +3.8 ps   +757.8, +3.3 ps
Placed cells                        51,647            51,247
Hold buffers                        4,753             3,502
Clock buffers and gates             643 and 83        881 and 103
SLVT share                          7.2%              5.4%
Static drop, worst rail             0.81%             0.82%
Reserved M7 tracks free             989 of 989        989 of 989
Views against flat timing           0.46 ps           0.67 ps
=================================== ================= =================

What was not checked
====================

The SRAMs' saving rests on the macro's abstract, typical-only Liberty, which charges its
clock energy on every edge, so the 18.5 mW saved there is an estimate of what a real
macro's idle cycles cost; the standard cells' savings (registers 2.48 mW, clock tree
1.05 mW) are judged by sign-off's own goals. One mutant of the draw survives, the reset
value of a bank's ``was_read``, which the argument and a property check run in a
scratch folder show cannot reach an output. The bench never raises ``scan_en``, so the
gate checks do not exercise the shift term of the enables, which the scan shift check of
the netlist covers. The items that 1.1 leaves unchecked (the SRAM's typical view, DRC on
sampled windows, no antenna rules and no device LVS in ASAP7) hold as well.
