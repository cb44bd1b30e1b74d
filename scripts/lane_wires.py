#!/usr/bin/env python3
"""Read-data and crossbar wiring of a placed or routed DEF, by lane.

Nets count their routed length where the DEF has wiring, and the half perimeter of their
cells' origins otherwise. Nets of more than 16 pins (clocks, enables, selects) are left
out, so that the figures are those of the data wires. The distances are between
centroids of register groups.
"""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
READ_REGISTER = re.compile(r"u_back\.u_buffer\.g_group\[(\d)\]\.g_bank\[(\d)\]\.(read|held)_register\[")
CROSSBAR = re.compile(r"u_back\.g_lane\[(\d)\]\.u_crossbar\.")
TEXEL_REGISTER = re.compile(r"u_back\.g_lane\[(\d)\]\.u_crossbar\.xbar_texel\[")


def plain(name):
    return name.replace("\\", "")


def wire_length(text):
    """Manhattan length of the ROUTED and NEW segments of one net's text, in DEF units."""
    length = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        x = y = None
        for match in POINT.finditer(segment.split(";")[0]):
            new_x = x if match.group(1) == "*" else int(match.group(1))
            new_y = y if match.group(2) == "*" else int(match.group(2))
            if x is not None:
                length += abs(new_x - x) + abs(new_y - y)
            x, y = new_x, new_y
    return length


def read_def(path):
    units = 1000
    places = {}
    nets = []
    section = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                net_text.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(net_text)
                    net_text = []
                    name = text.split()[1]
                    pins = [plain(inst) for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                            if inst != "PIN"]
                    nets.append((plain(name), pins, wire_length(text)))
    return units, places, nets


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    units, places, nets = read_def(args.def_file)
    if not places or not nets:
        sys.exit(f"lane_wires: no components or nets in {args.def_file}")

    banks = defaultdict(list)
    texels = defaultdict(list)
    for name, place in places.items():
        match = READ_REGISTER.match(name)
        if match:
            banks[(int(match.group(1)), int(match.group(2)))].append(place)
        match = TEXEL_REGISTER.match(name)
        if match:
            texels[int(match.group(1))].append(place)
    if len(banks) != 8 or not texels:
        sys.exit(f"lane_wires: found {len(banks)} banks' read registers and {len(texels)} lanes' texel registers")

    routed = any(length for _, _, length in nets)
    lanes = sorted(texels)
    read_nets = []
    crossbar_nets = defaultdict(list)
    for name, pins, length in nets:
        if len(pins) > 16:
            continue
        if not routed:
            points = [places[pin] for pin in pins if pin in places]
            if len(points) < 2:
                continue
            length = (max(x for x, _ in points) - min(x for x, _ in points)
                      + max(y for _, y in points) - min(y for _, y in points))
        if any(READ_REGISTER.match(pin) for pin in pins):
            read_nets.append(length)
        for lane in {int(match.group(1)) for match in (CROSSBAR.match(pin) for pin in pins) if match}:
            crossbar_nets[lane].append(length)

    kind = "routed length" if routed else "half perimeter of cell origins"
    print(f"Read-data and crossbar wiring{(' of ' + args.title) if args.title else ''} ({kind}, um)")
    print(f"layout {args.def_file}")
    print()
    print("Centroid of each lane's crossbar texel registers, and its distance to each bank's read and held registers")
    header = "lane  texel registers at       " + "  ".join(f"g{group}b{bank}" for group, bank in sorted(banks)) + "  farthest"
    print(header)
    for lane in lanes:
        x, y = centroid(texels[lane])
        distances = []
        for key in sorted(banks):
            bank_x, bank_y = centroid(banks[key])
            distances.append((abs(bank_x - x) + abs(bank_y - y)) / units)
        print(f"{lane:<5} ({x / units:6.1f}, {y / units:6.1f})      "
              + "  ".join(f"{distance:4.0f}" for distance in distances) + f"  {max(distances):8.1f}")
    print()
    print("Nets                          count   total     longest")
    print(f"read and held register nets   {len(read_nets):5d}   {sum(read_nets) / units:9.0f} {max(read_nets) / units:7.1f}")
    for lane in lanes:
        lengths = crossbar_nets[lane]
        print(f"lane {lane} crossbar nets          {len(lengths):5d}   {sum(lengths) / units:9.0f} {max(lengths) / units:7.1f}")


if __name__ == "__main__":
    main()
