=======
ECO 1.1
=======

Release 1.1 adds the per-cascade compare direction as a functional ECO on the routed
database of release 1.0 (*Release 1.1 ECO plan*). ``make eco-all`` at commit 7e6094f
applied the patches, synthesized the patched RTL, cut the new cones into 1.0's routed
block and streamed it out in 70 s on 8 threads, from 1.0's build of the same commit.
``signoff run signoff/shadow_sampler_eco.toml --record`` then judged it in 15.1 minutes
and ended in ``SIGNOFF PASS shadow_sampler_eco: 30 passed; not applicable: antenna,
rebuilt, levels, record``, with ``frozen``, ``equiv``, ``rtl``, ``goals`` and
``faults`` among the passes. The 1.0 figures below are those of *Release 1.0*.

The patch
=========

``eco/rtl.patch`` changes 10 of the 23 RTL files, with 144 lines added and 83 removed,
most of them port lists that were aligned again. It adds 36 registers, all named with
``compare``: four staging bits on ``ring_clk``, four pending and four active bits, and
two direction bits in each of six pipeline stages of each lane. Synthesis of the patched
copy with 1.0's script gave 43,645 cells against 43,138, but the difference is spread
over modules the patch did not touch, because a full synthesis rebuilds cones
everywhere. The ECO therefore compares the two netlists instead of taking either whole.

The cone script found the 36 new registers and the 16 ``lit`` registers of the two
lanes as the only registers whose next state changed, which is what the patch intends,
and it stops on any other result. 4,984 other registers have cones that synthesis
rebuilt with the same function, and were left alone.

Cones and goals
===============

The goals were set from the cones before the layout run. The cones stop at the first net
that the routed 1.0 block already computes, so the ``lit`` cones keep only the new
``<=`` compares and the direction select, and the crossbar's alignment selects stay as
1.0 placed them.

================================================== ======= =================================
Figure                                             Cones   Bound and derivation
================================================== ======= =================================
cone gates and new registers                       475     ``cells_added`` at most 570 (x 1.18)
1.0 gates that drive nothing afterwards            322     ``cells_removed`` at most 380 (x 1.18)
start cells moved                                  0       ``cells_moved`` at most 0
nets whose terminals change                        1,290   ``nets_rerouted`` at most 2,200 (x 1.7)
================================================== ======= =================================

The factor 1.18 is what 1.0's layout added to its synthesized cells (43,146 to 50,869
logic cells) by buffering and repair. ``nets_rerouted`` also counts nets whose wires the
router moved to make room, which the cones do not give. The factor 1.7 is the ratio of
the two counts measured on the first, uncut ECO, so that bound rests on a run and not on
the cones alone. The nets are the 475 cone nets, the 369 nets of 1.0 that the cones read,
the 338 nets that the swept gates read, and three for each new register (clock leaf,
``scan_en`` leaf and scan link).

Before and after
================

======================================== ================ ================
Figure                                   Release 1.0      ECO 1.1
======================================== ================ ================
Placed cells                             51,504           51,647
Cells added, removed (frozen)            n/a              467, 324
Cells moved, resized (frozen)            n/a              0, 0
Nets routed again (frozen)               n/a              1,275
Cell area                                8,189.3 um2      8,214.1 um2
Registers                                10,519           10,555
Setup, func, SS                          +49.4 ps         +13.2 ps
Setup, shift, SS                         +824.0 ps        +824.0 ps
Setup, func, FF                          +258.0 ps        +257.0 ps
Setup, shift, FF                         +909.4 ps        +909.4 ps
Hold, func and shift, FF                 +4.5 ps          +3.8 ps
Hold, func and shift, SS                 +21.6 ps         +20.3 ps
Power, TT, workload                      67.5 mW          67.6 mW
Leakage                                  1.13 mW          1.13 mW
Static drop, VDD and VSS                 0.77%, 0.81%     0.79%, 0.81%
Wire length                              384,268 um       388,361 um
Reserved M7 tracks free (DEF and LEF)    989 of 989       989 of 989
Frozen ports, pins, order, outline       n/a              0 changes each
Frozen placement, clock tree             n/a              0 changes beyond the 324 and 36 listed
Frozen M8, M9, V7, V8                    n/a              0 changes
Mutants, general and control             30 and 20 of 30  30 and 20 of 30
                                         and 20
Faults of the new logic                  n/a              7 of 7 caught
======================================== ================ ================

The ECO's own checks (``make eco-own-checks``) passed on its final DEF and netlist: the
M7 track report, the design figures (51,647 standard cells, 7.2% SLVT), the scan shift
through every chain at its new length and the four-state reset run on the patched RTL
and the ECO netlist. ``make eco-views`` wrote and checked the views of the ECO, with
every Liberty arc within 1.00 ps of flat timing.

Setup at the compare
====================

The worst end of the block is now a ``lit`` register, at +13.2 ps in sign-off's timing
and +4.6 ps in the router's. Its path starts at ``xbar_origin_odd``, passes 1.0's select
buffer tree (``rebuffer1678``, ``_65695_``, ``rebuffer1679``, 232 ps at SS) and one of
1.0's alignment selects, and then runs through the new ``<=`` compare, which synthesis
built as a ripple of seven ``AO332`` gates of about 47 ps each::

    Startpoint: u_back.g_lane[0].u_crossbar.xbar_origin_odd[2]$_DFF_P_
    Endpoint: u_back.g_lane[0].u_filter.lit[6]$_DFF_P_
      0.6891 v _65903_/Y (AO32x1_ASAP7_75t_L)
      0.7288 v eco_066934/Y (AO32x1_ASAP7_75t_L)
      ...
      1.1483 ^ eco_066959/Y (AOI211x1_ASAP7_75t_SL)
                                        0.0132   slack (MET)

The first ECO copied each ``lit`` cone whole, alignment selects included, and placed
those copies beside the compares. It kept setup at +49.5 ps, but added 1,323 cells,
removed 1,160 and routed 2,964 nets again. The cut ECO was kept because it changes a
third as much of the block and still meets. No setup repair ran, since no end fell below
the margin of 0. The compare is the first path to look at if the block is pushed
faster.

How the cut was made safe
=========================

The first cut matched nets by their values on 4,096 random patterns and their leaves.
Its layout passed ``frozen``, but ``equiv`` found five registers that differed from the
patched netlist, because some reused nets were partial compares that disagree on
patterns the draw never reached. A match is now compared on every combination of its
leaves, and a net of more than 20 leaves is copied instead. The second cut still failed
``equiv`` on ``lit[0..3]`` of lane 0. One reused gate, ``_65423_``, inverts ``_08421_``
in 1.0's synthesis, but 1.0's repair put an inverter in front of it, so in the routed
block its output has the other polarity. The comparison therefore runs on 1.0's routed
netlist, which removed that one cut point. The third cut is the one signed off.

Scan, clocks and names
======================

All 36 new flops went between two flops of their own clock leaf, never first or last in
a chain. None of the 58 new links crosses leaves, and the worst hold on them at FF is
+13.1 ps in the router's timing. The chains now hold:

=================== ============ =====================
Chains              Clock        Flops
=================== ============ =====================
0, 8, 17            ``clk``      439 each
1 to 3, 13 to 16,   ``clk``      440 each
18 to 21
4                   ``clk``      441
6, 12               ``clk``      442 each
11                  ``clk``      443
10                  ``clk``      444
5, 7, 9             ``clk``      446 each
22                  ``ring_clk`` 420
23                  ``ring_clk`` 424
=================== ============ =====================

The staging and pending bits are named ``u_ring_node.staging_compare`` and
``u_commit.pending_compare``, so the 1.0 constraint on ``u_ring_node.staging*`` to
``u_commit.pending*`` covers their crossing. The ECO stage checks that each pattern
matches 820 pins (816 in 1.0), and the ECO configuration lists the crossing as
qualified, beside the 1.0 entry. Sign-off found 826 crossings against 822 in 1.0.

Seen to fail
============

================================================== ==============================================
Bad input                                          Result
================================================== ==============================================
the committed except list before it was generated  ``make eco-all`` stops: 937 extra names
one swept gate left off the except list            ``make eco-all`` stops: 1 missing, 0 extra
an unchanged gate added to the except list         ``make eco-all`` stops: 0 missing, 1 extra
the same TOML missing ``_65416_``                  sign-off ``frozen`` fails: 1 change
the crossing count expected as 821                 the function session stops (FLW 1028)
a chain's first flop listed as new                 the route session stops (FLW 1035)
a register outside the expected patterns           the cone script exits 1
a reserved track shifted, a wire on it, an         the track checks of the ECO fail
obstruction deleted
the first two cut versions                         sign-off ``equiv`` fails on 5, then 4 registers
================================================== ==============================================

Not checked
===========

- Paths through the SRAMs rest on their typical-only view with a 10% derate.
- The 1.0 floorplan check does not apply to a filled, routed DEF: run by hand on the
  ECO's final DEF, its utilization item read the fill as cells (89%) and failed, while
  its scan, pin, macro, keep-out, layer and track items passed.
- Nets of more than 20 leaves and complements are never reused, so the ``<=`` compares
  are copied whole even where 1.0 has a partial compare of the same function.
- The goal on ``nets_rerouted`` rests on a factor measured on the first ECO run.
- The ``rtl`` check rests 689 of 32,344 compare points on random cycles, as in 1.0.
- The fault check's copies of the project leave out 414 built files over 1 MB, which
  its bench runs do not read.
