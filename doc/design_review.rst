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
