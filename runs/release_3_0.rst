===========
Release 3.0
===========

The release run of 3.0, from a clean clone of commit 017198d with an empty build folder
and the lock beside it. ``make signoff`` built 1.0 from synthesis to the GDS, the 1.1
ECO on its routed database, the 1.2 GHz grade and the compact derivative from synthesis
to the GDS, wrote and checked the hand-off views of all four, ran the project's own
checks and the floorplan check on every final layout, the derivative's spare check, the
sign-off command on the four configurations and the reset paths of the grade and the
derivative, and took 77.9 minutes. ``signoff run signoff/shadow_sampler_compact.toml
--release`` then judged the same build in 13.6 minutes. Every run ended in
SIGNOFF PASS.

The final DEFs of 1.0, the ECO and the grade are byte for byte those of releases 1.0,
1.1 and 2.0 (``bc65e5e8``, ``cfd77c97`` and ``615b495a`` by MD5), so the derivative's
changes to the shared scripts left all three unchanged. The derivative's DEF is that of
*Compact 3* (``91a1a531``), so its figures equal *Compact 3*'s, and all four
configurations passed their record check against ``runs/signoff.csv``.

``make signoff``::

    SIGNOFF PASS shadow_sampler: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS shadow_sampler_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS shadow_sampler_1200: 30 passed; not applicable: antenna, rebuilt, levels,
    faults
    RESET PATHS PASS
    spare check: passed
      distance: largest 25.34 um (limit 26 um) at (56.88, 98.82), from c23 at (59.80, 76.41)
      untouched: 546 spares compared with build/compact/layout/shadow_sampler_placed.def, 0 changes
    PASS  slack        42 of 42 items passed, 235 s
    PASS  frozen       2 of 2 items passed, 244 s
    PASS  rtl          7 of 7 items passed, 764 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=22105 core_area_um2=20828 cell_area_um2=8224.1
    wire_length_um=3.7978e+05 power_mw=67.544 period_ns=1 ...
    SIGNOFF PASS shadow_sampler_compact: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    RESET PATHS PASS

``signoff run signoff/shadow_sampler_compact.toml --release``::

    PASS  frozen       2 of 2 items passed, 210 s
    PASS  slack        42 of 42 items passed, 223 s
    PASS  rtl          7 of 7 items passed, 704 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_compact: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

In the same ``make signoff`` the own checks passed on all four configurations (4 of 4
each), the floorplan check on all four final DEFs (7 of 7 each), and the views check on
all four, on every bit of every port: 1.0's and 1.1's views within 0.46 ps of flat
timing, the grade's and the derivative's four views within 0.67 and 0.69 ps.

Two attempts before it stopped early. The first, from commit d685817, was stopped when
CI at that commit failed the derivative's floorplan check on its placed DEF: a scan link
there runs ten buffers deep through a rebuffered functional net, and the check followed
eight (fixed in 017198d). The second, from 017198d, was killed with the shell that had
started it after the disk filled up with old build folders; those were removed. Neither
had reached a verdict on the derivative. The DEFs of the first were the same four.

Release 3.0 is commit 017198d. The commits after it add this record, the release notes,
the README's status and the CI timing, and give the report scripts one table writer
(the closure tables and area accounting of *Compact 3* came out the same). None of them
changes the RTL, the patches, the constraints, the flow or a sign-off configuration.
