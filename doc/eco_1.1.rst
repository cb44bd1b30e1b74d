Release 1.1 ECO plan
====================

Release 1.1 gives each cascade a compare direction (``compare``, offset 29, bit 0),
so that shadow maps rendered with reversed depth can be sampled. The arithmetic is in
the *Shadow sampler specification*, section Compare and filter, and the register in the
*Shadow sampler interface*, section Configuration registers. The change comes after
the hand-off of release 1.0, so it is made as a functional ECO on the routed 1.0
database. Release 1.0 stays buildable and signed off from the same checkout.

Logic change
------------

The new bit follows the path of every other field, with registers of its own so that
no existing register changes its name or bit index:

============================ ============ ==================================================
Register                     Clock        Holds
============================ ============ ==================================================
``staging_compare[3:0]``     ``ring_clk`` staged bit of each cascade, written at ``32*c + 29``
``pending_compare[3:0]``     ``clk``      pending copy, loaded by ``load`` with the rest
``active_compare[3:0]``      ``clk``      active copy, loaded by ``apply`` with the rest
``*_compare`` stage bits     ``clk``      each footprint's direction, beside its reference
============================ ============ ==================================================

The front end picks each footprint's direction from the active copy by the footprint's
cascade, where it builds the biased reference, and the bit travels with the reference
through every register stage into the compare at the end of the crossbar stage. There,
``lit`` takes ``texel >= ref`` or ``texel <= ref``. Only the ``lit`` registers of the
two lanes change their next-state function. Every new register is named with
``compare``, in the same clock domain, reset and clock gate as the registers beside it.

The staging-to-pending paths of the new bits are covered by the existing constraint on
``u_ring_node.staging*`` to ``u_commit.pending*`` (*Shadow sampler specification*,
Crossing bounds), and the sign-off configuration lists them as a qualified crossing
beside the other staging bits.

ECO steps
---------

1. The RTL and testbench changes are patches in ``eco/``. ``make`` applies them to a
   copy under ``build/eco/src`` and leaves ``rtl/`` and ``tb/`` as they are, so the 1.0
   database is still built from the committed files.
2. The patched copy is synthesized with 1.0's script and settings.
3. The two synthesized netlists are compared register by register, by function over
   same-named register, port and macro leaves, because synthesis renumbers every gate
   and rebuilds cones that did not change. The comparison must find exactly the 36 new
   registers and the 16 ``lit`` registers, or the stage stops. The fan-in cone of each
   is copied into the routed 1.0 database as new cells, up to the first net that the
   routed 1.0 block already computes. Such a net is reused only when its 1.0 gate is
   still in the routed netlist under its name and agrees with the new net on every
   combination of its leaves. Gates of the old cones that no longer drive anything are
   removed.
4. New cells are placed at the mean of their connected pins and legalized in free
   sites while every unchanged cell is held in place. Only the filler cells that stand
   in the way are removed.
5. New flops become scan flops and are inserted between two flops of their own clock
   and, where there is one, of their own clock leaf, never first or last in a chain.
   The chain lengths are written again.
6. Each new flop's clock pin is joined to a nearby leaf of the tree below its own
   clock gate or clock root, and its scan enable to a leaf of the ``scan_en`` tree.
7. Slew, capacitance and fanout are repaired on the new nets. Setup is repaired with a
   margin of 0 and hold with the timing ECO's 2 ps
   (*Shadow sampler specification*, Clock trees), both only at failing ends and only on
   new cells, so that no start cell is moved or resized. The stage checks that the
   crossing constraints still match 820 staging and pending pins. The changed nets are
   routed again with every reserved M7 track kept empty, and the block is filled and
   streamed out.

Sign-off
--------

The ECO has a sign-off configuration of its own. It includes the same locked limits
and adds a frozen table on the 1.0 layout: ports, pins, pin order, outline, placement
and clock tree are kept, except for the cells that the ECO adds or removes, and the
power grid's M8 and M9 with their vias are unchanged. The equivalence and RTL checks
judge the ECO layout against the resynthesized patched netlist and the patched RTL.
Goals bound the cells added, removed and moved and the nets routed again. The frozen
table's exceptions are written from the ECO's own lists of new registers and removed
gates (``scripts/eco_except.py``), and the ECO stage fails when the committed list
differs from the run. The record of the ECO is *ECO 1.1* in ``runs/``.
