Outside 1
=========

The first layouts of release 3.1's ECO, made from the plan before its review, on 3.0's
routed block (final DEF ``91a1a531``). The map then used 23 spares, without the three
buffers of the final map, and the route session read no constraints. Both runs took
under two minutes from edit to GDS at 8 threads. Each was judged by sign-off's
``frozen``, ``routing`` and ``slack`` checks alone.

First run
---------

The edit wired 20 gates and 3 flops and left 52 nets to route. The scratch route
reported no violation on a touched net, and sign-off passed ``frozen`` (13 of 13) and
``slack`` (42 of 42, setup +28.35 ps at SS, hold +2.49 ps at FF), but not ``routing``::

    FAIL  routing      5 of 6 items passed
          fail rules/Corner_Spacing/M2: 1 in violations.txt: _007719_ and net2032 at 12.627 67.023 um

``_007719_`` is the inverted output of ``address[3]``, one of the touched nets, and
``net2032`` a held net. The held wiring had been copied with the router's wire path
iterator, which leaves out the minimum-area patches (``RECT``). One of ``net2032``'s
patches lies at the corner where the new wire of ``_007719_`` ends, so the scratch
session saw free room there. The same omission made the scratch router's end check
report 53,427 violations among the held nets themselves, which were read as an artefact
of special wiring.

Second run
----------

With the patches taken from the wire decoder the held nets showed no violation among
themselves, the touched nets none, and sign-off's ``routing`` check passed 6 of 6 with
``frozen`` and ``slack`` as before. The review (*Design review*, Outside control) then
worked this layout and found what the three checks had left out: the active copy drove
149 um of wire from one spare flop, over the slew limit at SS and TT (worst 531 ps
against 320 ps), the crossing entry failed sign-off's ``crossings`` check, the floorplan
check stopped each chain at a stitched spare, the global router had found no clock net,
and the equivalence tool's run on the final netlist ended inconclusive after 919 s.
*Outside 2* has the fixes.

What was not checked
--------------------

Neither run was judged by the other sign-off checks, and neither layout was kept.
