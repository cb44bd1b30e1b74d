#!/usr/bin/env python3
"""Write the functional constraints of the grade, the derivatives and the low-power and split-SRAM
builds from one template, and the shift constraints of the split-SRAM and three-lane builds from
release 1.0's."""

import argparse
import difflib
import sys
from pathlib import Path

TEMPLATE = Path("constraints/derived_func.sdc.in")
SHIFT = Path("constraints/shadow_sampler_shift.sdc")
SRAM = "fakeram_256x64"
SPLIT_SRAM = "fakeram7_256x32"

# Core period in ps of each configuration, the part that it adds to the template and its
# SRAM macro
CONFIGURATIONS = {
    Path("constraints/shadow_sampler_1200_func.sdc"): ("1.2 GHz grade", 833, None, SRAM),
    Path("constraints/shadow_sampler_compact_func.sdc"): ("compact derivative", 1000, None, SRAM),
    Path("constraints/shadow_sampler_compact_eco_func.sdc"):
        ("compact derivative with the outside control of release 3.1", 1000,
         Path("constraints/outside_eco_func.sdc.in"), SRAM),
    Path("constraints/shadow_sampler_low_power_func.sdc"): ("low-power build", 1000, None, SRAM),
    Path("constraints/shadow_sampler_split_sram_func.sdc"):
        ("split-SRAM derivative", 1000, None, SPLIT_SRAM),
    Path("constraints/shadow_sampler_three_lane_func.sdc"): ("three-lane derivative", 1000, None, SRAM),
}

# Shift constraints of the later builds: release 1.0's with the build's SRAM macro
SHIFT_CONFIGURATIONS = {
    Path("constraints/shadow_sampler_split_sram_shift.sdc"): SPLIT_SRAM,
    Path("constraints/shadow_sampler_three_lane_shift.sdc"): SRAM,
}

# Port budgets as shares of the core period, as in release 1.0
SHARES = {"west": 0.45, "north": 0.55, "scan": 0.30}

NOTICE = "# Written by scripts/derive_sdc.py from constraints/derived_func.sdc.in{}: edit those.\n"


def number(value):
    return f"{round(value, 3):g}"


def derive(template, title, period, addition, macro):
    notice = ""
    if addition:
        template = template + addition.read_text()
        notice = f" and {addition}"
    text = template.replace("@title@", title).replace("@period@", str(period)).replace("@macro@", macro)
    for name, share in SHARES.items():
        text = text.replace(f"@{name}@", number(period * share))
    if "@" in text.replace("@period@", ""):
        leftover = [line for line in text.splitlines() if "@" in line]
        raise SystemExit(f"derive_sdc: placeholders left: {leftover}")
    first, rest = text.split("\n", 1)
    return f"{first}\n{NOTICE.format(notice)}{rest}"


def derive_shift(macro):
    text = SHIFT.read_text()
    if text.count(f"*/{SRAM}]") != 2:
        raise SystemExit(f"derive_sdc: {SHIFT} does not name {SRAM} twice")
    first, rest = text.replace(f"*/{SRAM}]", f"*/{macro}]").split("\n", 1)
    return f"{first}\n# Written by scripts/derive_sdc.py from {SHIFT} with the SRAM macro {macro}: edit those.\n{rest}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    args = parser.parse_args()

    template = TEMPLATE.read_text()
    stale = 0
    outputs = {path: derive(template, *settings) for path, settings in CONFIGURATIONS.items()}
    outputs.update({path: derive_shift(macro) for path, macro in SHIFT_CONFIGURATIONS.items()})
    for path, text in outputs.items():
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
