=========
Outside 3
=========

The equivalence tool's own proof of release 3.1's final netlist against the patched RTL,
on the final netlist of *Outside 2* as rebuilt from a59ada0 (the layout is byte for byte
the released one). The two earlier runs of ``make spare-eco-equiv`` had ended without an
answer, because the tool pairs registers through the register list of the synthesis
stages, and that list names the synthesized flops of ``staging_control``,
``pending_control`` and ``active_control``, which the ECO's netlist does not hold. Their
logic lives in the spare flops that the map gives.

``make spare-eco-equiv-mapped`` runs the same job on a copy of the stages whose list names
the map's spare flops in their place (``scripts/spare_ladder.py``). The netlist is not
changed, and the tool takes the pairing only as a hint.

==================================================== =========================== =========
Run, 4 threads                                       Verdict                     Checking
==================================================== =========================== =========
Final netlist, spare flops paired                    equivalent (exit 0)         17 s
Same, A2 and B2 of ``spare_c27_mux0`` swapped        not equivalent (exit 1),    82 s
                                                     ``res_data[16]``, frame 328
Final netlist, the synthesis's own pairing, 600 s    no answer (exit 2)          552 s
==================================================== =========================== =========

The pass compares 79 outputs and the 600 SRAM pins with ``scan_en`` held at 0 and
glitches on clocks and resets left out, as ``make equiv`` does for every release. The
fault copy (``make spare-eco-equiv-fault``) swaps the data inputs of the AO22 of the
active copy's next state, and the target passes only on exit 1, so a run with no answer
fails it as well. Both targets now run in ``make signoff`` after the ECO is built.
