#!/usr/bin/env python3
"""Write the miter's copies of release 1.2's RTL.

Every register behind a clock gate is clocked by clk and loads when the gate's output,
which the miter's clock_gate model makes the gate's enable, is high. tile_buffer_mutant
is the tile buffer with SET_BANKS picking the banks, bit 4 * group + bank, whose was_read
resets to 1; FORCED also holds their was_read at 1 after the first edge. Every edit must
match where expected, or nothing is written.
"""

import re
import sys
from pathlib import Path

GATED = {"tile_buffer.sv": 1, "bank_scheduler.sv": 3, "fetch_crossbar.sv": 3}

MUTATION = [
    ("module tile_buffer import sampler_pkg::*; (",
     "module tile_buffer_mutant import sampler_pkg::*; #(\n"
     "  parameter logic [GROUPS*BANKS-1:0] SET_BANKS = '0,\n"
     "  parameter bit                      FORCED = 1'b0\n"
     ") ("),
    ("was_read <= 1'b0;",
     "was_read <= SET_BANKS[BANKS * g + b];"),
    ("was_read <= read_enable[g][b];",
     "was_read <= read_enable[g][b] || (FORCED && SET_BANKS[BANKS * g + b]);"),
]


def gates_as_enables(name, text):
    gated = set(re.findall(r"\.gated_clk\s*\((\w+)\)", text))
    if set(re.findall(r"\.clk\s*\((\w+)\)", text)) != {"clk"}:
        sys.exit(f"{name}: a clock gate or macro not on clk")

    def enable(match):
        if match.group(1) not in gated:
            sys.exit(f"{name}: {match.group(1)} is no clock gate's output")
        return f"always_ff @(posedge clk) if ({match.group(1)}) begin"

    text, count = re.subn(r"always_ff @\(posedge (?!clk\))(\w+)\) begin", enable, text)
    if count != GATED[name] or re.search(r"posedge (?!clk\))", text):
        sys.exit(f"{name}: expected {GATED[name]} gated processes, found {count}")
    return text


def mutate(text):
    for old, new in MUTATION:
        if text.count(old) != 1:
            sys.exit(f"tile_buffer.sv: expected '{old}' once, found it {text.count(old)} times")
        text = text.replace(old, new)
    return text


def main(rtl, out):
    rtl, out = Path(rtl), Path(out)
    copies = {name: gates_as_enables(name, (rtl / name).read_text()) for name in GATED}
    copies["tile_buffer_mutant.sv"] = mutate(copies["tile_buffer.sv"])
    out.mkdir(parents=True, exist_ok=True)
    for name, text in copies.items():
        (out / name).write_text(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_sources.py RTL_DIR OUT_DIR")
    main(*sys.argv[1:])
