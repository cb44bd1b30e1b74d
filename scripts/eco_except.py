#!/usr/bin/env python3
"""The except list of the ECO's frozen table, from the ECO run's new registers and swept gates."""

import argparse
import re
import sys

BEGIN = "# begin except: written by scripts/eco_except.py from the ECO run's new registers and swept gates"
END = "# end except"
WIDTH = 96


def read_names(path):
    with open(path) as handle:
        return [line.strip().replace("\\", "") for line in handle if line.strip()]


def section(names):
    lines = [BEGIN, "except = ["]
    line = " "
    for name in names:
        word = f' "{name}",'
        if len(line) + len(word) > WIDTH and line.strip():
            lines.append(line)
            line = " "
        line += word
    if line.strip():
        lines.append(line)
    lines += ["]", END]
    return "\n".join(lines)


def split(text, path):
    begin = text.find(BEGIN)
    end = text.find(END)
    if begin < 0 or end < begin or text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"{path}: needs exactly one generated except section between '{BEGIN}' and '{END}'")
    return text[:begin], text[begin:end + len(END)], text[end + len(END):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--toml", required=True, help="sign-off configuration of the ECO")
    parser.add_argument("--registers", required=True, help="registers that the ECO added, one a line")
    parser.add_argument("--swept", required=True, help="gates that the ECO swept, one a line")
    parser.add_argument("--check", action="store_true", help="compare the committed list with the run's, write nothing")
    args = parser.parse_args()

    registers = sorted(set(read_names(args.registers)))
    swept = sorted(set(read_names(args.swept)))
    if not registers:
        sys.exit(f"{args.registers}: no registers")
    expected = registers + swept

    with open(args.toml) as handle:
        text = text_before = handle.read()
    head, body, tail = split(text, args.toml)

    if args.check:
        committed = re.findall(r'"([^"]*)"', body)
        missing = sorted(set(expected) - set(committed))
        extra = sorted(set(committed) - set(expected))
        for name in missing:
            print(f"except list: {name} is added or removed by the run but not listed")
        for name in extra:
            print(f"except list: {name} is listed but the run neither added nor removed it")
        if len(committed) != len(set(committed)):
            print("except list: some names are listed twice")
        if missing or extra or len(committed) != len(set(committed)):
            print(f"except list of {args.toml} differs from the run: {len(missing)} missing, {len(extra)} extra"
                  f" (make eco-except writes the run's list)")
            return 1
        print(f"except list of {args.toml}: {len(registers)} registers and {len(swept)} swept gates, as the run has them")
        return 0

    text = head + section(expected) + tail
    if text != text_before:
        with open(args.toml, "w") as handle:
            handle.write(text)
    print(f"except list of {args.toml}: {len(registers)} registers and {len(swept)} swept gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
