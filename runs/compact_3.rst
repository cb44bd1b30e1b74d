Compact 3
=========

The signed-off layout of the compact derivative: 1.1's sources at 1.0 GHz in a die of
169.506 x 130.410 um, 79.7% of 1.0's, with 42 clusters of spare cells. It is *Compact 2*
with the two fixes that came from it, the SRAM band kept at its nominal height and a
timing ECO that keeps 5 ps at every end, built from an empty folder with the committed
flow (``make compact-layout``, 8 threads). *Compact 2*'s flow gave the same final DEF at 6
and at 8 threads.

Layout
------

The floorplan started at 59.1% of the core, the band as placed is 22.80 um with the
north strip at 8.49 um and the south strip at 10.80 um, and no point of the rows is
more than 25.3 um from a spare cluster. Global route used 26.5% of the resource with no
overflow, its tightest gcell at 90% of what detailed routing can fill at (107.2, 68.4)
um in the band, and setup at +13.4 ps. The hold repairs added 2,438 buffers after the
tree, 416 at global route and 82 in the timing ECO, 2,936 in all. The ECO changed 88
cells and rerouted 175 nets, and left the flow's worst hold at +5.1 ps.

Sign-off
--------

``SIGNOFF PASS shadow_sampler_compact: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` (the run that wrote the derivative's rows of
``runs/signoff.csv``). In the same build the project's checks passed: views of both modes
at SS and FF within 0.69 ps of flat timing on every bit, the M7 track report (883
reserved tracks free in the DEF and the LEF), the SLVT share (4.0%), scan shift through
all 24 chains, control outputs known after reset from X, the floorplan check (7 of 7),
the spare check (546 spares unchanged since placement, farthest row point 25.34 um from a
cluster against 26) and the seven reset paths (worst ``rst_n`` to ``fill_ready`` at
+141.3 ps).

Against release 1.1
-------------------

Figures of sign-off unless the row says otherwise. The 1.1 column is its release run
(*Release 1.1*); its layout is 1.0's with the ECO, so its global-route usage is 1.0's
(*Compact 1*). Leakage and power are at TT on the workload. Slacks are in ps.

=================================== ===================== =====================
Figure                              1.1                   Compact 3
=================================== ===================== =====================
Die area                            27,733 um2            22,105 um2 (79.7%)
Core area                           26,301 um2            20,828 um2
Utilization at synthesis            46.5%                 59.1%
Utilization placed (cells, SRAMs)   53.1%                 67.1%
Placed cells                        51,647                51,218
Cell area                           8,214 um2             8,224 um2
Routed wire length                  388,361 um            379,780 um
Global-route usage M2 to M7         12.4, 24.6, 24.3,     17.5, 31.7, 31.6,
                                    22.5, 25.1, 5.1%      27.6, 31.3, 10.4%
Global-route usage, all layers      20.3%                 26.5%
SLVT share of the placed cells      7.2%                  4.0%
Leakage                             1.13 mW               1.12 mW
Power on the workload               67.6 mW               67.5 mW
Static drop, VDD / VSS              0.79% / 0.81%         0.66% / 0.63%
Setup, func, SS / FF                +13.2 / +257.0        +28.2 / +250.2
Hold, func, SS / FF                 +20.3 / +3.8          +18.2 / +2.5
Setup, shift, SS / FF               +824.0 / +909.4       +824.4 / +910.9
Hold, shift, SS / FF                +20.3 / +3.8          +18.2 / +3.2
=================================== ===================== =====================

The worst hold end at FF is the fill data into bank 0 of group 0 (``wd_in[43]``), whose
derated hold time the ECO met with 2.5 ps left. The worst setup end is the lane 0
transform's reciprocal into ``transform_weight[4]``.

Area by class, from ``make area-accounting`` on both final DEFs, as a share of each core:

============== ================== ===================
Class          1.1 um2 (core %)   Compact 3 um2 (core %)
============== ================== ===================
SRAMs          5,617.9 (21.4)     5,617.9 (27.0)
Registers      3,847.8 (14.6)     3,847.7 (18.5)
Logic          3,834.2 (14.6)     3,895.0 (18.7)
Clock tree     143.1 (0.5)        161.4 (0.8)
Hold buffers   389.0 (1.5)        250.2 (1.2)
Spares         0                  69.8 (0.3)
Taps           137.4 (0.5)        126.0 (0.6)
Fill and decap 11,254.3 (42.8)    5,783.1 (27.8)
============== ================== ===================

Logic holds the synthesized cells (3,445.8 and 3,531.8 um2) and the repairs' buffers and
rebuilt cones; in 1.1 also the ECO's own 51.1 um2. The rows left under SRAM halos and
unused sites make up the rest of each core.

Hold buffers by cause, for 1.1, the 1.2 GHz grade (*Grade 2*) and the derivative:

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

The derivative's repairs pad only the ends that miss their margin, which removed most of
the single buffers on short paths between register stages (crossbar, scheduler, tag
lookup, filter). What is left comes from the paths themselves: the SRAM write data with
its derated 55 ps hold time (2.4 buffers a pin), the inputs with a minimum delay of 0
(input skid, miss and fill, 3 a path), and scan links between clock leaves.

Worst setup slack of each class at SS. The 1.1 column is 1.0's *Closure 1* with the ECO's
compare (*Grade 2*). The derivative's column comes from ``make closure-tables`` on this
run, whose own timing put the worst end 2.8 ps below sign-off's (+25.4 against +28.2 ps,
on another launch register of the same end), so the tables were written with that noted
and their slacks are the router's timing, not sign-off's.

====================== ============ =========
Class                  1.1          Compact 3
====================== ============ =========
transform multiply     +61.6        +25.4
blend multiply         +49.4        +29.3
cascade select         +63.1        +37.9
footprint setup        +73.3        +38.5
SRAM read to compare   +13.2        +67.6
issue and replacement  +79.5        +73.3
port                   +98.7        +75.2
stall fan-out          +134.3       +99.3
bank address and write +138.4       +125.0
====================== ============ =========

Every class keeps more than 25 ps. The arithmetic classes of the lanes lost 10 to 36 ps
against 1.1 at the smaller outline. The SRAM read to compare gained, because synthesis
built the compare cone whole, where 1.1's ECO had patched it in.

What was not checked
--------------------

A functional ECO on the derivative, which would use the spares, was not run. The
closure tables' timing disagrees with sign-off's by 2.8 ps on the worst end, as noted.
