===========================
Shadow sampler, release 4.0
===========================

Release 4.0 is release 1.2's block for chips whose SRAM library offers 256-word macros no
wider than 32 bits. Each of the eight depth banks is held in two ``fakeram7_256x32``
macros, the low and the high half of every word, sixteen macros in all, in 1.0's outline
and pins, so that the top level keeps its floorplan and placements and changes only the
views. The behaviour at the ports is 1.2's, which is 1.1's cycle for cycle, and the block
stays within 1.2's power budget of 55 mW a copy (*Shadow sampler specification*,
Split-SRAM build). The build is new from synthesis to GDS in ``build/split_sram/``
(``make split-sram-layout``), with constraints from the derived template naming the new
macro, its own layout settings (``flow/split_sram.mk``) and sign-off configuration
(``signoff/shadow_sampler_split_sram.toml``). Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 1.2
are still built from the same checkout, and ``make signoff`` from an empty build folder
builds all seven with their views and runs the project's own checks and the sign-off
command on each configuration. The release commit is built so from a clean clone, and
``signoff run signoff/shadow_sampler_split_sram.toml --release`` then judges that build.
The record of both runs, *Release 4.0* in ``runs/``, names the commit: eed8136.

Changes
=======

========================= ==================================================================
Item                      Change from 1.2
========================= ==================================================================
Behaviour                 none at the ports: 1.2's and 1.1's, cycle for cycle (latency 14,
                          peak 1.000, 0.922 on the workload), shown by a lock-step run
                          against 1.1's RTL under 1.1's bench at one, two and three lanes
SRAMs                     sixteen ``fakeram7_256x32`` in place of eight ``fakeram_256x64``
RTL                       ``split_sram/rtl.patch`` after 1.2's, in ``sram_bank`` alone: the
                          low and the high half share the gated clock, the address and the
                          enables, and the read word is the two halves side by side
Bench                     ``split_sram/tb.patch``: the project's own model of the 256 x 32
                          macro, and 1.2's gate checks on both halves' clock pins
Constraints               the derived template with the new macro in the derates, and 1.0's
                          shift constraints with the same change
Floorplan                 four facing pairs a row, one bank a pair, channels of 6.328 um,
                          the lower row flipped so that every read pin faces the band
Clock                     each bank's gate drives both halves and is tapped one buffer up
                          the tree, so the macro clocks arrive before the registers that
                          drive the macro inputs
Layout                    1.2's flow, with the power recovery kept off untimed cells
Ports, pins, outline      1.0's (sign-off ``frozen`` on 1.0's final DEF)
Scan chains               the build's own, by 1.0's rules: 22 core chains of 441 or 442
                          flops and two ring chains of 422
Views                     ``make split-sram-views`` into ``build/split_sram/views/``, with the
                          shift models at SS and FF
========================= ==================================================================

The *Integration notes*, section Split-SRAM build, give the views, the macro list for a
top level's own checks, the clocks, and the power and drop. The review of the plan found
five faults, S1 to S5 in the *Design review*, each fixed; it was held after the first
trial layout, which had settled how the SRAM gates tap the tree, and before the
signed-off one.

.. image:: images/floorplan_4_0.png

The final DEF of *Split SRAM 2*, drawn by ``make split-sram-picture``, with the eight SRAM
gates marked at the far ends of the channels, where the clock pins are.

Checks
======

The configuration includes the locked limits of the build unchanged: 1.0's clocks, port
budgets, drop and SLVT limits with each half counted at 1.5 mW on top of its Liberty
power, the goals of 1.2's function and power, and 1.0's die. Its frozen table on 1.0's
final DEF keeps the ports, pins, pin order and outline, and names 1.0's macro only so
that the check can read that DEF. Its faults are nine patches of the new wrapper. The
project's own checks add the lock-step run against 1.1, 1.2's gate faults under the split
patch, the own checks of the layout, the floorplan check of the sixteen macros, the reset
paths and the views of both modes, and the property check of each surviving mutant.

In the release run, ``make signoff`` from a clean clone of eed8136 with an empty build
folder built all seven releases with their views and ended with exit 0 in 161.9 minutes,
with ``SIGNOFF PASS`` for each configuration, ``shadow_sampler_split_sram: 31 passed; not
applicable: antenna, rebuilt, levels`` among them. The final DEFs of the six earlier
releases came out byte for byte as released, and 4.0's is that of *Split SRAM 2*
(``82bb21aa``). ``signoff run signoff/shadow_sampler_split_sram.toml --release`` passed
on that build as well (*Release 4.0* in ``runs/``).

Figures
=======

Figures of the signed-off build against 1.2's (*Split SRAM 2* gives the tables by class,
cause and path).

=================================== ================= =================
Figure                              1.2               4.0
=================================== ================= =================
Power on the workload (TT)          45.0 mW           49.7 mW
of it registers, clock tree         8.77, 4.49 mW     8.82, 4.84 mW
of it the SRAMs' own Liberty        4.15 mW           8.27 mW
Leakage                             1.12 mW           2.17 mW
Setup slack, func, SS / FF          +36.1 / +255.7 ps +42.1 / +256.0 ps
Hold slack, func, FF / SS           +0.8 / +12.4 ps   +3.0 / +14.8 ps
Setup and hold, shift, worst        +757.8, +3.3 ps   +782.6, +3.0 ps
Worst hold at an SRAM input, FF     +0.8 ps           +3.2 ps
Hold buffers, of them SRAM inputs   3,502, 1,040      2,295, 230
Placed cells                        51,247            50,267
SLVT share                          5.4%              7.8%
Static drop, worst rail             0.82%             0.70%
Reserved M7 tracks free             989 of 989        989 of 989
Views against flat timing           0.67 ps           1.76 ps
=================================== ================= =================

What was not checked
====================

The SRAM timing and power rest on the macro's abstract, typical-only Liberty, so the
doubled SRAM power (each half charges the macro's clock energy per access) and the paths
into and out of the macros are estimates. The clock tree is 0.16 mW under its goal, the
narrowest margin of the release. Two mutants of the draw survive and are shown unseen in
functional mode by property checks (``make was-read-proof`` and ``make
tag-clear-proof``), not by a test. The bench never raises ``scan_en``. The items that
1.2 leaves unchecked (DRC on sampled windows, no antenna rules and no device LVS in
ASAP7) hold as well.
