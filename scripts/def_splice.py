#!/usr/bin/env python3
"""Wiring of some nets, taken from a second DEF of the same design into the first."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets_section(lines, path):
    """First and last line of the NETS section, and its entries by name."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"def_splice: {path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"def_splice: {path} line {index + 1} is not a net: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"def_splice: {path} net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def connections(lines, span):
    """Pins of an entry, up to its first wiring statement."""
    text = " ".join(lines[span[0]:span[1]])
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(CONNECTION.findall(head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF that keeps every other net's wiring")
    parser.add_argument("routed", help="DEF whose wiring of the listed nets is taken")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("out", help="DEF written")
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = open(args.nets).read().split()
    if not names:
        sys.exit(f"def_splice: {args.nets} names no net")

    _, _, base_entries = nets_section(base, args.base)
    _, _, routed_entries = nets_section(routed, args.routed)

    replaced = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"def_splice: net {name} is missing from one of the DEFs")
        base_span = base_entries[name]
        routed_span = routed_entries[name]
        if connections(base, base_span) != connections(routed, routed_span):
            sys.exit(f"def_splice: net {name} has other pins in {args.routed}")
        if any("ROUTED" in line for line in base[base_span[0]:base_span[1]]):
            sys.exit(f"def_splice: net {name} is still routed in {args.base}")
        wiring = routed[routed_span[0]:routed_span[1]]
        pins = len(connections(routed, routed_span))
        if pins > 1 and not any("ROUTED" in line for line in wiring):
            sys.exit(f"def_splice: net {name} is not routed in {args.routed}")
        replaced[base_span[0]] = (base_span[1], wiring)

    out = []
    index = 0
    while index < len(base):
        if index in replaced:
            end, wiring = replaced[index]
            out.extend(wiring)
            index = end
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_splice: {len(replaced)} nets taken from {args.routed} into {args.out}")


if __name__ == "__main__":
    main()
