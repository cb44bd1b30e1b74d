==============
Three lane 2
==============

The three-lane build as signed off: *Three lane 1*'s placement, tree and global route
carried on through detailed routing, the timing ECO and the final stage with the same
settings (``flow/three_lane.mk``), the shift models written with ``scan_en`` free and the
scan shift and reset benches at three lanes. The first sign-off run of the routed block
passed every check but ``record``, which had no rows for the configuration yet:
``SIGNOFF FAIL shadow_sampler_three_lane (not signed off): 29 passed; failed: record; not
applicable: frozen, antenna, rebuilt, levels``. The run with ``--record`` on the same
layout wrote the build's rows of ``runs/signoff.csv`` (below). The own checks passed 4 of
4, the floorplan check 7 of 7 on the final DEF, and the views check on every bit.

Layout
------

Detailed routing ended without a violation. The timing ECO on the routed database found
150 hold ends below its 5 ps margin, added 133 hold buffers, changed 161 cells in all and
rerouted 322 nets, after which the flow read setup +23.2 ps and hold +5.1 ps. Sign-off
then read setup +32.4 ps at SS and hold +3.3 ps at FF.

The views check (``make three-lane-views``) first failed on the shift models, written with
``scan_en`` held as in 1.2 and 4.0: 6.10 ps at SS and 3.15 ps at FF, both on
``res_ready[2]``, the same kind of error as 4.0's 1.76 ps on ``res_ready[0]`` (*Split SRAM
2*, Shift model at FF). Written with ``scan_en`` free, every view of both modes is within
0.72 ps of flat timing. The own checks first failed on the scan shift and reset benches,
which declare two lanes' ports; the bench patch now sets them to three, and the scan
shift loaded and unloaded all 24 chains (22 of 574 or 575 flops, 2 of 422).

SRAM clock tap at sign-off
--------------------------

The untapped tree of *Three lane 1* was routed the same way and timed by sign-off's
``power``, ``slack`` and ``clocks`` checks alone (``--only``, stopped once ``power`` had
passed). Power per instance from both runs' tables:

=========================================== ============ ============
Sign-off, TT, workload                      No tap       Tap (kept)
=========================================== ============ ============
Clock tree and gates                        6.256 mW     6.258 mW
of it in the eight SRAM gates               0.010 mW     0.010 mW
Hold buffers                                5,672        5,321
Hold buffers' power                         0.62 mW      0.59 mW
Registers                                   12.54 mW     12.55 mW
=========================================== ============ ============

The tap costs the tree 0.003 mW here, not the 0.35 mW that the plan had budgeted from
4.0 (design review, T4), and saves 351 hold buffers. In 4.0 the tree's rise over 1.2 came
with sixteen macro clock pins and buffers below the gates, not from the tap's wire alone.

Against 1.2
-----------

Figures of 1.2 are from its sign-off run of the released layout (DEF ``2f5208aa``) and
its routed DEF, those of 5.0 from the first sign-off run of this layout; tables from
``make area-accounting``, ``scripts/power_accounting.py``, ``make closure-tables``,
``make clock-report`` and ``scripts/lane_wires.py`` on both.

=========================================== ================ ================
Area and floorplan                          1.2              5.0
=========================================== ================ ================
Die                                         189.864 x        206.334 x
                                            146.070 um       158.760 um
Core                                        26,300.9 um2     31,199.0 um2
SRAMs (LEF size)                            5,617.9 um2      5,617.9 um2
Registers                                   3,848.4 um2      4,913.6 um2
Logic                                       3,739.6 um2      5,244.0 um2
Clock tree (buffers and gates)              161.5 um2 (984)  203.8 um2 (1,078)
Hold buffers                                273.7 um2        409.8 um2
Utilization of the core, sign-off           52.4%            53.0%
Placed cells                                51,247           69,577
SLVT share                                  5.4%             6.3%
=========================================== ================ ================

=========================================== ================ ================
Read data and crossbars (routed DEF)        1.2              5.0
=========================================== ================ ================
Read and held register nets                 20,595 um,       24,042 um,
                                            longest 97.1 um  longest 119.5 um
Crossbar nets, lane 0                       14,327 um        16,087 um
Crossbar nets, lane 1                       17,577 um        16,964 um
Crossbar nets, lane 2                                        15,525 um
Farthest bank from a crossbar (centroids)   90.9 um          76.6 um
SRAM read to compare, worst setup at SS     +74.0 ps         +65.3 ps
Longest read-data net, macro to register    52.8 um          37.6 um
=========================================== ================ ================

The three crossbars keep their texel registers in the band east of the centre, as 1.2's
two did, so the farthest bank is nearer than in 1.2, while the read registers' nets are
longer because they now fan out to three crossbars. The mouth-to-crossbar paths lost
8.7 ps against 1.2, less than the plan's few tens.

=========================================== ========================= =========================
Timing (sign-off)                           1.2                       5.0
=========================================== ========================= =========================
Setup, func, SS                             +36.1 ps                  +32.4 ps
Setup, func, FF                             +255.7 ps                 +242.7 ps
Setup, shift, SS                            +757.8 ps                 +802.9 ps
Hold, func, FF                              +0.8 ps                   +3.3 ps
Hold, func, SS                              +12.4 ps                  +16.2 ps
Hold, shift, FF                             +3.3 ps                   +3.3 ps
Clock latency, SS                           249.1 ps                  266.5 ps
Clock skew                                  20.8 ps                   34.7 ps
Port skew                                   11.0 ps                   13.4 ps
Static drop, worst rail                     0.82% (5.7 mV)            1.09% (7.6 mV)
=========================================== ========================= =========================

The worst path of each class, from ``make closure-tables`` (its worst slacks equal
sign-off's within 0.5 ps on this build):

=========================================== ============================ ============================
Class, worst slack                          1.2                          5.0
=========================================== ============================ ============================
Transform multiply, setup SS                +36.0 ps                     +32.4 ps (lane 0)
Blend multiply, setup SS                    +36.5 ps                     +38.6 ps (lane 1)
Issue and replacement, setup SS             +74.7 ps                     +44.6 ps
Bank address and write, setup SS            +71.7 ps                     +60.3 ps
Stall, worst path, setup SS                 +85.6 ps, 114 loads behind   +72.7 ps, 165 loads behind
                                            16 buffers                   33 buffers
Stall at a front stage gate, setup SS       +105.3 ps                    +84.5 ps
Tag lookup, setup SS                        +222.4 ps                    +257.2 ps
Hold, func, FF, worst                       +0.8 ps, fill data into an   +3.3 ps, ``fill_data`` port
                                            SRAM                         into the miss handler
Bank address and write, hold FF             +0.8 ps                      +4.0 ps
=========================================== ============================ ============================

The classes that the third lane deepens lost 10 to 30 ps against 1.2 (issue and
replacement 30.1 ps, the stall 12.9 ps at its worst end and 20.8 ps at the stage gates,
the bank address 11.4 ps), within the margins of the plan and of the review's own
projections from synthesis, which the repairs after the tree and at global route
bettered. The worst path is still a transform multiply. The stall's tree doubled its
buffers for 51 more loads over the wider die.

=========================================== ============ ============
Hold buffers by cause                       1.2          5.0
=========================================== ============ ============
SRAM write data and address                 1,040        879
Scan links                                  418          572
Miss and fill (fill port registers)         1,083        920
Input skid (fragment port registers)        481          941
Tag lookup and scheduler                    106          1,176
Crossbar                                    206          624
Other functional paths                      168          209
All                                         3,502        5,321
=========================================== ============ ============

The tag lookup, scheduler and crossbar took most of the growth: the ``clk`` tree spans a
die 9% wider and taller with 30% more sinks, and its skew rose from 20.8 to 34.7 ps, so
short paths between registers on different branches need a buffer. The SRAM inputs took
fewer than in 1.2 despite the larger die, because of the tap.

=========================================== ======================= =======================
Clock arrivals (``make clock-report``)      1.2                     5.0
=========================================== ======================= =======================
Registers, SS                               257.3 to 279.5 ps       276.3 to 315.2 ps
SRAM clock pins, SS                         274.8 to 280.6 ps       262.9 to 283.6 ps
Registers, FF                               132.8 to 148.7 ps       142.2 to 161.3 ps
SRAM clock pins, FF                         142.7 to 147.4 ps       141.0 to 150.0 ps
SRAM gate clock pins, largest slew, SS                              52.9 ps
=========================================== ======================= =======================

With the tap the macro clocks come at the early edge of the registers' range at FF
(141.0 to 150.0 ps against a register mean of 151.7 ps), where 1.2's sat in its middle.
The largest slew at an SRAM gate's clock pin is 52.9 ps at SS on the routed block (64.3
ps in the global-route estimate of *Three lane 1*); sign-off's ``clocks`` and
``electrical`` pass.

=========================================== ============ ============ ========
Power on the workload, TT (mW)              1.2          5.0          Goal
=========================================== ============ ============ ========
Total                                       45.00        54.42        65.0
Registers (sequential)                      8.77         12.55        13.0
Clock tree and gates                        4.49         6.26         6.5
SRAMs, their own Liberty                    4.15         5.32
SRAMs, the fixed share                      24.00        24.00
Hold buffers                                0.22         0.59
Other logic                                 3.37         5.71
Leakage, all                                1.12         1.16
=========================================== ============ ============ ========

=========================================== ============ ============
Power by cause (fixed SRAM share aside, mW) 1.2          5.0
=========================================== ============ ============
Registers, the configuration copies         0.01         0.01
Registers, the others                       8.76         12.54
Clock tree and gates                        4.49         6.26
SRAM clocks (the SRAMs' own power)          4.15         5.32
Other logic                                 3.37         5.71
Hold buffers                                0.22         0.59
=========================================== ============ ============

=========================================== ============ ============
Registers by clock edges on the workload    1.2          5.0
=========================================== ============ ============
Every edge                                  399          430
Half of the edges or more                   5,306        7,959
A tenth or more                             800          1,472
Under a tenth                               3,724        3,180
Stopped                                     326          438
=========================================== ============ ============

The registers rose by 43% and the tree by 39%, against the plan's 36% and 34 to 43% after
the review (T4, T5). The workload at three lanes passes 1.40 times 1.2's fragments a
cycle, and 7,959 registers see half of the edges or more against 5,306 in 1.2. The registers
are 0.45 mW (3.5%) and the tree 0.24 mW (3.7%) under their goals, the two narrowest
margins; the total is 10.6 mW under its goal. The SRAMs' own power rose 28%, against 40%
more reads a cycle in the cycle model, since their leakage does not grow. The drop, 1.09%
against 1.2's 0.82%, follows the power density on 1.0's grid (54.4 mW over 32,758 um2
against 45.0 over 27,734).

=========================================== ============ ============
Function (sign-off bench, workload)         1.2          5.0
=========================================== ============ ============
Fragments per lane per cycle                0.922        0.862
Fragments per cycle, all lanes              1.844        2.586
Peak, per lane per cycle                    1.000        1.000
Latency, cycles                             14           14
Groups with a conflict (cycle model)        3.09%        7.53%
Held-word hits (cycle model)                84.6%        81.7%
=========================================== ============ ============

The rows of ``runs/signoff.csv`` come from the ``--record`` run, whose verdict and
figures are given in *Release 5.0* once the release runs.

What was not checked
--------------------

The SRAM timing and power rest on the macro's typical-only abstract Liberty (derated 10%
for timing), so the SRAM figures are estimates. The untapped tree was timed only by
``power``, ``slack`` and ``clocks`` and not signed off. DRC is sign-off's sampled windows,
and ASAP7 has no antenna rules and no device LVS. The conflict and held-word rates are the
cycle model's; the bench measures the throughput alone.
