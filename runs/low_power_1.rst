===========
Low power 1
===========

The first layout of the low-power build, from 1.1's sources with ``low_power/rtl.patch``
synthesized at 1.0 ns, through placement, the clock tree and global routing with the
layout settings of the reviewed plan (``flow/low_power.mk`` at b5c1e4b) and the power
recovery below. We judged it at placement, after the tree and at global route before
starting detailed routing. Figures are the flow's own, at the slow corner for setup and
the fast one for hold, unless a line says otherwise.

Synthesis and placement
-----------------------

Synthesis gave 43,995 cells and 10,555 registers in 12,103 um2, against 43,967 cells in
12,184 um2 for the same sources without the patch (the compact derivative's synthesis):
the pending, active and held registers lost their hold multiplexers, and the gates and
the held words' generate blocks took about as many cells back. Its estimate of the
layout missed the period by 18 ps (1.8%), against 8 ps for 1.1's sources, on the path
from the core reset synchronizer to ``fill_ready``. A first synthesis before the miss
request registers got their load term back had given 43,339 cells in 12,057 um2. Placement closed setup
with 35.9 ps to spare at ideal clocks, in 13,376 um2 (51% of the core).

Clock tree
----------

The tree-stage hook placed the eight SRAM gates beside their macros and swapped them to
ICGx5 (``FLW-0951``). The ``clk`` tree has 810 buffers (610 leaves) for 9,717 sinks, with
latency 265.5 to 279.9 ps and 14.4 ps of skew; the ``ring_clk`` tree has 71 buffers for
846 sinks. 1.0's tree had 593 and 50 buffers, and the compact derivative's 736 and 65: the
gates of the copies, the staging registers and the held words each get a tree of their
own. The repair after the tree took setup from -110.9 ps (a clock gate enable of tag
lookup 1, as in 1.0's first tree at -107.7 ps) to +19.2 ps, and padded 1,338 hold ends
with 2,800 buffers (1.0: 3,731 with the stock repair; compact: 2,438).

The tree's power, estimated with ``make clock-power`` from placement parasitics at the
typical corner, with the 20 new gates open for their share of the workload's cycles
(``low_power/gate_duties.txt`` as it then stood, with shares from a count of the RTL
workload run that the gate-level workload of *Low power 2* later confirmed within 0.3
points) and every other pin at the timer's default activity:

====================== ================== ============================
Group (mW)             1.0's tree stage   Low power 1, tree stage
====================== ================== ============================
Clock tree and gates   3.99               3.13
Registers              17.8               13.2
SRAMs (Liberty only)   22.7               5.46
====================== ================== ============================

The estimate reads 1.0's tree 28% below sign-off's 5.54 mW for 1.1 (the same tree, with
extracted wires and the workload's activity). Scaled by that ratio the new tree comes to
about 4.35 mW against the goal of 5.0 mW. The register and data estimates rest on
default activities and are given for the comparison only.

Global route and power recovery
-------------------------------

Global routing used 19.8% of the resource with no overflow. The repair at global route
met setup at +20.6 ps and padded hold with 374 buffers.

The plan's recovery step (the repair's own power recovery, at a margin of 10 ps and
then of 0) changed no cell: with the worst slack at +20.6 ps it found no slack to give,
as on the derivative's database in the review (L4). On 1.0's global route, with +38 ps,
the same command had resized 2,492 cells. So the build now recovers by slack in its own
step (``flow/power_recovery.tcl``): each logic cell whose output keeps 60 ps of setup
slack moves from SLVT to LVT and then one size down, changes on paths that end below
10 ps are taken back, and the hold repair pads what the faster drivers of the smaller
cells now miss. On this layout it moved 693 cells to LVT and 3,534 one size down, took 6
back, and added 271 hold buffers. The design area fell from 13,812 to 13,785 um2, the
estimated logic power by 2.1% and the estimated leakage from 50.8 to 45.4 uW, and setup
ended at +9.9 ps, with hold at +5.2 ps.

Timing by class
---------------

Worst slack in ps of the ends with less than 200 ps, by the unit of the end
(``make stage-classes``), after the tree and after global route with the recovery:

======================== =========== =================== ========== ==================
Class of endpoint        Setup, tree Setup, global route Hold, tree Hold, global route
======================== =========== =================== ========== ==================
SRAM clock gate enables  52.8        17.1                121.1      123.2             
SRAM inputs              92.4        17.5                5.0        10.0              
bank scheduler           49.2        50.9                5.4        5.2               
cascade select           77.6        27.6                5.5        5.3               
configuration            -           -                   5.2        5.2               
coordinate transform     23.0        12.1                5.1        5.7               
crossbar                 -           147.0               5.2        5.2               
filter and blend         24.8        19.5                5.1        5.3               
footprint setup          29.0        14.9                5.4        5.5               
held word gate enables   193.8       115.2               83.1       93.4              
input skid               115.0       64.6                7.5        5.0               
miss handler             116.8       46.7                6.2        5.3               
other ends               38.0        27.6                28.8       26.3              
other clock gate enables 55.2        47.3                57.5       56.7              
read and held registers  160.1       127.9               7.1        6.5               
result queue             27.7        16.3                5.1        5.3               
tag tables and lookup    77.2        22.8                5.3        5.3               
======================== =========== =================== ========== ==================

The SRAM gate enables keep 17 ps of setup at global route, after the recovery took the
slack that the tree stage had left there (52.8 ps). Their hold is ample, because the
enable is the late issue decision. Timing was near the goal with no overflow, so the
layout went on to detailed routing.
