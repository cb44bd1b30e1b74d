Compact 1
=========

The first layout of the compact derivative at its target outline, 169.506 x 130.410 um
(22,105 um2, 79.7% of 1.0's die), from 1.1's sources synthesized at 1.0 ns. It used
the derivative's first settings: 1.0's flow with the new outline, ``PLACE_DENSITY`` 0.68,
the first spare placement and the stock hold repairs after the tree and after global
routing. We judged the outline at placement and global route, found room and timing,
and went on to detailed routing, the timing ECO and a whole sign-off run.

Placement
---------

Synthesis gave 43,959 cells (10,555 registers). With the SRAMs at their LEF outlines the
floorplan started at 59.1% of the core (1.0: 46.5%). The placer's design area was
13,525 um2 (65%) after detailed placement and 14,117 um2 (68%) after the tree and the
repairs at global route, 4,976 hold buffers among them. Setup closed in placement with
no failing end left at the tree.

Global route
------------

Usage by layer against 1.0's global route (router's final report):

===== ============ ========= ================== ===============
Layer 1.0 resource 1.0 usage Compact 1 resource Compact 1 usage
===== ============ ========= ================== ===============
M2    517,664      12.4%     358,220            17.0%
M3    767,327      24.6%     571,534            31.4%
M4    574,067      24.3%     424,094            31.1%
M5    686,638      22.5%     546,217            28.6%
M6    432,208      25.1%     345,500            30.0%
M7    332,533      5.1%      264,200            9.9%
Total 3,310,437    20.3%     2,509,765          26.2%
===== ============ ========= ================== ===============

No layer overflowed in either. The tightest gcell reached 91% of what detailed routing
can fill at (52.4, 68.4) um, on the west edge of the band next to group 1's first pair
(1.0: 90%). The routed wire length came to 480,877 um at global route (1.0: 486,257 um),
so the smaller die shortened the wires by about as much as the repairs added. The
estimated worst setup slack at global route was +9.0 ps with no failing end (1.0:
+11 ps), so the outline went to detailed routing unchanged.

The layer table and the tightest gcell above are the router's own figures, from its log.
The congestion map below and the figures that follow it are not: they are the script's
own estimate, drawn by the first form of ``make congestion-map``. It counted the nets of
the router's guides in each gcell and set them against its own count of the tracks left
free by the SRAMs, the straps, the pads and the reserved M7 tracks, with no derating, and
shows each gcell's usage on its busiest layer, horizontal and vertical layers apart. Its
count of nets agrees with the router's demand to within 2% on every layer, but its
per-gcell usage has no counterpart in the router. The script now draws the router's own
usage of every gcell instead (*Shadow sampler verification plan*, Congestion map).

.. image:: ../doc/images/congestion_compact_1.png

The centre band is the hottest part of the die, mostly on the horizontal layers: its
gcells average 50.6% on their busiest layer, 4.8% of them are above 70%, and 8 of the
12 tightest gcells lie in it (1.0: 44.7% and 1.6%). The strips average 38% (1.0: 26 to
27%). The fetch crossbar is not where the heat is. Its 1,528 cells are spread over the
east column (462), the south strip (397), the band (300), the channels (236), the north
strip (104) and the west column (29), and their gcells average 41.7% against 40.9% for
the other logic, with the same 95th percentile (66.7%). Only the part inside the band,
around x 105 to 125 um, runs a little hotter than its neighbours (52.9% against 50.4%).
So at this outline the block is still far from wire-bound: no gcell is above 94%, 1.5%
of them are above 70%, and the band, not the crossbar, is the part to watch in any
further shrink.

Sign-off
--------

The routed block passed every check on the first run:
``SIGNOFF PASS shadow_sampler_compact: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. Its figures, with 1.1's sign-off beside them:

=========================== ================ ================
Figure                      1.1              Compact 1
=========================== ================ ================
Die area                    27,733 um2       22,105 um2
Placed cells                51,647           53,312
Cell area                   8,214 um2        8,373 um2
Utilization, placed         53.1%            67.8%
Setup, func SS              +13.2 ps         +20.8 ps
Hold, func FF               +3.8 ps          +6.8 ps
Power on the workload (TT)  67.6 mW          67.6 mW
Static drop VDD, VSS        0.79%, 0.81%     0.66%, 0.66%
Wire length, routed         388,361 um       377,702 um
=========================== ================ ================

Worst setup by class (``make closure-tables`` on this run): blend multiply +20.8,
transform multiply +24.6, cascade select +27.0, footprint setup +42.5, issue and
replacement +55.9, SRAM read to compare +57.5, port +79.3, stall fan-out +89.2, bank
address and write +109.3 ps. Hold is tightest at the ring reset synchronizer (+6.8 ps)
and on scan links (+7.5 ps).

What this run left open
-----------------------

- The hold repairs added 4,976 buffers, more than 1.0's 4,753: 972 of them at global
  route for 31 ends below the margin, because the repair there also pads ends that meet
  it.
- The spare script measured its own candidate places only. The spare check on this
  layout found a point in the east channel of group 1 35.2 um from the nearest cluster.
- The floorplan check held the derivative to 1.0's 46% utilization and took the spare
  flops for unclocked scan flops.

*Compact 2* takes these on.
