=========================
Integration notes
=========================

The GPU top level places six copies of ``shadow_sampler``, one beside each shader
core. Every copy is the same hardened block, built flat in ASAP7 from this
repository, and is delivered with the views below. The ports and their behaviour are
in the *Shadow sampler interface*.

Views
=====

================== ===================================== =========================================
View               Made by                               Notes
================== ===================================== =========================================
GDS                ``make views``                        merged with the kit's cells and the SRAM's abstract
LEF                ``make views``                        abstract of the routed block, without the reserved-track obstructions
Liberty, SS        ``make views``                        written in a session with the slow corner alone
Liberty, FF        ``make views``                        written in a session with the fast corner alone
netlist            ``make views``                        the final Verilog netlist
SPEF               ``make views``                        extracted at the slow and fast corners
SDC                ``constraints/``                      one file per mode, ``func`` and ``shift``
M7 track report    ``make views``                        reads the routed DEF and the LEF
================== ===================================== =========================================

Both Liberty views are written from an SDC without ``set_driving_cell``, so the
clock port's driver is not counted into every arc. Figures that depend on the SRAM's
timing rest on its typical view with a 10% derate and are estimates.

Reserved M7 tracks
==================

The top level owns every third M7 track over the block, counted from the first M7
track of the die (track 0, 3, 6 and so on). The block keeps no wire, via or pin on
those tracks, and its power grid lands on M7 only on free tracks. The layout flow
blocks the reserved tracks with M7 obstructions from the floorplan on, and removes
those obstructions before the LEF is written, so the top-level router sees the
tracks as free. The track report fails if any block shape in the routed DEF, or any
obstruction in the LEF, covers a reserved track.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz, asynchronous to each other. Both
resets are asserted asynchronously and may be released at any time. The top must hold
``rst_n`` low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. The L1 must reset its side of the miss and fill channels with the
same ``rst_n`` as the block, because a core reset cancels an outstanding request.

The configuration ring is a daisy chain through the six blocks on ``ring_clk``. Each
block adds one ring cycle of delay. The ring master must leave an idle cycle after
every register pair and 12 idle cycles after each commit, and must commit again after
a core reset of any block.

Power
=====

The supply pins are on M9. Static drop inside the block is within 2% of the supply
with each SRAM counted at 3 mW on top of its own Liberty power. The top's own drop
adds to the block's, so the top must keep its share of the budget.

Scan
====

The block has 24 scan chains, 22 on ``clk`` and 2 on ``ring_clk``, of about 500 flops
each. ``scan_en`` also drives the test enable of every clock gate. Shift runs at
100 MHz on both clocks.
