===========
Release 2.0
===========

The release run of 2.0, from a clean clone of commit c97073f with an empty build folder
and the lock beside it. ``make signoff`` built 1.0 from synthesis to the GDS, the 1.1
ECO on its routed database and the 1.2 GHz grade from synthesis to the GDS, wrote and
checked the hand-off views of all three, ran the project's own checks and the floorplan
check on every final layout, the sign-off command on the three configurations and the
grade's reset paths, and took 42.3 minutes. ``signoff run
signoff/shadow_sampler_1200.toml --release`` then judged the same build in 13.3 minutes.
Every run ended in SIGNOFF PASS.

The final DEFs of 1.0 and of the ECO are byte for byte those of releases 1.0 and 1.1
(``bc65e5e8`` and ``cfd77c97`` by MD5, as in *Release 1.1*), so the grade's changes left
both unchanged. The grade's DEF is that of *Grade 2* (``615b495a``), so its figures
equal *Grade 2*'s, and all three configurations passed their record check against
``runs/signoff.csv``.

``make signoff``::

    SIGNOFF PASS shadow_sampler: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS shadow_sampler_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  slack        42 of 42 items passed, 170 s
    PASS  frozen       4 of 4 items passed, 175 s
    PASS  rtl          7 of 7 items passed, 528 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=8516.2 ... power_mw=81.083 period_ns=0.833
    setup_slack_ns=0.022238 hold_slack_ns=0.003572 ...
    SIGNOFF PASS shadow_sampler_1200: 30 passed; not applicable: antenna, rebuilt, levels,
    faults
    RESET PATHS PASS

``signoff run signoff/shadow_sampler_1200.toml --release``::

    PASS  slack        42 of 42 items passed, 203 s
    PASS  frozen       4 of 4 items passed, 210 s
    PASS  rtl          7 of 7 items passed, 789 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_1200: 30 passed; not applicable: antenna, rebuilt, levels,
    faults

In the same ``make signoff`` the own checks passed on all three configurations (4 of 4
each), the floorplan check on all three final DEFs (7 of 7 each), and the views check on
all three, the grade's four Liberty views within 0.67 ps of flat timing.

A first attempt, from a clean clone of commit 3a13134, failed after all three sign-off
runs had passed. The reset path target read Liberty copies that only the closure tables
write, and a clean build has none (``STA-1000``). Commit c97073f gives the target its
own copies. The attempt's DEFs were the same three.

Release 2.0 is commit c97073f. The commits after it add this record, the release notes
and the README's status. None of them changes the RTL, the patches, the constraints, the
flow or a sign-off configuration.
