=========================
Integration notes
=========================

The GPU top level places six copies of ``shadow_sampler``, one beside each shader
core. Every copy is the same hardened block, built flat in ASAP7 from this repository
and signed off in *Sign-off 2* (``runs/``). The ports and their behaviour are in the
*Shadow sampler interface*. Figures below name the run that produced them, and all of
them come from the layout and views of *Sign-off 2* unless a row says otherwise.

Views
=====

``make views`` writes the views of the final database into ``build/views/``.

============================ ==================================================================
View                         Contents
============================ ==================================================================
``shadow_sampler.gds``       the final GDS, with the kit's cells and the SRAM's abstract
``shadow_sampler.lef``       abstract of the routed block with the reserved M7 tracks open
``shadow_sampler_slow.lib``  timing at SS (0.63 V, 100 C), functional mode
``shadow_sampler_fast.lib``  timing at FF (0.77 V, 0 C), functional mode
``shadow_sampler_*.spef``    parasitics of the slow and the fast view
``shadow_sampler.v``         final netlist without taps, fill and decap cells
``shadow_sampler_*.sdc``     constraints of the ``func`` and ``shift`` modes, one file per corner
``m7_tracks.txt``            M7 track report of the final DEF and the LEF
============================ ==================================================================

Each Liberty view holds one corner in functional mode (``scan_en`` low), with the
SRAM's arcs taken from its typical view and derated by 10%. The shift mode has no view
of its own. The functional views carry the arcs of ``scan_in`` and ``scan_out``, and
those paths are the same in shift. No arc counts a port driver, because the views are
written from the functional constraints without ``set_driving_cell``.

Outline and placement
=====================

The block is 189.864 x 146.070 um (27,733 um2) with its origin at the lower left
corner. That is 541 rows of 0.27 um and 3,516 sites of 0.054 um, so a copy whose
origin lies on the top's row and site grid keeps that grid. The six copies cover
166,401 um2.

The block's cells and rails stay 2.16 um inside the outline (its core margin), while
its signal wires on M2 to M7 run out to the pins at the edge. The top keeps a placement
halo of 2.16 um around each copy, so that no top-level cell sits where a pin is
reached. Top-level wires may cross the halo. The block has no pin on its east edge.

A copy can be placed R0 or MX without moving its reserved M7 tracks. MY and R180 mirror
them, as given under Reserved M7 tracks below.

Pins
====

Signal pins are 0.024 x 0.24 um shapes at the outline, on M4 along the west edge and
on M5 along the north and south edges. Positions are the pin centres along the edge,
from the final DEF, which agrees with the placed DEF and the LEF. Neighbouring pins
stand at least 0.72 um apart on the west edge, 0.576 um on the north edge and 2.592 um
on the south edge.

========= ==================== =========================================================== ====================
Edge      Interface            Ports, from the first position to the last                  Position (um)
========= ==================== =========================================================== ====================
west, M4  lane 0 fragments     ``frag_data[0:63]``, ``frag_valid[0]``, ``frag_ready[0]``   y 140.316 to 92.124
west, M4  lane 0 results       ``res_data[0:15]``, ``res_valid[0]``, ``res_ready[0]``      y 91.404 to 78.828
west, M4  clock and reset      ``clk``, ``rst_n``                                          y 74.364, 71.676
west, M4  lane 1 fragments     ``frag_data[64:127]``, ``frag_valid[1]``, ``frag_ready[1]`` y 67.260 to 19.116
west, M4  lane 1 results       ``res_data[16:31]``, ``res_valid[1]``, ``res_ready[1]``     y 18.348 to 5.772
north, M5 miss requests        ``miss_data[0:31]``, ``miss_valid``, ``miss_ready``         x 5.724 to 25.932
north, M5 fills                ``fill_data[0:255]``, ``fill_valid``, ``fill_ready``        x 26.556 to 184.140
south, M5 core scan, 0 to 10   ``scan_in[i]``, ``scan_out[i]`` for each chain              x 6.684 to 61.212
south, M5 ring clock and reset ``ring_clk``, ``ring_rst_n``                                x 63.804, 66.396
south, M5 ring input           ``ring_in_data[0:7]``, ``ring_in_valid``                    x 68.988 to 89.724
south, M5 ring output          ``ring_out_data[0:7]``, ``ring_out_valid``                  x 92.316 to 113.100
south, M5 scan enable          ``scan_en``                                                 x 115.692
south, M5 ring scan, 22 and 23 ``scan_in[i]``, ``scan_out[i]`` for each chain              x 118.284 to 126.060
south, M5 core scan, 11 to 21  ``scan_in[i]``, ``scan_out[i]`` for each chain              x 128.652 to 183.180
M9        ``VDD``              17 straps 1.6 um wide, centred at x = 6.76 + 10.8 k         y 2.151 to 143.919
M9        ``VSS``              17 straps 1.6 um wide, centred at x = 4.16 + 10.8 k         y 2.151 to 143.919
========= ==================== =========================================================== ====================

Reserved M7 tracks and the upper layers
=======================================

The top level routes over every copy on every third M7 track, counted from the block's
first M7 track. For a copy placed R0 or MX with its west edge at X0, these are the 989
tracks at x = X0 + 0.016 + 0.192 k um (k from 0 to 988), and the block's M7 grid runs
through X0 + 0.016 um at a pitch of 0.064 um. In MY or R180 they move to
X0 + 0.152 + 0.192 k um and the grid to X0 + 0.024 um. The top draws plain M7 wires of
the default width (0.032 um) on these tracks, across the whole height. The track report
of *Sign-off 2* found 989 of 989 reserved tracks free in the final DEF and in the LEF.

The block keeps the other two tracks of every three. They carry 39,724 um of its signal
wire and 1,755 power pads one wire wide, which join its M6 and M8 straps on the first
free track after a reserved one, every 84 tracks. The block has no M7 strap. The LEF
gives these as 4,954 M7 obstructions, none of them on a reserved track.

The block's signals stay on M2 to M7. On M8 it has 54 horizontal supply straps, 0.288
um wide, a ``VDD`` and ``VSS`` pair every 5.4 um from y 2.529 to 143.601 um, between x
3.36 and 180.36 um. On M9 it has only its supply pins. The LEF leaves the rest of M8
and M9 over the block free for the top.

Clocks
======

``clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz, asynchronous to each other. The
port budgets below count from the mean clock arrival at the block's registers, so the
top balances its own registers against that mean. The table gives the mean from the
sign-off command (midway between early and late arrival), the range over all registers
from the clock report (late at SS, early at FF, derates included), and the insertion
delay that the Liberty views carry as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (rising, at zero input slew).

============ ====== ============ ==================== ====================
Clock        Corner Mean (ps)    Registers (ps)       Liberty arcs (ps)
============ ====== ============ ==================== ====================
``clk``      SS     242          248.2 to 271.8       216.9 to 252.6
``clk``      FF     146          124.9 to 143.4       128.9 to 157.0
``ring_clk`` SS     164          173.9 to 178.7       151.9 to 162.5
``ring_clk`` FF     103          91.6 to 98.6         93.2 to 104.0
============ ====== ============ ==================== ====================

The ``clk`` tree has 23.6 ps of skew at SS, inside its 30 ps bound, and the port
registers lie between 248.2 and 268.8 ps there. Sign-off puts the port registers within
12 ps of the mean at SS and 9 ps at FF.

Port timing
===========

The constraints give each interface a budget. An input may change from the mean clock
arrival on and must be stable no later than its budget after it. An output holds its
value until the mean arrival and is stable one period less its budget after it, which
leaves the budget for the top's path to its register. Inputs were timed with a
``BUFx4_ASAP7_75t_R`` driving them and outputs with a load of 10 fF.

============================ ==================================== ============ ========== =============
Interface                    Ports                                Clock        Input (ps) Output (ps)
============================ ==================================== ============ ========== =============
fragments and results        ``frag_*``, ``res_*``                ``clk``      0 to 450   450 for the top
fills and misses             ``fill_*``, ``miss_*``               ``clk``      0 to 550   550 for the top
configuration ring           ``ring_in_*``, ``ring_out_*``        ``ring_clk`` 0 to 2,000 2,000 for the top
core scan, functional mode   ``scan_en``, chains 0 to 21          ``clk``      0 to 300   300 for the top
ring scan, functional mode   chains 22 and 23                     ``ring_clk`` 0 to 1,500 1,500 for the top
every port, shift mode       as above, both clocks at 10 ns       own clock    0 to 3,000 3,000 for the top
============================ ==================================== ============ ========== =============

``rst_n`` and ``ring_rst_n`` are asynchronous and have no budget. The block bounds
their assertion inside itself to one core period.

Hand-off constraints
--------------------

The views carry four constraint files, ``shadow_sampler_func_slow.sdc``,
``shadow_sampler_func_fast.sdc``, ``shadow_sampler_shift_slow.sdc`` and
``shadow_sampler_shift_fast.sdc``. Each holds plain commands and numbers and reads with
the views' netlist and parasitics and the kit's and the SRAM's Liberty files alone.
``make views`` reads every one back that way and fails on any warning. The exceptions
keep their written reasons as comments.

In ``constraints/`` the budgets count from the mean clock arrival at the block's
registers, which a procedure of the sign-off command finds in the built tree. In the
hand-off files that arrival is already added to every port delay, taken at the register
nearest the mean and at the file's corner. An input delay of 450 ps becomes 711.49 ps at
SS (the register's late arrival of 261.49 ps added) with a minimum of 223.38 ps (its
early arrival), and an output delay of 450 ps becomes 226.62 ps at SS. The top should
therefore time each corner with the file of that corner. The mean arrival of ``clk`` is
242 ps at SS and 146 ps at FF, so one file for both would move every budget by about
96 ps at one of them.

Timed with the block's netlist, the hand-off files give the same input slacks as the
files of ``constraints/`` to within 0.005 ps. Output slacks come out up to 11 ps worse
(26 ps for some ``scan_out`` ports at SS), because a plain number cannot keep the
reconvergence credit between the reference register and the register that launches the
output. The hand-off files are thus slightly pessimistic, never optimistic.

Timing views
============

Each Liberty view is compared with flat timing of the routed block at its own corner
whenever ``make views`` runs. Both sides are taken at points of the view's own table
grid (40 and 160 ps input slew, no load beyond an output's own wire), so the comparison
needs no interpolation. Setup and hold arcs include the 5% derates. Clock-to-output arcs
are nominal and take the derates of the top, as any cell does, and the views hold
early arcs beside the late ones for hold at the top. Clock uncertainty is left to the
top and is in none of the arcs.

A view passes when every compared arc lies within 2 ps of flat timing. We derived the
tolerance from what the writer of the views leaves and from the smallest fault that must
show.

================================================ ===========================================
Source of a difference                           Size on the views of *Sign-off 2*
================================================ ===========================================
table values written to 0.01 ps                  0.005 ps (all hold arcs agree to this)
writer's own path search, early clock-to-output  up to 0.19 ps
writer's own path search, late clock-to-output   up to 0.43 ps
writer's own path search, setup                  up to 1.00 ps
================================================ ===========================================

Twice the largest of these is 2 ps, so no view of a sound layout fails on the writer's
own approximations. The setup figure turned out to be the slew growth of each input's
own wire, which the writer takes at a step input. On the grade a port wire of 87 um
made it 2.4 ps, and an unsampled bit of 1.0's views (``fill_data[81]``) was 1.75 ps off.
``make views`` now measures that growth and adds it to the setup arcs, which brings
1.0's views within 0.43 ps and the grade's within 0.67 ps of flat timing, so views built
from this checkout differ from those of *Sign-off 2* by up to 1.74 ps in their setup
arcs, always upwards. The faults that matter to the top are all larger. One repair buffer
more or less on a port path moves an arc by that buffer's delay, at least 10.5 ps for a
``BUFx2`` at FF. A derate lost or counted twice moves the shortest clock-to-output arc
(151 ps at FF, ``scan_out[23]``) by 7.5 ps. A view written at the other corner is off by
up to 232 ps. An arc that was raised by 3 ps in a copy of the FF view failed the check,
and one raised by 1 ps passed it.

The comparison covers every bit of every port, each input with setup and hold arcs to
its clock and each output with early and late clock-to-output arcs. Only these ports
are exempt:

========================== ==============================================================
Port                       Why it has no such arcs
========================== ==============================================================
``clk``, ``ring_clk``      clocks, with pulse width, period and insertion delay arcs instead
``rst_n``, ``ring_rst_n``  asynchronous, with a setup arc from their one-period bound and
                           no hold
``scan_en``                held low in functional mode, so it reaches no register
``miss_data[31:18]``       tied low, as bits 31 to 18 of a miss request are always zero
========================== ==============================================================

Configuration ring
==================

The ring is a daisy chain on ``ring_clk`` through the six copies. The master drives
``ring_in_data`` and ``ring_in_valid`` of the first copy, each copy's ``ring_out_*``
drives the next copy's ``ring_in_*``, and the last copy's output can go back to the
master or stay open. Every copy decodes every register pair, so the order of the
copies is free and all six hold the same configuration. Each copy adds exactly one ring
cycle (5 ns), so the last copy's output repeats every byte six cycles after the master
sent it.

A hop between two copies is timed with the Liberty views, not with the budgets, which
would allow 3,000 ps to the output of one copy against 2,000 ps to the input of the
next. In the views of *Sign-off 2* the late clock-to-output of ``ring_out_*`` is at
most 326 ps at SS (lightest load) and the setup of ``ring_in_*`` at most 53 ps, so a hop
has more than 4 ns for wire and skew. Hold is the tight side. At FF the early
clock-to-output is at least 154 ps against a hold of at most 98 ps and the 10 ps
uncertainty, which leaves 46 ps for ``ring_clk`` arriving later at the receiving copy
than at the sending one. A hop with more skew than that needs a delay cell.

The master follows the rules of the *Shadow sampler interface*, section Configuration
ring. Because the chain delays every byte and every idle cycle alike, they hold for the
whole chain.

1. At least one idle cycle after every register pair.
2. At least 12 idle cycles after the data byte of a commit (address ``0x80``) before the
   next address byte.
3. After a core reset of any copy, at least 12 idle cycles after its ``rst_n`` rises,
   then a new commit.
4. After a ring reset, at least 6 idle cycles after ``ring_rst_n`` rises, then every
   register written again and a commit.

Resets
======

Both resets are active low, asserted and released asynchronously, and synchronized
inside the block by two flops. A clock must run while its reset is low, because the
minimum length counts its edges.

================ ====================== ====================================================
Reset            Minimum low time       Clears
================ ====================== ====================================================
``rst_n``        16 ``clk`` cycles      pipeline, result queues, miss handler, tags, held
                                        words, pending and active configuration
``ring_rst_n``   4 ``ring_clk`` cycles  ring node and staging registers
================ ====================== ====================================================

At power-up the top asserts both together and may release them in either order. The
master then waits for the gaps of rules 3 and 4 above, writes every register and
commits. Until that commit the block answers every fragment with ``lit = 255``. Later
either reset may come alone, and the master follows rule 3 or 4.

A core reset drops every fragment and result inside the copy, so the shader core must
not wait for them. It also cancels an outstanding miss request. The L1 resets its side
of the miss and fill channels with the same ``rst_n``, drops ``fill_valid`` before
``rst_n`` rises, and never sends the remaining beats of the cut request.

Scan
====

Every flop is on a scan chain except the four flops of the two reset synchronizers. The
chains of a copy, from the layout's stitching report of *Sign-off 2*:

======================= ============ ========= ====================
Chains                  Clock        Flops     ``scan_out`` shows
======================= ============ ========= ====================
0, 4, 8, 13, 17         ``clk``      439 each  its input, inverted
the other 17 of 0 to 21 ``clk``      440 each  its input
22, 23                  ``ring_clk`` 420 each  its input
======================= ============ ========= ====================

The chains hold 10,515 flops in all. Each link runs from ``QN`` to ``SI``, so a chain of
odd length delivers its input inverted. ``scan_en`` is a static input (14.9 fF at SS)
that selects the scan inputs of every flop and opens every clock gate through its test
enable. Shift runs at 100 MHz on both clocks, in phase. *Sign-off 2* met shift timing
with +824 ps of setup slack at SS and +4.5 ps of hold slack at FF, and every chain
delivered its input in the layout netlist's shift run.

The top can join the six copies' chains by wiring ``scan_out[i]`` of one copy to
``scan_in[i]`` of the next. Chain i then stays on one clock and holds at most 2,640
flops (2,520 for the ring chains), which takes 26.4 us a load at 100 MHz. A core chain
must not be joined to a ring chain without a lockup latch. At FF the views leave a join
at least 31 ps of hold margin on the core chains and 32 ps on the ring chains after the
10 ps uncertainty, less the clock skew from the sending copy to the receiving one.

Power
=====

The supply pins are the ``VDD`` and ``VSS`` straps on M9 given under Pins. The top
feeds each copy through them.

============================================ =============== ============ ==============
Figure (*Sign-off 2*, TT, workload)          One copy        Six copies   Limit
============================================ =============== ============ ==============
Power                                        67.5 mW         405 mW
of it in the SRAMs, with 3 mW each added     46.6 mW         280 mW
Leakage                                      1.1 mW          6.8 mW
Supply current at 0.70 V                     96 mA           579 mA
Static drop on ``VDD``                       0.77% (5.4 mV)               2% (14 mV)
Static drop on ``VSS``                       0.81% (5.7 mV)               2% (14 mV)
============================================ =============== ============ ==============

The drop is measured with ideal supplies at the M9 pins. The top's grid adds its own
drop up to those pins, so if a cell inside the block is to stay within the same 2%,
the top may lose at most 1.19% (8.3 mV) to the ``VSS`` pins and 1.23% (8.6 mV) to the
``VDD`` pins of each copy.

Release 1.1
===========

Release 1.1 is the same block with a compare direction per cascade, made as an ECO on
the routed 1.0 database (*ECO 1.1* in ``runs/``). Its sign-off kept the ports, pins,
pin order, outline, placement, clock tree and the M8 and M9 grid of 1.0 unchanged, so a
top level built around 1.0 takes 1.1 by exchanging the views, with no change to the
placement of the copies or to the top's wiring. ``make eco-views`` writes them into
``build/eco/views/``, with the same files as above.

Register
--------

Offset 29 of each cascade holds ``compare`` in bit 0 (*Shadow sampler interface*,
Configuration registers). Its reset value 0 gives 1.0's compare, so a master that never
writes it sees no change. A master that writes every register, as after a ring reset,
must now give offset 29 the direction it wants, where 1.0 ignored the byte.

Chains
------

The 36 new flops joined existing chains of their own clock, so the chain count and the
scan ports are unchanged. From the ECO's stitching report:

======================= ============ ========= ====================
Chains                  Clock        Flops     ``scan_out`` shows
======================= ============ ========= ====================
0, 8, 17                ``clk``      439 each  its input, inverted
1 to 3, 13 to 16,       ``clk``      440 each  its input
18 to 21
4                       ``clk``      441       its input, inverted
6, 12                   ``clk``      442 each  its input
11                      ``clk``      443       its input, inverted
10                      ``clk``      444       its input
5, 7, 9                 ``clk``      446 each  its input
22                      ``ring_clk`` 420       its input
23                      ``ring_clk`` 424       its input
======================= ============ ========= ====================

The chains hold 10,551 flops in all. Joined through six copies, the longest core chain
holds 2,676 flops, which takes 26.8 us a load at 100 MHz. Against 1.0, chain 11 now
inverts and chain 13 no longer does, which a top that checks its shift patterns must
take into account.

Timing and power
----------------

The port arcs of the 1.1 views differ from those of 1.0 by at most 2.4 ps at SS
(``res_ready[1]`` setup, ``fill_ready`` output) and 1.2 ps at FF, and the scan arcs by
at most 0.15 ps, in the flat timing that the views check measures. The views check
passed with every Liberty arc within 1.00 ps of flat timing. The top's budgets hold as
before, and the chain-join margins above move by no more than those 0.15 ps. The ECO's worst setup end inside the block is the
new compare at +13.2 ps at SS, and hold at FF is +3.8 ps.

================================ ============ ============
Figure (TT, workload)            1.0          1.1
================================ ============ ============
Power of one copy                67.5 mW      67.6 mW
Leakage of one copy              1.13 mW      1.13 mW
Static drop on ``VDD``           0.77%        0.79%
Static drop on ``VSS``           0.81%        0.81%
================================ ============ ============

The drop allowance for the top's grid given under Power shrinks by 0.02 points on
``VDD`` to 1.21% (8.5 mV).

1.2 GHz grade
=============

The grade is release 1.1's block at 1.2 GHz (*Grade 2* in ``runs/``). Its ports, pins,
pin order and outline are 1.0's, which sign-off's ``frozen`` check confirms against 1.0's
final DEF, so a copy sits where a 1.0 or 1.1 copy sat and the top's wiring to it does not
change. Everything inside is new: placement, clock tree, wiring and grid vias, so the
top takes the grade's views whole. ``make grade-views`` writes them into
``build/grade/views/``, with the files of 1.0 and two more, ``shadow_sampler_shift_slow.lib``
and ``shadow_sampler_shift_fast.lib``, the timing of the shift mode at SS and FF. The
top loads the views of the mode that it times. The cell in both is ``shadow_sampler``,
and each library is named as its file.

The behaviour at the ports is 1.1's cycle for cycle, and the latency is 1.1's 14 cycles,
so the top needs no change beyond the clock. The master's configuration sequence,
including the 12 idle ring cycles after a commit, stays as it is.

Clocks
------

``clk`` runs at 1.2 GHz (0.833 ns) and ``ring_clk`` at 200 MHz. The port budgets count
from the mean clock arrival as for 1.0, with the following figures from the grade's
sign-off and its views.

============ ====== ============ ==================== ====================
Clock        Corner Mean (ps)    Registers (ps)       Liberty arcs (ps)
============ ====== ============ ==================== ====================
``clk``      SS     248          255.1 to 278.7       222.1 to 257.4
``clk``      FF     149          132.1 to 146.6       134.9 to 157.0
``ring_clk`` SS     148          154.9 to 162.8       134.3 to 147.7
``ring_clk`` FF     91           81.1 to 89.0         82.4 to 95.1
============ ====== ============ ==================== ====================

The ``clk`` tree has 23.6 ps of skew at SS and the port registers 8.7 ps between them,
against sign-off's bound of 41.7 ps (5% of the period).

Port budgets
------------

The top keeps 1.0's shares of the core period, so the core budgets shrink with it.

============================ ==================================== ============ ========== ==============
Interface                    Ports                                Clock        Input (ps) Output (ps)
============================ ==================================== ============ ========== ==============
fragments and results        ``frag_*``, ``res_*``                ``clk``      0 to 375   375 for the top
fills and misses             ``fill_*``, ``miss_*``               ``clk``      0 to 458   458 for the top
configuration ring           ``ring_in_*``, ``ring_out_*``        ``ring_clk`` 0 to 2,000 2,000 for the top
core scan, functional mode   ``scan_en``, chains 0 to 21          ``clk``      0 to 250   250 for the top
ring scan, functional mode   chains 22 and 23                     ``ring_clk`` 0 to 1,500 1,500 for the top
every port, shift mode       as 1.0, both clocks at 10 ns         own clock    0 to 3,000 3,000 for the top
============================ ==================================== ============ ========== ==============

The exact budgets are 374.85, 458.15 and 249.9 ps (45%, 55% and 30% of 833 ps). The
block bounds the assertion of ``rst_n`` to one core period and that of ``ring_rst_n`` to
one ring period.

Chains
------

The grade has its own chains, cut into stripes of its own placement. The chain count,
the scan ports and the stitching rules are 1.0's.

======================= ============ ========= ====================
Chains                  Clock        Flops     ``scan_out`` shows
======================= ============ ========= ====================
4, 8, 13, 17, 21        ``clk``      442 each  its input
all other core chains   ``clk``      441 each  its input, inverted
22, 23                  ``ring_clk`` 422 each  its input
======================= ============ ========= ====================

The chains hold 10,551 flops, as in 1.1. Joined through six copies, the longest core
chain holds 2,652 flops, which takes 26.5 us a load at 100 MHz.

Power and drop
--------------

The SRAMs are counted at 3.6 mW each, 1.0's 3 mW scaled with the clock.

============================================ =============== ============ ==============
Figure (*Grade 2*, TT, workload)             One copy        Six copies   Limit
============================================ =============== ============ ==============
Power                                        81.1 mW         487 mW
of it in the SRAMs, with 3.6 mW each added   55.7 mW         334 mW
Leakage                                      1.20 mW         7.2 mW
Supply current at 0.70 V                     116 mA          695 mA
Static drop on ``VDD``                       1.02% (7.1 mV)               2% (14 mV)
Static drop on ``VSS``                       1.17% (8.2 mV)               2% (14 mV)
============================================ =============== ============ ==============

So that a cell inside the block stays within 2%, the top may lose at most 0.83%
(5.8 mV) to the ``VSS`` pins and 0.98% (6.9 mV) to the ``VDD`` pins of each copy. That
is 0.36 and 0.25 points less than for 1.0, and the top's grid must be checked against
it.

Compact derivative
==================

The derivative is release 1.1's block at 1.0 GHz in 80% of 1.0's area, for a smaller
GPU (*Compact 3* in ``runs/``). Its behaviour at the ports, its clocks, port budgets,
resets and configuration sequence are 1.1's, so a top level built for 1.1 changes only
the block's place, its pins' positions and the views. ``make compact-views`` writes the
views into ``build/compact/views/``, the files of the grade with the shift models at SS
and FF. The die is 169.506 x 130.410 um, with the core 2.16 um inside it on every side.

Pins
----

The ports are 1.0's, on the same edges in the same order, which sign-off's ``frozen``
check confirms against 1.0's final DEF, so the top's bus plan carries over. The pins
stand closer along the shorter edges, at least 0.624 um apart on the west edge,
0.528 um on the north edge and 2.256 um on the south edge.

========= ==================== =========================================================== ====================
Edge      Interface            Ports, from the first position to the last                  Position (um)
========= ==================== =========================================================== ====================
west, M4  lane 0 fragments     ``frag_data[0:63]``, ``frag_valid[0]``, ``frag_ready[0]``   y 124.668 to 82.572
west, M4  lane 0 results       ``res_data[0:15]``, ``res_valid[0]``, ``res_ready[0]``      y 81.948 to 70.908
west, M4  clock and reset      ``clk``, ``rst_n``                                          y 66.540, 63.852
west, M4  lane 1 fragments     ``frag_data[64:127]``, ``frag_valid[1]``, ``frag_ready[1]`` y 59.484 to 17.388
west, M4  lane 1 results       ``res_data[16:31]``, ``res_valid[1]``, ``res_ready[1]``     y 16.716 to 5.724
north, M5 miss requests        ``miss_data[0:31]``, ``miss_valid``, ``miss_ready``         x 5.676 to 23.628
north, M5 fills                ``fill_data[0:255]``, ``fill_valid``, ``fill_ready``        x 24.156 to 163.836
south, M5 core scan, 0 to 10   ``scan_in[i]``, ``scan_out[i]`` for each chain              x 6.540 to 54.828
south, M5 ring clock and reset ``ring_clk``, ``ring_rst_n``                                x 57.132, 59.436
south, M5 ring input           ``ring_in_data[0:7]``, ``ring_in_valid``                    x 61.740 to 80.172
south, M5 ring output          ``ring_out_data[0:7]``, ``ring_out_valid``                  x 82.476 to 100.860
south, M5 scan enable          ``scan_en``                                                 x 103.164
south, M5 ring scan, 22 and 23 ``scan_in[i]``, ``scan_out[i]`` for each chain              x 105.468 to 112.332
south, M5 core scan, 11 to 21  ``scan_in[i]``, ``scan_out[i]`` for each chain              x 114.636 to 162.972
M9        ``VDD``              15 straps 1.6 um wide, centred at x = 6.76 + 10.8 k         y 2.151 to 128.259
M9        ``VSS``              16 straps 1.6 um wide, centred at x = 4.16 + 10.8 k         y 2.151 to 128.259
========= ==================== =========================================================== ====================

The top level keeps every third M7 track, counted from the first M7 track of the die
(883 tracks), and M8 and M9 for its own grid, as over 1.0.

Clocks
------

From the clock report of the routed block (late arrivals at SS, early at FF):

============ ====== ========== ============== ============== =========
Clock        Corner Registers  Arrival (ps)   Mean (ps)      Skew (ps)
============ ====== ========== ============== ============== =========
``clk``      SS     9,709      233.3 to 257.7 246.2          24.3
``clk``      FF     9,709      119.1 to 135.9 126.0          16.8
``ring_clk`` SS     846        182.6 to 190.3 187.4          7.8
``ring_clk`` FF     846        98.1 to 103.5  101.4          5.5
============ ====== ========== ============== ============== =========

The 609 port registers of ``clk`` lie within 18.7 ps of each other at SS, against
sign-off's bound of 50 ps (5% of the period).

Chains
------

The chains are the grade's in count and stitching rules, cut into stripes of the
derivative's own placement. The 84 spare flops are on no chain.

======================= ============ ========= ====================
Chains                  Clock        Flops     ``scan_out`` shows
======================= ============ ========= ====================
4, 8, 13, 17, 21        ``clk``      442 each  its input
all other core chains   ``clk``      441 each  its input, inverted
22, 23                  ``ring_clk`` 422 each  its input
======================= ============ ========= ====================

Power and drop
--------------

============================================ =============== ============ ==============
Figure (*Compact 3*, TT, workload)           One copy        Six copies   Limit
============================================ =============== ============ ==============
Power                                        67.5 mW         405 mW
of it in the SRAMs, with 3 mW each added     46.6 mW         280 mW
Leakage                                      1.12 mW         6.7 mW
Supply current at 0.70 V                     96 mA           579 mA
Static drop on ``VDD``                       0.66% (4.6 mV)               2% (14 mV)
Static drop on ``VSS``                       0.63% (4.4 mV)               2% (14 mV)
============================================ =============== ============ ==============

So that a cell inside the block stays within 2%, the top may lose at most 1.34% (9.4 mV)
to the ``VDD`` pins and 1.37% (9.6 mV) to the ``VSS`` pins of each copy. The current per
unit of area is 1.25 times 1.1's, which the top's grid over the block must carry.

Spare cells
-----------

42 clusters of spare cells lie spread over the core, clear of the SRAMs, their halos and
the channels, each in two rows: two ``SDFHx1`` flops and a ``TIELOx1`` in the lower row,
two ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1`` and an
``AO22x1`` in the upper one. The instances are named ``spare_cNN_KIND`` (``flop0``,
``inv1``, ``mux0`` and so on), and every point of the rows is within 26 um of a cluster.
The floorplan picture in the README marks them. All inputs of a cluster, the flops'
clock, scan input and scan enable included, are on the cluster's tie net
``spare_cNN_tie_lo``, and all outputs are open.

A metal-only fix picks the cluster nearest the logic it changes, cuts the inputs that it
uses from the tie net by cutting its wires, and wires them and the outputs into the logic on the
free tracks of M2 to M6. A spare flop takes its clock from the nearest leaf net of its
domain, which adds a sink to the tree and should be timed for hold. It stays off the scan
chains unless the fix also links it in. The base layers, the fill and the M7, M8 and M9
wiring of the block stay as they are, so the GDS of the base layers and the abstract's
cell boundary do not change. Release 3.1 is such a fix (below).

Outside control (release 3.1)
=============================

Release 3.1 is release 3.0 with the configuration register ``control`` at ``0x81``
(*Shadow sampler interface*), made in metal on 3.0's routed block from its spare cells
(*Outside 2* in ``runs/``). The ports, pins, outline, base layers and the masks from M6 up
are 3.0's, which sign-off's ``frozen`` check confirms against 3.0's final DEF, so the top
level keeps its floorplan and grid and takes new views only. ``make compact-eco-views``
writes them into ``build/compact_eco/views/``, the same files as 3.0's, within 0.69 ps of
flat timing on every bit of every port.

Configuration sequence
----------------------

The master writes ``control`` (bit 0 ``outside``, bits 7:1 zero) with the rest of the
configuration, in any order before the commit write to ``0x80``, and then follows 1.1's
sequence. A ring reset clears the staging copy, so after one the master writes
``control`` again before the next commit, or that commit applies ``outside = 0``. A core
reset clears the pending and active copies, so an outside fragment gets 255 from then
until the next commit is applied. A master that never writes ``0x81`` sees 1.1's
behaviour.

What changed inside
-------------------

The three registers are spare flops: ``spare_c13_flop0`` holds ``staging_control`` on
``ring_clk``, ``spare_c19_flop0`` and ``spare_c19_flop1`` the pending and active copies
on ``clk``, each on a free leaf of its clock's tree. In the views and the netlist they
carry those spare names. Scan chains 0 and 1 hold 442 flops and ring chain 23 holds 423,
one more each; the other chains are 3.0's, and every chain still delivers its input
after its length in shift cycles, inverted when the length is odd. The two clock leaves
that took a sink moved sign-off's clock latency at SS from 226.7 to 227.2 ps, with the
skew at 23.2 ps. ``make compact-eco-clock-report`` extracts its parasitics from the
ECO's final DEF and reads a mean arrival of 250.4 ps at SS, 4 ps later than 3.0's report
in *Compact derivative*, which took the flow's own parasitics. 3.0's final DEF extracted
the same way gives 250.3 ps. Timing, power and drop are 3.0's
to the reported digit (*Outside 2*).

Spares left
-----------

The fix used 26 of the 504 spares. 36 clusters are whole. What is left in the others:

======= ============================================= ===================================
Cluster Place (um)                                    Free
======= ============================================= ===================================
c08     28.2, 24.3 (south-west, lane 1's BLEND)       all but ``inv0`` and ``nand0``
c13     20.2, 56.2 (west, ring node)                  ``inv1``, ``buf0``, ``buf1``, ``flop1``
c19     4.2, 63.2 (west edge, commit logic)           ``inv1``
c20     82.1, 64.8 (centre of the band)               all but ``buf0``
c27     22.2, 79.4 (west)                             all but ``mux0`` and ``nor0``
c30     138.2, 101.5 (north-east, lane 0's BLEND)     all but ``inv0`` and ``nand0``
======= ============================================= ===================================

By master, 80 ``INVx2``, 81 ``BUFx2``, 78 ``NAND2x1``, 79 ``NOR2x1``, 40 ``AOI22x1``, 39
``AO22x1`` and 81 ``SDFHx1`` are free. A next fix near the ring node or the commit logic
takes clusters 10, 21, 22 and 27 before 13 and 19. Every free spare keeps its inputs on
its tie net, which the spare check confirms on every build (``make
compact-eco-final-spare-check``).

Estimates and unchecked items
=============================

The SRAM has a typical view only. Every path into or out of a bank carries a 10% derate,
and the SRAM power is its Liberty power with 3 mW added to each, so slacks through the
banks, the power and the drop are estimates. The activity behind the power comes from a
simulation without cell delays, which leaves glitch power out.

In *Sign-off 2* the DRC deck ran on 57 of the die's 285 windows of 10 um, and its
23,026 markers in the 16 rules that stock blocks break too were not judged. ASAP7 has
no antenna rules, so no antenna check was made. It also has no LVS deck for devices, so
the GDS's metal and vias were traced to the pins of the cells and the SRAMs were taken
as black boxes with their LEF pins.

Low-power build (release 1.2)
=============================

The low-power build is release 1.1's block at 1.0 GHz within the GPU's budget of 55 mW a
sampler (*Low power 2* in ``runs/``). Its ports, pins, pin order and outline are 1.0's,
which sign-off's ``frozen`` check confirms against 1.0's final DEF, so a copy sits where
a 1.0 or 1.1 copy sat, and the top changes only the views. ``make low-power-views``
writes them into ``build/low_power/views/``, the files of the grade with the shift
models at SS and FF. The behaviour at the ports is 1.1's cycle for cycle, with 1.1's
latency of 14 cycles, so the configuration sequence and the resets stay as they are.

Clocks
------

Each SRAM's clock now comes through a clock gate beside the macro (*Shadow sampler
specification*, Low-power build), which opens only in the cycles in which the bank is
read or filled, and the configuration copies and staging registers sit behind gates of
their own. None of this is seen at the ports: ``clk`` and ``ring_clk`` keep 1.1's
periods and port budgets, and the views carry the arrivals.

============ ====== ==================== ==================== =========
Clock        Corner Registers (ps)       SRAM clock pins (ps) Skew (ps)
============ ====== ==================== ==================== =========
``clk``      SS     257.3 to 279.5       274.8 to 280.6       22.2
``clk``      FF     132.8 to 148.7       142.7 to 147.4       15.9
``ring_clk`` SS     213.8 to 222.1                            8.3
``ring_clk`` FF     111.1 to 115.1                            4.0
============ ====== ==================== ==================== =========

The 609 port registers of ``clk`` lie within 13.8 ps of each other at SS. The clock
arrives about 8 ps later than in 1.1 (mean at SS 269.5 against 261.5 ps), which the
top's tree allows for by balancing to the views.

Chains
------

The chains follow 1.0's rules, cut into stripes of the build's own placement: 22 core
chains of 441 or 442 flops and two ring chains of 422 flops, 10,551 flops in all. In
shift every new clock gate is open through ``scan_en``.

Power and drop
--------------

============================================ =============== ============ ==============
Figure (*Low power 2*, TT, workload)         One copy        Six copies   Limit
============================================ =============== ============ ==============
Power                                        45.0 mW         270 mW       55 mW a copy
of it in the SRAMs, with 3 mW each added     28.1 mW         169 mW
of it in the registers                       8.8 mW          53 mW        10 mW a copy
of it in the clock tree and gates            4.5 mW          27 mW        5 mW a copy
Leakage                                      1.12 mW         6.7 mW
Supply current at 0.70 V                     64 mA           386 mA
Static drop, worst rail                      0.82% (5.7 mV)               2% (14 mV)
============================================ =============== ============ ==============

The six samplers draw 270 mW against the GPU's budget of 330 mW. The SRAMs' share rests
on the macro's abstract Liberty, which charges its clock energy on every edge, so it is an
estimate of what a real macro's idle cycles cost. The drop is 1.1's, because the grid is
1.0's and the current falls only where the SRAMs' edges are gated; the top may lose at
most 1.18% (8.3 mV) to each copy's supply pins.

Split-SRAM build (release 4.0)
==============================

The split-SRAM build is release 1.2's block for SRAM libraries whose 256-word macros are
32 bits wide at most (*Split SRAM 2* in ``runs/``). Its ports, pins, pin order and
outline are 1.0's, which sign-off's ``frozen`` check confirms against 1.0's final DEF, so
a copy sits where a 1.0, 1.1 or 1.2 copy sat and the top changes only the views. ``make
split-sram-views`` writes them into ``build/split_sram/views/``: GDS, LEF with the
reserved M7 tracks released, Liberty of both modes at SS and FF, netlist, SPEF and the
standalone constraints, and the M7 track report. The behaviour at the ports is 1.2's,
which is 1.1's cycle for cycle, with a latency of 14 cycles.

Macros
------

The block holds sixteen ``fakeram7_256x32`` and no ``fakeram_256x64``. A top level that
runs its own checks over the flat layout must read that macro's LEF, Liberty and a model
for each instance below (paths under ``shadow_sampler``, ``g`` from 0 to 1, ``b`` from 0
to 3):

================================================================= ============== ===========
Instance                                                          Bits of a word Orientation
================================================================= ============== ===========
``u_back.u_buffer.g_group[g].g_bank[b].u_sram.u_macro_low``       31 to 0        ``MY`` (g 0),
                                                                                 ``R180`` (g 1)
``u_back.u_buffer.g_group[g].g_bank[b].u_sram.u_macro_high``      63 to 32       ``R0`` (g 0),
                                                                                 ``MX`` (g 1)
================================================================= ============== ===========

The macros stand in the block's two rows as in 1.0, inside the block's outline, so they
change nothing in the top's floorplan or halo. The bench's model of the macro
(``tb/fakeram7_256x32_model.sv``, from ``split_sram/tb.patch``) serves a top's
simulation.

Clocks
------

Each bank's clock gate drives both halves, and its clock pin is tapped one buffer up the
block's tree, so the macro clocks arrive before the registers that drive their inputs.
None of this is seen at the ports: ``clk`` and ``ring_clk`` keep 1.2's periods and port
budgets, and the views carry the arrivals.

============ ====== ==================== ==================== =========
Clock        Corner Registers (ps)       SRAM clock pins (ps) Skew (ps)
============ ====== ==================== ==================== =========
``clk``      SS     243.1 to 268.9       223.6 to 230.4       25.9
``clk``      FF     123.9 to 137.9       117.2 to 120.1       14.0
``ring_clk`` SS     206.0 to 213.1                            7.1
``ring_clk`` FF     101.3 to 107.5                            6.2
============ ====== ==================== ==================== =========

The 609 port registers of ``clk`` lie within 13.0 ps of each other at SS, and the clock
arrives about 12 ps earlier than in 1.2 (mean at SS 257.7 against 269.5 ps), which the
top's tree allows for by balancing to the views. The chains are 22 core chains of 441 or
442 flops and two ring chains of 422, as in 1.2.

Power and drop
--------------

============================================ =============== ============ ==============
Figure (*Split SRAM 2*, TT, workload)        One copy        Six copies   Limit
============================================ =============== ============ ==============
Power                                        49.7 mW         298 mW       55 mW a copy
of it in the SRAMs, with 1.5 mW each added   32.3 mW         194 mW
of it in the registers                       8.8 mW          53 mW        10 mW a copy
of it in the clock tree and gates            4.8 mW          29 mW        5 mW a copy
Leakage                                      2.17 mW         13.0 mW
Supply current at 0.70 V                     71 mA           426 mA
Static drop, worst rail                      0.70% (4.9 mV)               2% (14 mV)
============================================ =============== ============ ==============

The six samplers draw 298 mW against the GPU's budget of 330 mW, 28 mW more than with
1.2, because each half of a bank charges the macro's clock energy at every access. The
SRAMs' share rests on the macro's abstract Liberty, so it is an estimate. The drop is
lower than 1.2's, because the block's grid is 1.0's and the sixteen macros' current is
spread over more straps, and the top may lose at most 1.30% (9.1 mV) to each copy's
supply pins.

Three-lane build (release 5.0)
==============================

The three-lane build is release 1.2's block at ``LANES`` = 3, for a GPU whose shader cores
need one and a half times the standard sampler's throughput (*Three lane 2* in
``runs/``). It has an outline, pins and pin order of its own, so it needs its own slot in
the top's floorplan; it does not drop into a 1.0 slot. Its behaviour at the ports is
1.2's for each lane, with a latency of 14 cycles, and the outcome where three lanes meet
on one bank or on the result path is in the *Shadow sampler interface*, Where requests
meet. ``make three-lane-views`` writes the views into ``build/three_lane/views/``: GDS,
LEF with the reserved M7 tracks released, Liberty of both modes at SS and FF, netlist,
SPEF and the standalone constraints, and the M7 track report. The shift models are
written with ``scan_en`` free, and every view of both modes lies within 0.72 ps of flat
timing.

Outline and pins
----------------

The die is 206.334 x 158.760 um (32,758 um2) with the core 2.16 um inside it, and the
eight ``fakeram_256x64`` macros stand inside the outline in two rows, as in 1.0. The
reserved M7 tracks are every third track from the die's first, 1,075 of 3,224, and the
LEF leaves them free.

======== ===================================================================== ==========
Edge     Pins, from the top or from the west                                   Layer
======== ===================================================================== ==========
west     lane 0 (153.08 to 107.92 um), lane 1 (107.39 to 62.17 um), ``clk``     M4
         (57.85 um), ``rst_n`` (55.16 um), lane 2 (50.84 to 5.68 um)
north    ``miss_*`` towards the west, then ``fill_*``                          M5
south    core scan pairs, ``ring_*`` and ``scan_en``, ring scan pairs, core     M5
         scan pairs
======== ===================================================================== ==========

Within each lane the pins run from the top in the order ``frag_data`` from bit 0 of the
lane, ``frag_valid``, ``frag_ready``, ``res_data`` from bit 0 of the lane, ``res_valid``
and ``res_ready``, 0.528 or 0.576 um apart (11 or 12 M4 tracks). The lane buses are
packed with lane 0 in the low bits, as in 1.0.

Clocks
------

============ ====== ==================== ==================== =========
Clock        Corner Registers (ps)       SRAM clock pins (ps) Skew (ps)
============ ====== ==================== ==================== =========
``clk``      SS     276.3 to 315.2       262.9 to 283.6       38.9
``clk``      FF     142.2 to 161.3       141.0 to 150.0       19.2
``ring_clk`` SS     218.9 to 225.3                            6.3
``ring_clk`` FF     117.6 to 120.9                            3.3
============ ====== ==================== ==================== =========

The 771 port registers of ``clk`` lie within 19.0 ps of each other at SS (283.8 to 302.8
ps), and the clock arrives about 20 ps later than in 1.2 (mean at SS 291.1 against 270.9
ps) over the larger die, which the top's tree allows for by balancing to the views. The
SRAM gates are tapped one buffer up the block's tree, so the macro clocks come at the
early edge of the registers' range. The chains are 22 core chains of 574 or 575 flops and
two ring chains of 422, so a full load at the 10 ns shift clock takes 5.75 us.

Power and drop
--------------

============================================ =============== ==============
Figure (*Three lane 2*, TT, workload)        One copy        Limit
============================================ =============== ==============
Power                                        54.4 mW         65 mW
of it in the SRAMs, with 3 mW each added     29.3 mW
of it in the registers                       12.5 mW         13 mW
of it in the clock tree and gates            6.3 mW          6.5 mW
Leakage                                      1.16 mW
Supply current at 0.70 V                     78 mA
Static drop, worst rail                      1.09% (7.6 mV)  2% (14 mV)
============================================ =============== ==============

The grid is 1.0's over the larger core, with the supply pins on the M9 straps at a
10.8 um pitch. The drop is higher than 1.2's 0.82% because the block draws 21% more power
over 18% more area, and the top may lose at most 0.91% (6.4 mV) to each copy's supply
pins. The SRAMs' share rests on the macro's abstract Liberty, so it is an estimate.
