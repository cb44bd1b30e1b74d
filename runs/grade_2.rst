=======
Grade 2
=======

*Grade 2* is the layout of the 1.2 GHz grade that carries the fixes of the design review
(*1.2 GHz grade* in ``doc/design_review.rst``). Its RTL is still 1.1's, since *Grade
classes* found no class that needed a change. It was built with ``make grade-layout``
at commit 7c2acbf and passed sign-off on its own (``signoff run
signoff/shadow_sampler_1200.toml --record``): ``SIGNOFF PASS shadow_sampler_1200: 29
passed; not applicable: antenna, rebuilt, levels, faults, record``. The tables of its
worst paths are in ``runs/closure_tables_grade.rst``.

Changes from Grade 1
====================

Three changes reached the layout. The floorplan hook reads the constraints again after
the scan swap, so placement times the commit crossing with its bounds, and ``make
grade-exceptions-kept`` finds all nine exceptions in the placed constraints. The SRAM's
setup and hold times now take the 10% derate of its typical view, so the repairs see
55 ps where they saw 50. The ring reset is bounded by a ring period.

A run between the two (at commit 3d5fcc0, with the floorplan hook alone) gave +17.7 ps
of setup and +4.8 ps of hold in sign-off, within a few ps of *Grade 1*, so the hook moves
no figure by itself. Its sign-off run failed only ``exceptions``, because the
constraints were edited while it ran, and its layout was not kept.

The derated hold time costs buffers. The tree stage inserted 4,474 hold buffers against
3,731 in 1.0, and the block has 1,729 more cells than *Grade 1*. The worst hold end is
now the fill data into bank 0 of group 1 (``wd_in[51]``) at +3.6 ps. With the derate,
*Grade 1*'s layout had +0.6 ps at bank 1 of that group. The timing ECO found nothing below its margins and changed no
cell.

Hold buffers by cause
=====================

The tree stage inserted 4,474 hold buffers and the repair at global route 846 more, 5,320
in all, 9.7% of the placed cells. ``make area-accounting`` on the final DEF follows each
chain of hold buffers to the pins it ends at. Beside 1.1's and the compact derivative's
(*Compact 3*):

================================ ====== ======= =========
Cause                            1.1    Grade 2 Compact 3
================================ ====== ======= =========
scan links                       483    594     396
SRAM address                     6      64      8
SRAM write data                  614    1,175   901
functional, input skid           574    456     466
functional, miss and fill        874    826     754
functional, crossbar             1,049  915     157
functional, tag lookup           128    652     33
functional, scheduler            414    306     16
functional, filter               465    198     101
functional, other units          104    101     97
several causes                   42     33      7
Total                            4,753  5,320   2,936
================================ ====== ======= =========

The grade's growth over 1.1 is at the SRAM pins, where the derated 55 ps hold time takes
2.9 buffers a write-data pin against 1.9, and in the tag lookup (652 against 128). The
derivative's repairs pad only the ends that miss their margin, which the grade's do not.

Against release 1.1
===================

Figures of sign-off. The 1.1 column is the release run of 2439d97 (*Release 1.1*).
Leakage and power are at TT on the workload, and the drop is the worse rail.

=================================== ================ ================
Figure                              1.1 at 1.0 GHz   Grade 2, 1.2 GHz
=================================== ================ ================
Placed cells                        51,647           55,014
Cells at synthesis                  43,645           45,004
Cell area                           8,214 um2        8,516 um2
SLVT share of the placed cells      7.2%             19.2%
Leakage                             1.13 mW          1.20 mW
Power on the workload               67.6 mW          81.1 mW
SRAM power (at 3 and 3.6 mW each)   46.6 mW          55.7 mW
Static drop, VDD / VSS              0.79% / 0.81%    1.02% / 1.17%
Setup, func, SS / FF                +13.2 / +257.0   +22.2 / +189.3
Hold, func, SS / FF                 +20.3 / +3.8     +21.6 / +3.6
Setup, shift, SS / FF               +824.0 / +909.4  +759.0 / +876.4
Hold, shift, SS / FF                +20.3 / +3.8     +21.6 / +5.7
Wire length                         388,361 um       391,792 um
=================================== ================ ================

Slacks are in ps. The shift setup figures are the staging-to-pending crossings, whose
bound is 1.0's 1.0 ns in the shift constraints, timed at the 10 ns clocks of shift.

Worst setup slack of each class at SS in ps. The 1.1 column is 1.0's *Closure 1*, which
the 1.1 ECO changed only at the new compare (+13.2 ps), since the closure tables cannot
be made from the ECO's own layout (*Grade classes*).

====================== ============ ========== ======== ===========================================
Class                  1.1, 1.0 GHz Grade 1    Grade 2  Grade 2 worst end
====================== ============ ========== ======== ===========================================
blend multiply         +49.4        +21.1      +22.0    ``next_share`` to the result queue, lane 1
transform multiply     +61.6        +29.4      +23.7    ``xf1_partial_high[51]``, lane 0
SRAM read to compare   +13.2        +64.8      +23.7    ``u_filter.lit[5]``, lane 1
footprint setup        +73.3        +37.4      +33.5
cascade select         +63.1        +41.9      +40.0
port                   +98.7        +44.2      +41.2
bank address and write +138.4       +72.1      +41.5    SRAM ``addr_in``, now with its derated setup
issue and replacement  +79.5        +67.7      +52.0
stall fan-out          +134.3       +78.1      +64.0    ``u_back.g_tag[1].u_lookup.u_data_gate`` enable
====================== ============ ========== ======== ===========================================

Every class keeps more than 20 ps. The SRAM read to compare (+23.7 ps) is the compare at
the ``lit`` registers that 1.1's ECO had left at +13.2 ps, rebuilt whole by synthesis.
The bank address moved from +72.1 to +41.5 ps mainly because the SRAM's setup time is
now derated, and the stall's worst enable is a tag lookup's data gate at +64.0 ps, with
the front stage gates at +71.6 ps or more.

Other checks on the same layout
===============================

============================== ==================================================================
Check                          Result
============================== ==================================================================
Views (``make grade-views``)   4 Liberty views within 0.67 ps of flat timing (SS) and 0.38 ps (FF)
Own checks                     4 of 4: 989 of 989 M7 tracks free, SLVT 19.2%, 24 chains deliver,
                               control outputs known after reset
Floorplan check, final DEF     7 of 7
Reset paths (``reset-paths``)  7 of 7, ``rst_n`` to ``fill_ready`` the closest at +90.5 ps,
                               ``ring_rst_n`` to ``ring_out_valid`` +2,808.6 ps
Clock tree (``clock-report``)  ``clk`` 255.1 to 278.7 ps late at SS (23.6 ps), port registers
                               19.0 ps; ``ring_clk`` 154.9 to 162.8 ps
============================== ==================================================================

The chains are 22 of 441 or 442 core flops (442 in chains 4, 8, 13, 17 and 21) and 2 of
422 ring flops. A chain of odd length shows its input inverted at ``scan_out``.

Not checked here: the shift mode's timing beyond sign-off's own runs, the SRAM paths on
anything but the typical view, DRC outside the 57 sampled windows, antennas (ASAP7 has
no rules) and device LVS (no deck).
