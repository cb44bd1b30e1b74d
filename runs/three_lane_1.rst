==============
Three lane 1
==============

The first layout of the three-lane build, from 1.2's sources at ``LANES`` = 3 with the
plan's outline, pins, SRAM rows and tap (``flow/three_lane.mk``, at a3df70d), through
placement, the clock tree and global routing. We judged it at the tree and at global
route before any detailed routing. The figures of 1.2 come from the same stages of its
signed-off layout (*Low power 2*) in ``build/low_power``, read with the same scripts.
Timing is the flow's own, with placement or global-route parasitics, at the slow corner
for setup and the fast one for hold.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 59,116 standard cells and 13,479 registers in 14,346.1 um2 with the eight
SRAMs, and its estimate of the layout missed the period by 30 ps (3.0%), on the path from
the core reset synchronizer to ``miss_valid`` that also leads 1.2's estimate (18 ps). The
floorplan reported ``Outline 1.300 wide to 1 high, core 46.4% used by cells and
macros``, 13,475 scan flops, 1,075 of 3,224 M7 tracks reserved and ``SRAM channel 11.232
um, band 22.464 um nominal, 22.800 um as placed``. Placement stitched the 13,475 scan flops
into 24 chains and legalized at 51.2% (1.2: 50.9%). The placed checks passed.

The placer put the lanes' back ends where the plan did not expect all of them. Lane 0's
filter, blend and result queue stand on the north strip and lane 2's on the west half of
the south strip, as planned, but lane 1's went to the east half of the south strip rather
than to the band's west mouth. All three crossbars keep their texel registers in the
band east of the centre, as 1.2's two did. The medians of each unit's register
positions, from the placed DEF:

=============================== ============ ============ ============
Unit (median x, y in um)        Lane 0       Lane 1       Lane 2
=============================== ============ ============ ============
Front                           52, 121      45, 77       42, 63
Crossbar                        121, 136     150, 22      98, 21
Filter                          125, 147     156, 13      74, 12
Result queue                    29, 147      34, 18       45, 7
Scheduler's lane entries        150, 109     167, 71      100, 69
=============================== ============ ============ ============

Lane 1's result queue therefore stands at the south edge, 45 to 90 um from its pins in
the middle of the west edge. Those are the queue's output registers to ``res_*`` and
the ports' ``res_ready`` into the credit, both with 450 ps of port budget.

.. image:: ../doc/images/placement_three_lane_1.png

SRAM clock tap
--------------

The tree was built twice from the same placement, with each SRAM gate's clock pin moved
one buffer up the tree (``SRAM_GATE_TAP_LEVELS = 1``) and without (0). Hold buffers come
from ``make area-accounting`` on each tree database, slacks from ``make stage-classes
CLASSES_STAGE=4_cts`` and the tree's power from ``make clock-power`` with 1.2's gate
duties:

=========================================== ============ ============
After the tree                              No tap       Tap
=========================================== ============ ============
Hold buffers on SRAM write data and address 930          508
Hold buffers, all                           4,544        4,213
SRAM address, worst setup (ps)              46.7         49.8
SRAM gate enables, worst setup (ps)         44.1         55.4
Tag table valid bits, worst setup (ps)      84.1         41.3
Stall to front stage gates, worst setup     56.8         64.5
Clock tree and gates, flow's estimate (mW)  2.78         2.78
=========================================== ============ ============

The tap saves 422 hold buffers on the SRAM inputs and costs none of the setup classes
that the design review named beyond the spread of the repairs (the tag tables' valid bits
came out lower with the tap, the gate enables higher). The flow's estimate reads the
same tree power for both, to 0.01 mW. It runs at the flow's default activity outside the
listed gates, so it reads 1.2's tree at 3.13 mW against 4.49 mW at sign-off and cannot
judge the 6.2 mW bar of the plan. The build keeps the tap, and sign-off's workload power
decides whether the tree fits, with the untapped tree as the fallback.

Global route
------------

Global routing ended without overflow in 645,687 um of wire (1.2: 473,089 um), with the
tightest gcell at 86% of what detailed routing can fill. The repair at global route
added 730 hold buffers, the power recovery made 3,007 Vt changes and 4,196 size changes
and kept 7,199 of them, and 245 hold buffers followed. The stage classes at global route
(``make stage-classes CLASSES_STAGE=5_1_grt``; 1.2 read the same way):

============================== ======= ======= ======= ======= ===============================================
Class, worst slack (ps)        Setup   Setup   Hold    Hold    Worst setup path of the build
                               1.2     5.0     1.2     5.0
============================== ======= ======= ======= ======= ===============================================
SRAM address                   15.3    15.3    9.7     21.6    scheduler lane 0 ``entry_slot`` to bank (1,1) ``addr_in[0]``
SRAM gate enables              12.5    24.0    121.0   165.8   scheduler lane 0 ``entry_slot`` to bank (1,2)'s gate
Stall to front stage gates     59.1    53.9    -       -       scheduler lane 0 ``entry_slot`` to lane 2's footprint gate
Tag table valid bits           33.5    27.8    8.3     10.7    scheduler ``valid[2]`` to table 0 ``entry_valid``
Miss key                       54.0    56.9    7.7     7.9     scheduler lane 1 ``entry_needed`` to ``u_miss.key[9]``
Bank scheduler                 49.3    21.6    5.1     5.3     scheduler lane 0 ``entry_block`` to ``credit``
Tag tables and lookup          28.4    11.1    5.3     5.0     held word to table 1 ``later[76]``
Coordinate transform           14.0    10.5    5.9     5.2     lane 2 ``xf1_distance`` to ``transform_weight``
Footprint setup                26.9    17.7    6.5     5.5     lane 2 transform to ``fp_next``
Cascade select                 31.0    19.3    5.7     5.5     lane 2 skid ``read_pointer`` to ``sel1_contains``
Result queue                   26.2    12.5    5.2     5.5     lane 1 blend ``lit_sum`` to queue ``res_data``
Filter and blend               24.2    28.9    5.1     5.6     lane 0 crossbar to filter ``lit``
Read and held registers        124.2   131.2   5.3     6.9
Crossbar                       167.3   92.6    5.5     5.1
Other (ports)                  20.7    9.0     24.8    28.3    ``u_miss.key[2]`` to ``miss_data[2]``
============================== ======= ======= ======= ======= ===============================================

Every class meets setup and the 5 ps hold margin of the repairs. The worst setup ends are
those that the power recovery holds at its 10 ps margin (the transform and the miss
request port), and the classes that the design review named came out with 15 to 54 ps,
not the -27 to -2 ps that it projected from synthesis, because the repairs after the
tree and at global route sized those paths. The stall's worst path starts at a
scheduler entry of lane 0 and ends at lane 2's footprint gate, as the plan expected of
the deeper served set. No RTL change is needed at this stage.

The clock report at global route (``make clock-report CLOCK_REPORT_STAGE=5_1_grt``) puts
the SRAM clocks at the early side of the registers' range at the fast corner, which is
what the tap is for:

==================================== ================== ==================
Clock arrival, ``clk`` (ps)          1.2                5.0
==================================== ================== ==================
Registers, slow corner               272.6 to 299.7     294.1 to 329.8
Registers, fast corner               140.4 to 161.9     152.1 to 180.9
SRAMs, fast corner                   151.9 to 155.1     152.8 to 161.4
Largest slew at SRAM gate clock pins 36.4 (no tap)      64.3
==================================== ================== ==================

The ``clk`` tree's skew grew from 27.1 to 35.6 ps at the slow corner over the larger die,
beyond the tree builder's 30 ps bound, and the hold buffers grew with it (below). The
largest slew at an SRAM gate's clock pin is 64.3 ps at the slow corner from the
global-route estimate, against 46.8 ps on 4.0's routed block; sign-off's limit is 60 ps at
the typical corner, so this is a risk to watch on the routed block.

======================================= ================ ================
At global route                         1.2              5.0
======================================= ================ ================
Instances (taps included)               55,939           74,712
Registers, area (um2)                   3,848.4          4,913.6
Logic, area (um2)                       3,739.8          5,244.0
Clock tree, area (um2)                  161.5            203.8
Hold buffers                            3,474            5,188
Core used (LEF sizes)                   52.4%            53.0%
SLVT share (cells)                      5.4%             6.3%
Wire, global route (um)                 473,089          645,687
======================================= ================ ================

======================================= ================ ================
Hold buffers by cause, global route     1.2              5.0
======================================= ================ ================
SRAM write data                         1,025            856
Miss and fill                           1,083            920
Input skid                              481              941
Tag lookup                              91               691
Scheduler                               15               476
Crossbar                                201              563
Scan links                              410              538
======================================= ================ ================

The SRAM inputs take fewer buffers than in 1.2 despite the larger die. The tag lookup,
scheduler and crossbar take many more: their registers lie on both sides of the larger
tree's skew, and their short paths between neighbouring leaves now need a buffer each.
Each costs about 0.08 um2 and little power.

Read data and congestion
------------------------

``scripts/lane_wires.py`` on the placed DEFs (half perimeters of cell origins, nets of
at most 16 pins):

======================================= ================ ================
Placed wiring                           1.2              5.0
======================================= ================ ================
Read and held register nets, total (um) 21,747           25,128
Read and held register nets, longest    87.5             87.0
Crossbar nets, lane 0, total            11,392           12,253
Crossbar nets, lane 1, total            12,454           12,965
Crossbar nets, lane 2, total            n/a              13,214
Bank to crossbar, farthest (centroids)  90.9 (lane 0)    76.6 (lane 0)
======================================= ================ ================

The crossbars stand in the band rather than on the strips, so the farthest bank is 77 um
from its crossbar's texel registers, less than the plan's 115 um. The mouth-to-crossbar
paths (read and held registers, crossbar) keep 92.6 ps or more at global route.

The router's usage in the band, over the rows' width, and over the SRAMs (own counts from
the global route's gcells, ``make congestion-map``):

======================================= ================ ================
Usage at global route                   1.2              5.0
======================================= ================ ================
Band, M2 / M4 / M6                      65.0 / 62.2 /    68.2 / 67.4 /
                                        72.7%            76.2%
Band, gcells over 90% on M4             2.9%             7.7%
Over the SRAMs, M5 / M7                 43.9 / 57.4%     47.5 / 58.1%
Whole core, worst layer over 90%        12.4%            12.8%
======================================= ================ ================

The band is a few points fuller on the horizontal layers, with three crossbars drawing
from it, and the crossings over the rows (design review, T6) use M5 and M7 as in 1.2,
where a third of M7 is the reserved tracks:

.. image:: ../doc/images/congestion_three_lane_1.png

What was not checked
--------------------

Power on the workload, the drop and the SLVT share at sign-off come only from a routed
layout, and the flow's power estimate cannot stand in for them. The placement of lane 1's
back end away from its pins is judged by the port budgets at sign-off. The tree's skew
beyond its 30 ps bound is left to the hold repair; the ECO and sign-off judge hold at the
fast corner on extracted wires.
