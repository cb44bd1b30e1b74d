"""Fault patches of a release's RTL patch, each run against the tests of its configuration."""

from __future__ import annotations

import argparse
import json
import os
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

from bench_verdicts import report, run_verdicts

ROOT = Path(__file__).resolve().parent.parent
JOBS = 4


@dataclass(frozen=True)
class Release:
    """Where a release's faults, sources and bench target are.

    ``patches`` lists the patches in the order of the release's sources, with None in
    place of the RTL patch that a fault changes. ``variable`` is the prefix of the make
    variables that the bench target takes, and ``bench_extra`` names bench files that the
    target compiles beyond those of design.json. ``replaced`` pairs a fault that a later
    patch of the stack cannot take with the faults of that patch which stand in for it.
    """

    faults: str
    design: Path
    rtl_patch: Path
    patches: tuple[str | None, ...]
    target: str
    variable: str
    work: Path
    bench_extra: tuple[str, ...] = ()
    replaced: tuple[tuple[str, str], ...] = ()


def bench_runs(design: Path) -> list[str]:
    """Every test of the configuration as a run of its own, in the simulator target's form.

    A second test takes its vector folder from the entry's ``+then_cases``.
    """
    runs = []
    for entry in json.loads(design.read_text())["bench"]["plusargs"]:
        words = entry.split()
        tests = [word for word in words if word.startswith(("+test=", "+then="))]
        folders = [word.split("=", 1)[1] for word in words if word.startswith("+then_cases=")]
        others = [word for word in words if word not in tests and not word.startswith("+then_cases=")]
        for index, word in enumerate(tests):
            run = ["+test=" + word.split("=", 1)[1]]
            run += others if index == 0 else [f"+cases={folder}" for folder in folders]
            runs.append(",".join(run))
    return runs


def meaning(fault: Path) -> str:
    first = fault.read_text().splitlines()[0]
    return first.removeprefix("deliberate test bug: ")


def relative(path: Path) -> str:
    return os.path.relpath(path.resolve(), ROOT)


def run(command: list[str], what: str) -> str:
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        raise ValueError(f"{what}:\n{output}")
    return output


def prepare(release: Release, fault: Path | None, work: Path) -> Path:
    """A copy of the release's RTL patch with the fault applied, and the sources it gives."""
    folder = work / (fault.stem if fault else "unchanged")
    shutil.rmtree(folder, ignore_errors=True)
    patched = folder / "patch" / release.rtl_patch
    patched.parent.mkdir(parents=True)
    shutil.copy(ROOT / release.rtl_patch, patched)
    if fault:
        log = run(["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-d", str(folder / "patch"),
                   "-i", str(fault.resolve())], f"{fault.name} does not apply")
        if any(word in log.lower() for word in ("offset", "fuzz", "reject")):
            raise ValueError(f"{fault.name} does not apply cleanly:\n{log}")
    patches = [patch or relative(patched) for patch in release.patches]
    run(["make", "--no-print-directory", "-C", str(ROOT), "eco-src", f"ECO_SRC={relative(folder / 'src')}",
         f"ECO_PATCHES={' '.join(patches)}"], f"sources of {folder.name}")
    return folder


def source_files(names: list[str], folder: Path) -> str:
    """The configuration's file list with every file taken from the copy's sources."""
    files = []
    for name in map(Path, names):
        top = next(part for part in name.parts if part in ("rtl", "tb"))
        files.append(relative(folder / "src" / Path(*name.parts[name.parts.index(top):])))
    return " ".join(files)


def run_bench(release: Release, folder: Path, runs: list[str]) -> dict[str, bool]:
    """Outcome of each run, from the target's pass and FAIL lines."""
    design = json.loads(release.design.read_text())
    bench = design["bench"]["files"] + list(release.bench_extra)
    command = ["make", "--no-print-directory", "-C", str(ROOT), release.target,
               f"{release.variable}_DIR={relative(folder)}",
               f"{release.variable}_RTL={source_files(design['files'], folder)}",
               f"{release.variable}_BENCH={source_files(bench, folder)}",
               f"{release.variable}_RUNS={' '.join(runs)}"]
    return run_verdicts(command, runs, str(folder))


def campaign(release: Release, description: str) -> int:
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--faults", type=Path, default=ROOT / "tests" / "faults")
    parser.add_argument("--work", type=Path, default=release.work)
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--tests", nargs="+", metavar="TEST", help="run these tests alone")
    parser.add_argument("--entries", action="store_true", help="run the entries of design.json unsplit")
    parser.add_argument("names", nargs="*", help=f"fault patches to run ({release.faults}_NAME), all by default")
    arguments = parser.parse_args()

    faults = sorted(arguments.faults.glob(f"{release.faults}_*.patch"))
    unknown = set(arguments.names) - {fault.stem for fault in faults}
    if unknown:
        parser.error(f"no fault patch {', '.join(sorted(unknown))}")
    if arguments.names:
        faults = [fault for fault in faults if fault.stem in arguments.names]
    if not faults:
        print(f"FAIL no fault patches in {arguments.faults}")
        return 1

    # A replaced fault is left out only while a later patch of the stack refuses it.
    replaced = dict(release.replaced)
    for fault in [fault for fault in faults if fault.stem in replaced]:
        try:
            prepare(release, fault, arguments.work)
        except ValueError as error:
            refused = [line.removeprefix("eco-src: ") for line in str(error).splitlines()
                       if line.startswith("eco-src: ")]
            if not refused:
                print(f"FAIL {error}")
                return 1
            print(f"replaced {fault.stem}: {refused[-1]} over it, so {replaced[fault.stem]} stand in for it")
            faults.remove(fault)
            continue
        print(f"FAIL {fault.stem} applies under every patch, so it is not replaced")
        return 1
    if arguments.entries:
        runs = [entry.replace(" ", ",") for entry in json.loads(release.design.read_text())["bench"]["plusargs"]]
    else:
        runs = bench_runs(release.design)
    if arguments.tests:
        runs = [name for name in runs if name.split(",")[0].removeprefix("+test=") in arguments.tests]
        if len(runs) != len(set(arguments.tests)):
            parser.error(f"not every one of {', '.join(arguments.tests)} is a test of {release.design.name}")

    # Every fault must apply and build before anything runs
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        try:
            folders = dict(zip([None] + faults, pool.map(lambda fault: prepare(release, fault, arguments.work),
                                                         [None] + faults)))
        except ValueError as error:
            print(f"FAIL {error}")
            return 1

    baseline = run_bench(release, folders[None], runs)
    broken = [name for name, passed in baseline.items() if not passed]
    if broken:
        print(f"FAIL the unchanged sources fail {', '.join(broken)}")
        return 1

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = dict(zip(faults, pool.map(lambda fault: run_bench(release, folders[fault], runs), faults)))

    return report([(fault.stem, meaning(fault), outcomes[fault]) for fault in faults], "fault patches",
                  len(runs), 30)
