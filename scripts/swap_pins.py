#!/usr/bin/env python3
"""Copy of a flat netlist with the nets of two pins of one instance exchanged, as a planted fault."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("instance")
    parser.add_argument("first_pin")
    parser.add_argument("second_pin")
    args = parser.parse_args()

    text = open(args.netlist).read()
    match = re.search(r"^\s*\w+\s+" + re.escape(args.instance) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"swap_pins: {args.netlist} has no instance {args.instance}")
    body = match.group(1)
    nets = {}
    for pin in (args.first_pin, args.second_pin):
        found = re.findall(r"\." + pin + r"\s*\(([^()]*)\)", body)
        if len(found) != 1:
            sys.exit(f"swap_pins: pin {pin} of {args.instance} is connected {len(found)} times")
        nets[pin] = found[0]
    if nets[args.first_pin].strip() == nets[args.second_pin].strip():
        sys.exit(f"swap_pins: {args.first_pin} and {args.second_pin} of {args.instance} share a net")

    swapped = {args.first_pin: nets[args.second_pin], args.second_pin: nets[args.first_pin]}
    body = re.sub(r"\.(" + args.first_pin + "|" + args.second_pin + r")\s*\(([^()]*)\)",
                  lambda pin: f".{pin.group(1)}({swapped[pin.group(1)]})", body)
    with open(args.out, "w") as out:
        out.write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"{args.instance}: {args.first_pin} now on {nets[args.second_pin].strip()}, "
          f"{args.second_pin} on {nets[args.first_pin].strip()}")


if __name__ == "__main__":
    main()
