===========
Release 1.2
===========

The release run of 1.2, from a clean clone of commit 56deded with an empty build folder
and the lock beside it. ``make signoff`` built 1.0 from synthesis to the GDS, the 1.1
ECO on its routed database, the 1.2 GHz grade and the compact derivative from synthesis
to the GDS, the 3.1 ECO on the derivative's routed block and the low-power build from
synthesis to the GDS, wrote and checked the hand-off views of all six, ran the project's
own checks and the floorplan check on every final layout, the early sign-off of the
grade and the derivative, 3.1's paired equivalence proof and its fault run, the spare
checks of 3.0 and 3.1, the sign-off command on the six configurations and the reset
paths of the grade, the derivative, 3.1 and 1.2, and took 109.1 minutes. Every
sign-off run ended in SIGNOFF PASS, and so did ``signoff run
signoff/shadow_sampler_low_power.toml --release`` on the same build, in 12.5 minutes
(below).

``make signoff`` itself ended with exit 2. The equivalence of the placed netlist of the
grade and of the derivative, moved there from CI at 56deded, found no placed netlist,
because only the placed checks write it and ``make signoff`` did not run them:

.. code-block:: text

   make[2]: *** No rule to make target '.../build/grade/layout/results/asap7/shadow_sampler/base/3_place.v', needed by 'equiv'.  Stop.
   make[2]: *** No rule to make target '.../build/compact/layout/results/asap7/shadow_sampler/base/3_place.v', needed by 'equiv'.  Stop.

Commit 6f4de50 runs the placed checks first. The placed checks and the equivalence of
the placed netlist of both, run on the release build after that commit, passed
(``make grade-placed-checks grade-equiv-placed compact-placed-checks compact-equiv-placed`` in the release clone: both equivalent, exit 0). Every other step of the run passed.

The final DEFs of 1.0, the 1.1 ECO, the grade, the derivative and the 3.1 ECO are byte
for byte those of releases 1.0, 1.1, 2.0, 3.0 and 3.1 (``bc65e5e8``, ``cfd77c97``,
``615b495a``, ``91a1a531`` and ``0842dc53`` by MD5), and 1.2's is that of *Low power 2*
(``2f5208aa``), so its figures equal *Low power 2*'s and all six configurations passed
their record check against ``runs/signoff.csv``.

``make signoff``::

    SIGNOFF PASS shadow_sampler: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS shadow_sampler_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS shadow_sampler_1200: 30 passed; not applicable: antenna, rebuilt, levels,
    faults
    SIGNOFF PASS shadow_sampler_compact: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS shadow_sampler_compact_eco: 31 passed; not applicable: antenna, rebuilt,
    levels
    PASS  frozen       4 of 4 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  power        4 of 4 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 618 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       18 of 18 items passed, 39 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_low_power: 31 passed; not applicable: antenna, rebuilt,
    levels
    RESET PATHS PASS

``signoff run signoff/shadow_sampler_low_power.toml --release``::

    PASS  slack        42 of 42 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  frozen       4 of 4 items passed, 212 s
    PASS  rtl          7 of 7 items passed, 603 s
    PASS  power        4 of 4 items passed, 617 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       18 of 18 items passed, 38 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_low_power: 31 passed; not applicable: antenna, rebuilt,
    levels

In the same ``make signoff`` the own checks passed on all six configurations (4 of 4
each), the floorplan check on all six final DEFs (7 of 7 each), the reset paths of the
four configurations that have them (7 of 7 each), 3.1's paired equivalence (equivalent)
and its fault run (not equivalent, as it must be), and the views check on all six, on
every bit of every port: 1.0's and 1.1's views within 0.46 ps of flat timing, the
grade's, the derivative's, 3.1's and 1.2's four views within 0.67, 0.69, 0.69 and
0.67 ps.
