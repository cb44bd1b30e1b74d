===============
Design review
===============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second round
of cases came later, again from reading alone. The table keeps every finding that
held, with the fix now in the design and the test or run that covers it. Findings
R1 to R12 are from the first round and S1 to S3 from the second. P1 onward were found
in this project's own work, by the protocol models and the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Adjacent lane pixels need different words of one bank in about 16% of pairs, and the workload falls to 0.78 per lane.
     - serious
     - Each bank keeps its last word and address, so only two different new words take turns. Least-recently-used victims. The workload is fixed in the specification.
     - cycle model (*Reference model*, Throughput study): 0.922 at two lanes, 0.798 without held words; bench run ``test=workload`` prints ``fragments_per_lane_cycle``
   * - R2
     - With three lanes, lanes 1 and 2 each match lane 0 but need different odd words, and one lane filters the wrong texels.
     - serious
     - The served set is built in lane order with a claimed word per bank.
     - ``test=conflict`` at ``LANES`` = 3 (``make lanes``)
   * - R3
     - A stall gates ``IN`` in the cycle that the port completes a transfer, and the fragment is lost.
     - moderate
     - The skid buffer is written by the port handshake alone.
     - bench run ``test=stall``
   * - R4
     - A 12-bit integer scale cannot reach the 4096-texel map from a cascade an eighth of the space wide.
     - moderate
     - Scale in steps of 8 texels, offset signed 16.8.
     - bench run ``test=directed`` (scale 4095, map edges)
   * - R5
     - ``rst_n`` falls mid-cycle with ``frag_valid`` and ``frag_ready`` high, and a synchronously reset ready completes the transfer.
     - serious
     - ``DFFASRHQNx1`` synchronizers whose output gates every ready and valid at the ports directly.
     - bench assertion in every run; ``test=core_reset``, ``test=both_resets``
   * - R6
     - A core reset after half a fill leaves the L1 owing beats.
     - serious
     - The miss and fill channels are in the core reset domain.
     - bench run ``test=core_reset`` (reset in each beat, then a checked miss)
   * - R7
     - A ring reset in a stream of pairs leaves later nodes decoding data bytes as addresses.
     - serious
     - An idle cycle returns the decoder to the address byte, the master leaves one idle cycle after every pair, and a node leaving reset waits for an idle cycle.
     - bench run ``test=ring_reset``
   * - R8
     - A second commit inside the handshake's round trip is lost or mixes two configurations.
     - serious
     - A minimum gap of 12 idle ring cycles after a commit, derived in the specification.
     - bench run ``test=commit`` (commits at exactly the gap)
   * - R9
     - No figure checks one fragment per lane per cycle.
     - moderate
     - Goal ``bench_peak_fragments_per_lane_cycle`` of at least 1.0.
     - bench run ``test=peak``
   * - R10
     - The cell ceiling allows three times the planned size.
     - moderate
     - Not changed: it is a ceiling for synthesis settings. The planned size is held by ``LANES`` and the project's own count.
     - placed-cell count in the run table
   * - R11
     - Sign-off adds 3 mW to each SRAM's own Liberty power.
     - moderate
     - Not changed: the grid is sized for the sum.
     - sign-off power and drop checks
   * - R12
     - No bound on the crossings is locked.
     - moderate
     - The specification derives 1.0 ns for the handshake's held data, and the constraints carry it with reasons.
     - sign-off crossings and constrained checks
   * - S1
     - A commit pending through a long core reset is copied after the reset while the master rewrites staging.
     - serious
     - After a core reset the core acknowledges a request already high without copying, and the master commits again.
     - bench run ``test=core_reset`` (core reset far longer than the gap)
   * - S2
     - An asynchronous ring reset reaches some staging flops before an edge and the request flop after it, and a partly cleared staging is committed.
     - serious
     - The ring logic resets from the synchronizer output delayed by two more flops, so every ring flop resets at one timed edge. The ports keep the direct output.
     - bench run ``test=ring_reset`` (reset at each phase of a commit); timing of the delayed reset in sign-off
   * - S3
     - Reserved-track obstructions stay in the hand-off LEF and block the top level's routes.
     - serious
     - The obstructions are removed before the LEF is written, and the track report also reads the LEF.
     - track report on the routed DEF and on the LEF
   * - P1
     - A core reset shorter than the L1's own reset lets beats of a cancelled request reach an idle handler.
     - serious
     - The L1 drops ``fill_valid`` on every ``rst_n`` assertion before ``rst_n`` rises, and ``fill_ready`` is high only while the handler waits for beats of a taken request.
     - protocol model ``miss_fill``; bench run ``test=core_reset``
   * - P2
     - A victim taken only when no ``ADDR`` entry uses the least recently used slot runs out of victims while a slot is free.
     - serious
     - The victim is the least recently used slot among those that no ``ADDR`` entry uses.
     - protocol model ``tag_pipeline``; bench run ``test=miss``
   * - P3
     - A commit written while the node's request is still high after a core reset merges into the dropped one and is lost.
     - moderate
     - A commit write while the request is high is ignored, and the master leaves 12 idle cycles after ``rst_n`` rises.
     - protocol model ``commit``; bench run ``test=core_reset``
   * - P4
     - The core reads its cleared request synchronizer too early after a reset and copies a half-written staging.
     - serious
     - The core looks at the request only once its synchronizer has refilled, and acknowledges a request high at that look without a copy.
     - protocol model ``commit``; bench run ``test=core_reset``

Release 1.1
===========

The plan of the release 1.1 ECO (*Release 1.1 ECO plan*) was reviewed before the
change was made, by a reader with no part in it who had the requirements, the
specification with the release 1.1 text and the plan. The cases worked were a commit
that flips the direction in mid-traffic, ring and core resets during a commit, the new
bits' crossing, the reset value, scan of the new flops and the names that the ECO must
match. Findings E1 to E17 held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A ``compare`` field added to the packed footprint renumbers the 708 FP flops of both lanes, which the ECO then replaces and the frozen check fails.
     - serious
     - No packed struct or vector is widened. Every new bit has a register and port of its own, named with ``compare``.
     - cone script of the ECO stage, which stops unless it finds exactly the 36 new registers and the 16 changed ``lit`` registers; sign-off ``frozen`` on the ECO configuration
   * - E2
     - Copying the whole fan-in cone of each ``lit`` register copies the crossbar's texel selects too, about 1,250 cells placed and routed again in the crossbar.
     - moderate
     - Registers are compared by function over same-named leaves, and a cone is cut where a net of the 1.0 block already gives the same function.
     - ECO record (cone sizes before the layout); sign-off ``equiv``, ``frozen`` and ``goals`` on the ECO configuration
   * - E3
     - The plan derives no setup margin, and a setup repair over the whole block resized 13,517 cells in the first 1.0 timing ECO.
     - moderate
     - Setup is repaired with a margin of 0 and on new cells only, hold with the timing ECO's 2 ps on failing ends only. Every start cell is held in place.
     - ECO record (setup and hold before and after, cells resized and moved)
   * - E4
     - A new staging bit named outside the constraint patterns is timed as a synchronous crossing, and the exceptions check still passes on the 816 old pins.
     - moderate
     - The bits are ``u_ring_node.staging_compare`` and ``u_commit.pending_compare``. The ECO stage counts 820 pins on each pattern and fails otherwise, and the ECO configuration lists the crossing.
     - pin count in the ECO stage; sign-off ``crossings``, ``exceptions`` and ``constrained`` on the ECO configuration
   * - E5
     - A direction applied at ``load`` instead of ``apply`` passes, because the bench accepts either configuration for fragments taken inside the commit's gap.
     - moderate
     - The interface states that fragments taken before ``frag_ready`` falls use the old configuration, and the 1.1 bench checks it per lane at every commit.
     - ``+test=commit +then=flip``; fault ``eco_active_at_load``
   * - E6
     - A staging bit that is reset from the undelayed enable, or not at all, passes, because the master rewrites every register after a ring reset.
     - moderate
     - The bit is reset with the rest of staging. The bench commits without writing offset 29 after a ring reset, and a commit cut by a ring reset carries a reversed cascade.
     - ``+test=ring_reset +then=compare_reset``; faults ``eco_reset_undelayed`` and ``eco_staging_without_reset``
   * - E7
     - After a core reset the direction cannot be seen at the ports.
     - minor
     - None in the design. The bench checks ``lit = 255`` after the core reset and that a recommit without offset 29 takes the direction that staging kept.
     - ``+test=ring_reset +then=compare_reset``
   * - E8
     - The 1.0 junk byte ``0xA5`` at offset 29 sets ``compare`` under 1.1 and cannot show that bits 7:1 are ignored.
     - moderate
     - The 1.1 cases write ``0xFE`` with the configuration's bit 0. 1.0's cases are unchanged.
     - ``+test=directed +then=direction``, ``+test=random``
   * - E9
     - The bench already has the twelve runs that sign-off allows, and the plan does not say where the 1.1 vectors live or which design description the ECO configuration names.
     - moderate
     - New tests follow a 1.0 test in the same run (``+then``). The 1.1 vectors are in ``tests/cases_1_1``, and ``eco/design.json`` names the patched copies. The ECO configuration repeats 1.0's entries.
     - sign-off ``design`` and ``bench`` on both configurations
   * - E10
     - The mutant draw mostly repeats 1.0's and may never reach the new logic.
     - moderate
     - Seven fault patches on the RTL patch, and seventeen hand mutants of the new lines.
     - sign-off ``faults`` on the ECO configuration; ``tests/eco_mutants.py``
   * - E11
     - A decode without ``address[7]`` stores writes to ``0x9D`` and above.
     - minor
     - The bit is decoded under the register write. The bench writes ``0x9D``, ``0xBD``, ``0xDD`` and ``0xFD`` with the opposite bit.
     - ``+test=directed +then=direction``; fault ``eco_decode_without_address7``
   * - E12
     - Clamped references tell ``<=`` from ``<`` only where a texel equals 0 or 65,535, which hashed texels seldom give.
     - minor
     - The clamp cases aim footprints at such texels, and the generator requires 24 deciding results per reference and direction.
     - ``+test=backpressure +then=clamp``; fault ``eco_equality_lost``
   * - E13
     - A new flop first in a chain or on a link across clock leaves can miss hold, and the plan gives new stage bits no place.
     - minor
     - New flops go between two chain flops, preferably of their own leaf, never first or last. Cells are placed at the mean of their connected pins.
     - scan shift run on the ECO netlist; sign-off ``slack`` (hold in both modes) on the ECO configuration
   * - E14
     - The plan does not say where the new chain lengths are written or what reads them.
     - minor
     - The ECO writes its own chain report, which the scan shift run reads, and the integration notes give the new lengths.
     - scan shift run on the ECO netlist with the ECO's report
   * - E15
     - Goals from the cones alone leave out repair buffers and nets that the router moves.
     - minor
     - The bounds add an allowance for each, stated with the derivation in the ECO record.
     - sign-off ``goals`` on the ECO configuration
   * - E16
     - The specification says 29 bytes of fields per cascade, which is 30 in 1.1.
     - minor
     - Corrected.
     - none (document)
   * - E17
     - ``eco`` already names the 1.0 timing ECO.
     - minor
     - The functional ECO is ``make eco-all`` with stages ``eco-synth``, ``eco-layout`` and ``eco-final``, and its record is *ECO 1.1*.
     - ``make signoff`` from a clean checkout builds both

1.2 GHz grade
=============

The plan of the grade (*Shadow sampler specification*, 1.2 GHz grade) was reviewed by a
reader with no part in it, who had the requirements, the specification, the grade's
constraints, settings and sign-off configuration, and the first layout of the 1.1
sources at 833 ps (*Grade 1*) with its sign-off run. The cases worked were the stall
reaching every front stage gate of both lanes, SRAM setup on address and write data,
registers moved against scan and the stage gates, the ring crossing at 6 to 1 (with
the commit model run at that ratio), hold at FF with three times 1.0's SLVT share, and
the frozen pins against the shrunken port budgets. The stall, the SRAM paths, hold, the
ports and the crossing all met their checks on *Grade 1*. Findings G1 to G8 held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Nothing checks "cycle for cycle". The bench times only fragments that meet no conflict, miss or back-pressure, so a tag write or a credit moved one cycle later passes all twelve runs and sign-off, which compares the netlist with the grade's own RTL.
     - serious
     - The grade has no RTL patch, and its RTL is 1.1's file for file. The specification now says the bench does not show cycle-for-cycle behaviour, and requires an RTL-to-RTL equivalence proof or a lock-step run against 1.1 before any grade RTL change lands.
     - ``make grade-same-rtl`` in CI (a changed file fails it); sign-off ``equiv`` and ``rtl`` of the grade's netlist against that RTL
   * - G2
     - Logic moved across ``TAG`` and ``ADDR`` reads state that changes while a fragment is held. A tag compare moved into the ``TAG`` register hits a slot that the miss handler has just evicted, and a stall decision copied near the fronts goes stale after the handler's patch and loses a fragment.
     - moderate
     - No RTL change was made. The specification limits moves to logic ahead of ``TAG`` that reads only the fragment and the configuration, and asks for copies written by the same enables with an agreement assertion and a new run of the tag pipeline model.
     - ``make grade-same-rtl``; the rule in the specification for any later change
   * - G3
     - The stall budget (310 ps left for the tree) leaves out the clock gate's enable setup (54 ps) and its clock arriving 143 ps before the launching register's. The window is 615 ps, which leaves 125 ps for the tree with 1.0's logic. The repair at the tree stage started at -145 ps there.
     - moderate
     - The specification derives the budget at the gate's enable. The class closed by synthesis for the clock (about 300 ps of decision logic) and sizing, at +78 ps.
     - stall fan-out class in the grade's closure tables; sign-off ``slack``
   * - G4
     - The SRAM's setup and hold times are not derated, although its view is typical only. With 10% on the checks, the fill data into one bank falls from +5.6 to +0.6 ps of hold at FF, below the ECO's 2 ps margin.
     - moderate
     - The grade's constraints derate the SRAM's checks by 10% on their pessimistic side, so the repairs see them. 1.0's and 1.1's constraints stay as they were.
     - sign-off ``slack`` (hold at FF, setup at SS) and ``sdc`` on the grade; bank address and write class in the closure tables
   * - G5
     - The floorplan stage writes the constraints without six crossing exceptions after the scan swap. At 833 and 5,000 ps the nearest clock edges are 2 ps apart, so placement showed -262 ps and the tree stage -366 ps on the acknowledge into the ring's synchronizer, a path false by design, and timing-driven placement weighed it.
     - moderate
     - The grade's floorplan hook reads the constraints again after the swap. In the run that added it (commit 3d5fcc0) placement then showed -14 ps, on a real path.
     - ``make grade-exceptions-kept`` in CI (every exception of the grade's constraints in the placed constraints; failed on *Grade 1*'s with 2 of 9)
   * - G6
     - The reset bound is meant to reach the gated handshake outputs through the synchronizers' clear and set arcs, which the timing tools do not follow, and for ``ring_rst_n`` a core period cannot be met: 833 ps less the ring outputs' 2,000 ps gives -1,354 ps to ``ring_out_valid``.
     - moderate
     - Each reset is bounded by a period of its own clock (``ring_rst_n`` by 5.0 ns). The paths to the ports are timed in the grade's record with the clear and set arcs on. The same fault is in 1.0's constraints, which stay as signed off.
     - grade record, reset paths with the clear and set arcs; sign-off ``exceptions`` and ``constrained``
   * - G7
     - The port paragraph names the wrong critical ports and leaves out the 30 ps uncertainty. ``res_ready[1]`` into the credit counter (+44 ps, 211 um from its pin) and ``fill_valid`` into the beat gate (+62 ps, with about 180 ps of room) are the tightest.
     - moderate
     - The specification derives the room for register and clock-gate endpoints and names the port paths to follow.
     - port class in the grade's closure tables; sign-off ``slack``
   * - G8
     - Text errors: the handshake's core side takes four edges and a phase (4.17 ns), not three; the SRAM's budget subtracted both of its times from one side; sign-off's port skew bound is 41.7 ps; the bench runs at 0.834 ns; the shared shift constraints keep 1.0's bounds; the grade has no spare latency cycle; the commit model had not been run at 6 to 1.
     - minor
     - Each corrected in the specification. The commit model runs at 6 to 1 too, and passes with the gap of 6 that it needs at 5 to 1.
     - ``make model`` (``commit_6to1``)

Compact derivative
==================

The plan of the derivative (*Shadow sampler specification*, Compact derivative) was
reviewed by a reader with no part in it, who had the requirements, the specification,
the derivative's layout scripts and constraints, and the first layout at the target
outline (*Compact 1*) with its sign-off run. The cases worked were the 512 bits of read
data through the band and the strips against the tracks left per gcell with every third
M7 track taken, the pins per edge against the M4 and M5 tracks, the channels and halos
at the shorter core with the hold buffers at the SRAM pins, the drop of the grid at the
higher density, hold-buffer growth, the spare clusters against placement, the scan
chains and every script that walks the flops, and the reserved M7 tracks on the new
outline. The read data (at most 59% of the band's free tracks, 29% used), the pins (11
or more tracks a pin), the channels (3 to 5% full of cells), the reserved tracks (883,
all free) and the spares in the flow and the timing ECO held. Findings C1 to C9 follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The functional-ECO scripts take the 84 spare flops for scan flops. The chain count stops any ECO (10,551 chained against 10,635 ``SDFH`` cells), a new flop may take its scan enable from a spare's tie net, and the ECO clears the spares' do-not-touch when it releases the start cells.
     - moderate
     - The ECO scripts leave ``spare_*`` out of the chain count and the scan-enable search, and leave the spares' own do-not-touch alone. 1.1's ECO run with the change gave its released DEF.
     - 1.1's ECO rebuilt (DEF MD5 ``cfd77c97``); a functional ECO on the derivative was not run
   * - C2
     - The plan counted "fewer hold buffers" among the sources of area without a reason, and *Compact 1* had 4,976 against 1.0's 4,753. Its repairs padded ends that met the margin (972 buffers for 31 ends at global route), and the derated SRAM hold time adds buffers at the write-data pins (885 against 614).
     - moderate
     - The derivative's repairs after the tree and after global routing pad only the ends that miss the margin, as the timing ECO does. The specification names that as the source of the saving and gives the cost of the SRAM derate.
     - ``make area-accounting`` on each final layout, in the run records
   * - C3
     - The plan's band (22.46 um) and channels (11.23 um) "do not depend on the outline", but the macro script snaps the SRAM rows to a 2.16 um grid from the die centre: the band is 20.64 um as placed (1.0: 22.80), the channels 10.93 and 11.36 um, the strips 10.65 and 10.80 um.
     - moderate
     - The specification gives the sizes as placed for both outlines, and the macro script's message prints the band as placed beside the nominal one. The tracks suffice at 20.64 um.
     - the specification's table, from the final DEFs; the congestion map of *Compact 1*
   * - C4
     - The drop argument (at most 1.25 times 1.1's 0.81%, over a shorter length to the M9 pins) is wrong. The SRAMs draw 46.6 of the 67.6 mW, the logic's density rises 1.36 times, and the M9 straps are the pins along their whole length, so the drop is set by local hot spots at clock buffers and SRAM pins.
     - minor
     - The specification gives the mechanism and the measured drop (0.66% on both rails in *Compact 1*).
     - sign-off ``ir``
   * - C5
     - The spare script measured its own candidate places only. On *Compact 1* a point in the east channel of group 1 was 35.15 um from the nearest cluster, against the plan's 25 um.
     - moderate
     - The script covers every row, the channels included, while keeping the clusters out of them, and the plan states 26 um.
     - ``make compact-spare-check`` in CI and the final spare check in ``make signoff``; *Compact 1*'s layout fails it
   * - C6
     - The floorplan check failed on the derivative: it held it to 1.0's 46% utilization and took the spare flops for unclocked scan flops off the chains. A spare stitched into a chain by mistake stopped the script without naming it.
     - moderate
     - The check takes each configuration's settings and utilization target (59% for the derivative), counts spare flops apart, and names a spare found on a chain.
     - ``make compact-floorplan-check``; a DEF with a spare linked into chain 0 fails it with "chain 0 holds the spare spare_c00_flop0"
   * - C7
     - The plan cited *Compact 1* in ``runs/``, where no record existed.
     - minor
     - The record was written.
     - *Compact 1* in ``runs/``
   * - C8
     - ``PLACE_DENSITY`` 0.68, the repair option and the utilization target of 59% were set but not derived. The band is 66% full of cells and the strips 63 to 64% (1.0: 54% and 36%).
     - minor
     - The specification derives each of them and the room left for a fix.
     - the run records
   * - C9
     - Text errors: 32 pad columns, of which 30 carry pads; 12 spare cells against a table of 13 cells a cluster; strips of 9.8 um.
     - minor
     - Corrected in the specification.
     - none (text)

Outside control (release 3.1)
=============================

The plan of the metal-only ECO (*Release 3.1 ECO plan*) was reviewed by a reader with no
part in it, who had the requirements, the specification and interface with their 3.1
parts, the plan, the RTL patch, the spare map and the ECO scripts, and a first layout of
the ECO (*Outside 1*) with its timing. The cases worked were the commit rule with an
outside fragment in BLEND when the pending copy is applied, the crossing of the new bit
against the configuration's schemes, each reset alone in mid traffic, the join on the
``lit`` path at SS and hold at FF on the rerouted nets, the spares at each join point by
master, the clock leaf of each new flop, the scan stitching, and the held masks. These
held: ``busy`` covers CMP and BLEND, so the active copy never changes with a fragment in
BLEND, the new bit is written at least two ring edges before the commit, both reset nets
are those of the RTL, the blend classes keep 3.0's slack (29.4 ps at worst), the rerouted
data nets keep at least 15.3 ps of hold at FF and the two clock leaves' registers at least
9.5 ps, the spares used match the plan's table, and no touched net had or has a shape on
M6 to M9 or V5 to V8. The reviewer also evaluated every input combination of the five
changed cones against the patched RTL's next state with no mismatch. Findings O1 to O7
follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - ``spare_c19_flop1`` drove the active copy over 149 um of wire (38.9 fF) to both lanes. Sign-off's electrical check failed at SS and TT in both modes: 5 pins over the 320 ps slew limit, worst ``spare_c30_nand0/B`` at 531 ps.
     - major
     - The flop drives only its local loads, and three spare buffers repeat the bit to the lanes (``spare_c19_buf0`` to lane 1, ``spare_c19_buf1`` and ``spare_c20_buf0`` to lane 0). The join keeps over 500 ps of setup slack.
     - sign-off ``electrical`` and ``slack`` on every ECO layout (*Outside 2*: 13 of 13 and 42 of 42)
   * - O2
     - ``make spare-eco-equiv``, the equivalence tool on the final netlist against the RTL through the patched synthesis, ended inconclusive after 919 s: 265 registers had no partner, so nothing in the flow proved the ECO netlist.
     - major
     - Sign-off's ``equiv`` check compares the final netlist with the synthesis of the patched RTL and ``rtl`` with the patched RTL; both pass on the ECO. The equivalence tool's own run with the resets named is recorded in *Outside 2*. A third run pairs each used spare flop with the register that the map gives it, and proves the final netlist equal to the RTL (*Outside 3*).
     - sign-off ``equiv`` (6 of 6) and ``rtl``; a layout built from a map with two AO22 inputs swapped fails ``equiv`` ("1 registers of the final netlist have no partner: spare_c19_flop1"); ``make spare-eco-equiv-mapped`` (equivalent in 17 s) and ``make spare-eco-equiv-fault`` (two AO22 inputs swapped, not equivalent), both in ``make signoff``
   * - O3
     - The sign-off ``crossings`` check failed on the new entry: its RTL names matched nothing in the layout, whose crossing it had taken by the spare names, and the staging entry already covers the RTL names.
     - moderate
     - The new entry names only ``spare_c13_flop0`` to ``spare_c19_flop0``.
     - sign-off ``crossings`` (8 of 8)
   * - O4
     - The floorplan and scan check stopped each chain at a spare flop ("chain 0 holds the spare spare_c19_flop0 ... 831 scan flops are on no chain"), so the ECO could not pass its own sign-off target, though the chains are right (442, 442 and 423 flops, scan shift clean).
     - moderate
     - The check takes the list of used spares that the map gives, treats those as scan flops on their chains, and still fails on any other spare.
     - ``make compact-eco-final-floorplan-check`` (7 of 7); the same check without the list fails on the three chains
   * - O5
     - ``make signoff`` neither built nor signed off release 3.1, and the derivative rules gave the ECO full layout targets that would place and route it again in the ECO's folder.
     - moderate
     - ``make signoff`` builds the patched sources and their synthesis, the ECO, its views and clock report, and runs ``signoff-compact-eco``. The ECO's layout targets stop with a message.
     - the release build of 3.1
   * - O6
     - The flow judged the route only by the scratch session's report. In the first trial that report was clean while sign-off found a corner spacing fault between the touched net ``_007719_`` and ``net2032`` (the router's minimum-area patches were missing from the held wiring).
     - minor
     - The held wiring takes the patches, and the final stage runs the router's design rule check on the whole spliced layout and stops on any violation.
     - the final stage; the held wiring without patches gives 2 violations there (corner and end-of-line spacing of ``_007719_`` against ``net2032``) and the stage stops
   * - O7
     - The scratch session had no clocks, so the global router found no clock net and the clock layer setting did nothing.
     - minor
     - The route session reads the libraries and constraints first (886 clock nets found). The two touched leaves are routed like 3.0's, mostly on M2 and M3 at their sinks.
     - the route session's log; the wiring table of *Outside 2*

Low-power build (release 1.2)
=============================

The plan of the low-power build (*Shadow sampler specification*, Low-power build, with its
RTL patch, constraints, layout settings and hook scripts) was reviewed before its first
layout by a reader with no part in it, who had the requirements, the specification and
the plan, 1.1's routed block and sign-off run, and the build's synthesis. The reader
timed the cases on 1.1's routed block with a gate put in front of each macro by script,
and ran the hook scripts in the flow's own environment on copies of earlier databases.
These held: the chip enable of the centre macro keeps 94 to 168 ps of setup slack at the
gate at SS, depending on where the tree hangs the gate (136 ps at the macro in 1.1); the
SRAM read paths keep 604 to 653 ps at SS; a fill and a read in adjacent cycles give the
macro both edges, each with its own enable; the core reset into the gates of the copies
keeps 293 to 368 ps, and the ring side's reset term comes from a ring register; every new
gate's test enable is ``scan_en``; and the power recomputed from 1.1's sign-off activity
comes to about 46 mW, with the registers at 8.9 mW and the clock tree at 4.68 mW, within
0.15 mW of the specification's table. Findings L1 to L5 follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The hook that places each SRAM gate beside its macro read ``MACRO_ROWS_HALO_X``, which the flow erases before the tree stage, as a variable of the floorplan alone. Run in the flow's environment on a copy of the derivative's placed database with eight gates put in, it stopped with ``can't read "::env(MACRO_ROWS_HALO_X)"``.
     - major
     - The gap is the build's own setting, ``SRAM_GATE_GAP``, which no stage erases.
     - the tree stage's log of every low-power layout (``FLW-0951``, eight gates placed)
   * - L2
     - The wrapper's ICGx2 drives the macro's 25 fF clock pin in 40 ps at FF and 88 ps at SS, against 20 and 34 ps for 1.0's leaf buffer. With the gate in the leaf buffer's place in 1.1's block, seven of the eight macro clocks fell outside their banks' register range at FF (163 to 170 ps against 146 to 166 ps), 155 SRAM input pins missed hold at FF before repair (worst -18.4 ps, against 2 pins and -0.6 ps), and the macro's clock slew at TT was 74.5 ps.
     - moderate
     - The tree-stage hook swaps the eight SRAM gates to ICGx5. In the same model the macro clocks arrive at 150 to 157 ps at FF, 20 SRAM inputs miss hold before repair (worst -4.9 ps), the enables keep 94 to 139 ps of setup at SS and the slew is 33 ps.
     - the clock report and sign-off ``slack`` and ``electrical`` of every low-power layout
   * - L3
     - The plan kept the timing ECO's hold margin of 2 ps with repairs before routing that pad only failing ends. *Compact 2* had exactly these settings and failed sign-off hold by 0.455 ps at ``scan_in[14]``, an end that the flow timed about 3 ps better than sign-off.
     - moderate
     - The ECO keeps 5 ps, as the derivative's does since *Compact 3*.
     - sign-off ``slack`` (hold at FF) on the routed build
   * - L4
     - The power recovery at a 25 ps margin changed no cell on a copy of the derivative's global-route database, whose worst slack was +13.4 ps, and none at a margin of 0 either.
     - minor
     - The repair's own recovery acts only where the global route leaves well over 2% of the period: on 1.0's global-route database (worst slack +38 ps) it resized 2,492 cells, and on the first low-power layout (+20.6 ps) it changed none at margins of 10 and 0 ps. The build recovers in a step of its own, by the slack at each cell's output, and takes back changes on paths that end below 10 ps (on *Low power 1*: 693 cells to LVT, 3,534 one size down, 6 taken back).
     - the global-route log of every low-power layout (``FLW-0970`` and ``FLW-0971``) and its record in ``runs/``
   * - L5
     - The specification said the gates save the hold multiplexer of every gated register, but the 820 staging flops keep one per field, since a ring write loads one field.
     - minor
     - The specification says which groups lose the multiplexer (pending, active, held) and which keep it (staging, miss request).
     - the specification

On the signed-off layout (*Low power 2*) the eight SRAM gates stand beside their macros
as ICGx5 (``FLW-0951``), and the macros' clocks arrive at 274.8 to 280.6 ps at SS and
142.7 to 147.4 ps at FF, inside the registers' 257.3 to 279.5 and 132.8 to 148.7 ps
(L1, L2). Sign-off's ``slack`` and ``electrical`` pass, with the worst hold end the fill
data into bank 1 of group 1 at +0.8 ps after the ECO's 5 ps margin (L2, L3). The
recovery moved 1,756 cells to LVT and 3,663 one size down and took 6 changes back (L4).
The first routed layout also failed a check that the review had not covered: the
recovery slowed the reset tree on paths that the flow did not time, and four reset
paths missed their bound, which *Low power 2* records with its fix.

Split-SRAM build (release 4.0)
==============================

The plan of the split-SRAM build (*Shadow sampler specification*, Split-SRAM build, with
its RTL patch, constraints, layout settings and hook scripts) was reviewed by a reader
with no part in it, who had the requirements, the specification and the plan, the kit's
views of the macro and the first trial layout of the plan (*Split SRAM 1*: placement,
tree, global route and a detailed route before the timing ECO). The review was held
after that trial, which had already settled how the SRAM gates tap the tree, and before
the layout that was signed off. The reader timed the cases on the trial's databases in
sessions of their own. These held: the area table and the utilization (46.0% at the
Liberty area, 46.5% at the LEF size); every signal pin of the sixteen macros on an M4
track, the flipped row included; the read path from macro to read register at +713 to
+742 ps at SS and from the farthest read register to a crossbar at +614.6 ps; 989 of 989
reserved M7 tracks free; every macro crossed by one or two M5 straps of each net; hold at
FF on every SRAM input at +5.5 ps or more before the ECO, with the macro clocks inside
the range of the registers that drive them; both halves sharing the gated clock, the
address and the enables; ``scan_en`` opening the gate; and the SRAMs' own power at about
8.2 mW, which gives about 49.1 mW in all against the goal of 55 mW. Findings S1 to S5
follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The placement snapped each macro to the 0.432 um grid on its own, and 8.36 um is 19.35 grid steps, so the channels of banks 1 and 2 came out at 5.896 um and those of banks 0 and 3 at 6.328 um, against the 6.048 um that the log printed and the 6.09 um that the plan's own rule asks for.
     - minor
     - Each macro goes to the next grid step at or beyond the channel width from its neighbour, which gives 6.328 um for every channel and every gap between pairs; the log prints the channel as placed.
     - the floorplan log (``FLW-0962``) and the floorplan check, which reports the channels
   * - S2
     - The plan said each macro's M4 supply pins number 27 a net (the LEF has 55) and that a site draws half of 1.0's current through half as many straps. Where a half has one strap of a net, that strap carries about 2.0 mW of macro power against 1.2 mW at a 1.2 macro with three: 1.7 times as much.
     - minor
     - The specification gives the pin and strap counts and the comparison. The flow's grid analysis of the trial read 0.78% on VDD and 0.62% on VSS against 0.81% and 0.95% for 1.2 in the same analysis, well within 2%.
     - sign-off ``ir`` on the routed build
   * - S3
     - The plan gave the macro's hold as 55 ps, derated to 50. The Liberty asks 50 ps and the constraints' derate makes it 55.
     - minor
     - Corrected in the specification.
     - the specification
   * - S4
     - The plan said the gate moves onto the net that drives its leaf buffer and that only two levels bring long clock wires. On the trial, banks 2 and 3 of group 0 land on a trunk net driven from 58 and 87 um away, the four gates of group 1 on a leaf net driven from up to 80 um away, and the gates' clock pins see a slew of 37 to 56 ps at SS.
     - minor
     - The specification describes the tap as it is and the slew at the gates. The clock report gives the largest slew at the SRAM gates' clock pins, and sign-off's clock slew limit (60 ps at TT) judges it.
     - the clock report and sign-off ``clocks`` and ``electrical`` on the routed build
   * - S5
     - The ``[frozen]`` table's reason said the build replaces the 1.1 block.
     - minor
     - The reason names 1.0's slot, which 1.2 also fills.
     - the configuration

On the signed-off layout (*Split SRAM 2*) every channel and gap is 6.328 um and the
floorplan check reports them (S1); sign-off's drop is 0.70% on VDD and 0.62% on VSS (S2);
the largest slew at the SRAM gates' clock pins is 46.8 ps at the slow corner and sign-off's
``clocks`` and ``electrical`` pass (S4). Two faults that the review had not covered were
found by the first sign-off run instead: the ``frozen`` check could not read 1.0's final
DEF without the 256 x 64 macro's view, which the configuration now names, and the power
recovery had taken untimed ``scan_en`` buffers a size down, which broke the slew limit at
34 scan enable pins until the recovery left untimed cells alone. *Split SRAM 2* records
both.

Three-lane build (release 5.0)
==============================

The plan of the three-lane build (*Shadow sampler specification*, Three-lane build, the
three-lane rows of *Shadow sampler interface*, Where requests meet, the layout settings
and the scripts that they use, and the constraints) was reviewed by a reader with no part
in it, who had the requirements, the build's targets, the specification and the plan. The
review was held on the first synthesis and the floorplan, before the build's first
placement. The reader timed the two-lane and three-lane synthesis netlists at the slow
corner with ideal clocks and no wires and used only their difference, added to 1.2's
routed slacks; read the floorplan's DEF; ran the cycle model; and stepped a copy of the
scheduler's served set through the interface's cases.

These held: the outline (14,346.1 um2 at 46% on 572 rows of 3,741 sites, a die of 206.334
x 158.760 um, 32,758 um2, 1.2997 to 1, 46.35% with the SRAMs at their LEF size); the 254
west pins, all on M4 tracks 11 or 12 tracks apart, with the corner and clock gaps of the
plan, and the 1,075 reserved M7 tracks, on none of which an M7 pad lands; the read-data
distances (78 um from the far mouth to the band's west end, 101 um to the middle of the
north strip); the throughput (0.862 fragments per lane per cycle in the model and 12,664
against 12,665 cycles on the bench's workload) and every three-lane row of the interface,
the credit case included; hold at the SRAM inputs with the tap; 12,631 core and 844 ring
scan flops, which give 22 chains of at most 575 and 2 of 422; and the grid over the larger
core with about 0.8% of drop. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The third lane deepens the ``ADDR`` decisions on the SRAM address and on the miss and tag path, not on the stall. From two to three lanes synthesis takes 75.6 ps from the SRAM address (16 to 24 cells), 101.9 ps from the tag tables' valid bits (the victim clear), 86.1 ps from the miss key and 39.5 ps from the SRAM gate enables, against 1.2 ps from the stall at the front stage gates. On 1.2's routed slacks that projects the tag valid bits to -27.2 ps and the SRAM address to -1.8 ps before the tap and the larger die take more. The plan named only the stall and said the shared back end does not grow.
     - major
     - The specification names these paths, says that the shared part's logic grows where its area does not, and gives the remedies in order if the layout cannot close them: a copy of the stall logic by each front, an SRAM address that takes the highest lane's word without its join (exact, since the address counts only with a chip enable), and last a miss capture one cycle later, which changes the miss request's timing. The stage reports give the SRAM address, the stall at the front stage gates, the tag tables' valid bits and the miss key classes of their own, and the tap is judged on the gate enables' setup too. No RTL change is made before a layout shows a path that it cannot close.
     - ``make stage-classes`` at placement, the tree and global route, and sign-off ``timing`` on the routed build
   * - T2
     - The stall and read-data budgets quoted 1.0's routed figures (+134.3 ps through 96 loads, +137.5 ps from the mouths), while the build takes 1.2's RTL and settings: 1.2 met with +105.3 ps at the stage gates and +85.6 ps at a scheduler entry, through 114 loads, and +74.0 ps from the mouths. The stall is an east-west net of at least 156 um with some 165 to 170 loads at three lanes, not a run along the west strip with 144, and its other ends lose 30 to 49 ps at synthesis, which leaves about +55 ps.
     - minor
     - The specification restates both budgets from 1.2 and the synthesis differences.
     - the stall and read-data classes of ``make stage-classes``, and the closure tables of the signed-off build
   * - T3
     - The plan would spend the latency bound's spare cycles on a stall that misses, but the stall must hold every stage ahead of the bank read in the cycle in which ``ADDR`` decides it, and a stage more only adds a load to it per lane.
     - minor
     - The specification names a copy of the stall logic by each front as the remedy, and rules out a register on the stall and the spare cycles.
     - the specification and the stall class at each stage
   * - T4
     - The plan scaled the clock tree by the register count to 5.9 mW and halved 4.0's tap cost because "eight gates, not sixteen halves", but 4.0 also has eight gates. In 1.2, 3.40 of the tree's 4.49 mW sits below the lanes' gates, which switch once a fragment, 1.375 times as often at three lanes on the workload, so the tree comes to about 6.0 to 6.1 mW and 6.0 to 6.4 mW with the tap, against 6.5 mW.
     - major
     - The specification budgets the tree by the lanes' share and takes the tap at 4.0's 0.35 mW. The first attempt builds the tree with and without the tap and keeps it only if the tree's power stays at or below about 6.2 mW at the tree stage and the gate enables' setup holds.
     - ``make clock-power`` at the tree stage with and without the tap, and sign-off ``clock_power_mw`` on the workload
   * - T5
     - The plan scaled the registers by the register count (11.2 mW) and the SRAMs' own power as a whole (6.0 mW). In 1.2, 8.00 of the registers' 8.77 mW sit in the lanes and 0.34 in the read and held words, which scale by 1.375, giving 11.9 mW against 13.0; the SRAMs' 1.03 mW of leakage does not scale, giving 5.3 mW.
     - minor
     - The power table is corrected; the total, 52.1 to 52.5 mW against 65.0, still holds.
     - sign-off ``sequential_power_mw`` and ``power_mw`` on the workload
   * - T6
     - The plan said the reserved M7 tracks thin the long east-west wires, but M7 runs north to south in ASAP7. The reservation thins the north-south crossings of the SRAM rows, where the macros take M1 to M4 and only M5 and two M7 tracks in three are open for the read data to lanes 0 and 2 and the stall's spread.
     - minor
     - The specification corrects the direction and names the crossings over the rows.
     - the congestion map and the use of M5 and M7 over the rows at the first global route

On the signed-off layout (*Three lane 2*) the classes that T1 named kept 44.6 ps (issue
and replacement) to 72.7 ps (the stall) of setup at SS, with the SRAM address and writes
at +60.3 ps, so no RTL change was needed (T1, T2); the stall's tree reached 165 loads
behind 33 buffers, as T2 expected. The clock tree drew 6.26 mW against 6.5, and the
untapped tree, routed and timed the same way, 6.256 mW against the tapped 6.258 mW, so
the tap cost 0.003 mW rather than 4.0's 0.35 (T4). The registers drew 12.55 mW against
the corrected 11.9 and the goal of 13.0, and the SRAMs 5.32 mW against 5.3 (T5). Over
the SRAM rows the global route used 47.5% of M5 and 58.1% of M7, against 43.9% and 57.4%
in 1.2 (T6). Two faults that the review had not covered were found by the runs instead:
the shift models, written with ``scan_en`` held as in 1.2, were 6.10 ps from flat timing
on ``res_ready[2]``, and the scan shift and reset benches declared two lanes' ports. Both
are fixed and recorded in *Three lane 2*.
