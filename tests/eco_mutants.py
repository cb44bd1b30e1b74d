#!/usr/bin/env python3
"""Hand mutants of the release 1.1 compare logic, each run against every bench test.

Each mutant is one text substitution in the patched sources that ``make eco-src``
writes. A mutant is caught when at least one test fails. The script fails when a
substitution does not match exactly once, when the unchanged sources fail a test, or
when a mutant survives.
"""

from __future__ import annotations

import argparse
import json
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

from bench_verdicts import report, run_verdicts

ROOT = Path(__file__).resolve().parent.parent
JOBS = 4


@dataclass(frozen=True)
class Mutant:
    name: str
    file: str
    old: str
    new: str
    meaning: str


MUTANTS = [
    Mutant("select_inverted", "rtl/depth_filter.sv",
           "&& (in_compare[footprint]", "&& (!in_compare[footprint]",
           "compare select inverted in the filter"),
    Mutant("equality_lost", "rtl/depth_filter.sv",
           "? in_texel_depth[footprint][position] <= in_reference[footprint]",
           "? in_texel_depth[footprint][position] < in_reference[footprint]",
           "a texel equal to the reference unlit in direction 1"),
    Mutant("forward_strict", "rtl/depth_filter.sv",
           ": in_texel_depth[footprint][position] >= in_reference[footprint]",
           ": in_texel_depth[footprint][position] > in_reference[footprint]",
           "a texel equal to the reference unlit in direction 0"),
    Mutant("offset_30", "rtl/config_ring_node.sv",
           "5'd29: staging_compare[write_cascade]", "5'd30: staging_compare[write_cascade]",
           "field decoded at offset 30"),
    Mutant("bit_7", "rtl/config_ring_node.sv",
           "staging_compare[write_cascade] <= byte_data[0];",
           "staging_compare[write_cascade] <= byte_data[7];",
           "field taken from bit 7 of offset 29"),
    Mutant("address_7_ignored", "rtl/config_ring_node.sv",
           "      staging_compare <= '0;\n    end else if (register_write) begin",
           "      staging_compare <= '0;\n    end else if (data_write && write_offset == 5'd29) begin\n"
           "      staging_compare[write_cascade] <= byte_data[0];\n    end else if (register_write) begin",
           "writes to 0x9D, 0xBD, 0xDD and 0xFD taken as offset 29"),
    Mutant("staging_reset_one", "rtl/config_ring_node.sv",
           "staging_compare <= '0;", "staging_compare <= '1;",
           "staging reset to 1"),
    Mutant("staging_reset_lost", "rtl/config_ring_node.sv",
           "staging_compare <= '0;", "staging_compare <= staging_compare;",
           "staging kept through a ring reset"),
    Mutant("pending_not_loaded", "rtl/config_commit.sv",
           "pending_compare <= staging_compare;", "pending_compare <= pending_compare;",
           "pending copy keeps its old bits"),
    Mutant("active_from_staging", "rtl/config_commit.sv",
           "active_compare <= pending_compare;", "active_compare <= staging_compare;",
           "apply takes staging instead of the pending copy"),
    Mutant("active_at_load", "rtl/config_commit.sv",
           "    end else if (apply) begin\n      active_config <= pending;\n      active_compare <= pending_compare;",
           "    end else if (load) begin\n      active_compare <= staging_compare;\n"
           "      if (apply) active_config <= pending;\n"
           "    end else if (apply) begin\n      active_config <= pending;\n      active_compare <= pending_compare;",
           "direction applied at the copy instead of at apply"),
    Mutant("stuck_forward", "rtl/footprint_setup.sv",
           "assign compare[index] = active_compare[cascade[index]];",
           "assign compare[index] = 1'b0;",
           "footprint direction stuck at 0"),
    Mutant("cascade_0", "rtl/footprint_setup.sv",
           "assign compare[index] = active_compare[cascade[index]];",
           "assign compare[index] = active_compare[0];",
           "every footprint takes cascade 0's direction"),
    Mutant("pair_swapped", "rtl/footprint_setup.sv",
           "assign compare[index] = active_compare[cascade[index]];",
           "assign compare[index] = active_compare[cascade[index] ^ 2'd1];",
           "each footprint takes the other cascade of its pair"),
    Mutant("next_from_selected", "rtl/footprint_setup.sv",
           "assign compare[index] = active_compare[cascade[index]];",
           "assign compare[index] = active_compare[cascade[0]];",
           "next footprint takes the selected cascade's direction"),
    Mutant("next_dropped_in_lookup", "rtl/tag_lookup.sv",
           "compare <= fragment_compare;", "compare <= {2{fragment_compare[0]}};",
           "tag stage carries the selected direction to both footprints"),
    Mutant("lane_0_in_crossbar", "rtl/sampler_back.sv",
           ".issue_compare        (addr_compare[lane]),", ".issue_compare        (addr_compare[0]),",
           "every lane's crossbar takes lane 0's direction"),
]


def bench_runs(design: Path) -> list[str]:
    """Every test of the configuration as a run of its own, in the simulator target's form."""
    runs = []
    for entry in json.loads(design.read_text())["bench"]["plusargs"]:
        words = entry.split()
        tests = [word for word in words if word.startswith(("+test=", "+then="))]
        others = [word for word in words if word not in tests]
        for index, word in enumerate(tests):
            run = ["+test=" + word.split("=", 1)[1]] + (others if index == 0 else [])
            runs.append(",".join(run))
    return runs


def rtl_files(design: Path, copy: Path) -> list[str]:
    """The configuration's RTL list with every file taken from the copy's rtl folder."""
    files = [Path(name) for name in json.loads(design.read_text())["files"]]
    return [str(copy.joinpath(*name.parts[name.parts.index("rtl"):])) for name in files]


def run_bench(files: list[str], runs: list[str], folder: Path) -> dict[str, bool]:
    command = ["make", "--no-print-directory", "-C", str(ROOT), "eco-bench",
               f"ECO_SIM_RTL={' '.join(files)}", f"ECO_SIM_RUNS={' '.join(runs)}",
               f"ECO_SIM_DIR={folder}"]
    return run_verdicts(command, runs, str(folder))


def prepare(mutant: Mutant | None, source: Path, work: Path) -> Path:
    copy = work / (mutant.name if mutant else "unchanged")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source / "rtl", copy / "rtl")
    if mutant:
        path = copy / mutant.file
        text = path.read_text()
        found = text.count(mutant.old)
        if found != 1:
            raise ValueError(f"{mutant.name}: '{mutant.old}' found {found} times in {mutant.file}")
        path.write_text(text.replace(mutant.old, mutant.new))
    return copy


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "eco" / "design.json")
    parser.add_argument("--source", type=Path, default=Path("build/eco/src"))
    parser.add_argument("--work", type=Path, default=Path("build/eco/mutants"))
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("names", nargs="*", help="mutants to run, all by default")
    arguments = parser.parse_args()

    chosen = [mutant for mutant in MUTANTS if not arguments.names or mutant.name in arguments.names]
    unknown = set(arguments.names) - {mutant.name for mutant in MUTANTS}
    if unknown:
        parser.error(f"no mutant {', '.join(sorted(unknown))}")
    if not (arguments.source / "rtl").is_dir():
        print(f"no patched sources in {arguments.source}; run make eco-src")
        return 1
    runs = bench_runs(arguments.design)

    # Every substitution must apply before anything runs
    copies = {}
    try:
        for mutant in [None] + chosen:
            copies[mutant] = prepare(mutant, arguments.source, arguments.work)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    def run(mutant: Mutant | None) -> dict[str, bool]:
        copy = copies[mutant]
        return run_bench(rtl_files(arguments.design, copy), runs, copy / "sim")

    baseline = run(None)
    broken = [name for name, passed in baseline.items() if not passed]
    if broken:
        print(f"FAIL the unchanged sources fail {', '.join(broken)}")
        return 1

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = dict(zip(chosen, pool.map(run, chosen)))

    return report([(mutant.name, mutant.meaning, outcomes[mutant]) for mutant in chosen], "mutants",
                  len(runs), 24)

if __name__ == "__main__":
    sys.exit(main())
