"""Verdicts of the simulator target's bench runs, and the report of a fault campaign."""

from __future__ import annotations

import subprocess


def run_verdicts(command: list[str], runs: list[str], where: str) -> dict[str, bool]:
    """Outcome of each run, from the target's pass and FAIL lines."""
    output = subprocess.run(command, capture_output=True, text=True).stdout
    outcome = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] in ("pass", "FAIL"):
            outcome[words[2].rstrip(":")] = words[0] == "pass"
    missing = [name for name in runs if name not in outcome]
    if missing:
        raise RuntimeError(f"no verdict for {', '.join(missing)} in {where}:\n{output}")
    return outcome


def report(faults: list[tuple[str, str, dict[str, bool]]], noun: str, runs: int, width: int) -> int:
    """Print each fault with the runs that catch it, and return 1 if any survives."""
    caught = 0
    for name, meaning, outcome in faults:
        failing = [run.replace("+test=", "").replace(",+", " +") for run, passed in outcome.items() if not passed]
        caught += bool(failing)
        verdict = "caught" if failing else "MISSED"
        print(f"{verdict:<7} {name:<{width}} {meaning}")
        print(f"        {'by ' + ', '.join(failing) if failing else 'no test fails'}")
    print(f"{caught} of {len(faults)} {noun} caught, {runs} runs each")
    return 0 if caught == len(faults) else 1
