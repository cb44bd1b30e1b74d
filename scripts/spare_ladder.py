#!/usr/bin/env python3
"""Register list of the synthesis with each register that a spare flop holds moved onto that flop."""

import argparse
import re
import sys


def spare_flops(path):
    """Spare flop and the register it holds, from the flop lines of a spare map."""
    flops = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] != "flop":
            continue
        if len(words) != 5:
            sys.exit(f"spare_ladder: {path} line {number}: a flop line has instance, register, clock and data")
        flops.append((words[1], words[2]))
    if not flops:
        sys.exit(f"spare_ladder: {path} uses no spare flop")
    return flops


def instance_pins(text, name):
    """Cell and connected pins of one instance of a flat netlist, or None."""
    match = re.search(r"^\s*(\w+)\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        return None
    return match.group(1), set(re.findall(r"\.(\w+)\s*\(\s*[^\s)]", match.group(2)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="spare map of the ECO")
    parser.add_argument("--netlist", required=True, help="final netlist of the ECO")
    parser.add_argument("ladder", help="register list of the synthesis of the changed RTL")
    parser.add_argument("out", help="register list for the final netlist")
    args = parser.parse_args()

    lines = open(args.ladder).read().splitlines()
    rows = {}
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "stage":
            continue
        if len(fields) != 6:
            sys.exit(f"spare_ladder: {args.ladder} line {index + 1} does not have six fields")
        rows[index] = fields

    netlist = open(args.netlist).read()
    for spare, register in spare_flops(args.map):
        found = [index for index, fields in rows.items()
                 if fields[0].rsplit(".", 1)[-1] == register and fields[1] == "kept"]
        if len(found) != 1:
            sys.exit(f"spare_ladder: {len(found)} kept registers named {register} in {args.ladder}, not one")
        fields = rows[found[0]]

        # The spare must drive the same output pin as the synthesized register, and no register
        # of the synthesized name may be left in the layout.
        pins = instance_pins(netlist, spare)
        if pins is None:
            sys.exit(f"spare_ladder: {args.netlist} has no instance {spare}")
        cell, connected = pins
        if fields[3] not in connected or "D" not in connected:
            sys.exit(f"spare_ladder: {spare} ({cell}) has no {fields[3]} or D connected")
        if instance_pins(netlist, "\\" + fields[2] + " ") or instance_pins(netlist, fields[2]):
            sys.exit(f"spare_ladder: {args.netlist} still holds {fields[2]}")

        print(f"{fields[0]}: {fields[2]} -> {spare} ({cell}, {fields[3]} {fields[4]})")
        fields[2] = spare
        lines[found[0]] = "\t".join(fields)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
