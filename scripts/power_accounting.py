#!/usr/bin/env python3
"""Power of a signed-off block by group and by cause, and its registers by clock activity.

Reads the sign-off run's per-instance power (power/instances.tsv), the workload's pin
activity (activity/activity.tcl) and its figures (report.json), and writes an RST table.
The SRAMs' fixed share (power.macro_mw of the limits) is not in the per-instance table,
so it is added from the report's macro figure.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_TREE = re.compile(r"^clk(buf|inv|load)")
HOLD = re.compile(r"^hold\d+$")
SRAM = re.compile(r"^fakeram")
COPIES = re.compile(r"^u_commit\.(pending|active_config|pending_compare|active_compare)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"power_accounting: unexpected header in {path}: {header}")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
    return rows


def read_clock_activity(path, clock_rate):
    """Toggle rate of every register clock pin, as a share of its clock's toggle rate."""
    rates = {}
    with open(path) as text:
        for line in text:
            match = ACTIVITY.match(line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            if pin.endswith((".CLK", "/CLK")):
                rates[pin[:-4]] = float(match.group(2))
    return rates


def kind(name, cell):
    if SRAM.match(cell):
        return "sram"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if REGISTER.match(cell):
        return "register"
    if HOLD.match(name):
        return "hold buffer"
    return "logic"


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    figures = report["figures"]
    rows = read_instances(args.signoff / "power" / "instances.tsv")
    core_rate = None
    with open(args.signoff / "activity" / "activity.tcl") as text:
        for line in text:
            match = ACTIVITY.match(line)
            if match and match.group(1) in ("clk", "ring_clk"):
                if match.group(1) == "clk":
                    core_rate = float(match.group(2))
                else:
                    ring_rate = float(match.group(2))
    if core_rate is None:
        sys.exit("power_accounting: no activity for clk")
    clock_rates = read_clock_activity(args.signoff / "activity" / "activity.tcl", core_rate)

    by_kind = defaultdict(float)
    by_cause = defaultdict(float)
    counts = defaultdict(int)
    leakage = 0.0
    for name, cell, internal, switching, leak, total in rows:
        what = kind(name, cell)
        by_kind[what] += total
        counts[what] += 1
        leakage += leak
        if what == "sram":
            cause = "SRAMs, their own Liberty"
        elif what in ("clock gate", "clock tree"):
            cause = "clock tree and gates"
        elif what == "register" and COPIES.match(name):
            cause = "registers, configuration copies"
        elif what == "register":
            cause = "registers, the others"
        elif what == "hold buffer":
            cause = "hold buffers"
        else:
            cause = "other logic"
        by_cause[cause] += total

    fixed = figures["power_mw"] / 1e3 - sum(by_kind.values())
    lines = [f".. Written by scripts/power_accounting.py from {args.signoff}: {args.title}.", ""]

    group_rows = [
        ("SRAMs, the fixed share of the limits", milliwatts(fixed), ""),
        ("SRAMs, their own Liberty", milliwatts(by_kind["sram"]), counts["sram"]),
        ("Registers", milliwatts(by_kind["register"]), counts["register"]),
        ("Clock tree and gates", milliwatts(by_kind["clock gate"] + by_kind["clock tree"]),
         f'{counts["clock tree"]} buffers, {counts["clock gate"]} gates'),
        ("Hold buffers", milliwatts(by_kind["hold buffer"]), counts["hold buffer"]),
        ("Other logic", milliwatts(by_kind["logic"]), counts["logic"]),
        ("Total", milliwatts(fixed + sum(by_kind.values())), ""),
    ]
    lines.append(table(f"Power by group, {args.title}", ("Group", "mW", "Instances"), group_rows))

    cause_rows = [(cause, milliwatts(value)) for cause, value in sorted(by_cause.items(), key=lambda item: -item[1])]
    lines.append(table(f"Power by cause, {args.title} (fixed SRAM share aside)", ("Cause", "mW"), cause_rows))

    # Registers by the share of their clock's edges that reach them
    buckets = defaultdict(lambda: defaultdict(int))
    edges = {"every edge": 0.99, "half of the edges or more": 0.5, "a tenth or more": 0.1,
             "under a tenth": 1e-9}
    for name, cell, *_ in rows:
        if kind(name, cell) != "register":
            continue
        rate = clock_rates.get(name)
        if rate is None:
            buckets["no activity read"][name.split(".")[0]] += 1
            continue
        domain_rate = ring_rate if name.startswith(("u_ring_node", "u_ring_reset")) else core_rate
        share = rate / domain_rate
        label = "stopped" if share == 0 else next(key for key, bound in edges.items() if share >= bound)
        unit = "configuration copies" if COPIES.match(name) else (
            "staging" if name.startswith("u_ring_node.staging") else "others")
        buckets[label][unit] += 1
    register_rows = []
    for label in list(edges) + ["stopped", "no activity read"]:
        if label in buckets:
            units = buckets[label]
            register_rows.append((label, sum(units.values()),
                                  ", ".join(f"{unit} {count}" for unit, count in sorted(units.items()))))
    lines.append(table(f"Registers by clock edges on the workload, {args.title}",
                       ("Clock edges that reach the register", "Registers", "Of which"), register_rows))

    figure_rows = [(key, figures[key]) for key in sorted(figures) if key.endswith("power_mw")]
    figure_rows.append(("leakage in the table (mW)", f"{leakage * 1e3:.3f}"))
    lines.append(table(f"Sign-off figures, {args.title}", ("Figure", "Value"), figure_rows))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(args.out.read_text())


if __name__ == "__main__":
    main()
