Release 3.1 ECO plan
====================

Release 3.1 adds the configuration register ``control`` at ring address ``0x81`` to the
compact derivative. Its bit 0, ``outside``, gives a fragment that no cascade contains
``lit = 0`` in place of 255, for renderers of indoor scenes. The register and its commit
rule are in the *Shadow sampler interface*, and the arithmetic in the *Shadow sampler
specification*, sections Cascade selection and Outside fragments. The derivative's base
layers are fixed, so the change is made in metal on release 3.0's routed block (final
DEF 91a1a531), with its spare cells and nothing else. Release 3.0 stays buildable and
signed off from the same checkout.

Logic change
------------

The RTL change is ``eco/outside/rtl.patch``, applied after 1.1's patch. It adds three
registers and changes the next state of one register in each lane:

============================ ============ ==================================================
Register                     Clock        Holds
============================ ============ ==================================================
``staging_control``          ``ring_clk`` staged ``outside``, written by a pair to ``0x81``
``pending_control``          ``clk``      pending copy, loaded by ``load`` with the rest
``active_control``           ``clk``      active copy, loaded by ``apply`` with the rest
BLEND ``in_cascade`` of a    ``clk``      now ``in_in_cascade | active_control``
lane
============================ ============ ==================================================

The bit does not touch the blend arithmetic. A fragment that no cascade contains needed
neither footprint, so the depth filter gives both of its lit sums as zero, and when the
BLEND register takes it as contained the rounding gives ``(0 * 255 + 2^23) >> 24 = 0``.
The join is therefore on the one-bit path from the CMP register to the BLEND register,
which has a whole core cycle, and not on the blend multiply that ends the stage. The
active copy changes only at the edge that ends ``apply``, and no fragment is between IN
and BLEND then (*Shadow sampler specification*, Commit), so every fragment sees one value
of ``outside`` in BLEND.

Spare cells
-----------

Synthesis of the patched RTL gives the reference netlist for the equivalence check. The
change itself is mapped by hand onto the spare masters in ``eco/outside/spares.tcl``,
because the clusters hold two-input NAND and NOR gates, an AOI22, an AO22, inverters,
buffers and scan flops, and the registers have only an inverted output (``QN``). The
decode of ``0x81`` reads the address register's ``QN`` pins, and each next-state mux is
an AO22 on inverted data followed by a NOR2 with the reset:

======================= =========== ==========================================================
Spare                   Master      Function
======================= =========== ==========================================================
``spare_c13_nand0``     NAND2x1     ``address[6] | address[5]``
``spare_c13_nand1``     NAND2x1     ``address[4] | address[3]``
``spare_c13_aoi0``      AOI22x1     ``address[2] | address[1]`` (B pins stay tied low)
``spare_c13_nor1``      NOR2x1      ``address[6:3] == 0``
``spare_c27_nor0``      NOR2x1      ``address[2:0] == 1``
``spare_c19_nand0``     NAND2x1     ``address[6:0] != 1``
``spare_c19_nand1``     NAND2x1     not (data write and ``address[7]``)
``spare_c19_aoi0``      AOI22x1     ``control_write``, as a NOR2 with each input on two pins
``spare_c13_inv0``      INVx2       ``control_write`` inverted
``spare_c13_mux0``      AO22x1      next ``staging_control``, inverted
``spare_c13_nor0``      NOR2x1      next ``staging_control``, cleared by the ring reset
``spare_c13_flop0``     SDFHx1      ``staging_control``
``spare_c19_mux0``      AO22x1      next ``pending_control``, inverted
``spare_c19_nor0``      NOR2x1      next ``pending_control``, cleared by the core reset
``spare_c19_flop0``     SDFHx1      ``pending_control``
``spare_c19_inv0``      INVx2       ``apply``
``spare_c27_mux0``      AO22x1      next ``active_control``, inverted
``spare_c19_nor1``      NOR2x1      next ``active_control``, cleared by the core reset
``spare_c19_flop1``     SDFHx1      ``active_control``
``spare_c19_buf0``      BUFx2       ``active_control`` (inverted) to lane 1
``spare_c19_buf1``      BUFx2       ``active_control`` (inverted) towards lane 0
``spare_c20_buf0``      BUFx2       ``active_control`` (inverted) to lane 0
``spare_c30_inv0``      INVx2       lane 0 CMP ``in_cascade``, inverted
``spare_c30_nand0``     NAND2x1     lane 0 BLEND ``in_cascade`` input
``spare_c08_inv0``      INVx2       lane 1 CMP ``in_cascade``, inverted
``spare_c08_nand0``     NAND2x1     lane 1 BLEND ``in_cascade`` input
======================= =========== ==========================================================

The clusters are the ones nearest the join points: cluster 13 (20.2, 56.2 um) and
cluster 19 (4.2, 63.2 um) lie beside the ring node's address register and the commit
logic, cluster 27 (22.2, 79.4 um) takes what those two lack, and clusters 30 and 8 lie
beside the two lanes' BLEND registers. The lanes are 60 and 170 um from the active copy,
further than a spare flop can drive within the 320 ps slew limit, so spare buffers in
clusters 19 and 20 (82.1, 64.8 um) repeat the bit. The change uses 26 of the 504 spares:

========= ===== ====== ==========
Master    Total Used   Left
========= ===== ====== ==========
INVx2     84    4      80
BUFx2     84    3      81
NAND2x1   84    6      78
NOR2x1    84    5      79
AOI22x1   42    2      40
AO22x1    42    3      39
SDFHx1    84    3      81
========= ===== ====== ==========

Every other spare keeps all of its inputs on its cluster's tie net.

ECO steps
---------

1. ``flow/spare_eco.tcl`` reads 3.0's final DEF and the map. Each signal that the map
   names is found from a register's ``QN`` pin or from a path of pins back through the
   logic of an existing register, and the nearest buffered copy of it that has no shape
   on a held layer is taken. The spares' inputs are moved off their tie nets, their
   outputs get new nets (``eco_*``), and each BLEND register's data pin is moved to its
   lane's new NAND2.
2. Each new flop is hung on the nearest leaf of the free tree of its clock (the staging
   copy on ``ring_clk``, the other two on ``clk``, as the registers that they talk to),
   takes ``scan_en`` from the nearest copy of its tree, and is stitched into the chain
   of a register on the same leaf, just ahead of it, so that both ends of the new scan
   link share a clock buffer. The chains are traced again on the final netlist.
3. Every net whose pins change loses its wiring. None of them may have a shape on M6 or
   above, or the stage stops.
4. ``flow/spare_route.tcl`` routes those nets in a scratch session in which every other
   net's wiring, with the router's minimum-area patches, is turned into special wiring,
   which the router leaves alone. The touched nets are routed on M2 to M5, and the
   session reads the constraints so that the global router knows the clock nets. Only
   violations that name a touched net count there.
5. ``scripts/def_splice.py`` takes the touched nets' wiring from the scratch DEF into the
   edited DEF and checks that their pins are the same in both. Every other line of the
   DEF is the edited one, so no cell, filler or other net moves.
6. ``flow/spare_final.tcl`` runs the router's design rule check on the whole spliced
   layout and stops on any violation, writes the database, netlist and parasitics, and
   traces the scan chains again. The flow's merge writes the GDS.

``make spare-eco`` runs the stages on 3.0's build, and ``make spare-eco-wiring`` gives the
touched nets' wiring by layer before and after. The layout targets that the derivative
rules would give the ECO stop with a message.

Constraints
-----------

The functional constraints are the derivative's, with one addition
(``constraints/outside_eco_func.sdc.in``). In the layout the staging and pending copies
are spare flops, which the ``u_ring_node.staging*`` and ``u_commit.pending*`` patterns of
the crossing bound do not name, so the addition gives the path from
``spare_c13_flop0`` to ``spare_c19_flop0`` the same one-period bound and no hold check.
The sign-off configuration lists the pair as a qualified crossing beside the other staging
bits. The scan constraints are the derivative's.

Sign-off
--------

``signoff/shadow_sampler_compact_eco.toml`` includes the derivative's locked limits. Its
``[frozen]`` table on 3.0's final DEF keeps the base layers, ports, pins, pin order and
outline, and the wires, vias and fill of M6 to M9 and V5 to V8. Its goals hold the cells
added, removed, resized and moved at zero. Sign-off's ``equiv`` compares the final
netlist with the synthesis of the patched sources, and ``rtl`` with the patched RTL. The
spare check compares the final layout with 3.0's, names every used spare with the net
that it drives and fails on any use that the map does not give, and the floorplan check
takes the used spare flops as scan flops on their chains. ``make signoff`` builds the ECO
on 3.0's build and runs all of these.

Review
------

The review's findings (*Design review*, Outside control) and their fixes are in that
document. The ECO as run is recorded in *Outside 1* and *Outside 2*.
