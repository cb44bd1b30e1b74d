#!/usr/bin/env python3
"""Copies of the split-SRAM control RTL with every clock gate taken as a load enable."""
import re
import sys
from pathlib import Path

GATED = {"tag_table.sv": 1, "tag_lookup.sv": 1, "bank_scheduler.sv": 3, "miss_handler.sv": 2}


def gates_as_enables(name, text):
    gated = set(re.findall(r"\.gated_clk\s*\((\w+)\)", text))

    def enable(match):
        if match.group(1) not in gated:
            sys.exit(f"{name}: {match.group(1)} is no clock gate output")
        return f"always_ff @(posedge clk) if ({match.group(1)}) begin"

    text, count = re.subn(r"always_ff @\(posedge (?!clk\))(\w+)\) begin", enable, text)
    if count != GATED[name] or re.search(r"posedge (?!clk\))", text):
        sys.exit(f"{name}: expected {GATED[name]} gated processes, found {count}")
    return text


rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
for name in GATED:
    (out / name).write_text(gates_as_enables(name, (rtl / name).read_text()))
