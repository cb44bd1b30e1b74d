=================================
Shadow sampler verification plan
=================================

The shadow sampler is checked at its ports by one self-checking testbench,
``shadow_sampler_tb``. It drives fragments into every lane, answers miss requests
like the L1, configures the block over the ring, asserts both resets, and compares
every result bit for bit with the Python reference model. It never looks inside the
design. The rules that it checks come from the *Shadow sampler interface* and the
*Shadow sampler specification*, and each review finding of the *Design review* that
needs a test has a run below. Release 1.1 runs a patched copy of the testbench, which
is described under Release 1.1 at the end of the bench sections.

Testbench
=========

============================ ===========================================================
File                         Contents
============================ ===========================================================
``tb/sampler_tb_pkg.sv``     texel contents, fill beats, vector layout, random source
``tb/l1_cache_model.sv``     L1 side of the miss and fill channels, with its checks
``tb/shadow_sampler_tb.sv``  top: clocks, resets, lanes, ring master, checks and runs
``tests/generate_cases.py``  writes the vector files from ``model/``
``tests/cases/``             the vector files, one set per run
============================ ===========================================================

The design is instantiated once, as ``dut``, with its default ``LANES``. With
``+define+BENCH_LANES=N`` the bench builds the block with ``LANES = N`` instead. We
use that only for short local runs at one and three lanes.

Fragments and results
---------------------

Each lane has its own list of fragments. A lane holds its fragment and ``frag_valid``
until the fragment moves, and leaves idle cycles where the list asks for them or at
random. ``res_ready`` of each lane is driven at random or held low by the run. Every
result is matched with the oldest fragment of its lane that has no result yet, so the
order of results is checked with their values.

A vector entry holds the fragment and its expected result under every configuration
of the run (up to six), all computed with ``sample()`` of the reference model.
Under the zero configuration that a core reset leaves, every fragment falls in no
cascade, so the bench expects ``lit = 255`` and the fragment's tag without a vector.
An entry can also mark a barrier: the lanes wait there until every lane has arrived
and every result is back, the ring master may commit a new configuration, and then all
lanes go on in the same cycle. Directed runs use barriers to present fragments to
the lanes together, or one fragment at a time.

An entry marked as timed must get its result exactly 14 cycles after its own transfer,
the latency that the interface gives when nothing conflicts or misses and
``res_ready`` is high. Only runs that hold ``res_ready`` high mark entries this way.
A lane that waits one cycle too many in the served set is only seen in this way,
because its results and their order are still right.

Configurations
--------------

The bench keeps a list of the configurations that were in force, one entry per commit
and per core reset, and gives every accepted fragment the range of entries it may
have been filtered under. A commit opens a new entry when the master sends its first
byte, and becomes the only choice for fragments taken after the commit's 12 idle ring
cycles. The interface makes that safe: the copy happens within a few core cycles of
the data byte, and ``frag_ready`` stays low until the new configuration is active.
A core reset closes every range on the zero configuration. At the end of a run the
bench checks that the configurations of all results, taken in order of acceptance,
never go back to an older entry, so a block that mixed two configurations or applied
one twice is caught even where a result alone would allow either. It also prints how
many results each configuration gave.

A commit cut by a reset may complete or be dropped. The bench accepts both, with two
exceptions. A commit whose data byte went out more than three ring cycles before the
core reset is released must be dropped, because its request rose during the reset. A
commit that a ring reset cut never makes the fragments after the next clean commit
use it.

L1 model
--------

The L1 model answers each request with the 16 beats of the requested tile in block
raster order. Texel ``(tx, ty)`` of cascade ``c`` holds ``texel_depth(c, tx, ty)``
of the reference model, written again in SystemVerilog. The first beat is offered 16
cycles after the request moves (a run may add a random spread), and ``fill_valid``
can drop between beats. ``miss_ready`` can be held low at random. A core reset
cancels the request and the beats still owed.

Ring master
-----------

The ring master writes register pairs with an idle cycle after each, then the commit
pair to ``0x80`` and exactly 12 idle cycles. It writes only the bytes that differ from
what it last staged, except after a ring reset or when a run asks for every register.
Then it also writes every byte above a field's width as ones, every reserved byte,
and a pair with data ``0x80`` to a reserved address after each cascade, which a node
that took data for an address would read as a commit.

After a ring reset the master waits six idle cycles, writes every register and commits.
After a core reset it waits 12 ring cycles and commits again. The interface does not
say how soon after a core reset the master may commit, and the cut commit's handshake
can still be running in the first ring cycles, so we leave the same gap as after a
commit.

Resets
------

Both resets start high and fall 0.2 ns into the run, so their synchronizers see a
falling edge. A run asserts a reset a fraction of a cycle after a clock edge (0.05 to
0.95 of the period) and holds it for exactly its minimum: 16 ``clk`` cycles for
``rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``. A lane that offers a
fragment across a core reset must have it taken at the third ``clk`` edge after the
release, which is the first edge after the block leaves reset.

Clocks
------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns) for the whole of every run,
and ``ring_clk`` at 5.0 ns, starting 1.37 ns late so that the edges of the two clocks
never meet. The random run stretches the ring period by up to 0.04 ns (under 1%) to
move the crossing phases.

Input and reset timing
----------------------

Every input that the bench drives changes 0.02 ns after the rising edge that launches
it and is taken at the next one. This holds for the fragments, ``res_ready``, the
fill words, ``miss_ready`` and the ring bytes, while ``scan_en`` and ``scan_in`` stay
low for the whole run. The skew is needed because the gate-level runs have no delays.
An input that changed in the time step of an edge could then be taken at that edge by
some flops and at the next by others, depending only on the simulator's order of
events. The ring bytes, which the ring master sent from a task, showed it. In the RTL
runs the ring node and the bench's ring check both took each byte at the edge that
sent it, so they agreed. On the final netlist the node took it at the next edge, as
intended, while the check still took it at the sending edge, and every byte looked one
ring cycle late. On the synthesized netlist one gate of the node's input logic saw the
old ``ring_in_valid`` and the next gate the new one, so a byte came out before the node
had seen an idle cycle.

Resets are asserted and released a fraction of a cycle away from the rising edges of
their own clock, as given under Resets above. A reset that changes in the same time
step as such an edge fails the run, whichever of the two comes first. The reset in
each phase of a handshake is asserted 0.3 or 0.8 of a cycle after the edge, once the
inputs for the next edge are in place, so that edge is the first to see the reset in
that phase.

Checks in every run
===================

======================================== ==================================================================
Check                                    Rule
======================================== ==================================================================
Result value                             equals the model's result under a configuration the fragment may use
Result order and count                   one result per accepted fragment, in order per lane, none missing at the end
Configuration order                      the results never return to an older configuration
No transfer in reset                     no handshake on ``frag``, ``res``, ``fill`` or ``miss`` at an edge with ``rst_n`` low or at the two edges after its release, and no ``ring_out_valid`` likewise
First fragment after a core reset        moves at the third ``clk`` edge after the release, when one is offered
Held outputs                             ``res_data`` and ``res_valid``, ``miss_data`` and ``miss_valid`` unchanged until the transfer, unless a reset came between
Known controls                           ``frag_ready``, ``res_valid``, ``fill_ready`` and ``miss_valid`` known from the fourth edge after the release, ``ring_out_valid`` from the sixth ring edge
Miss requests                            bits 31 to 18 zero, no unknown bit, one outstanding at a time, none at the edge of the previous fill's last beat
Fill ready                               ``fill_ready`` low while no request is offered or outstanding
Ring forwarding                          every byte sent was taken one ring cycle before, and once the node has seen an idle cycle after reset, every byte taken is sent
Ring start                               no byte is sent that was taken before the node saw an idle cycle after its reset (see below)
Nominal latency                          a timed entry's result moves exactly 14 cycles after the fragment
Reset timing                             neither reset changes in the time step of a rising edge of its own clock
Watchdog                                 the run ends within its time limit, and some result moves at least once every 20,000 cycles while fragments are outstanding
======================================== ==================================================================

A run passes when it prints ``BENCH PASS`` as its last line. Any failed check prints
``BENCH ERROR`` with the time, the cycle, the lane and the fragment, and the run ends
with ``BENCH FAIL``. A handshake phase that never appears during its run (for example
``fill_valid`` high with ``fill_ready`` low, which this design never shows) is
reported as ``NOTE`` and is not counted as a pass for that phase.

The ring start check needs the first ring edge at which the node can see an idle
cycle. ``ring_out_valid`` is enabled at the second ring edge after ``ring_rst_n``
rises, and the node logic leaves its delayed reset two edges later, so the node
counts ``ring_in_valid`` low from the fifth edge after the release on. A byte taken
before such an idle cycle must not come out at ``ring_out_data``.

Runs
====

Each run is one entry of the sign-off plusargs, run from the repository root with
``+period_ns=1.0`` added.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Run
     - What it covers
     - Finding
     - Pass criterion
   * - ``+test=directed``
     - cascade bounds on and beside each edge, bands and blend weights from 0 to 255, a saturating reciprocal, scale 4095, offsets at both ends of their range, map edges at texels 0 and 4095, footprints on tile and block edges, bias clamps at both ends, ignored register bits, every field with its own byte values and every bound read back from both sides
     - R4
     - every result matches
   * - ``+test=peak``
     - two lanes in different groups, then both lanes on the same words, once the tiles are loaded
     - R9
     - every measured result at the nominal latency, so ``peak_fragments_per_lane_cycle`` 1.0 and ``latency_cycles`` 14, with no miss while measuring
   * - ``+test=conflict``
     - same word in both lanes, different words of every bank, a lane that needs the held word while the other reads a new one, footprints across block edges, lane 0 beyond the band or in no cascade while the other lanes are inside it, then held words in each group taken in turns from a drained pipeline
     - R1, R2
     - every result matches, and the held-word turns at the nominal latency
   * - ``+test=stall``
     - a bank conflict in every pair of fragments, with gaps that put port transfers on every phase of the stall, and result back-pressure
     - R3
     - every fragment has its result
   * - ``+test=miss``
     - tiles touched again in a known order, then new tiles and refetches, so that the least recently used victim shows in both groups, touches through every lane and bank of every slot, the first missing tile for every lane, cascade and bank, footprints across tile corners (four tiles per cascade, eight with the next cascade), two lanes missing together
     - R1
     - every miss request matches the predicted list
   * - ``+test=backpressure``
     - every result queue full, one lane held while the other runs, ``res_ready`` toggling every cycle, fills with gaps and a random latency, ``miss_ready`` low at random
     -
     - every result matches
   * - ``+test=commit``
     - commits during traffic, commits at exactly the minimum gap with and without new staging, a commit while a full result queue holds the pipeline
     - R8, R12
     - every result matches, and the configurations follow in order
   * - ``+test=core_reset``
     - core resets in traffic, in each phase of each port's handshake, in each beat of a fill, in each ring cycle of a commit, and one far longer than the gap while the master commits and then rewrites part of staging
     - R5, R6, R8
     - every result matches, and the cut commit is dropped
   * - ``+test=ring_reset``
     - ring resets in traffic, in each byte of a stream of pairs with the master writing on, and at each ring cycle around a commit
     - R5, R7, R8
     - the active configuration is never a mix, and the next commit is taken
   * - ``+test=both_resets``
     - both resets together at their minimum lengths from six points of the cycle, during commits, and overlapping in both orders
     - R5
     - every result matches
   * - ``+test=workload``
     - the sustained workload of ``model/workload.py``, two pixels a cycle at the full clock
     - R1
     - prints ``fragments_per_lane_cycle``, which must be at least 0.8
   * - ``+test=random +seed=1``
     - drifting fragments, random gaps, back-pressure, fill latency, commits and resets
     -
     - every result matches

The three-lane case of R2 is in the conflict run's vectors for lane 2 and runs only
with ``BENCH_LANES=3``.

Figures
-------

``fragments_per_lane_cycle`` and ``peak_fragments_per_lane_cycle`` are the measured
fragments divided by the number of lanes that carry them and by the cycles from the
first measured acceptance to the last one. ``latency_cycles`` is the longest distance in cycles
from a measured fragment's handshake to its result's handshake, with ``res_ready``
high. The workload run measures every fragment. The peak run loads its tiles in a
first pass and measures the second pass over the same fragments.

Vector files
============

``tests/generate_cases.py`` writes four files per run into ``tests/cases``:
``NAME.config.hex`` (128 staging bytes per configuration),
``NAME.laneN.hex`` for lanes 0 to 2 (the entry count, then one entry per line) and
``NAME.misses.hex`` (the count of predicted miss requests, or ``ffffffff`` for none,
the lane count that the prediction needs, then the requests). Every file starts with a
comment line naming the generator. The files are committed, and must be written again
whenever the model or the generator changes.

============ ================================================
Entry bits   Field
============ ================================================
7:0          idle cycles before the fragment is offered
8            barrier
9            measured for a figure
12:10        configuration to commit at the barrier
13           timed: result at the nominal latency
31:16        barrier number
95:32        fragment word
111:96       result under configuration 1, then 2 and so on
============ ================================================

The miss run's request list comes from the generator's own copy of the victim rule
(lowest invalid slot, else least recently used, never a slot that a fragment in the
address stage uses, with fills and issues as uses). It keeps the order of use as a list of slots,
oldest first, and slots used in the same cycle keep their earlier order, as the
specification gives it. A commit leaves the order as it is. No request can show that
choice, because every slot that is valid after a commit has been filled since.

Cases for surviving mutants
===========================

The mutant check of the sign-off command once left eight mutants alive, each a change
that the runs above did not reach. Every one of them changes an output under legal
port activity, so each got a case rather than a listed reason. The cases below are
part of the runs named, and the specification decides every outcome they check.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Mutant
     - Case and what it checks
     - Run
   * - lane 1's bank 3 match in group 1 taken from the tile column alone
     - After a commit, lane 1 loads tile (40, 41) into slot 0, then reads the tile
       corner whose bank 3 texel lies in tile (40, 40), the row above in the same
       column. That tile must be requested.
     - ``miss``
   * - use order of one slot pair of group 0 inverted
     - Group 0 gets its own least-recently-used case (cascade 0 over the whole space):
       16 tiles fill slots 0 to 15 and are read again from slot 15 down to slot 0, so
       15 new tiles must evict slots 15 down to 1, each used before every lower slot.
       The 16 tiles that remain are read again without a request. The older case
       reaches group 1 only, because its group 0 tiles lie outside the small cascade 0.
     - ``miss``
   * - lane 1 needing the next cascade's group whenever it is in a cascade
     - Lane 1 reads inside cascade 0 beyond the band (weight 255), and no cascade 1
       tile may be requested.
     - ``miss``
   * - touch of a group 1 slot by one lane and bank lost
     - Sixteen epochs, each on a new 2 x 2 block of tiles. The corner fragment that
       reads the block finds its four tiles the oldest of the group, twelve new tiles
       evict the other slots, and the same corner read from the other lane must hit on
       all four. Each epoch starts one slot further round the use order, so every lane
       reads every slot through every bank. No other fragment of the case hits a tile,
       so a lost touch cannot renumber the slots unseen.
     - ``miss``
   * - ring node taking bytes before it has seen an idle cycle
     - The ring start check above, on the ring run's resets in each byte of a stream of
       pairs, where the node leaves reset with a pair arriving and no idle cycle first.
     - ``ring_reset``
   * - bias low byte write also changing bit 11 of cascade 2's ``x0``
     - A fifth directed configuration gives every field its own byte values, with bit
       11 of cascade 2's ``x0`` set. The master stages it over the fourth one, so the
       bias bytes of cascades 2 and 3 are written after that bound, and fragments on
       and beside every bound of every cascade read the bounds back.
     - ``directed``
   * - lane 1 kept out of the served set by a bank that it does not read
     - Held-word turns from a drained pipeline, in each group: one lane reads the
       word that every bank of the group read last while the other lane reads a new
       word of each bank. Both results must move at the nominal latency. The peak
       run's measured fragments are timed the same way.
     - ``conflict``, ``peak``
   * - first missing tile skipped for one lane, footprint and bank
     - For each lane, footprint (selected or next) and bank, the tiles of the lower
       banks are loaded first and the higher banks miss after it, so the requests must
       follow bank order. The next cascade's cases use a cascade 0 that reads one
       fixed tile, so that a fragment in its band misses only in cascade 1 across tile
       columns 127 and 128. Two lanes missing together and a fragment missing in both
       cascades after a commit check the lane and cascade orders.
     - ``miss``

Results
=======

All twelve runs pass on the RTL in the sign-off simulator (Verilator), and in the
four-state simulator with the kit-cell and SRAM models of ``tb/``. The short local
runs at ``LANES`` 1 and 3 pass as well, the three-lane case of R2 among them.

============================ ========= ========================================
Run                          CPU (s)   Figures and notes
============================ ========= ========================================
``+test=directed``           0.67
``+test=peak``               0.03      ``peak_fragments_per_lane_cycle`` 1.000, ``latency_cycles`` 14
``+test=conflict``           0.08
``+test=stall``              0.02
``+test=miss``               0.55      848 miss requests, all as predicted
``+test=backpressure``       0.95
``+test=commit``             0.09
``+test=core_reset``         0.61      ``fill_valid`` high with ``fill_ready`` low never occurs, so no reset was asserted in that phase
``+test=ring_reset``         1.44
``+test=both_resets``        0.59
``+test=workload``           0.35      ``fragments_per_lane_cycle`` 0.922
``+test=random +seed=1``     0.25
============================ ========= ========================================

The times are from the bench check of *Sign-off 1*. The twelve runs took 5.6 s together,
and the check 91 s with the build of the simulation. The mutant check of *Sign-off 1*
caught 29 of the 30 mutants of its general draw, the survivor being the one listed
below, and all 20 of its control draw, against bars of 26 of 30 and 14 of 20. Before the
cases above it caught 26 and 16.

The sign-off gate-level check repeats the twelve runs on the synthesized and on the
final netlist, each from three random starts and from all ones, and all 96 pass.
Before the input skew, every run failed on the final netlist at the first ring check
(73.870 ns), and the ring reset run failed on the synthesized netlist at 11343.870 ns.
With the skew, the coverage check of *Sign-off 1* in ``runs/`` reached 99.8% of the
lines and 99.6% of the branches.

Release 1.1
===========

Release 1.1 gives each cascade a compare direction, the ``compare`` bit at offset 29
(*Shadow sampler specification*, Compare and filter). The change is an ECO, so the 1.0
RTL and testbench stay as they are and both changes are patches in ``eco/``.
``make eco-src`` copies ``rtl/`` and ``tb/`` into ``build/eco/src`` and applies
``eco/rtl.patch`` and ``eco/tb.patch``, and it fails when a patch needs an offset or
fuzz. ``make eco-sim`` then runs every run of ``eco/design.json`` on that copy in the
simulator (``ECO_SIM_DIR`` names the log folder). ``tb/`` and ``tests/cases`` are not
touched, so the 1.0 testbench still judges the 1.0 RTL with the rules above.

Runs and vectors
----------------

The sign-off command allows twelve runs per testbench, and 1.0 already uses all of
them. A new test therefore follows a 1.0 test in the same run, named by
``+then=NAME``. When the first test is done, the bench asserts both resets as at the
start of a run, loads the vectors of the second test and runs it. The order check of
the configurations covers both tests, and the summary line counts their results
together. ``+cases=FOLDER`` names the vector folder, ``tests/cases_1_1`` by default.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - What the second test covers
     - Finding
   * - ``+test=directed +then=direction``
     - each cascade reversed alone, all four reversed and none, at bounds, band and
       random points of every cascade. Every configuration is written in full and
       followed by pairs to ``0x9D``, ``0xBD``, ``0xDD`` and ``0xFD`` whose bit 0 is the
       opposite of the cascade's staged ``compare``, which the node must ignore. The
       last configuration writes ``0xFE`` to offset 29 (compare 0, bits 7:1 set).
     - E8, E11
   * - ``+test=conflict +then=mixed``
     - the selected and the next cascade with opposite directions inside the blend
       band, in four plans
     -
   * - ``+test=stall +then=equality``
     - references equal to the heaviest texel of a footprint, in both directions and
       every cascade, where that texel decides the result
     -
   * - ``+test=backpressure +then=clamp``
     - biases of -32,768 and +32,767 (and of -1 and +1) over texels of 0, 1, 65,534 and
       65,535 in the selected and the next footprint, in both directions
     - E12
   * - ``+test=commit +then=flip``
     - the commit test's sequence over configurations that differ only in their
       directions. Two of its commits reverse every cascade with both lanes streaming.
     - E5
   * - ``+test=ring_reset +then=compare_reset``
     - the directions through a ring reset, a core reset and both (see Directions
       through resets below)
     - E6, E7

The other six runs (``peak``, ``miss``, ``core_reset``, ``both_resets``, ``workload``
and ``random``) run a 1.0 test alone. ``tests/generate_cases.py --release 1.1`` writes
every set, those of the 1.0 tests included, into ``tests/cases_1_1``. The 1.0 tests
keep their fragments there, and six of them get directions for their configurations
(cascades 0 to 3):

================================================= ============ ============ ============ ============ ============
Run                                               1            2            3            4            5
================================================= ============ ============ ============ ============ ============
``directed``                                      0, 1, 0, 1   1, 0, 0, 1   1, 0, 0, 0   1, 1, 0, 0   1, 0, 1, 1
``commit``, ``core_reset``, ``ring_reset``,       0, 1, 1, 0   1, 0, 0, 1   1, 1, 0, 0   0, 0, 1, 1
``both_resets``
``random``                                        0, 1, 1, 0   1, 0, 0, 1   1, 1, 0, 0
================================================= ============ ============ ============ ============ ============

The fragments of ``commit``, ``core_reset``, ``ring_reset`` and ``both_resets`` come
from the workload and read cascades 0 and 1 only, and each commit of these runs changes
one of those two directions along with the biases. The peak, miss and workload runs keep
every direction at 0, and give the same figures as in 1.0.

The junk images of the directed and random runs write ``0xFE`` to offset 29 with the
configuration's bit 0, where the 1.0 files have ``0xA5``. A decode that takes bit 7, or
any other bit, then differs from the configuration. The master writes some
configuration of each run in full, with the pair to offset 31 and data ``0x80`` after
each cascade, and the generator stops unless one of those holds both directions. A
decode that lets offset 30 or 31 reach the bit then shows as well.

Configuration bounds
--------------------

The 1.1 bench bounds each fragment's configuration more tightly than the window of
Configurations above, and it does so in every run. At each commit it notes, per lane,
the newest configuration entry before it. A fragment that the lane takes before its
``frag_ready`` is first seen low after the commit's data byte may use only that entry
or an older one, as the interface says. A lane that was stalled anyway closes this
range early, which loosens the check but cannot fail a correct block.

The core has copied a commit three ring cycles after the master drives its data
byte, and ``frag_ready`` then stays low until the copy is applied. So once
``frag_ready`` is seen high later than three ring cycles and two core cycles after the
data byte, every fragment taken must use the new entry. A ring reset during the commit
cancels this second rule for it, and a core reset cancels both and closes every range
as before.

Directions through resets
-------------------------

The ``compare_reset`` test reads 300 fragments in each cascade, each cascade from one
tile, so that the refill after a commit costs four misses. With traffic running
throughout, the master goes through four steps.

#. It writes configuration 1 (directions 1, 0, 1, 0) in full, then commits
   configuration 2 with every direction at 1.
#. It asserts the ring reset, after which fragments must keep configuration 2. It then
   writes every register of configuration 3 except offset 29 and commits, and every
   direction must read 0.
#. It commits configuration 2 again and asserts the core reset, after which every
   fragment gets ``lit = 255``. It then commits configuration 4, which differs from 2
   only in its biases, so offset 29 is not written and the directions of 1 that staging
   kept must come back.
#. It asserts both resets and writes configuration 5 (0, 1, 0, 1) without its zero
   bytes, so cascades 0 and 2 must read 0 after the ring reset.

In the ring reset test the commit that each reset cuts always carries configuration 1,
whose cascade 1 is reversed. A block that clears the direction bits ahead of the rest
of staging would copy them as 0 with the other new fields, and most results show it.

Generator checks
----------------

The generator stops when a case cannot tell a wrong direction from a right one:

=================== ====================================================================
Case                Requirement
=================== ====================================================================
``direction``       per lane, 20 results that reversing each single cascade changes
``mixed``           per plan, 60 results apart from the next footprint in the selected
                    cascade's direction and from all directions equal
``equality``        every entry's result changes when the texel equal to its reference
                    is left unlit
``clamp``           per configuration, 12 results decided by a texel equal to a reference
                    of 0 or 65,535, and under the biases of -32,768 and +32,767 at least
                    24 for each clamped reference and direction
``flip``            every commit of the commit test changes a quarter of the results
``compare_reset``   per cascade and reset, a third of the results change if staging keeps
                    the bits that it must clear, or clears those that it must keep
written in full     one configuration that the bench writes in full holds both directions
=================== ====================================================================

The clamp case found 28 and 26 results at a reference of 0 (directions 0 and 1) and 42
in each direction at 65,535. A texel equal to a clamped reference is what tells
``texel <= ref`` from ``texel < ref``, so these results catch a compare that drops
equality.

Hand mutants
------------

``tests/eco_mutants.py`` makes small changes to the patched sources of
``build/eco/src`` and runs every test of ``eco/design.json`` as a run of its own (18
tests), four simulations at a time. It fails when a change does not match exactly once,
when the unchanged sources fail a test or when a mutant survives. Run it after
``make eco-src``, with ``--work`` for its scratch folder. All 17 mutants are caught, in
about 90 s:

=========================== ================================================================ =====================================
Mutant                      Change                                                           Caught by (among others)
=========================== ================================================================ =====================================
``select_inverted``         compare select inverted in the filter                            every test
``equality_lost``           ``<=`` becomes ``<`` (direction 1)                               ``equality``, ``clamp``
``forward_strict``          ``>=`` becomes ``>`` (direction 0)                               ``equality``, ``clamp``, ``directed``
``offset_30``               the bit decoded at offset 30                                     ``direction``
``bit_7``                   the bit taken from bit 7 of offset 29                            ``direction``, ``directed``
``address_7_ignored``       writes to ``0x9D`` to ``0xFD`` taken as offset 29                ``direction`` only
``staging_reset_one``       staging reset to 1                                               ``compare_reset``
``staging_reset_lost``      staging kept through a ring reset                                ``compare_reset``
``pending_not_loaded``      the pending copy keeps its old bits                              ``flip``, ``ring_reset``
``active_from_staging``     apply takes staging instead of the pending copy                  ``commit``, ``flip``
``active_at_load``          the direction applied at the copy instead of at apply            ``flip``, ``both_resets``
``stuck_forward``           every footprint's direction stuck at 0                           ``direction``
``cascade_0``               every footprint takes cascade 0's direction                      ``direction``, ``mixed``
``pair_swapped``            each footprint takes the other cascade of its pair               ``direction``, ``mixed``
``next_from_selected``      the next footprint takes the selected cascade's direction        ``mixed``
``next_dropped_in_lookup``  the tag stage passes the selected direction to both footprints   ``mixed``
``lane_0_in_crossbar``      every lane's crossbar takes lane 0's direction                   ``direction``, ``mixed``
=========================== ================================================================ =====================================

Without its reset the staging bit stays unknown in the four-state simulator until offset
29 is written, so ``staging_reset_lost`` also fails the runs that never write it. The
sign-off simulator starts from zeros, and there only ``compare_reset`` catches it (see
``eco_staging_without_reset`` below).

Fault patches
-------------

Each file ``tests/faults/eco_*.patch`` changes one added line of ``eco/rtl.patch``, and
its first line says that it is a deliberate test bug. Each was applied with
``patch -p1`` to a copy of the repository, ``make eco-src`` built the sources, and the
bench of the sign-off command failed the runs below. The unchanged copy passes all
twelve.

=================================== ============================================================= ==============================================================
Patch                               Fault                                                         Failing runs
=================================== ============================================================= ==============================================================
``eco_equality_lost``               ``<=`` becomes ``<``                                          8 of 12, ``backpressure`` (its ``clamp`` part) among them
``eco_reverse_ignored``             direction 1 compares with ``>=``                              9 of 12
``eco_next_from_selected``          the next footprint takes the selected cascade's direction     9 of 12
``eco_decode_without_address7``     offset 29 decoded without address bit 7                       ``directed`` alone
``eco_active_at_load``              ``active_compare`` loaded at the copy instead of at apply     ``commit``, ``core_reset``, ``ring_reset``, ``both_resets``,
                                                                                                  ``random``
``eco_reset_undelayed``             ``staging_compare`` also cleared by the undelayed ring enable ``ring_reset`` alone
``eco_staging_without_reset``       ``staging_compare`` without reset                             ``ring_reset`` alone (its ``compare_reset`` part)
=================================== ============================================================= ==============================================================

New checks seen to fail
-----------------------

================================ ============================================================ =========================================================
Check                            Bad input                                                    Result
================================ ============================================================ =========================================================
old range closed by              ``eco_active_at_load``                                       ``flip`` fails with 12 errors, one of them (a fragment
``frag_ready``                                                                                taken just before the copy) only with this rule
new range after                  RTL that applies the direction 8 cycles after ``apply``      ``flip`` fails with 25 errors, 12 of them only with this
``frag_ready`` rises                                                                          rule
pairs above ``0x80``             ``eco_decode_without_address7``                              ``directed`` fails, and passes without the pairs
cut commit in the ring reset     ``eco_reset_undelayed``                                      ``ring_reset`` fails, and passed while the cut commit
test                                                                                          carried a configuration with cascade 1 at 0
clamp counts                     ``clamp`` with no configuration of bias +32,767 and          the generator stops, 9 results for 65,535 in direction 1
                                 direction 1 on every cascade
written in full                  ``commit`` with configuration 1 reversed on every cascade    the generator stops
================================ ============================================================ =========================================================

A direction applied one cycle late is not a fault at the ports, because the first
fragment after ``apply`` reaches the footprint stage five cycles later. Both of the
new configuration rules pass on it, as they should.

Results of release 1.1
----------------------

Every run passes on the patched RTL in the sign-off simulator (Verilator) and in the
four-state simulator, and at ``LANES`` 1 and 3 and random seeds 2 to 7 in the latter.
The peak run gives ``peak_fragments_per_lane_cycle`` 1.000 and ``latency_cycles`` 14,
and the workload ``fragments_per_lane_cycle`` 0.922, as in 1.0.

================================================= =========
Run                                               CPU (s)
================================================= =========
``+test=directed +then=direction``                2.04
``+test=peak``                                    0.04
``+test=conflict +then=mixed``                    1.02
``+test=stall +then=equality``                    1.06
``+test=miss``                                    0.63
``+test=backpressure +then=clamp``                1.59
``+test=commit +then=flip``                       0.20
``+test=core_reset``                              0.94
``+test=ring_reset +then=compare_reset``          1.15
``+test=both_resets``                             0.65
``+test=workload``                                0.43
``+test=random +seed=1``                          0.52
================================================= =========

The times are from the bench check of the sign-off command on the patched sources. The
twelve runs take 10.2 s of CPU together, against 5.6 s in 1.0, and the check 56 s with
its build. ``make eco-sim`` takes about 12 s. In *ECO 1.1* the sign-off command ran
every check on the release 1.1 configuration: the 96 gate-level runs on the patched
netlist and the ECO's layout netlist passed, coverage reached 99.8% of the lines and
99.6% of the branches of the patched RTL, the mutant draw caught 30 of 30 and 20 of 20,
and each of the seven fault patches failed the bench run named above. No 1.1 case has
vectors for lane 2.

``make eco-own-checks`` runs the project's own checks of the next section on the ECO:
its final DEF, its layout netlist, its own chain report and the patched RTL for the
four-state reset run.

Layout checks and hand-off views
================================

The sign-off command does not look at the reserved M7 tracks, the Vt mix, the scan
chains or the control outputs after reset, so the project checks these with scripts of
its own. ``make own-checks`` runs the four checks below, prints each report and ends with
a count of passed and failed checks. It fails when any check fails. A check also fails
when it cannot read its input, or when its run ends without its verdict line.

The checks read the final DEF and netlist of the layout once they exist, and the placed
ones before that. ``CHECKS_DEF``, ``CHECKS_NETLIST`` and ``SCAN_CHAIN_REPORT`` name other
inputs, for example copies of a database taken while the flow runs.

================== =================================== =============================================
Target             Script or testbench                 Fails when
================== =================================== =============================================
``m7-tracks``      ``scripts/m7_tracks.tcl``           a shape on M7 covers a reserved track
``design-figures`` ``scripts/design_figures.py DEF``   the SLVT share is over ``SLVT_BUDGET`` (28%)
``scan-shift``     ``tb/scan_shift_tb.sv``             a chain does not deliver its input
``reset-x``        ``tb/reset_x_tb.sv``                a control output is unknown after reset
================== =================================== =============================================

Reserved M7 tracks
------------------

The top level routes over the block on every third M7 track, counted from the first
track of the DEF's vertical M7 grid (``TRACKS X 16 DO 2967 STEP 64 LAYER M7``). The
reserved tracks therefore lie at x = 0.016 + 0.192 k um, 989 of the 2,967. A shape
covers a reserved track when it overlaps the 0.032 um wire that the top level would
draw there.

The check runs ``scripts/m7_tracks.tcl`` in a router session. The layout is read by
OpenROAD's own LEF and DEF readers through ``scripts/read_layout.tcl``, which the
floorplan check of CI shares: first the technology, cell and SRAM LEFs of the layout
flow, then the DEF, then the block's LEF when one is given. The shapes are taken from
the database as the router itself holds them. These are the segments and vias of every
wire, the special wires and their vias, the pins, the fill, and the pin and obstruction
shapes of the LEF's one macro. A via counts with the M7 boxes of its definition, placed
at the via. The M7 blockages that the floorplan puts over the reserved tracks are counted
in the report but not judged, since they are there to keep the router off those tracks.
The report gives the tracks checked, the shapes on M7 by kind and the number of reserved
tracks that are free, and lists the first 20 shapes that cover one.

The check fails when a reader stops on an input, when the DEF has no vertical M7 tracks
or when the block's LEF holds more or fewer than one macro. ``make m7-tracks`` writes
the report to ``build/scripts/m7_tracks.txt`` and the session log, with the reader's
messages, to ``build/scripts/logs/``. It passes only when the session exits 0 and the
report ends with ``M7 TRACKS PASS``.

On the final DEF and hand-off LEF of *Sign-off 1* in ``runs/`` the check finds 4,390
wire, 21,623 via and 1,755 special wire shapes on M7 and 4,954 obstruction shapes in the
LEF, and every one has the same x extent as in the hand-written DEF and LEF parser that
the check replaced. It takes 2 s on the DEF alone and 3.5 s with the 80 MB LEF, against
44 s and 77 s before. On the placed DEF the floorplan check now counts 15,795 shapes on
M7, two more than its own former parser, which lost the first M7 stripe piece of each
supply net.

Design figures
--------------

The SLVT share is the number of SLVT cells over all standard cells that have a logic
function, so taps, fill and decap cells are left out of both counts. The utilization is
the area of the standard cells, taps and macros over the core, taken as the box around
the rows (26,301 um2). It counts every cell at its own size as the DEF holds it, scan
flops, repair buffers and the clock tree included, so it lies above the configuration's
target at the floorplan (``FLOORPLAN_UTILIZATION``: 46% for 1.0, 59% for the compact
derivative), which the report gives beside it. The floorplan check of CI holds that figure on the netlist as synthesized.
The utilization and the cell count against the planned 50,000 are reported and not
judged.

Scan shift
----------

The testbench runs the layout netlist in shift mode: ``scan_en`` high, both clocks at
10 ns and in phase, both resets high and every other input low. It takes the length and
clock of each chain from the stitching report of the layout flow, ``scan_chains.txt``
(a line such as ``chain 0 clk 439 flops``). A chain that is missing from the report,
listed twice, or on another clock than the *Shadow sampler interface* gives it fails.

Every chain gets its own random bits, one a cycle, for the length of the longest chain
plus 64 cycles. Each link runs from a flop's QN to the next flop's SI, so after edge n a
chain of L flops shows at ``scan_out`` the bit that entered before edge n - L + 1,
inverted when L is odd. Buffers and inverter pairs that repair puts on a link do not
change this. The outputs are sampled at the falling edge, and every chain is compared on
at least 64 bits once it is full. The line of a failing chain tells what the chain does
deliver: its input after some other number of flops, inverted or not, or no shifted copy
at all.

The netlist runs in four states, without the cells' timing. The kit's cell models are
RVT only, so copies made at run time in ``build/scripts/cells/`` take the LVT and SLVT
names. The SRAMs use the model of ``tb/``. The kit's clock gate model opens on
``scan_en`` as it should, so no model of our own was needed.

Control outputs after reset
---------------------------

The testbench starts with every register and every data input unknown, the valid
inputs low, the ready inputs high and ``scan_en`` low. Both resets start unknown, are
asserted 0.2 ns into the run, are held for their minimum lengths of the *Shadow sampler
interface* and are released 0.3 of a period after a clock edge. ``frag_ready``,
``res_valid``, ``fill_ready`` and ``miss_valid`` must be low at every falling ``clk``
edge while ``rst_n`` is low, and ``ring_out_valid`` likewise while ``ring_rst_n`` is
low. After the release, all five must be known from the edges that the known controls
rule above gives, for 40 ``clk`` cycles and 8 ``ring_clk`` cycles. The same testbench runs
on the RTL with the kit-cell and SRAM models of ``tb/``, and on the layout netlist with
the models of the scan shift.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/views/``. It reads
``build/layout/final/6_final.odb`` with the DEF and GDS beside it, unless ``VIEWS_DB``,
``VIEWS_DEF`` and ``VIEWS_GDS`` name others. The session logs, the copy of the
constraints that the models are written from and the check's own files go to
``build/views/logs/``.

================================= ==================================================================
File                              Contents
================================= ==================================================================
``shadow_sampler.gds``            the final GDS, copied
``shadow_sampler.lef``            abstract with the reserved M7 tracks open
``shadow_sampler_slow.lib``       timing model at SS, functional mode
``shadow_sampler_fast.lib``       timing model at FF, functional mode
``shadow_sampler_slow.spef``      parasitics for the SS model
``shadow_sampler_fast.spef``      parasitics for the FF model
``shadow_sampler.v``              final netlist without taps, fill and decap cells
``shadow_sampler_func_slow.sdc``  functional constraints with the port delays of SS
``shadow_sampler_func_fast.sdc``  functional constraints with the port delays of FF
``shadow_sampler_shift_slow.sdc`` shift constraints with the port delays of SS
``shadow_sampler_shift_fast.sdc`` shift constraints with the port delays of FF
``m7_tracks.txt``                 M7 track report of the final DEF and this LEF
================================= ==================================================================

Each timing model is written in a session of its own that loads only that corner's
Liberty. With both corners loaded, the fast model would take the slow clock-to-output
and hide hold misses at the top level. On the routed database the arc from ``clk`` to
``res_valid[0]`` starts at 399 ps in the slow model and at 224 ps in the fast one. The
models are written from a copy of the functional constraints without the
``set_driving_cell`` lines, with propagated clocks and no source latency, so that no arc
counts the port driver. Both corners are extracted with the platform's one set of
rules, and the two SPEF files differ only in the last digits of 183 lines.

The LEF is written after ``flow/release_tracks.tcl`` has removed the 989 M7 obstructions,
and every shape keeps its own outline. Any growth of the shapes closes reserved tracks,
as the table shows for the routed database, so the LEF is large (80 MB).

====================================================== =====================================
Abstract                                               Reserved tracks free
====================================================== =====================================
Shapes at their own outline (bloat factor 0)           989 of 989
Shapes grown to merge, bloat factor 1                  fails, 1,891 shapes over a track
Shapes grown to merge, default bloat factor            fails, 1,593 shapes over a track
Stock abstract, every used layer blocked               fails, 0 of 989
====================================================== =====================================

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The files of ``constraints/`` count the port budgets from the mean clock arrival at the
registers, through a procedure of the sign-off command that picks the register nearest that
mean. The top level has neither that procedure nor our clock tree, so ``make views`` writes
constraints that need neither. ``tools/views_sdc.tcl`` runs each mode's file command by
command on the routed database with the corner's parasitics, and writes every timing
command again with its objects as plain queries (``[get_ports {frag_data* ...}]``). The
comments stay where they stand, so every exception keeps its written reason. The
procedure's choice is noted below the budget comment with the register's latency.

A port delay from that register becomes a plain number per side, with that
register's rising clock arrival at the corner added in the way the timer uses it. An
input delay adds the late latency for ``-max`` and the early one for ``-min``. An output
delay moves the capture edge, so it takes off the early latency for ``-max`` and the late
one for ``-min``. At SS the functional input budget of 450 ps for fragments becomes
711.49 ps and the output budget 226.62 ps in the views of *Sign-off 2*, with the registers
below.

There is one file per corner because the latency differs by corner. The mean arrival of
``clk`` is 242 ps at SS and 146 ps at FF, so a single file would move every budget by
about 96 ps, a tenth of the period, at one of the two corners.

============ ====== =============================================== ========== =========
Clock        Corner Register nearest the mean                       Early (ps) Late (ps)
============ ====== =============================================== ========== =========
``clk``      SS     ``u_back.g_tag[1].u_lookup.weight[114]``        223.38     261.49
``clk``      FF     ``u_back.g_table[1].u_table.later[49]``         134.97     156.89
``ring_clk`` SS     ``u_ring_node.staging[543]``                    153.04     176.82
``ring_clk`` FF     ``u_ring_node.staging[715]``                    96.33      110.52
============ ====== =============================================== ========== =========

Each file is then read back by ``tools/views_read.tcl`` in a new session with nothing but
the views' netlist and parasitics and the kit's and the SRAM's Liberty files of its
corner. The read-back fails when:

* a command is not one of the plain constraint commands, a bracket holds anything but an
  object query, or a variable is read, so no file can be sourced or read;
* the reading of the Liberty files, the netlist, the parasitics or the constraints prints
  a warning or an error (the note that no LEF was read is expected and kept out);
* the worst setup or hold slack of a port differs in kind from that under the mode's own
  constraints (timed in one case and not in the other), or comes out more than 0.01 ps
  better.

Outputs do come out worse, because the plain numbers lose the reconvergence credit that
the reference register shares with the register that launches an output. Inputs get none,
so they agree to within the rounding of the numbers.

=============================== =========================== ===========================
Ports, functional mode          SS, slack change (ps)       FF, slack change (ps)
=============================== =========================== ===========================
inputs                          -0.003 to +0.004            -0.005 to +0.001
``clk`` outputs                 -9.9                        -5.7
``scan_out``                    -26.2 to -9.9               -15.6 to -5.7
``ring_out_*``                  -10.8                       -11.0
=============================== =========================== ===========================

Own check of the views
~~~~~~~~~~~~~~~~~~~~~~

``make views`` ends with ``make views-check``, which can also run alone on views that
exist. It reads the views with OpenROAD's own readers in router sessions and the two
Liberty views with ``scripts/check_views.py``. That reader knows groups and simple and
complex attributes, and stops on anything else.

====================================== =====================================================================
Step                                   Fails when
====================================== =====================================================================
``scripts/view_layout.tcl``            the LEF macro differs in size from the die, or a port of the DEF
                                       is missing from the LEF, or has another direction, or a pin shape
                                       on another layer, edge or position (or the LEF has a pin the DEF
                                       lacks)
``scripts/check_views.py``, ports      a Liberty view lacks a port of the DEF, a ``pg_pin`` for a supply
                                       port, a bus with its bus type spanning the DEF's bits, or a
                                       direction, or it has a port that the DEF lacks
``scripts/check_views.py``, arcs       an input lacks a setup or a hold arc to its clock, or an output an
                                       early or a late clock-to-output arc
``scripts/view_timing.tcl`` and        an arc differs from flat timing of the routed block at the same
``scripts/check_views.py``             corner by more than 2 ps
====================================== =====================================================================

The ring ports and the scan ports of chains 22 and 23 belong to ``ring_clk``, every
other port to ``clk``. A few ports need no such arcs in the functional views.

========================== ==============================================================
Port                       Why it is exempt
========================== ==============================================================
``clk``, ``ring_clk``      clocks, with pulse width, period and insertion delay arcs instead
``rst_n``, ``ring_rst_n``  asynchronous, only a setup arc from their one-period bound and
                           no hold, since the constraints drop hold from them
``scan_en``                held low by case analysis, so it reaches no register
``miss_data[31:18]``       tied low, as the interface gives bits 31 to 18 of a miss request
========================== ==============================================================

The flat timing is taken from the views' netlist and parasitics with the constraints the
models were written from, propagated clocks, no source latency and no uncertainty, since
the models leave the uncertainty to the top level. We compare every bit of every port
but the exempt ones, each rising and falling, at two points of the tables' grid: 40 and
160 ps on every input, the clocks included, and no load beyond each output's own wire,
which is the first capacitance of its tables. A port that lacks any kind, edge or slew
in flat timing fails the check. Setup is the reference edge less the worst setup slack
from the port with no input delay, and hold the negated worst hold slack; for the
resets, whose bound ignores clock latency, the capture latency is taken off as the
models count it. Both hold the derates, as the models' checks do. The
clock-to-output arcs are the models' nominal delays, which the top level derates as it
derates any cell, so they are compared with flat arrivals without derates. The 2 ps
tolerance is derived in the *Integration notes*, section Timing views.

On the final databases of *Sign-off 1* and *Sign-off 2* every port and shape of the LEF
matches the DEF, both Liberty views hold all 533 ports, and 296 arcs of each view, from
the lowest, middle and highest bit of each bus as the check then sampled them, lay
within the tolerance of flat timing (below). The check now compares every bit: 4,100
arcs of 514 ports a view. On the views that 1.0 and 1.1 were released with, written
before the setup arcs were corrected for the slew growth of each input's wire, it passes
with ``fill_data[81]``, a bit the sampling skipped, at 1.75 ps at SS and 1.78 ps at FF
against the 2 ps tolerance; the next bits are ``scan_in[22]`` (1.22 ps) and
``fill_data[80]`` (1.17 ps). The views that this checkout writes for the same layouts (the
clean build of release 2.0) are within 0.46 ps at SS and 0.35 ps at FF, and the grade's
four views within 0.67 ps, so no configuration has a bit over the tolerance. A copy of
1.0's released SS view with that arc lowered by 0.5 ps fails (2.25 ps), as does flat
timing with one port left out; the sampled check had passed the same copy.

============================== =========== ===========
Largest difference (ps)        SS          FF
============================== =========== ===========
setup                          0.98        1.00
hold                           0.005       0.005
late clock-to-output           0.43        0.35
early clock-to-output          0.19        0.005
============================== =========== ===========

``make views`` takes about a minute, the check a quarter of it. It fails when a file is
missing, when a constraint file or its read-back fails, when the check fails or when the
M7 track report fails. The shift mode has no timing model, so its constraints are read
back but not compared with a model.

Seen to fail
------------

Each check was run once on a bad input, made by a small script from a copy of the layout
or netlist in a scratch folder.

=================== ================================================================ ==========================================
Check               Bad input                                                        Result
=================== ================================================================ ==========================================
M7 tracks           final DEF with one M7 wire of net ``_00019_`` moved by one       fails, 988 of 989 free, the wire listed
                    track, from x 175.568 to 175.504 um
M7 tracks           final DEF with the stock abstract, every used layer blocked      fails, 0 of 989 free
M7 tracks           final DEF cut off after 30 MB                                    fails, the DEF reader stops at its end
M7 tracks           final DEF without its ``TRACKS`` statements                      fails, no vertical M7 tracks
Floorplan           placed DEF with SRAM ``g_group[0].g_bank[0]`` moved below the    fails, wrong side of the centre line
                    centre line
Floorplan           placed DEF with pin ``fill_data[0]`` moved to the south edge     fails, on the south edge, not the north
Floorplan           placed DEF with the SI of the first flop of chain 2 taken off    fails, chain 2 does not reach ``scan_out``
                    its net
Design figures      routed DEF with every LVT cell renamed to its SLVT twin          fails, SLVT share 100.0%
Scan shift          placed netlist with the SI of one flop of chain 2 tied low       fails on chain 2 alone, 27 mismatches
Control outputs     RTL with the reset of the result queue's ``out_valid`` removed   fails, ``res_valid`` unknown from edge 4
Views abstract      hand-off LEF with pin ``res_valid[0]`` moved up by 0.144 um      fails, the pin listed with both boxes
Views abstract      hand-off LEF with pin ``frag_data[0]`` on M6 instead of M4       fails, the pin listed on M6
Views abstract      hand-off LEF without pin ``scan_out[7]``                         fails, missing from the LEF
Views abstract      hand-off LEF 146.286 um high instead of 146.07 um                fails, the macro differs from the die
Views Liberty       SS view without the setup arc of ``frag_valid[0]``               fails, no setup arc to ``clk``
Views Liberty       SS view with ``miss_valid`` as an input                          fails, the direction differs from the DEF
Views Liberty       FF view with the bus type ``fill_data`` 255 bits wide            fails, the bus does not span 255 to 0
Views Liberty       FF view with 3 ps added to the late ``cell_rise`` of             fails, 3.26 ps from flat timing
                    ``res_data[0]``
Views Liberty       the same with 1 ps added                                         passes, 1.26 ps from flat timing
Views Liberty       SS view cut off half way                                         fails, the reader stops inside a string
Views Liberty       FF view in place of the SS one                                   fails, 285 faults, arcs off by up to 232 ps
Views SDC           functional SS constraints that source ``/opt/signoff/sdc.tcl``   fails, ``source`` is not a plain constraint
Views SDC           functional SS constraints with ``set_load`` on a port that       fails, the read-back warns (``STA-0366``)
                    does not exist
Views SDC           functional SS constraints with the output budget of              fails, 36 ports time better than before
                    fragments and results 10 ps looser
=================== ================================================================ ==========================================

Results of the layout checks
----------------------------

The checks were run on the placed database of the layout flow and on the final
database of *Sign-off 2* in ``runs/``, which has the clock tree, repair, the ECO and fill.

========================= ========================================= ==========================================
Check                     Placed                                    Routed
========================= ========================================= ==========================================
Reserved M7 tracks        989 of 989 free, 14,040 via and 1,755     989 of 989 free, 4,396 wire, 21,635 via
                          special wire shapes on M7                 and 1,755 special wire shapes on M7, and
                                                                    4,960 obstruction shapes in the LEF
SLVT share                11.9% (5,467 of 45,928 cells)             7.2% (3,685 of 51,504 cells)
Utilization               51.0%                                     53.0%
Standard cells            45,928 (92% of the plan)                  51,504 (103% of the plan)
Scan shift                24 chains deliver                         24 chains deliver
Control outputs           known on the RTL and the netlist          known on the RTL and the netlist
========================= ========================================= ==========================================

The 22 core chains hold 439 or 440 flops and the two ring chains 420 each. The four
checks take about a minute on the routed database and the views a minute and a half.
The runs from reset cover both resets together only. Each reset alone and resets in
mid-traffic are left to the bench on the RTL. The scan shift does not exercise capture,
and neither netlist run has timing.

Listed survivor
===============

*Sign-off 1* in ``runs/`` left one mutant alive in its draw (29 of 30 caught, against a
bar of 26): the victim's tag in group 0 is never cleared when the miss handler starts
(``miss_group == 0`` read as false for the clear enable). We list it rather than test it,
because no legal port activity can see it. The handler clears the victim's tag, writes
all 16 beats and then writes the new tag, and while it works the whole front is held, so
no lookup reads the table between the clear and the write. A core reset during the fill
clears every tag anyway. The clear keeps the table honest if that order ever changes,
so it stays in the design.

Resets from a random start
==========================

``make sim-random`` (part of ``make ci``) runs the three reset runs (``core_reset``,
``ring_reset`` and ``both_resets``) in the simulator with the design started from three
random draws of its state, at the minimum reset lengths, and checks each against its
four-state run. All nine pass. The sign-off command's gate-level runs add three random
starts and an all-ones start of every run on both netlists.

1.2 GHz grade
=============

The grade's RTL and bench are release 1.1's. ``make grade-src`` applies the patches of
``eco/`` to a copy in ``build/grade/src``, and a patch ``grade/rtl.patch`` would follow
them if the grade had one. It has none, and ``make grade-same-rtl`` (in CI) compares the
copy with 1.1's file for file and fails on any difference. ``grade/design.json`` runs
1.1's twelve runs with the period argument ``+period_ns=0.833``. The bench's clock
toggles on its 1 ps step, so the core clock runs at 0.834 ns against the ring clock's
5.0 ns, and the bench sees the grade's ratio of six core cycles to a ring cycle.

Results on *Grade 2*
--------------------

============================ ==============================================================
Check                        Result
============================ ==============================================================
Bench, RTL                   12 of 12 runs pass, latency 14, peak 1.000, workload 0.922
Coverage                     99.8% of lines (610 of 611), 99.6% of branches (223 of 224)
Mutants                      30 of 30 in the general draw, 20 of 20 in the control draw
Gate level                   24 of 24 (twelve runs on the synthesized and the final
                             netlist, each from three random starts and all ones)
Equivalence, final netlist   10,555 registers and 79 outputs against the synthesized netlist
RTL against final netlist    79 outputs; 9,868 of 10,555 registers proved and 687 compare
                             points on 64 random runs of 20,000 cycles
RTL against 1.1              identical files (``make grade-same-rtl``)
Views                        four Liberty views (func and shift, SS and FF) within 0.67 ps
                             of flat timing
Own checks                   M7 tracks, SLVT share, scan shift through 24 chains, control
                             outputs after reset from X
Reset paths                  7 of 7, with the clear and set arcs turned on
============================ ==============================================================

The line and branch that are not covered are the same as in 1.1 (the miss handler's
default state). The bench checks values, order and count of results and misses, and
the latency only of fragments that meet no conflict, miss or back-pressure. It would
not see a stall or a handshake moved by one cycle, which is why the grade's claim to be
cycle for cycle rests on its RTL being 1.1's (*1.2 GHz grade* in the design review,
G1).

The grade's shift views are written from the shift constraints with ``scan_en`` left
free, because with it held the writer gave ``res_ready[1]`` a hold arc 8.5 ps above any
path of flat timing. The views check compares them with flat timing under the shift
constraints, ``scan_en`` held, on every bit of every port. Sampling hid the
largest differences before the views corrected the setup arcs for the slew growth of
each input's wire: ``fill_data[85]`` was 3.1 ps off on the grade's first layout and
``fill_data[81]`` 1.75 ps off in 1.0's released views. After the correction a comparison
over every input port, run once on the grade's first layout, agreed to 0.03 ps. The
views of 1.0 and 1.1 have no shift model and keep that as a listed gap.

Compact derivative
==================

The derivative's RTL and bench are release 1.1's. ``make compact-src`` applies the
patches of ``eco/`` to a copy in ``build/compact/src``, and ``make compact-same-rtl`` (in
CI) compares it with 1.1's file for file. ``compact/design.json`` runs 1.1's twelve runs
at 1.0 ns, so the bench, coverage and mutant figures are 1.1's, and sign-off repeats them
on every run of the configuration. CI does not run the derivative's ``function`` step: it
would run the same bench on the same sources at the same period as ``eco-function``.

Spare cells
-----------

``make compact-spare-check`` (CI, on the placed DEF against the floorplan DEF) and
``make compact-final-spare-check`` (in ``make signoff``, on the final DEF against the
placed one) run ``scripts/spare_check.py``. The layout is read by the router's own LEF and
DEF readers, in the same session script as the M7 and floorplan checks, and handed to the
script as plain text (*Tools*, Layout facts). The check fails when a
cluster is missing or has a cell too few, too many or of another master, when a spare is
not fixed, when a tie net has a pin other than its tie and its cluster's inputs, when a
cluster does not sit in two adjacent rows, when a point of the rows (sampled every
0.25 um along the row edges, outside the SRAMs and their halos) is farther than 26 um
from every cluster, or when a spare is missing from the reference layout or differs from
it in master, place or orientation. An unreadable input fails it too.

The check also counts the spares that a metal-only ECO has taken, by master and by
cluster. A spare is used when one of its inputs has left its cluster's tie net or its
output drives a load, and the report names each used spare with the net that it drives.
Every free spare must still be tied as placed, with all inputs on its own tie net and its
output open, and every used spare must drive a load and have no open input. With
``SPARE_USED`` naming a file of spare instances, one a line, the check also fails when
the used spares differ from the list. The derivative's own targets give it an empty list
(``/dev/null``), because release 3.0 uses no spare, so any rewiring of one by a later
stage fails there. For a metal-only ECO on 3.0's final DEF the call is, for example::

   make spare-check SPARE_MAX_DISTANCE=26 SPARE_CLUSTERS=42 SPARE_DEF=ECO_FINAL.def \
     SPARE_REFERENCE_DEF=build/compact/layout/final/6_final.def SPARE_USED=eco_spares.txt

Against 3.0's final DEF as reference, the check passes on that DEF itself with 0 of 504
spares used, and on a copy in which two inverters of cluster c05 were wired in front of
the ``A`` pin of one cell, with both listed. It fails on copies with an input of
``spare_c05_nand0`` moved from the tie net to a design net (used, output open, and not
on the empty list), with that input left on no net (a free spare not tied),
with ``spare_c10_inv0`` moved by one site, and with ``spare_c03_buf1`` removed or made a
``BUFx3``. It fails on the inverter pair too when the list names only the first
inverter. With its former DEF parser it was also seen to fail on a cluster moved away,
on no spares at all and on *Compact 1*'s layout, whose farthest point of the rows was
35.2 um from a cluster. On the floorplan, placed and final DEFs of *Compact 3* the report
is line for line the one of that parser, apart from the new counts and the wording of
the reference line.

The floorplan check takes each configuration's settings and utilization target, counts
the spare flops apart from the chains, and fails with "chain 0 holds the spare
spare_c00_flop0" on a placed DEF with a spare linked into chain 0.

Area and hold buffers
---------------------

``make area-accounting`` (``scripts/area_accounting.py``) reads a final layout through the
same layout facts as the spare check and gives cells and area by class and the hold
buffers by cause, following each chain of hold buffers forward to the pins it ends at. It
fails on a missing file, a master that no LEF holds, a DEF that ends early, a facts file
cut short, and on a hold cell that is not a buffer; each of these was tried. Its reports
on the final DEFs of 1.0 and *Compact 3* and on the placed DEF of *Compact 3* are byte
for byte those of its former DEF parser.

Congestion map
--------------

``make congestion-map`` (``scripts/congestion_map.py``) draws the global router's usage
of every gcell, as the router keeps it in the database of the global route: the tracks
that it counts as taken in the gcell over the tracks that cross it. Taken tracks include
the blockages, the supply wiring, the SRAM obstructions and the router's 25% adjustment,
so a gcell over an SRAM is always full on M2 to M4 and is greyed out. The router keeps no
per-gcell demand of its own apart from these, so the nets per gcell in the summary are
the script's own count from the guides, marked "own" there, as is the count of gcell
edges that the guides cross. That count agrees with the router's demand in its log to
within 1.3% on every layer of *Compact 3*. The map and tables of *Compact 1* were drawn by
an earlier form of the script, which set its own count of nets against its own count of
free tracks. The map stops on a missing database or one without gcells, on guides of
another layout or off the router's gcell grid, and on an unset run name. It needs
matplotlib, which CI does not install, since CI does not draw the map.

Derived constraints
-------------------

``make sdc-derived`` (CI) writes the grade's and the derivative's functional constraints
from their template in memory and fails when either committed file differs; a
hand-edited port budget in the derivative's file failed it.

CI and sign-off
---------------

CI adds the derivative's sources, ``compact-same-rtl``, synthesis, floorplan and placement,
the kept exceptions, the placed checks, the equivalence of the placed netlist with the
RTL, the early sign-off, the floorplan check and the spare check. Routing, the timing ECO,
the views, the own checks, the final spare and floorplan checks, the reset paths and the
sign-off command run in ``make signoff``, as for the other configurations. With the four
configurations CI runs 35 steps, and a clean clone of the release commit with an empty
``HOME`` passed all of them in 18.3 minutes alone on the machine, within the 20-minute
aim, so no step moved to ``make signoff``.

Results on *Compact 3*
----------------------

============================ ==============================================================
Check                        Result
============================ ==============================================================
Bench, RTL                   12 of 12 runs pass, latency 14, peak 1.000, workload 0.922
Gate level                   24 of 24 (twelve runs on the synthesized and the final
                             netlist, each from three random starts and all ones)
Coverage                     99.8% of lines (610 of 611), 99.6% of branches (223 of 224)
Mutants                      30 of 30 in the general draw, 20 of 20 in the control draw
Equivalence, final netlist   10,555 registers, 79 outputs and 600 macro inputs against the
                             synthesized netlist; the spares drive nothing and are not
                             compared
RTL against final netlist    79 outputs; 9,867 of 10,555 registers proved and 688 compare
                             points on 64 random runs of 20,000 cycles
RTL against 1.1              identical files (``make compact-same-rtl``)
Views                        four Liberty views (func and shift, SS and FF) within 0.69 ps
                             of flat timing on every bit of every port
Own checks                   M7 tracks, SLVT share (4.0%), scan shift through 24 chains,
                             control outputs after reset from X
Floorplan check              7 of 7 on the placed and the final DEF
Spare check                  42 clusters, 546 cells unchanged since placement, every
                             point of the rows within 25.34 um of a cluster
Reset paths                  7 of 7, with the clear and set arcs turned on
============================ ==============================================================

The shift views were first written with ``scan_en`` free, as for the grade, and the views
check failed on them: the writer gave ``scan_in[14]`` the setup of its first flop's scan
input for the other state of ``scan_en``, 7.25 ps over flat timing. Written with
``scan_en`` held, as flat timing holds it, all four views are within 0.69 ps. The
grade keeps ``scan_en`` free, with which its views pass and without which they fail.

Release 3.1
===========

Release 3.1 adds the ``control`` register at ``0x81`` to the compact derivative. Its bit
0, ``outside``, gives a fragment that no cascade contains ``lit = 0`` instead of 255
(*Shadow sampler specification*, Cascade selection). As in 1.1, the RTL and the bench
change by patches: ``eco/outside/rtl.patch`` and ``eco/outside/tb.patch`` follow 1.1's
two, and ``make compact-eco-src`` applies all four to a copy in ``build/compact_eco/src``
(``COMPACT_ECO_DIR`` names another folder, and the file lists follow it). ``make
compact-eco-sim`` runs the twelve runs of ``eco/outside/design.json`` on that copy, and
``make outside-sim`` the four new tests alone. In the model, ``sample`` and ``evaluate``
take the bit as ``outside=1``, and ``ring_stream`` and ``decode_outside`` know the register
in release ``"3.1"``.

Runs and vectors
----------------

The twelve runs are 1.1's, and each new test follows a 1.1 run that had no second test.
The peak and workload runs stay alone for their figures. A new test takes its vectors
from ``tests/cases_3_1``, named by ``+then_cases``, while the first test keeps its own
from ``tests/cases_1_1``, so the 1.1 part of every run is unchanged. A folder named
without a slash, in ``+cases`` too, is one of ``tests/``, because the plusargs of a run
become the name of its log file.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - What the second test covers
   * - ``+test=miss +then=outside +then_cases=cases_3_1``
     - fragments under the reset value before the first commit, then six configurations,
       each written in full: ``outside`` 1 and 0 over the workload's cascades with
       cascade 3 cut to ``0x20000`` to ``0xE0000``, over four squares with gaps between
       them, over no cascade at all and over the workload's own cascades, where only row
       and column ``0xFFFFF`` lie outside. In each, fragments beside every bound and
       corner, at the corners of the space and at random in no cascade, and as many
       contained ones, in both lanes. The control bytes are ``0x01``, ``0xFE``, ``0x7F``,
       ``0x80``, ``0xA5`` and ``0xFF``.
   * - ``+test=core_reset +then=outside_reset +then_cases=cases_3_1``
     - a ring reset and a core reset, each alone and in traffic, and ring resets around
       commits of ``outside = 1`` (see Outside through resets below)
   * - ``+test=both_resets +then=outside_flip +then_cases=cases_3_1``
     - the commit test's sequence over four configurations whose ``outside`` bits are 1,
       0, 1 and 0 (with directions of their own), with a fragment in no cascade after
       every third workload group in each lane. Five of its six commits flip ``outside``
       with such fragments in flight, and the master stages configuration 2 (0) while
       the copy of 3 (1) waits behind a full result queue.
   * - ``+test=random +seed=1 +then=outside_random +then_cases=cases_3_1``
     - the random test over three random configurations with ``outside`` 1, 0 and 1 and
       random reserved bits, with one fragment in five in no cascade of any of them

``tests/generate_cases.py --release 3.1`` writes the four sets. Besides the files of
Vector files above, each set has ``NAME.control.hex``: the count of configurations, then
the byte that the master writes to ``0x81`` for each, reserved bits included. The
expected results take ``outside`` from bit 0 of that byte. The 1.0 and 1.1 sets written
by the changed generator are identical to the committed ones.

Ring master
-----------

When a test has control bytes, the master writes ``0x81`` ahead of the cascades, in
every full write and whenever the byte differs from what it last staged there. A full
write then puts the pair to ``0x01`` after it, so a decode that drops address bit 7
takes bit 0 of cascade 0's ``x0``. After each full write the master also sends pairs to
``0x82``, ``0x83``, ``0x85``, ``0x89``, ``0x91``, ``0xA1``, ``0xC1`` and ``0xFF``, whose
bit 0 is the opposite of the staged ``outside`` bit, and the node must ignore them. A
ring reset clears the master's copy of the byte, as it does for the cascades. Tests
without the file never write ``0x81``, as in 1.1.

Outside through resets
----------------------

In ``outside_reset``, lane 0 carries only fragments in no cascade, so one is in the
pipeline at every reset and one is offered at the first edge after a core reset, where
the bench already requires a fragment to move. Lane 1 reads one tile of each cascade,
with a fragment in no cascade after every second one. With traffic running throughout,
the master goes through five steps.

#. It writes configuration 1 (``outside = 1``) in full.
#. It asserts the ring reset, after which fragments must keep ``outside = 1``. It then
   writes every register of configuration 2 except ``0x81`` and commits, and
   ``outside`` must read 0.
#. After a second ring reset it writes configuration 3 in full, so the pair to ``0x81``
   (``0xFF``) is the first one after the six idle cycles.
#. It asserts the core reset, after which every fragment gets ``lit = 255``, and then
   commits configuration 4. That differs from 3 in its biases alone, so ``0x81`` is not
   written, and the 1 that staging kept must come back. A second core reset recommits 3.
#. It asserts a ring reset in each of 17 ring cycles around a commit, alternating
   configurations 3 and 4, and then writes the same configuration in full and commits.
   Both have ``outside = 1``, so a cut commit that is copied with the bit cleared ahead
   of the rest of staging gives ``lit = 255`` where either choice gives 0.

Generator checks
----------------

=================== ====================================================================
Case                Requirement
=================== ====================================================================
``outside``         per configuration and lane, 30 fragments in no cascade (41 to 45
                    found), and under ``outside = 1`` 40 contained fragments with
                    ``lit`` other than 0 and 255 (50 to 57); among the full writes, both
                    values, a byte with bit 7 apart from bit 0, reserved bits set over
                    ``outside = 0``, and bit 0 of the byte at ``0x01`` apart from
                    ``outside``
``outside_flip``    every commit of the commit test changes a quarter of the results,
                    and each lane has 600 fragments in no cascade (800)
``outside_reset``   configurations 3 and 4 have the same control byte; the commits from
                    1 to 2 and from 2 to 3 change a quarter of lane 1's contained
                    results, and that from 3 to 4 a tenth
``outside_random``  per configuration and lane, 150 fragments in no cascade (184)
=================== ====================================================================

Fault patches
-------------

Each file ``tests/faults/outside_*.patch`` changes one added line of
``eco/outside/rtl.patch``. Its first line says that it is a deliberate test bug, what
it breaks and which tests catch it. ``tests/outside_mutants.py`` applies each one to a
copy of the patch with ``patch -p1 -F0``, writes the sources from the copy and runs the
tests, four simulations at a time. It fails when a patch does not apply exactly, when the
unchanged sources fail a test or when a fault survives. ``make outside-mutants`` runs the
four new tests, in about 30 s, and ``make outside-mutants OUTSIDE_TESTS=`` every one of
the 22 tests alone, in about 2 minutes 15 seconds. All 18 faults are caught.

.. list-table::
   :header-rows: 1
   :widths: 26 34 30 10

   * - Patch
     - Fault
     - Caught by (tests alone)
     - Runs
   * - ``outside_ignored``
     - the ``BLEND`` register ignores ``outside``
     - the four new tests
     - 4
   * - ``outside_xor``
     - ``outside`` also takes contained fragments out of their cascade
     - the four new tests
     - 4
   * - ``outside_lane_0_only``
     - only lane 0's blend sees ``outside``
     - the four new tests
     - 4
   * - ``outside_pending_not_loaded``
     - the pending copy never takes the staged bit
     - the four new tests
     - 4
   * - ``outside_pending_from_compare``
     - the pending copy takes cascade 0's ``compare`` bit
     - ``outside``, ``outside_flip``, ``outside_random``, ``directed``, ``direction``,
       ``random``
     - 4
   * - ``outside_active_from_staging``
     - apply takes staging instead of the pending copy
     - ``outside_reset``, ``outside_flip``
     - 2
   * - ``outside_active_at_load``
     - ``outside`` applied at the copy instead of at apply
     - ``outside_reset``, ``outside_flip``, ``outside_random``
     - 3
   * - ``outside_active_reset_lost``
     - the active bit kept through a core reset
     - ``outside_reset``, ``outside_random``, and ``outside`` from X
     - 2
   * - ``outside_active_reset_one``
     - the active bit reset to 1
     - ``outside``, ``outside_reset``, ``outside_random`` and four 1.1 tests
     - 5
   * - ``outside_staging_reset_lost``
     - the staging bit kept through a ring reset
     - ``outside_reset``, and four 1.1 tests from X
     - 1
   * - ``outside_staging_reset_one``
     - the staging bit reset to 1
     - ``outside_reset`` and four 1.1 tests
     - 4
   * - ``outside_reset_undelayed``
     - the staging bit reset from the undelayed ring enable
     - ``outside_reset`` only
     - 1
   * - ``outside_bit_7``
     - ``outside`` taken from bit 7
     - the four new tests
     - 4
   * - ``outside_reserved_taken``
     - any set bit of the byte sets ``outside``
     - ``outside``, ``outside_flip``, ``outside_random``
     - 3
   * - ``outside_address_7_ignored``
     - writes to ``0x01`` set ``outside``
     - the four new tests, ``directed``, ``random``
     - 5
   * - ``outside_commit_taken``
     - the data byte of every commit sets ``outside``
     - the four new tests and four 1.1 tests
     - 6
   * - ``outside_odd_aliases``
     - every odd address above ``0x80`` writes control
     - the four new tests, ``direction``
     - 5
   * - ``outside_write_0x82``
     - writes to ``0x82`` and ``0x83`` reach control
     - the four new tests
     - 4

The tests were run alone in the four-state simulator. The last column counts the runs of
``eco/outside/design.json`` that fail in the sign-off simulator (Verilator), of 12. That
simulator starts from zeros, so it does not see the unknown bits marked "from X", and
catches those two faults through the resets of ``outside_reset`` and ``outside_random``
alone.

``pending_control`` reset to 1 is not a fault at the ports, and there is no patch for it.
``apply`` follows only a ``load`` since the last core reset, because ``accept_hold`` is
set by ``load`` alone, and every ``load`` writes the pending copy. The reset value of
``pending_control`` can therefore never reach the active bit. The change passed the 22
tests alone in the four-state simulator and the twelve runs in both simulators.

New checks seen to fail
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Bad input
     - Result
   * - the four new tests
     - 1.1's RTL with the release 3.1 bench
     - the four runs with a new test fail, each with at least 40 wrong results
       (``lit = 255`` where 0 is expected), and the eight others pass
   * - pairs beside ``0x81``
     - ``outside_write_0x82``
     - caught, and passes every new test without the pairs
   * - ``0x81`` ahead of the cascades
     - ``outside_address_7_ignored``
     - caught, and passes the four new tests when ``0x81`` is written after the cascades
   * - control file
     - ``outside`` with no ``outside.control.hex``
     - fails, ``lit = 255`` where 0 is expected
   * - control file
     - ``outside.control.hex`` a byte short
     - fails at load, no byte for configuration 6, in both simulators
   * - reserved bits written in full
     - ``outside`` with control bytes 0 and 1 alone
     - the generator stops
   * - counts in no cascade
     - ``outside`` with contained points in place of the outside ones
     - the generator stops, 0 of 30
   * - commits tell apart
     - ``outside_flip`` with four equal configurations
     - the generator stops, 0 of 1,600
   * - recommit leaves ``0x81``
     - ``outside_reset`` with ``0x7F`` as configuration 4's byte
     - the generator stops
   * - fault script
     - a fault patch with a changed context line, one with its hunk 3 lines off, and
       the ``pending_control`` reset to 1 above
     - fails on each: the hunk is rejected, it applies with an offset, the fault survives
   * - model tests
     - six wrong models (``outside`` ignored, bit 7, ``0x82`` decoded, contained
       fragments at 0, no control pair, 1.1 decoding ``0x81``) and a rounding of
       ``+ 2^24``
     - each fails at least one of the 13 new tests

Results of release 3.1
----------------------

Every run passes on the patched RTL in the sign-off simulator (Verilator) and in the
four-state simulator. The peak run gives ``peak_fragments_per_lane_cycle`` 1.000 and
``latency_cycles`` 14, and the workload ``fragments_per_lane_cycle`` 0.922, as in 1.1.

======================================================================= =========
Run                                                                     CPU (s)
======================================================================= =========
``+test=directed +then=direction``                                      1.41
``+test=peak``                                                          0.04
``+test=conflict +then=mixed``                                          0.81
``+test=stall +then=equality``                                          0.87
``+test=miss +then=outside +then_cases=cases_3_1``                      1.31
``+test=backpressure +then=clamp``                                      1.07
``+test=commit +then=flip``                                             0.19
``+test=core_reset +then=outside_reset +then_cases=cases_3_1``          1.86
``+test=ring_reset +then=compare_reset``                                1.35
``+test=both_resets +then=outside_flip +then_cases=cases_3_1``          0.37
``+test=workload``                                                      0.42
``+test=random +seed=1 +then=outside_random +then_cases=cases_3_1``     0.81
======================================================================= =========

The times are from the bench check of the sign-off command on the patched sources. The
twelve runs took 10.5 s of CPU together, and 12.9 s in an earlier check while the
machine was busier, against 10.2 s in 1.1. The check took 88 s with its build. ``make
compact-eco-sim`` takes about 15 s and ``make outside-sim`` about 8 s. In the four-state
simulator every run also passes at ``LANES`` 1 and 3, with the four new tests alone as
well, and the random run passes at seeds 2 to 7.

What is not checked
-------------------

The bench sees ``outside`` only in results. An ``outside`` bit applied a few cycles late
is not a fault at the ports, because the first fragment taken after ``apply`` reaches
``BLEND`` about 13 cycles later, and no check sees it. The new tests time no result, so the
claim that nothing else changes cycle for cycle rests on the 1.1 runs, whose timed
entries, peak and workload figures are unchanged. Only ``outside_random`` has vectors for
lane 2, so the other new tests leave it idle at ``LANES`` 3. The reset value of
``pending_control`` cannot reach the ports, because ``apply`` follows a ``load`` after
every core reset, so a patch that sets it to 1 survives and is not among the faults.

In the sign-off run of the ECO's layout (*Outside 2*) the gate-level runs (24 of 24),
coverage (3 of 3), the mutant draw (2 of 2) and the 18 fault patches (18 of 18) passed
as well.

Lock-step run against 1.1
-------------------------

The bench checks values, order and count, and latency only where nothing conflicts, so
it cannot show that 3.1 is 1.1 at the ports cycle for cycle. ``make outside-lockstep``
does: both releases' RTL are copied with every module and package renamed by release
(``eco/outside/lockstep/rename.py``), and a wrapper named ``shadow_sampler`` runs both on
the same inputs under 1.1's bench, drives the ports from 3.1 and compares all nine
outputs with ``!==`` at every rising edge of ``clk`` and ``ring_clk``. The first
difference stops the run with the port, clock, cycle and both values. All twelve of
1.1's runs pass at ``LANES`` 2 (from 1,920 to 171,890 core cycles a run) in about 20 s,
and at ``LANES`` 1 and 3 as well. ``make outside-lockstep-fails`` runs the same
comparison under 3.1's bench on the miss run followed by ``outside``, which writes a 1 to
``outside``, and passes only if it stops at ``res_data`` (it does, at core cycle 54,339:
``33ff33ff`` against ``330033ff``). A copy of 3.1 whose miss request was delayed by one
register passed all twelve bench runs and failed all twelve lock-step runs. CI runs both
targets.

Layout checks of the ECO
------------------------

The metal-only ECO is judged by sign-off's ``frozen`` table on 3.0's final DEF (base
layers, ports, pins, pin order, outline, and M6 to M9 with V5 to V8), ``equiv`` against
the synthesis of the patched sources and ``rtl`` against the patched RTL, and by the
project's own checks of the final layout. Each of those was seen to fail once:

============================== =========================================== ===============================================
Check                          Bad input                                   Result
============================== =========================================== ===============================================
Sign-off ``equiv``             a layout from a map with the AO22 of the    fails: ``1 registers of the final netlist
                               active copy's next state fed with its two   have no partner: spare_c19_flop1``
                               data inputs swapped
Design rule check of the final held wiring copied without the router's     stops: 2 violations of ``_007719_`` against
stage (``spare_final.tcl``)    minimum-area patches                        ``net2032`` (corner and end-of-line spacing)
Floorplan check, scan part     the ECO's final DEF without the list of     fails: chains 0, 1 and 23 "hold the spare",
                               used spares                                 831 scan flops on no chain
Spare check with the used list a copy of 3.0's DEF with a spare's input    fails: the spare is used and not listed
                               moved to a signal net
============================== =========================================== ===============================================

``make compact-eco-final-spare-check`` lists the used spares from the map
(``eco/outside/spares.tcl``) and fails on any other use, on a used spare with an open
input or output, and on a free spare with an input off its tie net. ``make
spare-eco-wiring`` and ``make spare-eco-paths`` give the touched nets' wiring by layer
and the worst setup and hold through the new nets; they report and do not judge.

Low-power build
===============

The low-power build (release 1.2) adds clock gates to 1.1's RTL and must keep 1.1's
function cycle for cycle, so its verification asks two things of each gate: that it
opens in every cycle in which its registers must load, and that it opens in no other.
The RTL and the bench change by patches after 1.1's (``low_power/rtl.patch`` and
``low_power/tb.patch``), and ``make low-power-src`` applies all four to a copy in
``build/low_power/src``. ``make low-power-sim`` runs 1.1's twelve runs on it.

Gate checks
-----------

The bench patch adds ``tb/low_power_gate_check.sv``, which binds one checker to each of
the 20 new gates. At every rising edge of the gate's clock the checker compares the
gate's enable, or ``scan_en``, with the condition under which the registers behind it
load, taken from the register-level signals of the specification: ``load`` or the core
reset for the pending copy, ``apply`` or the core reset for the active copy,
``register_write`` or the node's delayed reset for the staging registers, the bank's read
or its group's fill write for an SRAM, the bank's read for a held word and ``start`` for
the miss request. It also counts the pulses of the gated clock, and for an SRAM those at
the macro's own clock pin, so that a macro left on the free clock fails too. A
difference is an ``$error`` and ends the run with ``GATE CHECK FAIL`` and the gate's
path. The checks reach inside the design, which sign-off's bench may not, so
``low_power/design.json`` leaves their file out and the project's simulator targets
compile it in. The twelve runs never drive ``scan_en`` high, so the shift term of each
condition is not exercised by them.

Fault patches
-------------

``tests/faults/low_power_*.patch`` are 18 faults of the enables, each a one-line change
of the RTL patch written by ``tests/low_power_faults.py``: every gate held open and held
shut, the reset term dropped from the pending, active and staging gates, the SRAM gates
opened for a fill alone or a read alone, and the macros left on the free clock. ``make
low-power-mutants`` applies each to a copy and runs the miss test, in which every gate
loads, resets and idles, with the gate checks in. All 18 are caught (about 15 s). Over all
eighteen tests, four of them are caught by the gate checks alone: the SRAM gates held
open, the macros on the free clock, the miss request's gate held open and the pending
gate without its reset term, none of which changes what the bench's own checks see. Sign-off's ``faults``
check plants the same 18 patches and runs ``make low-power-gate-check``, the miss test
with the checks, which must print ``GATE CHECK FAIL``.

Lock-step run against 1.1
-------------------------

``make low-power-lockstep`` runs 1.2's RTL and 1.1's side by side under 1.1's bench, as
``make outside-lockstep`` does for 3.1, with the newer release chosen by
``LOCKSTEP_RELEASE``, and compares all nine outputs with ``!==`` at every edge of both
clocks. All twelve runs compare without a difference at ``LANES`` 1, 2 and 3 (36 runs in
about a minute). ``make low-power-lockstep-fails`` runs the core reset test on a copy
whose active gate has lost its reset term and passes only if it stops at ``frag_ready``
(it does, at core cycle 2,343). A first RTL without the load term on the miss request
registers stopped every run at ``miss_data`` in core cycle 2 (0 against unknown, from the
gate's unknown enable before reset), so those registers keep the term.

Mutant draw
-----------

Sign-off's draw on the build's sources caught every mutant but one (``make
low-power-function``): the reset value of ``was_read`` in bank 1 of group 0 set to 1. In
1.1 that mutant loaded the SRAM's unknown idle output into the read register and was
caught. Behind the gate the macro holds its last read data, and the extra load cannot
reach a port: the first reset edge clears every lane in flight, the first read after
reset comes after the last extra load, and no lane takes the held path before a new read
has replaced the read register's contents. ``make was-read-proof`` checks this with the
harness in ``formal/was_read/``: 1.2's tile buffer and the mutated copy side by side
behind one bank scheduler, each with its crossbars, with the SRAM read data, the
scheduler's inputs and the reset free and shared, ``scan_en`` low and the clock gates as
enables. It
compares every crossbar output that a depth filter reads, since past the filters every
input is a filter output or a shared one. SymbiYosys (``smtbmc z3``, by induction with
the harness's lemmas; ``abc pdr`` had left the largest case undecided after 30 minutes)
proved the drawn mutant and the same change in all eight banks equal from a zero start
and from any start with reset at the first edge, at one, two and three lanes (12 cases,
23 to 530 s each), and found a counterexample in every case with ``was_read`` held high
(6 cases, 6 to 75 s), with the lemmas off, at the compared outputs within six cycles.
Those traces read and fill a bank in one cycle, which the miss handler never does, so
they show that the harness sees a wrong word reach a crossbar, not that the held-high
variant fails on the block. The claim holds in functional mode: with ``scan_en`` free,
every gate opens in shift and the mutant's load reaches the crossbar registers. ``make
signoff`` runs the drawn mutant and the failing variant at two lanes from both starts.
The survivor stays listed.

CI and sign-off
---------------

CI adds the build's bench runs with the gate checks, the fault patches, the lock-step run
at three lane counts and its failing run, synthesis, floorplan, placement, the kept
exceptions, the placed checks, the equivalence of the placed netlist, the early sign-off
and the floorplan check. Routing, the views, the own checks and the sign-off command run
in ``make signoff``. With these steps a clean clone of e363fe2 ran
CI with an empty ``HOME`` in 25.7 minutes alone on the machine (51 passed), over the
20-minute aim, so the equivalence of the placed netlist and the early sign-off of the
grade and of the compact derivative moved to ``make signoff``. Those four steps check
releases whose layouts no longer change, and ``make signoff`` runs them on the same
placed blocks, after their placed checks, before the sign-off command judges the final
ones. A clean clone of 11010f6 then ran CI with an empty ``HOME`` in 17.0 minutes alone
on the machine (47 passed, 0 failed).

Results on *Low power 2*
------------------------

============================ ==============================================================
Check                        Result
============================ ==============================================================
Sign-off                     ``SIGNOFF PASS``, 30 checks; antenna, rebuilt and levels not
                             applicable, record written (``--record``)
Bench, RTL                   12 of 12 runs, latency 14, peak 1.000, workload 0.922
Gate level                   24 of 24
Coverage                     99.8% of lines, 99.1% of branches
Mutants                      29 of 30 in the general draw (the survivor above), 20 of 20
                             in the control draw
Faults                       18 of 18 gate faults, each failing the miss run with the gate
                             checks
Gate checks, lock-step       12 of 12 runs with the checks; 36 of 36 lock-step runs at
                             ``LANES`` 1, 2 and 3; the failing run stops at ``frag_ready``
RTL against final netlist    79 outputs, with 688 of 32,352 compare points on random runs
Goals                        power 45.0 mW (55), registers 8.77 mW (10), clock tree 4.49 mW
                             (5), die 27,733 um2, latency 14, workload 0.922
Own checks                   4 of 4 (M7 tracks, SLVT share 5.4%, scan shift through 24
                             chains, control outputs after reset from X)
Floorplan check              7 of 7 on the final DEF
Reset paths                  7 of 7, with the clear and set arcs turned on, 87.8 ps or more
============================ ==============================================================


Split-SRAM build
================

The split-SRAM build (release 4.0) changes the SRAM wrapper of 1.2 and must keep 1.2's
function, and so 1.1's, cycle for cycle. ``split_sram/rtl.patch`` and
``split_sram/tb.patch`` follow 1.2's patches, and ``make split-sram-src`` writes the
sources to ``build/split_sram/src``. ``make split-sram-sim`` runs 1.1's twelve runs on
them, with the bench's own model of the 256 x 32 macro in place of the 256 x 64 one.

SRAM model
----------

``tb/fakeram7_256x32_model.sv``, which the bench patch adds, is written from the macro's
Liberty and LEF: 256 words of 32 bits, a read or write at a rising clock edge with the
chip enable high, read data registered at that edge, and the 256 x 64 model's
conventions for the rest (an unknown write enable or address with the chip enable high
makes the whole array unknown, and an edge with the chip enable low makes the read data
unknown). Sign-off's ``[[macro]]`` entry names the same file.

Gate checks and fault patches
-----------------------------

The bench patch makes 1.2's SRAM gate checks watch the clock pins of both halves, two
checks a bank, so a half left on the free clock fails the check. ``make
split-sram-mutants`` runs nine fault patches of the new wrapper, each written by
``tests/split_sram_faults.py`` from one added line of the RTL patch, against the miss
test with the gate checks:

=============================== ==================================================== =====================
Fault                           Change                                               Caught by
=============================== ==================================================== =====================
``read_swapped``                the halves' read data crossed, writes straight       bench
``write_swapped``               the halves' write data crossed, reads straight       bench
``high_written_low``            the high half written with bits 31 to 0              bench
``high_enable_lost``            the high half's chip enable tied low                 bench
``high_write_lost``             the high half's write enable tied low                bench
``low_write_lost``              the low half's write enable tied low                 bench
``high_address_stuck``          bit 0 of the high half's address tied low            bench
``high_ungated``                the high half on ``clk``                             gate checks
``low_ungated``                 the low half on ``clk``                              gate checks
=============================== ==================================================== =====================

All nine are caught in every one of the eighteen tests (about 72 s), so the miss test
alone serves in CI and in sign-off's ``faults`` check. Crossing both halves
consistently, in their reads and writes, and inverting one address bit of one half are
equivalent faults and are not in the set. ``make split-sram-faults-1-2`` applies 1.2's
eighteen gate faults under the split patch: seventeen are caught, and the eighteenth, the
macro on the free clock, changes a line that the split patch needs as context, so the
target reports it as replaced by the two ungated faults above.

Lock-step run against 1.1
-------------------------

``make split-sram-lockstep`` runs the build's RTL and 1.1's side by side under 1.1's
bench, with each release's SRAM model, and compares all nine outputs at every edge of
both clocks: all twelve runs compare without a difference at ``LANES`` 1, 2 and 3 (about
a minute). ``make split-sram-lockstep-fails`` runs the miss test on a copy whose high
halves have lost their write enable and passes only if it stops at ``res_data`` (it
does, at ring cycle 88).

CI and sign-off
---------------

CI adds the build's bench runs, the gate-check run, both fault sets, the lock-step run and
its failing run. Its synthesis, floorplan, placement, kept exceptions, placed checks,
equivalence of the placed netlist, early sign-off and floorplan check ran in CI until the
three-lane build and now run in ``make signoff`` (below). When they came in, the
low-power build's layout steps (its synthesis, placement, placed checks, equivalence of
the placed netlist, early sign-off, kept exceptions and floorplan check) moved to ``make
signoff`` to keep CI near 20 minutes: 1.2's layout no longer changes, and its bench runs,
gate faults and lock-step run stay in CI. Routing, the views, the own checks, the
floorplan check of the final layout, the sign-off command and the reset paths of the
split-SRAM build run in ``make signoff``. With the split-SRAM build's layout steps in CI,
clean clones ran CI with an empty ``HOME`` and passed 53 of 53 steps twice, in 23.7
minutes beside four property-check runs (at a029b1f) and in 25.7 minutes beside the
sign-off runs of the release run (at 7587179).

The three-lane build adds its synthesis, floorplan, placement, placed checks, equivalence
of the placed netlist, early sign-off, floorplan check and short bench runs, about 4 to 5
minutes, to a CI that took 22.8 minutes alone on the machine. To make room, steps of the
released builds whose layouts no longer change moved to ``make signoff``, 23 in all: the
synthesis, floorplan, placement, kept exceptions, placed checks and floorplan check of the
grade, the compact derivative and the split-SRAM build, the compact derivative's spare
check, the split-SRAM build's equivalence of the placed netlist and early sign-off, 1.0's
early sign-off, and the grade's bench, coverage and mutants. The grade's RTL is 1.1's file
for file (``grade-same-rtl`` stays in CI), so its function run repeated 1.1's at the
grade's period, and the grade's full sign-off in ``make signoff`` runs the same checks.
``make signoff`` builds each of these layouts in full anyway and runs the moved checks on
the same placed blocks, the placed checks before the equivalence check because they write
the placed netlist that it reads, and the early and function runs in the sign-off stream,
since sign-off runs go one at a time. It also compares every final DEF with the released
one by MD5, so a change that moves one of these layouts fails there. CI keeps 1.0's other
layout steps, which see a change to the flow or the constraints first, and every RTL
check of 1.0, 1.1, 3.1, 1.2 and 4.0: the bench runs with coverage and mutants, the fault
patches and the lock-step runs.

A clean clone of f5198e2 with an empty ``HOME`` passed the 53 steps in 1374 s beside
other jobs on the machine, so its step times are relative. In it the steps that now stay
took 761 s, and the three-lane steps took about 276 s when run one by one on the working
build, which put CI alone at about 17 minutes.

A clean clone of 2440bd8 then ran ``.ci/run`` with an empty ``HOME`` alone on the
15-core machine, nothing else running: 16 minutes 41 seconds from start to end, 992 s of
it in the 40 steps, against the 20-minute aim. The three-lane steps took 297 s, 188 of
them its early sign-off. One step failed: ``grade-same-rtl`` compares the grade's
patched sources with 1.1's, and the grade's function run, now in ``make signoff``, had
been what wrote them. CI now makes the grade's sources first (``grade-src``, about a
second), and the comparison passes on that clone; the whole CI was not run alone again.

=============================================== ===== =======
Group, in the run of 2440bd8 alone              Steps Seconds
=============================================== ===== =======
Constraints, model, RTL checks of 1.0 and 1.1   7     385
1.0's layout steps                              6     78
Check that the RTL of 2.0 and 3.0 is 1.1's      3     1
RTL checks of 3.1                               4     52
RTL checks of 1.2                               4     85
RTL checks of 4.0                               6     93
Three-lane build                                10    297
All                                             40    992
=============================================== ===== =======

=============================================== ===== =======
Group, in the run of f5198e2                    Steps Seconds
=============================================== ===== =======
Constraints, model, RTL checks of 1.0 and 1.1   7     469
1.0's layout steps, early sign-off aside        6     75
Check that the RTL of 2.0 and 3.0 is 1.1's      3     3
RTL checks of 3.1                               4     47
RTL checks of 1.2                               4     77
RTL checks of 4.0                               6     90
Moved: the grade's bench, coverage and mutants  1     154
Moved: 1.0's early sign-off                     1     123
Moved: the grade's layout steps                 6     65
Moved: the compact derivative's layout steps    7     68
Moved: the split-SRAM build's layout steps      8     203
=============================================== ===== =======

Results on *Split SRAM 2*
-------------------------

============================ ==============================================================
Check                        Result
============================ ==============================================================
Sign-off                     ``SIGNOFF PASS``, 30 checks; antenna, rebuilt, levels and
                             record not applicable (record written with ``--record``)
Bench, RTL                   12 of 12 runs, latency 14, peak 1.000, workload 0.922
Gate level                   24 of 24
Coverage                     99.8% of lines, 99.1% of branches
Mutants                      28 of 30 in the general draw, 20 of 20 in the control draw;
                             survivors below
Faults                       9 of 9 in sign-off; 9 of 9 and 17 of 17 (one replaced) in CI
Lock-step                    36 of 36 runs at ``LANES`` 1, 2 and 3; the failing run stops
                             at ``res_data``
RTL against final netlist    79 of 79 outputs and 688 of 688 macro inputs proved
Goals                        power 49.7 mW (55), registers 8.82 mW (10), clock tree 4.84 mW
                             (5), die 27,733 um2, latency 14, workload 0.922
Own checks                   4 of 4 (M7 tracks, SLVT share 7.8%, scan shift through 24
                             chains, control outputs after reset from X)
Floorplan check              7 of 7 on the final DEF, eight channels of 6.328 um
Views                        every view read back; Liberty of both modes within 1.76 ps of
                             flat timing (limit 2 ps)
Reset paths                  7 of 7, 145.3 ps or more
============================ ==============================================================

The draw's two survivors are the reset value of ``was_read`` in bank 1 of group 0, as in
1.2 (*Low-power build*, Mutant draw), and the group comparison of tag table 0's clear
enable (``miss_group == 0`` taken as false), which 1.2's draw did not sample and 1.0's
draw left as well. Without the clear, table 0 keeps its victim slot valid with the old
key while a group 0 fill is in flight. Nothing reads that bit in the window: a miss
starts only from a valid lane in ``ADDR``, the front does not advance until the handler
is idle again, a new miss cannot start, and the last beat's tag write leaves both tables
alike. ``make tag-clear-proof`` checks this: it takes the tag tables, lookups, scheduler
and miss handler of the release and of the mutant side by side with every input free
and shared (clock gates as load enables, ``scan_en`` low), compares every signal that
leaves them, and proves the two equal by one-step induction with helper properties
(SymbiYosys, ``smtbmc yices``), at ``LANES`` 1, 2 and 3 (86, 257 and 397 s). A control
that loses table 0's tag write instead must fail, and fails with a counterexample at
step 22 (``abc bmc3``, 160 s). The proof covers functional mode only; the survivor stays
listed.


Three-lane build
================

The three-lane build (release 5.0) is 1.2's function and clock gating at ``LANES = 3``.
Its RTL is 1.2's with the top's default lane count set to three
(``three_lane/rtl.patch``), and ``three_lane/tb.patch`` sets the bench's default lane
count to three and its case folder to ``tests/cases_three_lane``. ``make
three-lane-src`` writes the patched sources to ``build/three_lane/src``, and ``make
three-lane-sim`` runs the twelve runs of ``three_lane/design.json`` on them.

Three-lane case set
-------------------

1.1's case set deals most runs over lanes 0 and 1, because the release has two. Only the
peak, conflict, stall and random runs and the tail of the backpressure run use lane 2.
At three lanes the other runs left lane 2 idle, and the workload run measured two lanes:
with ``+cases=tests/cases_1_1`` the build's bench gave 0.922 fragments per lane per cycle,
32,768 fragments in 17,774 cycles with lane 2 taking none.

``tests/generate_cases.py --release 1.1 --lanes 3`` writes the same eighteen cases with
the same seeds to ``tests/cases_three_lane``, and deals the fourteen runs that used two
lanes over three. The workload run takes ``fragment_groups(3)`` of ``model/workload.py``,
and the commit, reset, flip and backpressure runs take the same stretch of the
workload's screen as at two lanes. In the miss run lane 2 gets its own first missing tiles of each
footprint and bank, a third fragment in each batch that misses together, and its turn in
the slot touches. The readers of those touches rotate with the epoch instead of adding a
fourth read, which keeps the expected misses (895, against 848 in 1.1's set) within the
limit of 1,023. The direction run's check that each reversed cascade moves results now
counts lane 2 too. The 1.0, 1.1 and 3.1 sets regenerate byte for byte.

======================= =====================================================
Run                     Fragments in lanes 0, 1 and 2
======================= =====================================================
workload                10,923, 10,923, 10,922 (16,384, 16,384, 0 in 1.1's)
miss                    381, 237, 232 (493, 333, 0)
commit                  2,000 each (3,000, 3,000, 0)
direction               522, 516, 516 (780, 774, 0)
======================= =====================================================

``make three-lane-lanes-check`` fails if a log of ``make three-lane-sim`` shows lane 2
without fragments, and the short and lock-step targets below apply the same test to
their own logs.

Bench runs, coverage and mutants
--------------------------------

All twelve runs of ``make three-lane-sim`` pass, each with fragments in all three lanes.
The workload run gives 0.862 fragments per lane per cycle (32,768 fragments in 12,664
cycles), the figure that the cycle model gives for three lanes. The peak run gives 1.000
and a latency of 14 cycles. Sign-off's function checks (``--only
lock,design,bench,coverage,mutants``) pass with the same figures, in 13.8 s of
simulation for all twelve runs. Coverage is 99.8% of lines and 99.1% of branches. As in
1.2, what is left is in the miss handler: the default state, which no reachable state
takes, and the false arm of the request registers' ``if (start)``, which only the open
gate of shift mode could reach.

The draw caught 28 of 30 mutants in the general draw, with one more proved equivalent and
replaced, and 20 of 20 in the control draw. Both survivors were met before. One is the
reset value of ``was_read`` in bank 1 of group 0 set to 1 (*Low-power build*, Mutant
draw). The other is tag table 0's clear enable with its group compare taken as false
(*Split-SRAM build*, Results on *Split SRAM 2*). ``make was-read-proof`` and ``make
tag-clear-proof`` proved both equal at the ports at one, two and three lanes, in
functional mode. The files that those harnesses read are byte for byte those of the
three-lane build, whose only RTL change is the default of ``LANES`` in the top, so no
bench run that keeps ``scan_en`` low, as every run does, can catch either survivor, and
the bench patch adds no test for them. The
proofs were not run again on this build's sources.

Fault entries and lock-step run
-------------------------------

Sign-off's ``faults`` check plants the 18 gate faults of 1.2 (*Low-power build*, Fault
patches) and runs ``make three-lane-gate-check``, the miss run at three lanes with the
gate checks bound in. Each of the 18 prints ``GATE CHECK FAIL``, and the run without a
fault passes.

``make three-lane-lockstep`` runs the build's RTL and 1.1's side by side at ``LANES =
3``, as ``make low-power-lockstep`` does, under the build's bench. That is 1.1's bench
with the three-lane patch, and it reads the three-lane case set. Given to 1.1's bench as
a ``+cases`` argument, the folder would put a slash into the runs' log names. All twelve
runs compare without a difference (about a minute). ``make three-lane-lockstep-fails``
runs the conflict test on a copy whose held read addresses are never loaded
(``tests/faults/low_power_held_shut.patch``) and passes only if it stops at
``frag_ready``. It does, at core
cycle 584.

``make three-lane-sim-short`` runs the peak, miss, commit, and stall then equality
runs at three lanes on fresh sources in ``build/ci/three_lane_short``, in about 15 s,
and prints the peak run's figures. It is written for CI but is not yet among the CI
steps.

Results on the three-lane sources
---------------------------------

These were run before any layout, on f5198e2's RTL with the case set and bench patch above.

============================ ==============================================================
Check                        Result
============================ ==============================================================
Bench, RTL                   12 of 12 runs (``make three-lane-sim``), latency 14, peak
                             1.000, workload 0.862, lane 2 driven in every run
Sign-off function checks     lock, design, bench, coverage and mutants pass
Coverage                     99.8% of lines, 99.1% of branches
Mutants                      28 of 30 in the general draw (the survivors above), 20 of 20
                             in the control draw
Faults                       18 of 18 gate faults, each failing the miss run with the gate
                             checks (sign-off's ``--only faults``)
Lock-step                    12 of 12 runs at ``LANES`` 3; the failing run stops at
                             ``frag_ready``
Short runs for CI            4 of 4 runs, about 15 s
============================ ==============================================================

The gate-level runs, the layout checks, the goals and the full sign-off command have not
been run on this build.

Results on *Three lane 2*
-------------------------

The routed three-lane build's sign-off run (``--record``, at 2440bd8's settings) passed
every check: the bench's twelve runs with the figures above, gate-level simulation of
every run on the synthesized and the final netlist (24 of 24), equivalence of the final
netlist with the RTL with ``scan_en`` low, the mutants, the 18 gate faults, and the goals
(0.862 and 1.000 fragments per lane per cycle, latency 14). The own checks passed 4 of 4:
the scan shift loaded and unloaded all 24 chains (22 core chains of 574 or 575 flops and
two ring chains of 422) without a mismatch, the reset runs from an unknown start passed on
the RTL and the final netlist at three lanes, every one of the 1,075 reserved M7 tracks
is free, and the design figures (6.3% SLVT) pass. The views check passed with every view
of both modes within 0.72 ps of flat timing, once the shift models were written with
``scan_en`` free (*Three lane 2*).
