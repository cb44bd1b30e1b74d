=======
Route 1
=======

The first routed block, from the tree of *Clock tree 1* through global and detailed
routing to the GDS, run by ``make grt route final``, and the first whole sign-off run on
it (``signoff run signoff/shadow_sampler.toml --out build/signoff_full``).

Global route
============

The reserved M7 tracks are obstructions from the floorplan on, so the router sees them as
lost resources and no setting is needed for them. The platform's 25% adjustment stays on
M2 to M7. The first routes overflowed by 15,670 tracks on 2,849 gcell edges, and three extra passes
cleared them.

============ ============ ============ ==========
Layer        Resources    Reduction    Usage
============ ============ ============ ==========
M2           517,664      28.7%        12.4%
M3           767,327      25.5%        24.6%
M4           574,067      25.8%        24.3%
M5           686,638      25.8%        22.5%
M6           432,208      32.6%        25.1%
M7           332,533      33.8%        5.1%
============ ============ ============ ==========

Repair on the global routes added 1,022 hold buffers and left setup at +37.9 ps and hold
at +7.2 ps, with no failing end at either corner. ASAP7's LEF has no antenna rules, and the
antenna check after global and detailed routing found no net and no pin to repair.

Detailed route and GDS
======================

Filler and decap cells (75,127) go in ahead of detailed routing, so that no cell lands
under a finished wire. The router went from 3,865 violations after its first pass to none
after its sixth. The final stage merged the GDS, and its own extracted timing gave +45.8
ps of setup and -1.4 ps of hold at one end.

The final stage also runs a drop analysis at the slow corner's voltage and libraries with
the flow's default activity, which reads 12.4%. That is not the sign-off condition, which
is the typical corner with the workload's activity (0.80% in *ECO 1*).

Sign-off
========

=============================== =====================================
Figure                          Value
=============================== =====================================
Worst setup slack               +49.4 ps (func, SS)
Worst hold slack                -1.3 ps (func and shift, FF)
Clock skew, port skew           23 ps, 12 ps
Clock slew at registers         27.8 ps (typical)
Router violations, DRC          0, 0
Signal wire                     384,268 um, 39,835 um of it on M7
Placed cells, utilization       51,504, 53.0%
=============================== =====================================

The single timing miss was the scan input of a ring chain::

    fail hold/func/FF: -0.001264 ns (at least 0), scan_in[22] to u_ring_node.staging[93]$_DFFE_PP_/SI;
    1 of 21703 endpoints miss, by 0.001264 ns in all

The flow's own figure for it was -1.4 ps, so the 5 ps margin held everywhere else.
Placement, macros, grid, routing, DRC, LVS, clocks, corners, electrical, equivalence with
the synthesized netlist and with the RTL passed. The DRC deck ran on 57 of the die's 285
windows and found 23,026 markers only in the 16 rules that stock blocks break too.

The gate-level runs failed on the final netlist at the first ring check of every test::

    BENCH ERROR at 73.870 ns, cycle 74: ring_out_valid 0, but the byte taken a cycle before had valid 1

The bench drove ``ring_in_data`` and ``ring_in_valid`` with nonblocking assignments at
the ring clock edge that the node samples, so in a netlist without delays the result
depended on the order in which the simulator took the bench and the cells. A copy of the
bench that drives them 0.1 ns after the edge passed the directed run on the same final
netlist, so the netlist was not at fault. The power and drop checks need that workload
run and could not start. The synthesized netlist failed only its ring reset run, on the
idle rule after a reset. The crossings were not yet listed, and 14 constant ``miss_data``
outputs were not listed as allowed. *ECO 1* has the second run.
