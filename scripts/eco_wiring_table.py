#!/usr/bin/env python3
"""Wiring of the ECO's touched nets before and after, by layer, as a table."""

import sys


def read(path):
    wires, vias = {}, {}
    lines = open(path).read().split("\n")
    if "end of wiring" not in lines[-2:]:
        sys.exit(f"eco_wiring_table: {path} is not a finished wiring report")
    for line in lines:
        words = line.split()
        if words[:1] == ["wire"]:
            wires[words[1]] = float(words[2])
        elif words[:1] == ["via"]:
            vias[words[1]] = int(words[2])
    return wires, vias


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_wiring_table.py BEFORE AFTER")
    before_wires, before_vias = read(sys.argv[1])
    after_wires, after_vias = read(sys.argv[2])
    rows = []
    for layer in sorted(set(before_wires) | set(after_wires), key=lambda name: int(name[1:])):
        old, new = before_wires.get(layer, 0.0), after_wires.get(layer, 0.0)
        rows.append((layer + " wire (um)", f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"))
    for cut in sorted(set(before_vias) | set(after_vias), key=lambda name: int(name.split("-")[0][1:])):
        old, new = before_vias.get(cut, 0), after_vias.get(cut, 0)
        rows.append((cut + " vias", str(old), str(new), f"{new - old:+d}"))
    header = ("Layer", "Before", "After", "Change")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
