#!/usr/bin/env python3
"""Fault patches of the split-SRAM build's banks, each run against every bench test.

Each ``tests/faults/split_sram_*.patch`` changes ``split_sram/rtl.patch``. The script
applies it to a copy of that patch, writes the build's sources with the changed copy and
runs every test of ``split_sram/design.json`` as a run of its own, with the gate checks
bound in (``--tests`` chooses some, ``--entries`` runs the configuration's runs as they
stand). With ``--release-1-2`` it runs release 1.2's fault patches of
``low_power/rtl.patch`` instead, under the split build's patches. A fault is caught when
at least one run fails. The script fails when a fault patch does not apply exactly, when
the unchanged sources fail a run, or when a fault survives.
"""

import argparse
import sys
from pathlib import Path

from fault_patches import ROOT, Release, campaign

SPLIT_SRAM = Release(
    faults="split_sram",
    design=ROOT / "split_sram" / "design.json",
    rtl_patch=Path("split_sram/rtl.patch"),
    patches=("eco/rtl.patch", "eco/tb.patch", "low_power/rtl.patch", "low_power/tb.patch", None,
             "split_sram/tb.patch"),
    target="split-sram-bench",
    variable="SPLIT_SRAM",
    work=Path("build/split_sram/mutants"),
    bench_extra=("tb/low_power_gate_check.sv",),
)

# The ungated fault's line is context of split_sram/rtl.patch, which then cannot apply.
RELEASE_1_2 = Release(
    faults="low_power",
    design=ROOT / "split_sram" / "design.json",
    rtl_patch=Path("low_power/rtl.patch"),
    patches=("eco/rtl.patch", "eco/tb.patch", None, "low_power/tb.patch", "split_sram/rtl.patch",
             "split_sram/tb.patch"),
    target="split-sram-bench",
    variable="SPLIT_SRAM",
    work=Path("build/split_sram/faults12"),
    bench_extra=("tb/low_power_gate_check.sv",),
    replaced=(("low_power_macro_ungated", "split_sram_low_ungated and split_sram_high_ungated"),),
)

if __name__ == "__main__":
    choice = argparse.ArgumentParser(add_help=False)
    choice.add_argument("--release-1-2", action="store_true")
    known, rest = choice.parse_known_args()
    sys.argv[1:] = rest
    sys.exit(campaign(RELEASE_1_2 if known.release_1_2 else SPLIT_SRAM, __doc__))
