===========================
Shadow sampler, release 1.0
===========================

Release 1.0 is the first hand-off of ``shadow_sampler`` to the GPU top level, which
places six copies. It is the block of *Sign-off 2* in ``runs/``: ``make signoff`` from an
empty build folder at commit 8664f00, with the RTL frozen at a2f9deb, ended with
``SIGNOFF PASS shadow_sampler: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. The release commit is then built again from a clean clone with an
empty build folder, and ``signoff run signoff/shadow_sampler.toml --release`` judges that
build. The record of both runs, *Release 1.0* in ``runs/``, names the commit: 2ef8213.

Later releases are built from the same checkout, which still builds 1.0. Its ``rtl/`` and
``tb/`` are 1.0's, ``make layout views`` builds it into ``build/``, and ``signoff run
signoff/shadow_sampler.toml`` judges it. ``make signoff`` builds and judges 1.0 first and
each later release after it.

Contents
========

``make views`` writes the views into ``build/views/``. The *Integration notes* describe
how the top level uses them.

============================== ==============================================================
Item                           Contents
============================== ==============================================================
GDS                            ``shadow_sampler.gds``, merged with the kit's cells
LEF                            ``shadow_sampler.lef``, abstract with the reserved M7 tracks open
Liberty                        ``shadow_sampler_slow.lib`` (SS, 0.63 V, 100 C) and
                               ``shadow_sampler_fast.lib`` (FF, 0.77 V, 0 C), functional mode,
                               each written in a session of its own corner
SPEF                           one file for each Liberty view
Netlist                        ``shadow_sampler.v``, without taps, fill and decap cells
Constraints                    ``func`` and ``shift`` modes, one file per corner, plain
                               commands and numbers that read with the views alone
M7 track report                ``m7_tracks.txt``, on the final DEF and the LEF
Documents                      *Shadow sampler specification*, *Shadow sampler interface*,
                               *Integration notes*, *Shadow sampler verification plan*,
                               *Design review*, the run records in ``runs/``
============================== ==============================================================

Layout
======

.. image:: images/floorplan.png

The final DEF of *Sign-off 2*, drawn by ``make picture``, with the standard cells shaded
by density and coloured by the unit whose registers sit nearby. Fragments and results
use the west edge (lane 0 above ``clk`` and ``rst_n``, lane 1 below), fill and miss the
north edge, and the ring and scan ports the south edge. The eight SRAMs stand in two
rows, group 0 (even cascades) above and group 1 (odd cascades) below, each pair facing a
pin channel, with the read and held registers on the centre band between the rows. The
lane fronts and the configuration registers fill the west third, and the tag tables and
bank scheduler the east. Each lane's crossbar, filter, blend and result queue take the
strip between its SRAM row and the die edge (lane 0 north, lane 1 south), so read data
leaves the channel mouths outwards and the results travel back to the west edge.

Checks
======

The sign-off command passed its 29 applicable checks, among them timing at SS, TT and
FF in both modes, DRC, LVS by tracing, equivalence with the synthesized netlist and the
RTL, the twelve bench runs on the RTL and 96 gate-level runs on both netlists, coverage,
mutants, power, static drop and the goals, the frozen outline among them. In the same
run the project's own checks passed: 989 of 989 reserved M7 tracks free in the final DEF
and the LEF, SLVT at 7.2% of the placed cells, every scan chain delivering in shift, and
no control output unknown after reset. ``make views`` read every hand-off SDC back with
the views alone, matched all 533 ports of the LEF with the DEF, and found the Liberty
arcs within 1.0 ps of flat timing of the routed block, against a tolerance of 2 ps.

The release run passed as well. From a clean clone of 2ef8213 with an empty build folder,
``make signoff`` ended with the same verdict, with the project's own checks and the views
check passing in the same run, and ``signoff run signoff/shadow_sampler.toml --release``
passed on that build.

Figures
=======

Every figure is from *Sign-off 2*. The release run gave the same figures but for the
mutant draw, in which it caught 30 of 30.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Outline                             189.864 x 146.070 um (27,733 um2)
Setup slack, func, SS / TT / FF     +49.4 / +215.6 / +258.0 ps
Hold slack, func, SS / TT / FF      +21.6 / +9.5 / +4.5 ps
Setup and hold, shift, worst        +824.0 ps, +4.5 ps
Clock arrival, mean, SS / FF        ``clk`` 242 / 146 ps, ``ring_clk`` 164 / 103 ps
Clock skew, port skew (SS)          23 ps, 12 ps
Placed cells, utilization           51,504, 53.0%
Throughput, workload and peak       0.922 and 1.000 fragments per lane per cycle
Latency                             14 cycles
Power, workload (TT)                67.5 mW a copy, 46.6 mW of it in the SRAMs
Static drop, VDD / VSS              0.77% / 0.81% against 2%
Scan chains                         22 of 439 or 440 flops on ``clk``, 2 of 420 on ``ring_clk``
Coverage, lines and branches        99.8%, 99.6%
Mutants caught                      29 of 30, 20 of 20
=================================== ==========================================

Known limits
============

The worst setup paths at SS are the carry chains of the blend multiplies (*Closure 1* in
``runs/``). The SRAM has a typical timing view only, so every path into or out of a bank
carries a 10% derate and is an estimate, as are the SRAM power (its Liberty power with
3 mW added to each) and the drop. The activity behind the power comes from a simulation
without cell delays, so glitch power is left out. The DRC deck ran on 57 of the die's 285
windows of 10 um. ASAP7 has no antenna rules and no LVS deck for devices, so no antenna
check was made and LVS traced the metal and vias to the cells' pins, with the SRAMs as
black boxes. Equivalence was proved with ``scan_en`` low only, and 690 of the 32,236
compare points against the RTL rest on random simulation. The shift mode has no timing
view of its own. The constraints leave the SRAM's setup and hold times without a derate
and bound ``ring_rst_n`` by a core period. The 1.2 GHz grade corrects both
(*Design review*, G4 and G6), and 1.0 stays as signed off. Hold at FF is +4.5 ps inside
the block, at the SRAM write data, so the top level should keep hold margin for the
difference between flat timing of the six copies and the block alone. The hand-off SDC
times outputs up to 26 ps more pessimistically than the block's own constraints
(*Integration notes*, Hand-off constraints).
