===========
Release 1.1
===========

The release run of 1.1, from a clean clone of commit 2439d97 with an empty build folder
and the lock beside it. ``make signoff`` built 1.0 from synthesis to the GDS, then the
release 1.1 ECO on its routed database, wrote and checked the hand-off views of both,
ran the project's own checks on both and the sign-off command on both configurations,
and took 28.0 minutes. ``signoff run signoff/shadow_sampler_eco.toml --release`` then
judged the same build in 13.0 minutes. Every run ended in SIGNOFF PASS. The final DEFs
are byte for byte those of the working build (1.0 ``bc65e5e8``, ECO ``cfd77c97`` by
MD5), so every figure equals that of *Release 1.0* for 1.0 and of *ECO 1.1* for the ECO,
and both configurations passed their record check against ``runs/signoff.csv``.

``make signoff``, release 1.0::

    SIGNOFF PASS shadow_sampler: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

``make signoff``, release 1.1::

    PASS  frozen       11 of 11 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  rtl          7 of 7 items passed, 661 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 112 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=8214.1 wire_length_um=3.8836e+05 power_mw=67.602
    period_ns=1 setup_slack_ns=0.013197 hold_slack_ns=0.003774 ...
    SIGNOFF PASS shadow_sampler_eco: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/shadow_sampler_eco.toml --release``::

    PASS  frozen       11 of 11 items passed, 202 s
    PASS  faults       7 of 7 items passed, 133 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_eco: 31 passed; not applicable: antenna, rebuilt, levels

In the same ``make signoff``, the own checks passed on 1.0 and on the ECO (4 of 4 each),
the views check passed on both, and the ECO stage found its committed list of frozen
exceptions equal to the run's 36 registers and 324 swept gates. The mutant draws caught
30 of 30 and 20 of 20 on both configurations.

Release 1.1 is commit 2439d97. The commits after it add the ECO picture with its make
target, the verification plan's record of the sign-off results, this record and the
README's status. None of them changes the RTL, the patches, the constraints, the flow or
either sign-off configuration.
