=====
ECO 1
=====

The timing ECO on the routed block of *Route 1*, run by ``make eco final``, and the second
whole sign-off run (``signoff run signoff/shadow_sampler.toml -j 8 --record --out
build/signoff_full``), which wrote the first rows of ``runs/signoff.csv``.

The ECO
=======

The only miss of the first sign-off run was hold at the fast corner on one scan input
port, ``scan_in[22]`` into ``u_ring_node.staging[93]``, at -1.3 ps. The ECO script
(``flow/eco.tcl``) starts from the router's database, extracts the wires, repairs hold,
legalizes, strips the wires of every net whose cells or terminals changed, routes those
nets again globally and in detail, and puts back filler and decap cells. The final stage
then takes its database.

The first try failed in two ways. The extraction annotates one corner only, so the fast
corner was timed on other wires and read -22 ps at the SRAM write-data inputs, where
sign-off saw nothing below +4 ps. The repair also ran setup as well as hold, and resized
13,517 cells to gain slack on paths that met. The script now writes the SPEF and reads it
back into each corner, which gave -2.1 ps on the same end, and repairs hold alone.

========================================= =============================
ECO step                                  Value
========================================= =============================
Ends below the 2 ps margin, extracted     1 (-2.1 ps)
Hold buffers added                        526
Cells added, resized or moved             977
Nets routed again                         1,899, 848 of them had wires
Router violations after the first pass    15, none after the third
========================================= =============================

The repair also padded ends that met hold by only a few picoseconds, so it added far more
buffers than the one failing end needed. They cost
23 um2 and left setup where it was.

Sign-off
========

============================= =============== ===============
Figure                        Route 1         ECO 1
============================= =============== ===============
Worst setup slack (SS)        +49.4 ps        +49.7 ps
Worst hold slack (FF)         -1.3 ps         +7.7 ps
Worst hold slack (TT, SS)     +3.3, +13.1 ps  +13.8, +25.3 ps
Clock skew, port skew         23 ps, 12 ps    23 ps, 12 ps
Router violations, DRC        0, 0            0, 0
Placed cells                  51,504          52,030
Cell area                     8,189 um2       8,213 um2
Utilization                   53.0%           53.1%
Power, workload               not run         67.5 mW
Static drop                   not run         0.80% (5.6 mV)
============================= =============== ===============

Every check passed but one, and the run ended as a fail only on pending rows that nothing
failed under any more::

    SIGNOFF FAIL shadow_sampler (not signed off): 24 passed; failed: gatesim, power, ir, record;
    open: structure

The gate-level runs passed on the synthesized and the final netlist with the bench that
drives the ring inputs a short skew after the clock edge. The power of the workload is
67.5 mW, of which the SRAMs take 46.6 mW with their 3 mW each from the limits. The drop
was computed with each supply fed over its 17 pin shapes on M9. The open item is the 14
constant ``miss_data`` outputs, which the miss request format holds at zero and which
are not yet listed as allowed.

The project's M7 track report on the final DEF found all 989 reserved tracks free, with
no block wire, via or blockage on them. The DRC deck ran on 57 of the die's 285 windows,
and its 23,031 markers all lie in the 16 rules that stock blocks break too. The SRAM
paths rest on a typical view with a 10% derate, so those slacks are estimates. No frozen
comparison of the ECO against the routed database was configured.
