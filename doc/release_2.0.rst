===========================
Shadow sampler, release 2.0
===========================

Release 2.0 is the 1.2 GHz grade of release 1.1: the same function, cycle for cycle, at a
core clock of 0.833 ns, in 1.0's outline with 1.0's pins and pin order (*Shadow sampler
specification*, 1.2 GHz grade). The top level takes it in place of 1.1, in the same slots
of the GPU, by exchanging the views. It is a new implementation from synthesis to GDS,
built in ``build/grade/`` by ``make grade-layout`` with its own constraints
(``constraints/shadow_sampler_1200_func.sdc``), layout settings (``flow/grade.mk``) and
sign-off configuration (``signoff/shadow_sampler_1200.toml``). Releases 1.0 and 1.1 are
still built from the same checkout. ``make signoff`` from an empty build folder builds
all three with their views, and runs the project's own checks and the sign-off command on
each configuration. The release commit is built so from a clean clone, and ``signoff run
signoff/shadow_sampler_1200.toml --release`` then judges that build. The record of both
runs, *Release 2.0* in ``runs/``, names the commit: c97073f.

Changes
=======

========================= ==================================================================
Item                      Change from 1.1
========================= ==================================================================
Core clock                0.833 ns (1.2 GHz) in ``func``; ``ring_clk`` and ``shift`` as before
Constraints               the SRAM's setup and hold times derated by 10%, and each reset
                          bounded by a period of its own clock (*Design review*, G4 and G6)
Port budgets              1.0's shares of the core period: 374.85 ps for ``frag_*`` and
                          ``res_*``, 458.15 ps for ``fill_*`` and ``miss_*``, 249.9 ps for
                          the core scan ports
RTL                       none: 1.1's sources, file for file
Behaviour                 unchanged, cycle for cycle; latency 14, peak 1.000, 0.922 on the
                          workload
Ports, pins, outline      1.0's (sign-off ``frozen`` on 1.0's final DEF: 0 changes)
Placement, tree, wiring   new
Scan chains               22 core chains of 441 or 442 flops, 2 ring chains of 422
Views                     ``make grade-views`` into ``build/grade/views/``, 1.0's files and
                          Liberty of the shift mode at SS and FF, its models written with
                          ``scan_en`` free
========================= ==================================================================

No class of paths needed an RTL change (*Grade classes* in ``runs/``). Synthesis for the
833 ps clock, with a fifth of the cells SLVT, closed every class that 1.0's figures put
30 to 120 ps short. The *Integration notes*, section 1.2 GHz grade, give the clocks,
budgets, chains, power and drop for the top level. The review of the grade's plan found
eight faults, G1 to G8 in the *Design review*, and each was fixed or covered before the
release.

.. image:: images/floorplan_2_0.png

The final DEF of *Grade 2*, drawn by ``make grade-picture`` in the same way as 1.0's. The
grade keeps 1.0's arrangement. The lane fronts and configuration lie on the west third,
the tag tables and bank scheduler on the east, and the read and held registers on the
centre band. Each lane's filter, blend and result queue take the strip between its SRAM
row and the die edge, with its crossbar to the east of them.

Checks
======

The grade's configuration includes its own locked limits and a frozen table on 1.0's
final DEF for the ports, pins, pin order and outline. Its bench runs are 1.1's at the
grade's period. Its equivalence check compares the final layout with the grade's
synthesized netlist, and its RTL check with 1.1's RTL, which is the grade's. In *Grade 2*
(commit 7c2acbf) it ended with ``SIGNOFF PASS shadow_sampler_1200: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` (``record`` because that run
wrote the figures). The grade's own checks passed in the same build: 989 of 989 reserved
M7 tracks free in its DEF and LEF, 19.2% SLVT, every chain delivering in shift, no
control output unknown after reset, the floorplan check on its final DEF, the reset
paths to the handshake outputs, and its four Liberty views within 0.67 ps of flat
timing.

In the release run, ``make signoff`` from a clean clone of c97073f with an empty build
folder passed in 42 minutes. It built 1.0, the 1.1 ECO and the grade with the views of
all three and ended with ``SIGNOFF PASS`` for each (``shadow_sampler: 29 passed``,
``shadow_sampler_eco: 31 passed`` and ``shadow_sampler_1200: 30 passed; not applicable:
antenna, rebuilt, levels, faults``). Frozen (1.0's ports, pins, pin order and outline),
equiv, rtl, goals and the record were among the grade's passes. The own checks, the
views checks, the floorplan checks and the grade's reset paths passed in the same run,
and the final DEFs of 1.0 and 1.1 came out byte for byte as released. ``signoff run
signoff/shadow_sampler_1200.toml --release`` passed on that build as well.

Figures
=======

Every figure is from *Grade 2*, whose final DEF the release build reproduced byte for
byte.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Outline                             189.864 x 146.070 um (27,733 um2), 1.0's
Setup slack, func, SS / FF          +22.2 / +189.3 ps at 0.833 ns
Hold slack, func, SS / FF           +21.6 / +3.6 ps
Setup and hold, shift, worst        +759.0 ps, +5.7 ps
Clock arrival, mean, SS / FF        ``clk`` 248 / 149 ps, ``ring_clk`` 148 / 91 ps
Clock skew, port skew (SS)          23.6 ps, 8.7 ps
Placed cells                        55,014, 19.2% of them SLVT
Cell area                           8,516 um2
Power, workload (TT)                81.1 mW a copy, 55.7 mW of it in the SRAMs
Leakage (TT)                        1.20 mW
Static drop, VDD / VSS              1.02% / 1.17% against 2%
Coverage, lines and branches        99.8%, 99.6%
Mutants caught                      30 of 30, 20 of 20
=================================== ==========================================

Known limits
============

The worst setup end is a blend multiply at +22.0 ps at SS, and every class keeps more
than 20 ps. The worst hold end at FF, +3.6 ps, is the fill data into an SRAM, whose hold
time the grade's constraints derate by 10% (1.0 and 1.1 do not). The SRAM's view is
typical only, so every figure through a bank and the power and drop are estimates. The
DRC deck ran on sampled windows, and ASAP7 has no antenna rules and no device LVS deck.
The bench does not time stalls and handshakes against 1.1, so the grade is cycle for
cycle because its RTL is 1.1's, and any later RTL change needs a proof against 1.1
(*Design review*, G1).

The flow's report at the tree stage shows the slack from before the repair that follows
the tree (-242 ps in *Grade 2*), and its report at placement (-107 ps) comes before the
tree and that repair too. The first figure of the flow that counts is global route's
(+11.0 ps), and sign-off's +22.2 ps is 7 ps better than the flow's last report.
