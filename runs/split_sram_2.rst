==============
Split SRAM 2
==============

The split-SRAM build as signed off: *Split SRAM 1*'s settings with the SRAM gates one
tree level up, the channels evened out after the review (finding S1) and the power
recovery kept off cells that no timed path passes. Synthesis is *Split SRAM 1*'s. The
final DEF (MD5 ``82bb21aa``) passed sign-off (``SIGNOFF PASS shadow_sampler_split_sram:
30 passed; not applicable: antenna, rebuilt, levels, record``, with ``--record``, which
wrote the build's rows of ``runs/signoff.csv``), the own checks 4 of 4, the floorplan
check 7 of 7 on the final DEF, the views check and the reset paths 7 of 7.

Layout
------

Each macro now goes to the next grid step at or beyond the channel width from its
neighbour, so all eight channels and the six gaps between pairs are 6.328 um
(``FLW-0962``), against 5.896 and 6.328 um on *Split SRAM 1*, and the row spans 39.3 to
150.5 um. The tree came out at 249.1 to 265.1 ps at the slow corner (16.0 ps of skew),
the repair after it padded hold with 1,789 buffers, the repair at global route with 316,
the power recovery moved 632 cells to LVT and 3,261 one size down, added 162 and took 4
changes back, and the timing ECO on the routed database added 28 and changed 43 cells.
Global routing ended without overflow and detailed routing without a violation. The
flow's timing after the ECO read setup +25.0 ps.

The first sign-off of this floorplan, on a layout whose recovery still took every cell
with slack, failed ``electrical`` alone: 34 scan enable pins saw up to 508 ps of slew at
SS against 320 ps, behind ``scan_en`` buffers that the recovery had taken a size down.
The constraints hold ``scan_en`` constant in both modes, so those buffers sit on no timed
path and their slack counted as infinite. With ``RECOVER_POWER_TIMED_ONLY`` the recovery
leaves such cells alone, and the next run passed ``electrical`` with every other figure
within a few picoseconds and 0.03 mW. The first sign-off also failed ``frozen``, which
could not read 1.0's final DEF without the 256 x 64 macro's view: the configuration now
names that macro too, and ``macros`` notes that the build places none.

Against 1.2
-----------

Figures of 1.2 are from its sign-off run of the released layout (DEF ``2f5208aa``) and
its routed DEF, those of 4.0 from this run; tables from ``make area-accounting``,
``scripts/power_accounting.py``, ``make closure-tables`` and ``make clock-report`` on
both.

=========================================== ================ ================
Area and floorplan                          1.2              4.0
=========================================== ================ ================
SRAMs (LEF size)                            8, 5,617.9 um2   16, 5,617.9 um2
SRAMs with their 1.08 um halos              6,669.9 um2      7,433.0 um2
Channels between the pins, as placed        10.93 to 11.36   6.33 um (8)
                                            um (4)
Registers                                   3,848.4 um2      3,848.6 um2
Logic                                       3,739.6 um2      3,793.9 um2
Clock tree (buffers and gates)              161.5 um2 (984)  177.9 um2 (918)
Hold buffers                                273.7 um2        182.2 um2
                                            (3,502)          (2,295)
Utilization of the core, sign-off           52.4%            52.6%
Placed cells                                51,247           50,267
SLVT share                                  5.4%             7.8%
=========================================== ================ ================

=========================================== ================ ================
Read data (routed DEF)                      1.2              4.0
=========================================== ================ ================
Macro read pins to read registers           512 nets,        512 nets,
                                            9,552 um,        7,930 um,
                                            longest 52.8 um  longest 47.4 um
Read and held register outputs              1,024 nets,      1,024 nets,
                                            8,100 um,        9,021 um,
                                            longest 69.4 um  longest 71.5 um
SRAM read to compare, worst setup at SS     +74.0 ps         +78.2 ps
SRAM address and write, worst setup at SS   +71.7 ps         +95.5 ps
=========================================== ================ ================

The read pins of both rows now face the band, so the macro-to-register nets are
shorter, while the read registers' outputs run further to the crossbars from the outer
pairs, as the plan expected.

========================================= ====== ====== ====== ====== ====== ====== =====
Congestion at global route (own count)    M2     M3     M4     M5     M6     M7     Worst
========================================= ====== ====== ====== ====== ====== ====== =====
Gcells over 90%, 4.0                      5.0%   1.0%   4.2%   1.4%   8.3%   0.0%   15.5%
Gcells full, 4.0                          2.9%   0.6%   2.6%   0.0%   8.3%   0.0%   11.6%
========================================= ====== ====== ====== ====== ====== ====== =====

No gcell was over capacity after the router's extra iterations. The full gcells are the
supply straps and the M7 pads on M6 and the pin edges and channel mouths on M2 and M4:

.. image:: ../doc/images/congestion_split_sram_2.png

=========================================== ========================= =========================
Timing (sign-off)                           1.2                       4.0
=========================================== ========================= =========================
Setup, func, SS                             +36.1 ps                  +42.1 ps
Setup, func, FF                             +255.7 ps                 +256.0 ps
Setup, shift, SS                            +757.8 ps                 +782.6 ps
Hold, func, FF                              +0.8 ps                   +3.0 ps
Hold, func, SS                              +12.4 ps                  +14.8 ps
Hold, shift, FF                             +3.3 ps                   +3.0 ps
Clock latency, SS                           249.1 ps                  236.8 ps
Clock skew                                  20.8 ps                   21.2 ps
Port skew                                   11.0 ps                   9.9 ps
Static drop, worst rail                     0.82%                     0.70%
=========================================== ========================= =========================

The worst path of each class, from ``make closure-tables`` (which now reads every worst
slack within 0.1 ps of sign-off's on this build and within 0.2 ps on 1.2; see below):

=========================================== ============================ ============================
Worst path                                  1.2                          4.0
=========================================== ============================ ============================
Setup, func, SS                             +36.0 ps, transform multiply +42.0 ps, blend multiply
Setup, shift, SS                            +757.8 ps, crossing          +782.5 ps, crossing
Hold, func, FF                              +0.8 ps, fill data into an   +3.1 ps, port (``frag_data``
                                            SRAM                         into the input skid)
Hold at an SRAM input, FF                   +0.8 ps (bank 1 of group 1)  +3.2 ps (bank 1 of group 0,
                                                                         low half)
=========================================== ============================ ============================

=========================================== ============ ============
Hold buffers by cause                       1.2          4.0
=========================================== ============ ============
SRAM write data and address                 1,040        230
Scan links                                  418          431
Miss and fill (fill port registers)         1,083        903
Input skid (fragment port registers)        481          478
Other functional paths                      480          253
All                                         3,502        2,295
=========================================== ============ ============

=========================================== ======================= =======================
Clock arrivals (``make clock-report``)      1.2                     4.0
=========================================== ======================= =======================
Registers, SS                               257.3 to 279.5 ps       243.1 to 268.9 ps
SRAM clock pins, SS                         274.8 to 280.6 ps       223.6 to 230.4 ps
Registers, FF                               132.8 to 148.7 ps       123.9 to 137.9 ps
SRAM clock pins, FF                         142.7 to 147.4 ps       117.2 to 120.1 ps
SRAM gate clock pins, largest slew                                  46.8 ps
=========================================== ======================= =======================

With each gate one level up the tree, the macro clocks arrive at 117 to 120 ps at FF,
4 ps or more before the earliest register and 11 to 14 ps before the registers' mean,
instead of inside the registers' range, and the SRAM inputs
took 230 hold buffers instead of 1,040 for half as many pins.

=========================================== ============ ============ ========
Power on the workload, TT (mW)              1.2          4.0          Goal
=========================================== ============ ============ ========
Total                                       45.00        49.68        55.0
Registers (sequential)                      8.77         8.82         10.0
Clock tree and gates                        4.49         4.84         5.0
SRAMs, their own Liberty                    4.15         8.27
SRAMs, the fixed share                      24.00        24.00
Hold buffers                                0.22         0.18
Other logic                                 3.37         3.58
Leakage, all                                1.12         2.17
=========================================== ============ ============ ========

The SRAMs' own power doubled, as planned, because each half charges the same clock
energy per edge as 1.2's macro; half of the leakage rise is the sixteen macros' own
(2.06 mW against 1.03). The clock tree rose by 0.35 mW with 66 fewer buffers: the
tapped gates hang 22 to 87 um of wire on upper nets of the tree that switch at every
edge, and the sixteen buffers below the gates replace eight. That leaves 0.16 mW of the
tree's 5.0 mW goal, the narrowest of the three power margins.

Closure tables
--------------

The closure tables' own timing had read 1.2's worst setup 5.2 ps from sign-off's. Two
differences caused it, both in how our session timed, not in its inputs: it timed the
inputs of a gate that one net drives as switching together (an OA33x2 on 1.2's worst
path took 56.1 ps against sign-off's 50.7 ps), and it counted each output's budget from
its reference register's capturing-side arrival with a pessimism credit, where sign-off
takes the path's own side and no credit, which put every output 3 to 33 ps worse. With
both set as sign-off does, the tables read every worst slack within 0.2 ps of sign-off on
1.2 and 1.1 and within 0.1 ps on this build.

Shift model at FF
-----------------

The views check of the released layout passed with a largest difference of 1.76 ps on
the shift model at FF, on the hold arc of ``res_ready[0]`` (fall at 160 ps: 70.53 ps in
the model, 68.77 ps flat), while the functional model at FF matched flat timing there.
The arc is a plain ``hold_rising`` arc to ``clk``, with no condition. Flat timing's worst
path for it ends at ``out_valid`` of lane 0's result queue, but the model's comes from
``tail[2]`` of the same queue, which flat timing puts at 68.37 ps: through ``input498``,
``_048185_``, ``_048186_``, ``_048200_`` and the AO32x1 ``_079102_`` (input ``A1``) to
``D``, with the clock at 161.51 ps and the 5.59 ps hold time of the flop's unconditional
``D`` arc.

The whole difference lies in ``_079102_``. Its ``B2`` input carries the same transition
as ``A1``, through ``_079097_`` and ``_079101_``, and with ``scan_en`` held the model
writer times the two as switching together, about 2.2 ps faster than flat timing, which
never pairs inputs that are not on one net. With the gate's delay fixed, the models
written with ``scan_en`` held and free agree within 0.02 ps, and holding ``SE`` of
``tail[2]`` alone in a session with ``scan_en`` free brings the error back. The model asks
1.76 ps more hold than the block needs, so it errs on the safe side. Written with
``scan_en`` free, as the grade's are, the same layout's views check reads:

=============================== ================= =================
Views check, largest difference scan_en held      scan_en free
=============================== ================= =================
Functional, SS                  0.65 ps           0.65 ps
Functional, FF                  0.59 ps           0.59 ps
Shift, SS                       0.65 ps           0.65 ps
Shift, FF                       1.76 ps           0.59 ps
=============================== ================= =================

The first column is ``make split-sram-views`` of the release run, the second the same
command with the free form into a folder of its own. Only the two shift Liberty files
differ, and the free models also carry arcs on ``scan_en``, which the check exempts. The
release keeps its held models, so that ``make signoff`` writes 4.0's views as released,
and the cause stands here. The path figures come from timing sessions of our own on the
routed database with the views' parasitics, which no target runs.

What was not checked
--------------------

The SRAM timing and power rest on the macro's typical-only abstract Liberty (derated 10%
for timing), so the SRAM figures are estimates. The views check passed with a largest
difference of 1.76 ps on the shift model at FF (``res_ready[0]`` hold, limit 2 ps),
against 0.69 ps or less on the earlier builds, for the cause given above. DRC is sign-off's sampled windows, and
ASAP7 has no antenna rules and no device LVS.
