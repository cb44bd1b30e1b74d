===========
Release 4.0
===========

The release run of 4.0, from a clean clone of commit eed8136 with an empty build folder
and the lock beside it. ``make signoff`` built 1.0 from synthesis to the GDS, the 1.1
ECO on its routed database, the 1.2 GHz grade and the compact derivative from synthesis
to the GDS, the 3.1 ECO on the derivative's routed block, and the low-power and
split-SRAM builds from synthesis to the GDS, wrote and checked the hand-off views of all
seven, ran the project's own checks and the floorplan check on every final layout, the
placed checks, the equivalence of the placed netlist and the early sign-off of the
grade, the derivative and the low-power build, 3.1's paired equivalence proof and its
fault run, the property check of 1.2's surviving mutant at two lanes with its failing
variant, the sign-off command on the seven configurations and the reset paths of the
grade, the derivative, 3.1, 1.2 and 4.0. It ended with exit 0 in 161.9 minutes, of
which about 25 minutes ran beside a CI run on the same machine.

The final DEFs of 1.0, the 1.1 ECO, the grade, the derivative, the 3.1 ECO and the
low-power build are byte for byte those of releases 1.0, 1.1, 2.0, 3.0, 3.1 and 1.2
(``bc65e5e8``, ``cfd77c97``, ``615b495a``, ``91a1a531``, ``0842dc53`` and ``2f5208aa`` by
MD5), and 4.0's is that of *Split SRAM 2* (``82bb21aa``), so its figures equal *Split
SRAM 2*'s and all seven configurations passed their record check against
``runs/signoff.csv``.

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
    SIGNOFF PASS shadow_sampler_low_power: 31 passed; not applicable: antenna, rebuilt,
    levels
    PASS  slack        42 of 42 items passed, 228 s
    PASS  frozen       4 of 4 items passed, 234 s
    PASS  power        4 of 4 items passed, 793 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 30 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_split_sram: 31 passed; not applicable: antenna, rebuilt,
    levels
    RESET PATHS PASS

    drawn_zero_2     PASS     expected PASS   188 s  expected
    drawn_reset_2    PASS     expected PASS   179 s  expected
    forced_zero_2    FAIL     expected FAIL    10 s  expected
    forced_reset_2   FAIL     expected FAIL    17 s  expected
    was-read-proof: 0 unexpected of 4

In the same ``make signoff`` the own checks passed on all seven configurations (4 of 4
each), the floorplan check on all seven final DEFs and on the low-power build's placed
one (7 of 7 each), the reset paths of the five configurations that have them (7 of 7
each), the equivalence of the grade's, the derivative's and the low-power build's placed
netlists (equivalent), 3.1's paired equivalence (equivalent) and its fault run (not
equivalent, as it must be), and the views check on all seven, on every bit of every
port: 1.0's and 1.1's views within 0.46 ps of flat timing, the grade's, the
derivative's, 3.1's and 1.2's four views within 0.67, 0.69, 0.69 and 0.67 ps, and 4.0's
within 0.65 ps but for its shift model at FF, at 1.76 ps (limit 2 ps).

``signoff run signoff/shadow_sampler_split_sram.toml --release`` on the same build, in
13.9 minutes::

    PASS  frozen       4 of 4 items passed, 236 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  power        4 of 4 items passed, 621 s
    PASS  rtl          7 of 7 items passed, 774 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 34 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_split_sram: 31 passed; not applicable: antenna, rebuilt,
    levels
