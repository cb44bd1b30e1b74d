#!/usr/bin/env python3
"""Write the functional constraints of the grade, the derivatives and the low-power build from one template."""

import argparse
import difflib
import sys
from pathlib import Path

TEMPLATE = Path("constraints/derived_func.sdc.in")

# Core period in ps of each configuration, and the part that it adds to the template
CONFIGURATIONS = {
    Path("constraints/shadow_sampler_1200_func.sdc"): ("1.2 GHz grade", 833, None),
    Path("constraints/shadow_sampler_compact_func.sdc"): ("compact derivative", 1000, None),
    Path("constraints/shadow_sampler_compact_eco_func.sdc"):
        ("compact derivative with the outside control of release 3.1", 1000,
         Path("constraints/outside_eco_func.sdc.in")),
    Path("constraints/shadow_sampler_low_power_func.sdc"): ("low-power build", 1000, None),
}

# Port budgets as shares of the core period, as in release 1.0
SHARES = {"west": 0.45, "north": 0.55, "scan": 0.30}

NOTICE = "# Written by scripts/derive_sdc.py from constraints/derived_func.sdc.in{}: edit those.\n"


def number(value):
    return f"{round(value, 3):g}"


def derive(template, title, period, addition=None):
    notice = ""
    if addition:
        template = template + addition.read_text()
        notice = f" and {addition}"
    text = template.replace("@title@", title).replace("@period@", str(period))
    for name, share in SHARES.items():
        text = text.replace(f"@{name}@", number(period * share))
    if "@" in text.replace("@period@", ""):
        leftover = [line for line in text.splitlines() if "@" in line]
        raise SystemExit(f"derive_sdc: placeholders left: {leftover}")
    first, rest = text.split("\n", 1)
    return f"{first}\n{NOTICE.format(notice)}{rest}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    args = parser.parse_args()

    template = TEMPLATE.read_text()
    stale = 0
    for path, (title, period, addition) in CONFIGURATIONS.items():
        text = derive(template, title, period, addition)
        if not args.check:
            path.write_text(text)
            print(f"derive_sdc: wrote {path}")
            continue
        current = path.read_text() if path.exists() else ""
        if current != text:
            stale += 1
            sys.stdout.writelines(difflib.unified_diff(
                current.splitlines(True), text.splitlines(True), str(path), "derived"))
            print(f"derive_sdc: {path} differs from the template")
        else:
            print(f"derive_sdc: {path} matches the template")
    if stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
