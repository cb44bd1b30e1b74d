===========
Release 3.1
===========

The release run of 3.1, from a clean clone of commit 1818014 with an empty build folder
and the lock beside it. ``make signoff`` built 1.0 from synthesis to the GDS, the 1.1
ECO on its routed database, the 1.2 GHz grade and the compact derivative from synthesis
to the GDS, then the patched sources of 3.1, their synthesis and the metal-only ECO on
the derivative's routed block, wrote and checked the hand-off views of all five, ran the
project's own checks and the floorplan check on every final layout, the spare checks of
3.0 and 3.1, the sign-off command on the five configurations and the reset paths of the
grade, the derivative and 3.1, and took 80.2 minutes. ``signoff run
signoff/shadow_sampler_compact_eco.toml --release`` then judged the same build in
21.3 minutes. Every run ended in SIGNOFF PASS.

The final DEFs of 1.0, the 1.1 ECO, the grade and the derivative are byte for byte those
of releases 1.0, 1.1, 2.0 and 3.0 (``bc65e5e8``, ``cfd77c97``, ``615b495a`` and
``91a1a531`` by MD5), and 3.1's is that of *Outside 2* (``0842dc53``), so its figures
equal *Outside 2*'s and all five configurations passed their record check against
``runs/signoff.csv``.

``make signoff``::

    SIGNOFF PASS shadow_sampler: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS shadow_sampler_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS shadow_sampler_1200: 30 passed; not applicable: antenna, rebuilt, levels,
    faults
    SIGNOFF PASS shadow_sampler_compact: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    [INFO FLW-1115] 23 gates and 3 flops wired, 56 nets to route.
    [INFO FLW-1123] Touched nets: 0 violations. Held nets among themselves: 0.
    spare check: passed
      untouched: 546 spares compared with build/compact/layout/final/6_final.def, 0 changes
    PASS  scan chains: 22 core chains of 441 to 442 flops, 2 ring chains of 422 to 423, ...
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  frozen       13 of 13 items passed, 214 s
    PASS  rtl          7 of 7 items passed, 661 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       18 of 18 items passed, 413 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_compact_eco: 31 passed; not applicable: antenna, rebuilt,
    levels
    RESET PATHS PASS

``signoff run signoff/shadow_sampler_compact_eco.toml --release``::

    PASS  slack        42 of 42 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  frozen       13 of 13 items passed, 218 s
    PASS  rtl          7 of 7 items passed, 812 s
    PASS  faults       18 of 18 items passed, 448 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_compact_eco: 31 passed; not applicable: antenna, rebuilt,
    levels

In the same ``make signoff`` the own checks passed on all five configurations (4 of 4
each), the floorplan check on all five final DEFs (7 of 7 each), and the views check on
all five, on every bit of every port: 1.0's and 1.1's views within 0.46 ps of flat
timing, the grade's, the derivative's and 3.1's four views within 0.67, 0.69 and 0.69 ps.

CI in a clean clone of the same commit with an empty home folder, beside the release
build, passed 39 steps with none failed in 15.3 minutes, the new bench tests, the 18
fault patches and the lock-step run against 1.1 among them.

The release run noted that ``eco/outside/design.json`` named 3.0's functional constraints
as its flow's SDC while the configuration's mode lists 3.1's; no check depended on it, and
it was corrected after the release commit.
