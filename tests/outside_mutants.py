#!/usr/bin/env python3
"""Fault patches of the release 3.1 control logic, each run against every bench test.

Each ``tests/faults/outside_*.patch`` changes one added line of ``eco/outside/rtl.patch``.
The script applies it to a copy of that patch, writes the release's sources with the
changed copy and runs every test of ``eco/outside/design.json`` as a run of its own
(``--tests`` chooses some, ``--entries`` runs the configuration's runs as they stand).
A fault is caught when at least one run fails. The script fails when a fault patch does
not apply exactly, when the unchanged sources fail a run, or when a fault survives.
"""

import sys
from pathlib import Path

from fault_patches import ROOT, Release, campaign

OUTSIDE = Release(
    faults="outside",
    design=ROOT / "eco" / "outside" / "design.json",
    rtl_patch=Path("eco/outside/rtl.patch"),
    patches=("eco/rtl.patch", "eco/tb.patch", None, "eco/outside/tb.patch"),
    target="compact-eco-bench",
    variable="COMPACT_ECO",
    work=Path("build/compact_eco/mutants"),
)

if __name__ == "__main__":
    sys.exit(campaign(OUTSIDE, __doc__))
