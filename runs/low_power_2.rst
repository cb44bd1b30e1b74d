===========
Low power 2
===========

The signed-off layout of the low-power build: *Low power 1*'s synthesis and placement,
with the clock tree, global route, detailed route, timing ECO and final stage run again
after two fixes that *Low power 1*'s routed block called for. ``signoff run
signoff/shadow_sampler_low_power.toml --record`` on it ended with ``SIGNOFF PASS
shadow_sampler_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record``,
and the own checks (4 of 4), the floorplan check of the final DEF (7 of 7) and the reset
paths (7 of 7) passed. The layout settings are those of the commit that lands this
record.

What Low power 1 showed
-----------------------

*Low power 1* went on from its global route to detailed routing, the timing ECO and a
whole sign-off run. Sign-off passed every check of the block but ``record``, which had
no row yet (power 45.0 mW, setup +22.4 ps, hold +1.6 ps), but the own check of the reset
paths failed four of its seven paths:

.. code-block:: text

   FAIL  rst_n       to frag_ready[0]   arrival   570.6 ps, slack    -20.6 ps
   FAIL  rst_n       to frag_ready[1]   arrival   618.7 ps, slack    -68.7 ps
   FAIL  rst_n       to res_valid[0]    arrival   566.1 ps, slack    -16.1 ps
   FAIL  rst_n       to miss_valid      arrival   488.1 ps, slack    -38.1 ps

The bound of one core period on ``rst_n`` reaches the handshake outputs only through the
synchronizers' clear and set arcs, which the flow's timing skips, so no repair saw these
paths, and the power recovery had downsized the inverters of the reset tree on them
(``rebuffer2511``, an INVx1 driving 13 loads on the path to ``frag_ready[1]``). The
repairs of the build now time those arcs (``flow/reset_arcs.tcl``, sourced after the tree
and at global route); the repair at global route then found ``frag_ready[1]`` at
-18.3 ps and mended it, and sign-off's reset paths keep 88 to 102 ps.

A first try of this run also showed that the hold repair after the recovery can break
setup: it padded 238 ends after the changes had been checked, and global route ended at
-6.9 ps, the final stage's own timing at -1.1 ps on a blend multiply. The recovery now
repairs hold first, then takes changes back by setup slack, and sends any end that still
misses its margin through cells it left alone to the setup repair.

Layout
------

The tree's repair met setup at +25.7 ps and added 2,782 hold buffers. At global route
the repair met setup at +24.5 ps and added 420 hold buffers, and the recovery moved 1,756
cells from SLVT to LVT and 3,663 one size down, added 272 hold buffers and took 6
changes back, leaving every path at 10 ps or more. Routing left no violation, and the
timing ECO added 28 hold buffers (flow's timing after it: setup +28.8 ps, hold +5.1 ps).
The SRAM clocks arrive within the range of the registers (``make low-power-clock-report``):

============ ====== ======================= ======================= ============
Clock        Corner Registers (ps)          SRAM clock pins (ps)    Skew (ps)
============ ====== ======================= ======================= ============
``clk``      SS     257.3 to 279.5          274.8 to 280.6          22.2
``clk``      FF     132.8 to 148.7          142.7 to 147.4          15.9
``ring_clk`` SS     213.8 to 222.1                                  8.3
``ring_clk`` FF     111.1 to 115.1                                  4.0
============ ====== ======================= ======================= ============

In 1.1 the SRAM clock pins, each behind a leaf buffer, saw 249.0 to 266.9 ps at SS and
125.3 to 136.6 ps at FF against registers at 248.2 to 271.8 and 125.0 to 143.5 ps.

Against 1.1
-----------

Figures of 1.1 are from its sign-off run on its released layout, rebuilt byte for byte
(DEF ``cfd77c97``) at a59ada0; those of 1.2 from this run. Power is on the workload at
TT, with each SRAM counted at its Liberty power and 3 mW more. The power tables come
from ``scripts/power_accounting.py`` on both runs' reports, the cells from ``make
area-accounting`` on both final DEFs.

==================================== =============== =============== ========
Power by group (mW)                  1.1             1.2             Goal
==================================== =============== =============== ========
Total                                67.60           45.00           55.0
Registers (sequential)               11.25           8.77            10.0
Clock tree and gates                 5.54            4.49            5.0
SRAMs, their own Liberty             22.62           4.15
SRAMs, the fixed 3 mW each           24.00           24.00
Hold buffers                         0.65            0.22
Other logic                          3.55            3.37
Leakage, all                         1.133           1.123
==================================== =============== =============== ========

==================================== =============== ===============
Power by cause (mW)                  1.1             1.2
==================================== =============== ===============
SRAM clocks (the SRAMs' own power)   22.62           4.15
Configuration copies (registers)     2.05            0.01
Clock tree and gates                 5.54            4.49
Hold buffers                         0.65            0.22
The rest (other registers, logic)    12.75           12.13
==================================== =============== ===============

The SRAMs' own power fell to 18% of 1.1's, close to the share of cycles with a chip
enable (10.8% and 17.8% for the two groups), and the copies' registers to nearly nothing.
The clock tree fell by 1.05 mW although it has 238 more buffers: those below the new
gates switch only when their gates open.

=========================================== ====================== ======================
Registers by clock edges on the workload    1.1                    1.2
=========================================== ====================== ======================
Every edge                                  2,945                  399
Half of the edges or more                   5,306                  5,306
A tenth or more                             768                    800
Under a tenth                               1,210                  3,724
Stopped                                     326                    326
=========================================== ====================== ======================

In 1.1 the 2,945 registers that saw every edge were the 1,640 copies, the 820 staging
registers and 485 others; in 1.2 the copies and the staging registers see under a tenth.

=========================================== ============ ============
Cells by class (final DEF)                  1.1          1.2
=========================================== ============ ============
Registers                                   10,555       10,555
Logic                                       35,613       36,206
Clock tree (buffers and gates)              726          984
Hold buffers                                4,753        3,502
Placed cells (sign-off)                     51,647       51,247
Cell area (sign-off)                        8,214 um2    8,023 um2
SLVT share                                  7.2%         5.4%
=========================================== ============ ============

=========================================== ============ ============
Hold buffers by cause                       1.1          1.2
=========================================== ============ ============
Scan links                                  483          418
SRAM write data and address                 620          1,040
Functional paths                            3,608        2,044
Several causes                              42           0
=========================================== ============ ============

The SRAM inputs took more hold buffers, because each macro's clock now comes through its
gate, 7 to 14 ps later than 1.1's leaf buffer gave it, while the functional paths took
fewer because the repairs before routing pad only the ends that miss.

=========================================== ============ ============
Timing (sign-off)                           1.1          1.2
=========================================== ============ ============
Setup, func, SS                             +13.2 ps     +36.1 ps
Setup, func, FF                             +257.0 ps    +255.7 ps
Setup, shift, SS                            +824.0 ps    +757.8 ps
Hold, func, FF                              +3.8 ps      +0.8 ps
Hold, func, SS                              +20.3 ps     +12.4 ps
Hold, shift, FF                             +3.8 ps      +3.3 ps
Clock latency, SS                           242.1 ps     249.1 ps
Clock skew                                  23.4 ps      20.8 ps
Static drop, worst rail                     0.81%        0.82%
=========================================== ============ ============

The worst path of each class, timed again from each sign-off run's own inputs (``make
closure-tables``; both runs' own timing differs from sign-off's worst setup, by 0.9 ps for
1.1 and 5.2 ps for 1.2, so those slacks are the tables'):

=========================================== ============================ ============================
Worst path                                  1.1                          1.2
=========================================== ============================ ============================
Setup, func, SS                             +12.3 ps, SRAM read to       +30.9 ps, blend multiply
                                            compare
Setup, shift, SS                            +824.0 ps, crossing          +757.8 ps, crossing
Hold, func, FF                              +3.8 ps, read-side fields    +0.8 ps, bank address and
                                                                         write (fill data into
                                                                         bank 1 of group 1)
=========================================== ============================ ============================

The worst hold end is the fill data into an SRAM, as the review expected (L2): the
macro's clock comes through its gate, and the ECO's 5 ps margin in the flow's timing left
0.8 ps in sign-off's, which counts the port budgets from the register nearest the mean
clock arrival.

What was not checked
--------------------

The SRAM power rests on the macro's abstract, typical-only Liberty, which charges its
clock energy on every edge, so the 18.5 mW saved there is an estimate of what a real
macro's idle cycles cost; the savings in the standard cells (registers 2.48 mW, clock
tree 1.05 mW) are judged by sign-off's own goals. The other unchecked items of 1.0 hold
as well: DRC on sampled windows, no antenna rules and no device LVS in ASAP7.
