==============
Split SRAM 1
==============

The first layout of the split-SRAM build, from 1.2's sources with
``split_sram/rtl.patch`` synthesized at 1.0 ns, through placement, the clock tree and
global routing with the layout settings of the plan (``flow/split_sram.mk``). We judged
it at placement, after the tree and at global route, and tried four ways of clocking
the SRAMs before detailed routing. Figures are the flow's own, at the slow corner for
setup and the fast one for hold, unless a line says otherwise, and the hold buffers by
cause come from ``make area-accounting`` on each stage's DEF.

Synthesis and placement
-----------------------

Synthesis gave 43,907 cells and 10,555 registers in 12,102 um2 with the sixteen macros
at 5,504 um2, against 43,995 cells in 12,103 um2 for 1.2 (*Low power 1*). Its estimate of
the layout missed the period by 26 ps (2.6%), on the same path from the core reset
synchronizer to ``fill_ready`` as 1.2's 18 ps. The floorplan (``FLW-0962``) made the
channels 6.048 um and the band 22.824 um, and the floorplan check passed 7 of 7 on the
placed block, at 46.5% of the core as synthesized and 50.4% as placed. Placement ended
17.4 ps short of setup at ideal clocks (1.2: 35.9 ps to spare), on a coordinate
transform register of lane 1, which the repair after the tree took to +31.6 ps.

The first floorplan put both rows on the placement grid. Global routing then stopped at
once (``DRT-0073``): the 600 signal pins of the eight flipped macros of the lower row had
no access point, because a flipped macro puts its pins half an M4 pitch off the tracks.
The lower row now moves 0.024 um down (*Floorplan* of the split-SRAM build in the
specification), and every pin has access.

SRAM clocks
-----------

With the tree builder's own result, each SRAM gate is a sink of the register tree and
drives each half through a buffer of its own (BUFx12), so the macro clock arrives at
136.8 to 143.6 ps at the fast corner, while the registers that drive the macro inputs
see it at 139.5 to 151.1 ps. The macro wants 55 ps of hold with its derate, and 687
hold buffers went onto 277 SRAM write data paths by global route. We tried four
changes. The first two ran on the same placement through the tree and global route:

=========================================== ========== ========== ==========
At global route                             Stock      Gate one   Gate two
                                                       level up   levels up
=========================================== ========== ========== ==========
Macro clocks, fast corner (ps)              137-144    112-136    105-126
Registers, fast corner (ps)                 107-154    107-158    107-179
Hold buffers, SRAM inputs                   687        138        0
Hold buffers, scheduler and crossbar        285        318        1,424
Hold buffers, scan links                    340        370        618
Hold buffers, all                           3,061      2,368      3,850
SRAM gate enables, worst setup (ps)         27.3       20.7       29.7
=========================================== ========== ========== ==========

The clock arrivals and the enables' setup are our own timing of each database from
placement parasitics; the flow's stage classes read 27.4 ps for the enables with the gate
one level up.

- Moving each gate's clock pin one buffer up the tree (``flow/sram_gate_taps.tcl``)
  brought the macro clocks 8 to 25 ps earlier and cut the SRAM inputs' hold buffers from
  687 to 138, and all hold buffers from 3,061 to 2,368.
- Two buffers up met every SRAM input's hold without a buffer, but the wires from those
  upper nets to the channels slowed the registers below them: lane 1's crossbar weights
  saw the clock at 179 ps against 153, and the scheduler, crossbar and scan links took
  1,354 more hold buffers than with one level.
- Letting the gate drive both halves without the tree's buffers, tried at the tree
  stage of the first placement, made the macro clock later (300 to 316 ps at the slow
  corner against 284 to 299), because one ICGx5 drives two 25 fF pins more slowly than
  the two buffers do.
- A latency of -40 ps set on the sixteen macro clock pins, for the tree builder to build
  as skew, left the macro clocks late at the tree stage (295 to 302 ps at the slow
  corner) and widened the register tree to 254 to 345 ps.

The build keeps the gate one level up (``SRAM_GATE_TAP_LEVELS = 1``).

Clock tree
----------

The ``clk`` tree came out at 249.5 to 271.1 ps at the slow corner (21.6 ps of skew) and
the ``ring_clk`` tree at 197.4 to 200.3 ps. The repair after the tree padded hold with
1,831 buffers (1.2: 2,782). The tree's power, estimated with ``make clock-power`` from
placement parasitics at the typical corner with 1.2's gate duties
(``low_power/gate_duties.txt``), and 1.2's figures from *Low power 1*:

====================== ================== ==================
Group (mW)             Low power 1        Split SRAM 1
====================== ================== ==================
Clock tree and gates   3.13               2.93
Registers              13.2               12.2
SRAMs (Liberty only)   5.46               10.9
====================== ================== ==================

The SRAMs' own power doubles, as planned. Scaled by the ratio that the estimate read
against sign-off for 1.2's tree (0.72), the tree comes to about 4.1 mW against the
goal of 5.0 mW.

Global route
------------

Global routing used 21.0% of the resource and ended with no overflow (33 edges over
after the first pass, none after the extra iterations), in 493,550 um of wire. The
repair at global route padded hold with 291 buffers and the power recovery moved 988
cells from SLVT to LVT and 3,995 one size down, added 246 hold buffers and took one
change back.

======================= ====== ======== ====== ========
Class                   Setup  Worst    Hold   Worst
                        ends   setup    ends   hold
======================= ====== ======== ====== ========
SRAM clock gate enables 8      27.4     4      183.5
bank scheduler          88     56.7     1,556  5.1
coordinate transform    484    11.3     1,920  6.0
footprint setup         243    17.1     1,232  5.8
read and held registers 150    12.9     2,732  6.3
result queue            147    22.6     552    5.2
tag tables and lookup   273    36.7     2,868  5.3
other                   31     17.0     89     25.4
======================= ====== ======== ====== ========

Ends with less than 200 ps of slack, by class (``make stage-classes
CLASSES_STAGE=5_1_grt``), slacks in ps; the other classes have more than 30 ps of setup
and 5 ps of hold. The worst setup is the coordinate transform at 11.3 ps, which the
recovery holds at its 10 ps margin.

The congestion map (``make congestion-map``) shows no gcell over capacity. The channels'
mouths at the band and the band itself run at 60 to 90% on the horizontal layers, and
M6 is full over 7.2% of the core, mostly where the supply straps and the reserved M7
pads take its tracks:

.. image:: ../doc/images/congestion_split_sram_1.png

The placement at global route, with the eight SRAM gates marked at the far ends of the
channels, where the clock pins are:

.. image:: ../doc/images/placement_split_sram_1.png

What was not checked
--------------------

The stage figures rest on the flow's own parasitics, and the enables' and SRAM inputs'
setup are judged again at sign-off. The trials of the tree ran on one placement each,
so part of the differences between them is the repairs' own spread.
