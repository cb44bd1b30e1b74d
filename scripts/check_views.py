#!/usr/bin/env python3
"""Check the Liberty views of the shadow sampler against its ports and its flat timing."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# Largest difference between a model arc and flat timing at the same grid point, in ps,
# derived in the integration notes.
TOLERANCE_PS = 2.0

RING_PORTS = re.compile(r"ring_(in|out)_\w+(\[\d+\])?|scan_(in|out)\[2[23]\]$")

# Ports without setup, hold or clock-to-output arcs in a model of each mode, and why.
# Resets have a setup arc from their one-period bound and no hold.
COMMON_EXEMPT = {
    "clk": "clock",
    "ring_clk": "clock",
    **{f"miss_data[{bit}]": "tied low (bits 31 to 18 of a miss request are zero)"
       for bit in range(18, 32)},
}
EXEMPT = {
    "func": {**COMMON_EXEMPT, "scan_en": "held low by case analysis in functional mode"},
    "shift": {**COMMON_EXEMPT, "scan_en": "held high by case analysis in shift mode"},
}
RESETS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}


class LibertyError(Exception):
    pass


# Liberty reader
# It knows groups, simple and complex attributes and nothing else, and stops on anything
# that does not fit them.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield line, word
        line += word.count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(stream):
            raise LibertyError("unexpected end of file")
        line, word = stream[at]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {word!r}")
        at += 1
        return word

    def peek():
        return stream[at][1] if at < len(stream) else None

    def statement(parent):
        name = take()
        if name in "(){}:;,":
            raise LibertyError(f"line {stream[at - 1][0]}: unexpected {name!r}")
        if peek() == ":":
            take(":")
            value = take()
            take(";")
            parent.attributes[name] = unquote(value)
            return
        take("(")
        args = []
        while peek() != ")":
            args.append(unquote(take()))
            if peek() == ",":
                take(",")
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.attributes[name] = args

    root = Group("file", [])
    while at < len(stream):
        statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise LibertyError("the file holds no single library group")
    return root.groups[0]


# Tables
def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]


def lookup(library, table, point):
    template = next((group for group in library.find("lu_table_template")
                     if group.args == table.args), None)
    if template is None:
        raise LibertyError(f"no template {table.args[0]}")
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)
                 if f"variable_{n}" in template.attributes]
    axes = [numbers(table.attributes.get(f"index_{n}", template.attributes[f"index_{n}"]))
            for n in range(1, len(variables) + 1)]
    values = numbers(table.attributes["values"])
    coordinates = [point[variable] for variable in variables]

    def bracket(axis, value):
        if not axis[0] <= value <= axis[-1]:
            raise LibertyError(f"{value} lies outside the table ({axis[0]} to {axis[-1]})")
        high = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low = high - 1
        return low, high, (value - axis[low]) / (axis[high] - axis[low])

    if len(axes) == 1:
        low, high, share = bracket(axes[0], coordinates[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = bracket(axes[0], coordinates[0])
    col_low, col_high, col_share = bracket(axes[1], coordinates[1])
    width = len(axes[1])

    def at(row, col):
        return values[row * width + col]

    low = at(row_low, col_low) + col_share * (at(row_low, col_high) - at(row_low, col_low))
    high = at(row_high, col_low) + col_share * (at(row_high, col_high) - at(row_high, col_low))
    return low + row_share * (high - low)


# Pins of the cell
def cell_pins(library):
    cells = [cell for cell in library.find("cell") if cell.args == ["shadow_sampler"]]
    if len(cells) != 1:
        raise LibertyError("no single cell shadow_sampler")
    cell = cells[0]
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = (pin, pin.attributes.get("direction"))
    buses = {}
    for bus in cell.find("bus"):
        buses[bus.args[0]] = bus
        for pin in bus.find("pin"):
            pins[pin.args[0]] = (pin, pin.attributes.get("direction", bus.attributes.get("direction")))
    power = {pin.args[0] for pin in cell.find("pg_pin")}
    return pins, buses, power


def port_clock(port):
    if port in RESETS:
        return RESETS[port]
    return "ring_clk" if RING_PORTS.match(port) else "clk"


def needed_kinds(name, direction):
    if direction == "output":
        return ["early", "late"]
    return ["setup"] if name in RESETS else ["setup", "hold"]


def arcs(pin):
    found = {}
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        if kind == "rising_edge":
            kind = "early" if "sdf_cond" in timing.attributes else "late"
        found[(timing.attributes.get("related_pin"), kind)] = timing
    return found


def check_library(path, ports, measured, mode):
    faults = []
    exempt = EXEMPT[mode]
    library = parse(Path(path).read_text())
    pins, buses, power = cell_pins(library)
    types = {group.args[0]: group for group in library.find("type")}

    # Library name
    # Each view's library is named as its file, so that the top level can read the views
    # of both modes together.
    if library.args != [Path(path).stem]:
        faults.append(f"library {' '.join(library.args)}: not named as the file")

    # Ports, buses and directions
    signals = {name: direction for name, (direction, use) in ports.items() if use == "SIGNAL"}
    for name, direction in sorted(signals.items()):
        if name not in pins:
            faults.append(f"{name}: missing")
        elif pins[name][1] != direction:
            faults.append(f"{name}: direction {pins[name][1]}, the layout has {direction}")
    for name in sorted(set(pins) - set(signals)):
        faults.append(f"{name}: not a port of the layout")
    for name in sorted(name for name, (direction, use) in ports.items() if use != "SIGNAL"):
        if name not in power:
            faults.append(f"{name}: no pg_pin")

    bits = {}
    for name in signals:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
    for bus, indices in sorted(bits.items()):
        group = buses.get(bus)
        if group is None:
            faults.append(f"{bus}: no bus group")
            continue
        direction = signals[f"{bus}[{indices[0]}]"]
        if group.attributes.get("direction") != direction:
            faults.append(f"{bus}: bus direction {group.attributes.get('direction')}, the layout has {direction}")
        kind = types.get(group.attributes.get("bus_type"))
        width = (int(kind.attributes.get("bit_width", -1)),
                 {int(kind.attributes.get("bit_from", -1)), int(kind.attributes.get("bit_to", -1))}) \
            if kind else None
        if width != (len(indices), {max(indices), min(indices)}):
            faults.append(f"{bus}: bus type {group.attributes.get('bus_type')} does not span "
                          f"{max(indices)} to {min(indices)}")

    # Arcs of every port
    for name, direction in sorted(signals.items()):
        if name not in pins or name in exempt:
            continue
        clock = port_clock(name)
        found = arcs(pins[name][0])
        for kind in needed_kinds(name, direction):
            if (clock, TIMING_TYPES.get(kind, kind)) not in found:
                faults.append(f"{name}: no {kind} arc to {clock}")

    # Flat timing of every port
    slews = sorted({slew for (port, kind, edge, slew) in measured})
    for name, direction in sorted(signals.items()):
        if name in exempt:
            continue
        for kind in needed_kinds(name, direction):
            missing = [f"{edge} at {slew:g} ps" for edge in ("rise", "fall") for slew in slews
                       if (name, kind, edge, slew) not in measured]
            if missing:
                faults.append(f"{name}: {kind} not timed flat ({', '.join(missing)})")

    # Arcs against flat timing
    # The resets' arcs hold a table for their release (rise) only, so the model has no value
    # for an edge without a table.
    compared = 0
    worst = (0.0, "no arc")
    timed = set()
    for (port, kind, edge, slew), flat in sorted(measured.items()):
        if port not in pins:
            continue
        pin = pins[port][0]
        timing = arcs(pin).get((port_clock(port), TIMING_TYPES.get(kind, kind)))
        if kind in ("setup", "hold"):
            table = timing.find(f"{edge}_constraint") if timing else []
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
        else:
            table = timing.find(f"cell_{edge}") if timing else []
            load = float(pin.attributes["capacitance"])
            point = {"input_net_transition": slew, "total_output_net_capacitance": load}
        if not table or flat is None:
            if bool(table) != (flat is not None) and port not in exempt:
                have = "flat timing" if not table else "the model"
                faults.append(f"{port}: {kind} {edge} at {slew:g} ps only in {have}")
            continue
        if len(table) != 1:
            faults.append(f"{port}: {kind} {edge} has no single table")
            continue
        model = lookup(library, table[0], point)
        difference = model - flat
        compared += 1
        timed.add(port)
        arc = f"{port} {kind} {edge} at {slew:g} ps"
        worst = max(worst, (abs(difference), arc))
        if abs(difference) > TOLERANCE_PS:
            faults.append(f"{arc}: {model:.2f} ps in the model and {flat:.2f} ps flat, "
                          f"{difference:+.2f} ps")
    return faults, compared, len(timed), worst


def read_ports(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        name, direction, use = line.split()
        ports[name] = (direction, use)
    return ports


def read_arcs(path):
    measured = {}
    for line in Path(path).read_text().splitlines():
        port, kind, edge, slew, value = line.split()
        measured[(port, kind, edge, float(slew))] = None if value == "none" else float(value)
    if not measured:
        raise LibertyError(f"{path} holds no arcs")
    return measured


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", help="ports of the layout: name, direction, use")
    parser.add_argument("views", nargs="*", metavar="LIB=ARCS",
                        help="a functional Liberty view and the flat timing at its corner")
    parser.add_argument("--shift", action="append", default=[], metavar="LIB=ARCS",
                        help="a shift-mode Liberty view and the flat timing at its corner")
    args = parser.parse_args()
    views = [(view, "func") for view in args.views] + [(view, "shift") for view in args.shift]
    if not views:
        parser.error("no view given")

    failed = False
    try:
        ports = read_ports(args.ports)
        for view, mode in views:
            lib, arcs_file = view.split("=")
            measured = read_arcs(arcs_file)
            faults, compared, timed, (largest, arc) = check_library(lib, ports, measured, mode)
            label = "shift mode, " if mode == "shift" else ""
            print(f"{lib}: {label}{len(ports)} ports, {compared} arcs of {timed} ports against "
                  f"flat timing, largest difference {largest:.2f} ps ({arc}, limit {TOLERANCE_PS:g})")
            for fault in faults[:20]:
                print(f"  {fault}")
            if len(faults) > 20:
                print(f"  and {len(faults) - 20} more")
            failed |= bool(faults)
    except (LibertyError, OSError, ValueError, KeyError) as error:
        print(f"views check: {error}")
        return 1
    print("views check: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
