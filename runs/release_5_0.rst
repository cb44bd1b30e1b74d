===========
Release 5.0
===========

The release run of 5.0, from a clean clone of commit f6ea3c6 with an empty build folder
and the lock beside it, alone on the machine. ``make signoff`` built 1.0 from synthesis
to the GDS, the 1.1 ECO on its routed database, the 1.2 GHz grade and the compact
derivative from synthesis to the GDS, the 3.1 ECO on the derivative's routed block, and
the low-power, split-SRAM and three-lane builds from synthesis to the GDS in its build
stream, wrote and checked the hand-off views of all eight, and ran the project's own
checks, the floorplan check on every final layout, the placed checks, kept exceptions,
equivalence of the placed netlist and floorplan check of the grade, the derivative, the
low-power, split-SRAM and three-lane builds, the spare checks, 3.1's paired equivalence
proof and its fault run, and the property check of 1.2's surviving mutant at two lanes
with its failing variant. Its sign-off stream ran, one at a time, the early sign-off of
every build that has one, the grade's bench, coverage and mutants, the sign-off command
on the eight configurations and the reset paths of the six derivatives. It ended with
exit 0 in 165.8 minutes. The build stream ended 54 minutes in, and the
sign-off runs took the rest, the first two with the seven cores that a layout leaves.

The sign-off stream was the whole run: its eight steps took 9,683 s (161.4 minutes) one
after another, and only 1.0's build and checks (4.3 minutes) came before them, so the
other seven builds, their views and checks ran entirely beside sign-off runs. The first
two sign-off steps, with seven cores, took 1,137 s (1.0's, with its early run) and 1,491
s, and the later ones, with the whole machine, 989 to 1,495 s (2.0's 1,227 s with the
grade's early and function runs, 5.0's 1,495 s the largest block). The run was thus 3.9 minutes longer than 4.0's
release run of seven configurations, one at a time (161.9 minutes, about 25 of them beside
a CI run): the eighth configuration's sign-off and the two slower runs on seven cores
took what the hidden builds saved. Giving the sign-off stream the whole machine and the
builds what is left would shorten it; that has not been tried.

``make signoff`` ends with the MD5 of every final DEF::

    1.0  bc65e5e8c7b1749b59aa48b957916b6a build/layout/final/6_final.def               equal to the release
    1.1  cfd77c97945f0d88a595b2a36c8736b0 build/eco/layout/final/6_final.def           equal to the release
    2.0  615b495adf5228e8e31351dd3a21296a build/grade/layout/final/6_final.def         equal to the release
    3.0  91a1a53114c1b320eab39d4d64f5d940 build/compact/layout/final/6_final.def       equal to the release
    3.1  0842dc532c0256b10683e5cafd70a894 build/compact_eco/layout/final/6_final.def   equal to the release
    1.2  2f5208aab488d3e823c73dc361df7175 build/low_power/layout/final/6_final.def     equal to the release
    4.0  82bb21aaee718f97f04aef27122ee069 build/split_sram/layout/final/6_final.def    equal to the release
    5.0  b766d4e69f532e4b96af1faf7826e432 build/three_lane/layout/final/6_final.def    not released
    == make signoff: 0 failed

The seven released ones are byte for byte those of releases 1.0, 1.1, 2.0, 3.0, 3.1, 1.2
and 4.0 (``bc65e5e8``, ``cfd77c97``, ``615b495a``, ``91a1a531``, ``0842dc53``, ``2f5208aa`` and ``82bb21aa``), and
5.0's is that of *Three lane 2* (``b766d4e6``), so its figures equal *Three lane 2*'s and
all eight configurations passed their record check against ``runs/signoff.csv``.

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
    SIGNOFF PASS shadow_sampler_split_sram: 31 passed; not applicable: antenna, rebuilt,
    levels
    PASS  slack        42 of 42 items passed, 293 s
    PASS  power        4 of 4 items passed, 861 s
    PASS  ir           2 of 2 items passed, 1011 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       18 of 18 items passed, 55 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_three_lane: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels
    RESET PATHS PASS

In the same run the own checks passed on all eight configurations (4 of 4 each), the
floorplan check on all eight final DEFs and on the placed DEFs of the five new layouts
(7 of 7 each), the reset paths of the six derivatives that have them, the equivalence of
the five placed netlists (equivalent), 3.1's paired equivalence (equivalent) and its fault
run (not equivalent, as it must be), the property check (0 unexpected of 4), and the views
check on all eight, on every bit of every port: 1.0's and 1.1's views within 0.46 ps of
flat timing, the grade's, the derivative's, 3.1's and 1.2's four views within 0.67, 0.69,
0.69 and 0.67 ps, 4.0's within 0.65 ps but for its shift model at FF at 1.76 ps (limit 2
ps; *Split SRAM 2*, Shift model at FF), and 5.0's within 0.72 ps.

``signoff run signoff/shadow_sampler_three_lane.toml --release`` on the same build, in
19.7 minutes::

    PASS  slack        42 of 42 items passed, 294 s
    PASS  power        4 of 4 items passed, 658 s
    PASS  rtl          7 of 7 items passed, 781 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       18 of 18 items passed, 50 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS shadow_sampler_three_lane: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

The run applied the release bars with nothing open: ``signoff/pending`` is empty.
