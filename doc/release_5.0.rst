===========================
Shadow sampler, release 5.0
===========================

Release 5.0 is release 1.2's block at three fragment lanes for a premium cockpit GPU
whose shader cores need one and a half times the sampler throughput of the standard
part. It keeps 1.2's function, clock gates, eight ``fakeram_256x64`` SRAMs and 1.0 GHz
clock, and has its own 1.3 to 1 outline at 46% of its first synthesis, its own pins,
floorplan, grid, tree and scan chains, within a power budget of 65 mW a copy
(*Shadow sampler specification*, Three-lane build). The build is new from synthesis to
GDS in ``build/three_lane/`` (``make three-lane-layout``), with constraints from the
derived template, its own layout settings (``flow/three_lane.mk``) and sign-off
configuration (``signoff/shadow_sampler_three_lane.toml``). Releases 1.0, 1.1, 2.0, 3.0,
3.1, 1.2 and 4.0 are still built from the same checkout, and ``make signoff`` from an
empty build folder builds all eight with their views and runs the project's own checks
and the sign-off command on each configuration. The release commit is built so from a
clean clone, and ``signoff run signoff/shadow_sampler_three_lane.toml --release`` then
judges that build. The record of both runs, *Release 5.0* in ``runs/``, names the
commit: f6ea3c6.

Changes
=======

========================= ==================================================================
Item                      Change from 1.2
========================= ==================================================================
Lanes                     three: every lane takes one fragment a cycle, 0.862 fragments per
                          lane per cycle on the workload (2.59 a cycle, 1.40 times 1.2's),
                          peak 1.000, latency 14 cycles
Behaviour                 1.2's for each lane; where three lanes meet on one bank or on the
                          result path, the *Shadow sampler interface* gives the outcome. The
                          lock-step run against 1.1's RTL at three lanes shows no difference
RTL                       ``three_lane/rtl.patch`` after 1.2's: the top's ``LANES`` set to 3
Bench                     ``three_lane/tb.patch``: the bench, the scan shift and the reset
                          benches at three lanes, and the case set dealt over three lanes
                          (``tests/cases_three_lane``, written by ``tests/generate_cases.py
                          --release 1.1 --lanes 3``)
Constraints               the derived template for both modes
Outline                   206.334 x 158.760 um (32,758 um2), 46% of the first synthesis
Pins                      three lanes' fragment and result pins, ``clk`` and ``rst_n`` on the
                          west edge; ``miss_*`` and ``fill_*`` north; ``ring_*``, scan and
                          ``scan_en`` south
Floorplan                 1.0's two SRAM rows and band, with the rows 42.7 um from the east
                          edge so that the west strip takes the third front
Clock                     1.2's SRAM gates, each tapped one buffer up the tree
Scan chains               22 core chains of 574 or 575 flops and two ring chains of 422
Views                     ``make three-lane-views`` into ``build/three_lane/views/``, the
                          shift models written with ``scan_en`` free
========================= ==================================================================

The *Integration notes*, section Three-lane build, give the views, outline, pins and pin
order, clocks, and the power and drop. The review of the plan, held on the first
synthesis and the floorplan before the first placement, found six faults, T1 to T6 in the
*Design review*, each fixed in the plan and covered by a run.

.. image:: images/floorplan_5_0.png

The final DEF of *Three lane 2*, drawn by ``make three-lane-picture``, with the eight
SRAM gates marked at the channels' clock pins.

Checks
======

The configuration includes the locked limits of the build unchanged: 1.0's clocks, port
budgets, drop and SLVT limits with each SRAM counted at 3 mW on top of its Liberty power,
the goals of the function at three lanes, the die area of at most 33,100 um2, and the
power goals of 65, 13 and 6.5 mW. Nothing is frozen from an earlier release. Its faults
are release 1.2's 18 gate faults, run at three lanes with the gate checks bound in. The
project's own checks add the lock-step run against 1.1 at three lanes and its failing run,
the check that every bench run drives all three lanes, the own checks of the layout (the
scan shift and reset benches at three lanes), the floorplan check with three lanes' pins,
the reset paths and the views of both modes.

In the release run, ``make signoff`` from a clean clone of f6ea3c6 with an empty build
folder built all eight releases with their views and ended with exit 0 in 165.8 minutes,
with ``SIGNOFF PASS`` for each configuration, ``shadow_sampler_three_lane: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`` among them. The final DEFs of the seven
earlier releases came out byte for byte as released, and 5.0's is that of *Three lane 2*
(``b766d4e6``). ``signoff run signoff/shadow_sampler_three_lane.toml --release`` passed
on that build as well, in 19.7 minutes (*Release 5.0* in ``runs/``).

Figures
=======

Figures of the signed-off build against 1.2's (*Three lane 2* gives the tables by class,
cause and path).

=================================== ================= =================
Figure                              1.2               5.0
=================================== ================= =================
Lanes                               2                 3
Fragments per lane per cycle        0.922             0.862
Power on the workload (TT)          45.0 mW           54.4 mW
of it registers, clock tree         8.77, 4.49 mW     12.55, 6.26 mW
of it the SRAMs' own Liberty        4.15 mW           5.32 mW
Leakage                             1.12 mW           1.16 mW
Setup slack, func, SS / FF          +36.1 / +255.7 ps +32.4 / +242.7 ps
Hold slack, func, FF / SS           +0.8 / +12.4 ps   +3.3 / +16.2 ps
Setup and hold, shift, worst        +757.8, +3.3 ps   +802.9, +3.3 ps
Stall, worst setup                  +85.6 ps          +72.7 ps
Hold buffers, of them SRAM inputs   3,502, 1,040      5,321, 879
Die                                 27,733 um2        32,758 um2
Placed cells                        51,247            69,577
SLVT share                          5.4%              6.3%
Static drop, worst rail             0.82%             1.09%
Reserved M7 tracks free             989 of 989        1,075 of 1,075
Views against flat timing           0.67 ps           0.72 ps
=================================== ================= =================

What was not checked
====================

The SRAM timing and power rest on the macro's abstract, typical-only Liberty, so the
paths into and out of the macros and the SRAMs' power are estimates. The registers and
the clock tree are 3.5% and 3.7% under their goals, the narrowest margins of the
release. Two mutants of the draw survive, those of 1.2 and 4.0, shown unseen in
functional mode by property checks that read files this build shares unchanged; the
checks were not run again on its sources. The bench never raises ``scan_en``. DRC runs
on sampled windows, and ASAP7 has no antenna rules and no device LVS.
