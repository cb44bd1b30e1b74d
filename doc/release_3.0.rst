===========================
Shadow sampler, release 3.0
===========================

Release 3.0 is the compact derivative of release 1.1: the same function, cycle for cycle,
at 1.0 GHz, in a die of 169.506 x 130.410 um, 79.7% of 1.0's, for a smaller cockpit GPU
(*Shadow sampler specification*, Compact derivative). It keeps 1.0's ports on the same
edges in the same order at new positions, so the top level's bus plan carries over, and
it carries 42 clusters of spare cells for metal-only fixes. It is a new implementation
from synthesis to GDS, built in ``build/compact/`` by ``make compact-layout`` with
constraints written from the grade's template
(``constraints/shadow_sampler_compact_func.sdc``), its own layout settings
(``flow/compact.mk``) and sign-off configuration
(``signoff/shadow_sampler_compact.toml``). Releases 1.0, 1.1 and 2.0 are still built from
the same checkout, and ``make signoff`` from an empty build folder builds all four with
their views, and runs the project's own checks and the sign-off command on each
configuration. The release commit is built so from a clean clone, and ``signoff run
signoff/shadow_sampler_compact.toml --release`` then judges that build. The record of
both runs, *Release 3.0* in ``runs/``, names the commit: 017198d.

Changes
=======

========================= ==================================================================
Item                      Change from 1.1
========================= ==================================================================
Outline                   169.506 x 130.410 um (22,105 um2), 1.3 to 1; core 165.186 x
                          126.090 um
Constraints               1.0's at 1.0 ns, with the SRAM's setup and hold times derated and
                          ``ring_rst_n`` bounded by a ring period, as in the grade
RTL                       none: 1.1's sources, file for file
Behaviour                 unchanged, cycle for cycle; latency 14, peak 1.000, 0.922 on the
                          workload
Ports, pin order          1.0's (sign-off ``frozen`` on 1.0's final DEF: 0 changes); pins at
                          new positions along the shorter edges
Floorplan                 1.0's SRAM rows and channels, the band at its nominal 22.80 um;
                          strips of 8.49 and 10.80 um, 32 um to the west and east
Placement, tree, wiring   new; hold repaired only where it misses its margin, with 2,936
                          hold buffers against 1.1's 4,753
Spare cells               42 clusters of 12 cells and a tie cell (504 spares), fixed and
                          untouched by repair, every row within 26 um of a cluster
Scan chains               22 core chains of 441 or 442 flops, 2 ring chains of 422; the 84
                          spare flops on no chain
Views                     ``make compact-views`` into ``build/compact/views/``, the grade's
                          files, shift models written with ``scan_en`` held
========================= ==================================================================

The *Integration notes*, section Compact derivative, give the pins, clocks, chains,
power and drop for the top level, where the spares are and how a metal-only fix uses
them. The first layout at this outline (*Compact 1* in ``runs/``) routed with no overflow
and passed sign-off, and *Compact 3* is the signed-off layout. The review of the
derivative's plan found nine faults, C1 to C9 in the *Design review*, and each was fixed.

.. image:: images/floorplan_3_0.png

The final DEF of *Compact 3*, drawn by ``make compact-picture``, with the spare clusters
marked. The SRAM rows and their channels are 1.0's, the band between them keeps 22.80 um,
and the strips and side regions take the smaller die, with 8.5 and 10.8 um to the north
and south edges and 32 um to the west and east. The lane fronts and configuration still
fill the west, the tag tables and scheduler the east, and the read and held registers the
band. The congestion map of the first attempt (*Compact 1*), our own count of the global
router's guides against the free tracks, shows the band as the busiest part of the die
and the crossbar no busier than the rest.

Checks
======

The derivative's configuration includes its own locked limits, with the die area bounded
to 22,186 um2, and a frozen table on 1.0's final DEF for the ports and the pin order. Its
bench runs are 1.1's at 1.0 ns. In *Compact 3* (the flow of commit 1e3ec50) it ended with
``SIGNOFF PASS shadow_sampler_compact: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. The derivative's own checks passed in the same build: 883 of 883
reserved M7 tracks free in its DEF and LEF, 4.0% SLVT, every chain delivering in shift, no
control output unknown after reset, the floorplan check on its final DEF, the spare check
against the placed DEF, the reset paths to the handshake outputs, and its four Liberty
views within 0.69 ps of flat timing on every bit of every port.

In the release run, ``make signoff`` from a clean clone of 017198d with an empty build
folder passed in 78 minutes. It built 1.0, the 1.1 ECO, the grade and the derivative with
the views of all four and ended with ``SIGNOFF PASS`` for each
(``shadow_sampler: 29 passed``, ``shadow_sampler_eco: 31 passed``,
``shadow_sampler_1200: 30 passed`` and
``shadow_sampler_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults``).
The final DEFs of 1.0, 1.1 and 2.0 came out byte for byte as released. ``signoff run
signoff/shadow_sampler_compact.toml --release`` passed on that build as well.

Figures
=======

Every figure is from *Compact 3*, whose final DEF the release build reproduced byte for
byte.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Outline                             169.506 x 130.410 um (22,105 um2)
Utilization, synthesis / placed     59.1% / 67.1% of the core
Setup slack, func, SS / FF          +28.2 / +250.2 ps
Hold slack, func, SS / FF           +18.2 / +2.5 ps
Setup and hold, shift, worst        +824.4 ps, +3.2 ps
Clock arrival, mean, SS / FF        ``clk`` 246 / 126 ps, ``ring_clk`` 187 / 101 ps
Clock skew, port skew (SS)          24.3 ps, 18.7 ps
Placed cells                        51,218, 4.0% of them SLVT
Cell area                           8,224 um2, 250 um2 of it in 2,936 hold buffers
Power, workload (TT)                67.5 mW a copy, 46.6 mW of it in the SRAMs
Leakage (TT)                        1.12 mW
Static drop, VDD / VSS              0.66% / 0.63% against 2%
Global-route usage                  26.5% of the resource, no overflow
Spare cells                         504 and 42 ties, 0 changed since placement
Coverage, lines and branches        99.8%, 99.6%
Mutants caught                      30 of 30, 20 of 20
=================================== ==========================================

Known limits
============

The worst setup end is the lane 0 transform at +28.2 ps at SS. The worst hold end at FF,
+2.5 ps, is the fill data into an SRAM, whose derated hold time the timing ECO met with
its 5 ps margin in the flow's own timing. The SRAM's view is typical only, so every
figure through a bank and the power and drop are estimates. The DRC deck ran on sampled
windows, and ASAP7 has no antenna rules and no device LVS deck. The bench does not time
stalls and handshakes against 1.1, so the derivative is cycle for cycle because its RTL
is 1.1's. No functional ECO that uses the spares had been run on the derivative at this
release (*Design review*, C1). Release 3.1 is the first. The closure tables' own timing
puts the worst setup end 2.8 ps below sign-off's, so their class figures for the
derivative are that timing's.
