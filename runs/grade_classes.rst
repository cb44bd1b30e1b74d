=============
Grade classes
=============

The first run of the 1.2 GHz grade, *Grade 1*, took release 1.1's sources with no RTL
change, synthesized them at 833 ps and ran 1.0's layout scripts in the grade's own build
folder (``make grade-layout`` at commit fe9b677). Sign-off then ran on its final layout
(``signoff run signoff/shadow_sampler_1200.toml``), and ``make closure-tables`` timed
its layout again from sign-off's own parasitics and constraints. The tables are in
``runs/closure_tables_grade.rst``. The question of the run was which classes of
*Closure 1* implementation alone can close at 0.833 ns, and which need the RTL to
change.

Synthesis at 833 ps
===================

Synthesis reads the clock from the constraints, and at 833 ps it maps the adders and
the wide compares with faster structures and more SLVT cells.

====================================== ============= ==============
Figure                                 1.1, 1.0 ns   Grade 1, 833 ps
====================================== ============= ==============
Standard cells at synthesis            43,645        44,840
SLVT share at synthesis                8.7%          18.6%
Placed cells (final)                   51,647        53,285
SLVT share (final)                     7.2%          20.7%
Cell area (sign-off)                   8,214 um2     8,365 um2
Setup, func, SS (sign-off)             +13.2 ps      +21.2 ps
Hold, func, FF (sign-off)              +3.8 ps       +5.0 ps
====================================== ============= ==============

The 1.1 column is *ECO 1.1*. The 1.1 figures at synthesis are those of the ECO's full
synthesis of the 1.1 sources, which the ECO used only for its cones.

Classes
=======

Worst setup slack of each class at SS in ps. The 1.0 column is *Closure 1*, which the
1.1 ECO left as it was except for the new compare at the lit registers (+13.2 ps, in
*SRAM read to compare*). The tables of the 1.1 ECO's own layout could not be made,
because the closure script times that layout at +12.3 ps against sign-off's +13.2 ps and
refuses a difference above 0.5 ps. The third column is what 1.0's slack would be with
the period 167 ps shorter and nothing else changed.

====================== ======== ============= ======== ================================
Class                  1.0 GHz  1.0 less 167  Grade 1  Closed by
====================== ======== ============= ======== ================================
blend multiply         +49.4    -117.6        +21.1    synthesis for the clock, SLVT
transform multiply     +61.6    -105.4        +29.4    synthesis for the clock, SLVT
cascade select         +63.1    -103.9        +41.9    synthesis for the clock, SLVT
footprint setup        +73.3    -93.7         +37.4    synthesis for the clock, SLVT
issue and replacement  +79.5    -87.5         +67.7    synthesis for the clock, sizing
port                   +98.7    -68.3         +44.2    sizing and placement
stall fan-out          +134.3   -32.7         +78.1    synthesis for the clock, sizing
SRAM read to compare   +137.5   -29.5         +64.8    sizing and placement
bank address and write +138.4   -28.6         +72.1    sizing and placement
====================== ======== ============= ======== ================================

No class needs an RTL change, so the grade has no RTL patch, and its RTL is 1.1's file
for file (``make grade-same-rtl``). Every register keeps its name and its cycle, which
sign-off's ``equiv`` and ``rtl`` checks confirm against the grade's netlist, and the
grade's bench runs pass at the grade's period with 14 cycles of latency.

The worst path is still a blend multiply, at +21.1 ps: 22 cells, 9 of them full or
half adders, 663 ps in the cells against 5 ps in wire, and 16 of the 22 cells SLVT. The
capture clock arrives 31 ps before the launch clock. Should this class need margin
later, the six LVT cells left on the chain come first, and the carry-save form of the
blend's products second. The stall tree now has 64 loads behind 13 buffers and
inverters, 3 to 4 deep to all six front stage gates of both lanes, and its worst enable
has +78.1 ps.

Hold at FF is +5.0 ps, at a scan link, and the SRAM write data has +6.2 ps. Hold is
within 1.2 ps of 1.1's despite three times the SLVT share, because the repair pads the
short paths at both corners.

Sign-off
========

Sign-off of *Grade 1* passed 27 checks. ``power`` and ``ir`` could not run, because the
configuration named the workload without the bench's period argument. With the name
corrected (commit 10832e2) both passed on the same layout: 81.0 mW on the workload at
TT (1.1: 67.6 mW) and 1.08% of static drop on the worse rail (1.1: 0.81%). ``record``
needs a row in ``runs/signoff.csv`` from a run with ``--record``, which a run that
decided nothing does not write.

=========== ====== =========================================================================
Check       Result Line
=========== ====== =========================================================================
slack       pass   ``figures: period_ns=0.833 setup_slack_ns=0.021157 hold_slack_ns=0.005``
frozen      pass   ``4 of 4 items passed`` (ports, pins, pin order and outline of 1.0)
goals       pass   ``bench_latency_cycles=14 bench_fragments_per_lane_cycle=0.922``
power, ir   pass   ``power_mw=80.983``, ``ir_drop_pct`` 1.08
=========== ====== =========================================================================

Placement reports
=================

The flow's reports at placement and after the tree show -262 ps and -366 ps, which are
not the block's timing. The scan swap replaces the flops after the constraints are
read, and the floorplan stage writes them out without 6 of their 8 exceptions
(STA-3158), so placement times the commit crossing without its ``set_max_delay``. In
1.0 the ring period was exactly five core periods, and such a path was timed over 1 ns.
At 833 ps the nearest edges of the two clocks are 2 ps apart (4,998 against 5,000 ps),
and the acknowledge into the ring's synchronizer shows -262 ps. Global route reads the
full constraints again and shows +11.0 ps with no overflow. The tree stage reports
slack from before its own repair, as in 1.0.

Not checked in this run: the hand-off views, whose check failed on the grade (2.43 ps
against its limit of 2 ps, and 8.47 ps on one hold arc of the shift view), and the
timing of the grade's own layout at placement with the full constraints.
