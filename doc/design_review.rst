===============
Design review
===============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second round
of cases came later, again from reading alone. The table keeps every finding that
held, with the fix now in the design and the test or run that covers it. Findings
R1 to R12 are from the first round, S1 to S3 from the second, and P1 onward were
found in this project's own work.

============ ====================================================================== ========== ====================================================================== ==========================================
ID           Failing case                                                           Severity   Fix, or reason for none                                                Covered by
============ ====================================================================== ========== ====================================================================== ==========================================
R1           Adjacent lane pixels need different words of one bank in about 16%    serious    Each bank keeps its last word and address, so only two different new    cycle model (*Reference model*, Throughput study): 0.922 at two lanes;
             of pairs, and the workload falls to 0.78 per lane                                 words take turns. Least-recently-used victims. Workload fixed in the    bench run ``test=workload`` prints ``fragments_per_lane_cycle``
                                                                                               specification
R2           With three lanes, lanes 1 and 2 each match lane 0 but need different  serious    Served set built in lane order with a claimed word per bank            bench run ``test=lanes3`` at ``LANES`` = 3 (own short run)
             odd words, and one lane filters the wrong texels
R3           A stall gates ``IN`` in the cycle that the port completes a           moderate   The skid buffer is written by the port handshake alone                 bench run ``test=conflicts``
             transfer, and the fragment is lost
R4           A 12-bit integer scale cannot reach the 4096-texel map from a         moderate   Scale in steps of 8 texels, offset signed 16.8                         bench run ``test=directed`` (scale 4095, map edges)
             cascade an eighth of the space wide
R5           ``rst_n`` falls mid-cycle with ``frag_valid`` and ``frag_ready``     serious    ``DFFASRHQNx1`` synchronizers whose output gates every ready and       bench assertion in every run; ``test=resets``
             high, and a synchronously reset ready completes the transfer                      valid at the ports directly
R6           A core reset after half a fill leaves the L1 owing beats              serious    Miss and fill channels are in the core reset domain                    bench run ``test=resets`` (reset in each beat, then a checked miss)
R7           A ring reset in a stream of pairs leaves later nodes decoding data    serious    Idle cycle returns the decoder to the address byte; one idle cycle     bench run ``test=ring_resets``
             bytes as addresses                                                                after every pair; a node leaving reset waits for an idle cycle
R8           A second commit inside the handshake's round trip is lost or mixes   serious    Minimum gap of 12 idle ring cycles after a commit, derived in the      bench run ``test=config`` (commits at exactly the gap)
                                                                                               specification
R9           No figure checks one fragment per lane per cycle                      moderate   Goal ``bench_peak_fragments_per_lane_cycle`` of at least 1.0           bench run ``test=peak``
R10          The cell ceiling allows three times the planned size                 moderate   Not changed: a ceiling for synthesis settings; the planned size is     placed-cell count in the run table
                                                                                               held by ``LANES`` and the own count
R11          Sign-off adds 3 mW to each SRAM's own Liberty power                   moderate   Not changed: the grid is sized for the sum                             sign-off power and drop checks
R12          No bound on the crossings is locked                                    moderate   The specification derives 1.0 ns for the handshake's held data, and    sign-off crossings and constrained checks
                                                                                               the constraints carry it with reasons
S1           A commit pending through a long core reset is copied after the reset  serious    After a core reset the core acknowledges a request already high        bench run ``test=config`` (core reset far longer than the gap)
             while the master rewrites staging                                                 without copying; the master commits again after a core reset
S2           An asynchronous ring reset reaches some staging flops before and the  serious    The ring logic resets from the synchronizer output delayed by two      bench run ``test=ring_resets`` (reset at each phase of a commit);
             request flop after an edge, and a partly cleared staging is committed            more flops, so every ring flop resets at one timed edge; ports keep    timing of the delayed reset in sign-off
                                                                                               the direct output
S3           Reserved-track obstructions stay in the hand-off LEF and block the    serious    Obstructions removed before the LEF is written; the track report      track report on the routed DEF and the LEF
             top level's routes                                                                also reads the LEF
============ ====================================================================== ========== ====================================================================== ==========================================
