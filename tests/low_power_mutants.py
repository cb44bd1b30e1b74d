#!/usr/bin/env python3
"""Fault patches of the low-power build's clock gates, each run against every bench test.

Each ``tests/faults/low_power_*.patch`` changes one added line of ``low_power/rtl.patch``.
The script applies it to a copy of that patch, writes the build's sources with the changed
copy and runs every test of ``low_power/design.json`` as a run of its own, with the gate
checks of ``tb/low_power_gate_check.sv`` bound in (``--tests`` chooses some, ``--entries``
runs the configuration's runs as they stand). A fault is caught when at least one run
fails. The script fails when a fault patch does not apply exactly, when the unchanged
sources fail a run, or when a fault survives.
"""

import sys
from pathlib import Path

from fault_patches import ROOT, Release, campaign

LOW_POWER = Release(
    faults="low_power",
    design=ROOT / "low_power" / "design.json",
    rtl_patch=Path("low_power/rtl.patch"),
    patches=("eco/rtl.patch", "eco/tb.patch", None, "low_power/tb.patch"),
    target="low-power-bench",
    variable="LOW_POWER",
    work=Path("build/low_power/mutants"),
    bench_extra=("tb/low_power_gate_check.sv",),
)

if __name__ == "__main__":
    sys.exit(campaign(LOW_POWER, __doc__))
