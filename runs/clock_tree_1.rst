============
Clock tree 1
============

The clock tree and the timing repair behind it, on the placement of *Placement 1*, run
by ``make cts``. The trial of this step at placement had added 9,811 hold buffers for
8,529 failing ends. This run finds the cause and sets the chain order, the skew bound and
the hold margin that the later stages use.

Cause
=====

We timed hold at the fast corner right after the tree was built, before any repair, and
sorted the ends by kind. A scan link is a bare ``QN`` to ``SI`` wire. Its slack is the
clock-to-output time less the hold time, the 10 ps uncertainty, the skew between the two
flops and the 5% derates on the part of their clock paths that they do not share. With
about 150 ps of latency at the fast corner, two flops that part near the root lose some
15 ps to the derates alone.

================================ ========= ========== ========== ==============
Scan links, placement order      Links     Below 0    Below 15   Worst (ps)
================================ ========= ========== ========== ==============
Both flops under one leaf        4,885     0          941        +10.3
Flops under different leaves     5,212     1,029      4,118      -16.2
================================ ========= ========== ========== ==============

The table is from a tree without a skew bound. Chains cut into stripes by location put
fewer than half of their links under one leaf, and the 15 ps margin then asked for a buffer on nearly every link, because even a link under one
leaf has a median slack of only 18 ps. The functional ends that missed were mostly input
ports, whose budgets count from the mean clock arrival with a minimum delay of 0 (522 of
the 701 functional misses, such as ``frag_data[96]`` into lane 1's skid buffer at -26
ps), and the SRAM inputs, which need 50 ps of hold.

The SRAMs were already on the register tree. Each hangs on a leaf buffer of its own under
a branch of the register tree, and at the fast corner its clock pin sees 153 to 159 ps,
inside the registers' range of 131 to 160 ps. The separate macro tree that would need the
clock pins moved did not occur, so the SRAM clocks were left as built.

Fixes
=====

* Once the tree is built, each chain is ordered again leaf by leaf (``scan_reorder.tcl``
  from ``post_cts.tcl``). A chain keeps its flops, its ports and its last flop, and the
  leaves follow the order in which the old chain met them, so the chain still runs up
  and down its stripe. Links under one leaf rose from 5,299 to 9,251 of 10,491. The
  buffers and inverter pairs that placement repair had put on scan nets are bypassed,
  and the 22 that fed nothing else are removed.
* The tree is bounded to 30 ps of skew, 3% of the core period. Without a bound the
  tree builder trades skew for setup slack, and the ports' budgets assume registers near
  the mean arrival.
* The hold margin is 5 ps. Sign-off times hold with the 10 ps uncertainty already in the
  constraints, so the margin only has to cover the step from estimated to extracted
  wires.

Results
=======

Each column is the tree step on the same placement, with the slack after repair at the
placement estimate.

============================ =========== =========== =========== ===========
Figure                       Trial       Reordered   Bound 20 ps Bound 30 ps
============================ =========== =========== =========== ===========
Hold margin (ps)             15          5           5           5
Skew of the ``clk`` tree     18 ps       18 ps       9 ps        22 ps
Hold ends below margin       8,529       1,542       1,520       1,593
Hold buffers                 9,811       3,884       4,245       3,731
Worst setup slack            +27 ps      +28 ps      +25 ps      +37 ps
Worst hold slack             +15.0 ps    +6.6 ps     +7.6 ps     +6.2 ps
============================ =========== =========== =========== ===========

The bound of 20 ps lengthened the tree by about 20 ps to balance the gated branches, and
the SRAM inputs then needed more buffers. The bound of 30 ps is kept. The chosen tree has
250 to 272 ps of latency at the slow corner. Placed cells, without taps and fill, were
50,479 after the repair, against the plan's 50,000.

The ring clock's tree has 842 sinks at 175 to 178 ps. Setup repair after the tree added
903 buffers, mostly on the gating paths into clock gates, which sit early in their own
branch, and on ``QN`` nets that now drive a scan input further away.
