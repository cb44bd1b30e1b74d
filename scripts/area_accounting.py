#!/usr/bin/env python3
"""Area by cell class and hold buffers by cause of a final shadow_sampler layout."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from layout_facts import Facts, FactsError
from rst_text import heading, table

CLASSES = ("SRAMs", "registers", "logic", "clock tree", "hold buffers", "spares", "taps", "fill and decap")

SPARE = re.compile(r"spare_")
# The flow's hold repair and the timing ECO name their buffers hold<N>. The functional ECO
# renames the cells that its own repair adds to eco_<name>.
HOLD = re.compile(r"(eco_)?hold\d+$")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
BUFFER = re.compile(r"(BUF|HB)")

# Logic by instance name, after an eco_ prefix
LOGIC_PARTS = (
    ("port buffers (input*, output*)", re.compile(r"(input|output)\d+$")),
    ("setup repair buffers (rebuffer*)", re.compile(r"rebuffer\d+$")),
    ("setup repair load splits (split*)", re.compile(r"split\d+$")),
    ("design repair buffers (load_slew*, max_cap*, max_length*, fanout*, wire*)",
     re.compile(r"(load_slew|max_cap|max_length|fanout|wire)\d+$")),
    ("cones rebuilt by the setup repair (remap*)", re.compile(r"remap\d+$")),
)
SYNTHESIZED = re.compile(r"_\d+_$|.*[.$]")

# Endpoint registers by name, first match wins
REGISTER_CLASSES = (
    ("reset synchronizers", re.compile(r"u_(core|ring)_reset\.")),
    ("configuration ring", re.compile(r"u_ring_node\.")),
    ("configuration commit", re.compile(r"u_commit\.")),
    ("input skid", re.compile(r".*\.u_input_skid\.")),
    ("cascade select", re.compile(r".*\.u_cascade_select\.")),
    ("coordinate transform", re.compile(r".*\.u_coord_transform\.")),
    ("footprint setup", re.compile(r".*\.u_footprint_setup\.")),
    ("tag lookup", re.compile(r"u_back\.g_tag\[")),
    ("issue table", re.compile(r"u_back\.g_table\[")),
    ("scheduler", re.compile(r"u_back\.u_scheduler\.")),
    ("miss and fill", re.compile(r"u_back\.u_miss\.")),
    ("SRAM bank registers", re.compile(r"u_back\.u_buffer\.")),
    ("crossbar", re.compile(r".*\.u_crossbar\.")),
    ("filter", re.compile(r".*\.u_filter\.")),
    ("blend", re.compile(r".*\.u_blend\.")),
    ("result queue", re.compile(r".*\.u_queue\.")),
)
SRAM_PINS = (("SRAM address", "addr_in"), ("SRAM write data", "wd_in"), ("SRAM write enable", "we_in"),
              ("SRAM chip enable", "ce_in"))
LONGEST_SHOWN = 5


class InputError(Exception):
    pass


# Layout facts

class Layout:
    """Cells, ports, net connections and clock-typed nets of a layout, and its masters with
    sizes in microns."""

    def __init__(self, path):
        try:
            facts = Facts(path)
        except FactsError as error:
            raise InputError(str(error))
        self.path = facts.layout
        self.units = facts.units
        self.die = facts.die
        self.core = tuple(value / facts.units for value in facts.core())
        self.cells = {name: inst["master"] for name, inst in facts.instances.items()}
        self.ports = facts.ports
        self.nets = {name: net["pins"] for name, net in facts.nets.items()}
        self.clock_flagged = {name for name, net in facts.nets.items() if net["type"] == "CLOCK"}
        self.masters = {
            name: {"class": master["class"],
                   "size": tuple(value / facts.units for value in master["size"]),
                   "pins": {pin: {"direction": direction, "use": use}
                            for pin, (direction, use) in master["pins"].items()}}
            for name, master in facts.masters.items()}


# Connectivity

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        unknown = sorted({master for master in layout.cells.values() if master not in masters})
        if unknown:
            raise InputError(f"{len(unknown)} masters are not in the layout's library: {', '.join(unknown[:5])}")
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in layout.ports:
                        raise InputError(f"net {net} names the unknown port {pin}")
                    side = self.drivers if layout.ports[pin] == "INPUT" else self.loads
                    side[net].append((None, pin))
                    continue
                if instance not in layout.cells:
                    raise InputError(f"net {net} names the unknown instance {instance}")
                lef_pin = masters[layout.cells[instance]]["pins"].get(pin)
                if lef_pin is None:
                    raise InputError(f"net {net}: {layout.cells[instance]} has no pin {pin}")
                if lef_pin["use"] in ("POWER", "GROUND"):
                    continue
                self.pins[instance][pin] = net
                side = self.drivers if lef_pin["direction"] == "OUTPUT" else self.loads
                side[net].append((instance, pin))

    def master(self, instance):
        return self.layout.cells[instance]

    def is_sram(self, instance):
        return self.masters[self.master(instance)]["class"].startswith("BLOCK")

    def is_gate(self, instance):
        return self.master(instance).startswith("ICG")

    def is_register(self, instance):
        pins = self.masters[self.master(instance)]["pins"].values()
        return not self.is_gate(instance) and any(pin["use"] == "CLOCK" for pin in pins)

    def is_endpoint(self, instance):
        return self.is_sram(instance) or self.is_gate(instance) or self.is_register(instance)

    def signal_pins(self, instance, direction):
        pins = self.masters[self.master(instance)]["pins"]
        return [name for name, pin in pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def output_net(self, instance):
        outputs = [self.pins[instance].get(pin) for pin in self.signal_pins(instance, "OUTPUT")]
        return outputs[0] if len(outputs) == 1 else None

    def input_net(self, instance):
        inputs = [self.pins[instance].get(pin) for pin in self.signal_pins(instance, "INPUT")]
        return inputs[0] if len(inputs) == 1 else None

    # Clock nets, traced back from every clock pin through repeaters and clock gates
    # Spare flops are left out, because their clock pins sit on the tie net of their cluster.
    def clock_tree(self):
        nets = set()
        work = []
        for instance, pins in self.pins.items():
            if SPARE.match(instance):
                continue
            for pin, net in pins.items():
                lef_pin = self.masters[self.master(instance)]["pins"][pin]
                if lef_pin["use"] == "CLOCK" or (self.is_sram(instance) and pin.lower() == "clk"):
                    work.append(net)
        cells = set()
        while work:
            net = work.pop()
            if net in nets:
                continue
            nets.add(net)
            for instance, pin in self.drivers[net]:
                if instance is None:
                    continue
                if self.is_gate(instance):
                    cells.add(instance)
                    work.append(self.pins[instance].get("CLK"))
                elif REPEATER.match(self.master(instance)):
                    cells.add(instance)
                    work.append(self.input_net(instance))
        nets.discard(None)
        # Repeaters that hang on a clock net without driving one, such as dummy loads
        for net in nets:
            for instance, pin in self.loads[net]:
                if instance is not None and not SPARE.match(instance) and REPEATER.match(self.master(instance)):
                    cells.add(instance)
        return cells, nets


# Area classes

def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def name_pattern(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return (match.group(0) if match else name) + "*"


def classify_cells(netlist, clock_cells):
    masters = netlist.masters
    classes = {}
    parts = {}
    for instance, master in netlist.layout.cells.items():
        lef_class = masters[master]["class"]
        bare = instance[4:] if instance.startswith("eco_") else instance
        if SPARE.match(instance):
            name, part = "spares", f"{master.split('_')[0]} cells"
        elif lef_class.startswith("BLOCK"):
            if not master.startswith("fakeram"):
                raise InputError(f"{instance} is the block {master}, not an SRAM")
            name, part = "SRAMs", master
        elif master.startswith("TAPCELL") or lef_class.startswith(("CORE_WELLTAP", "ENDCAP")):
            name, part = "taps", f"{name_pattern(instance)} ({master.split('_')[0]})"
        elif master.startswith(("FILLER", "DECAP")) or lef_class.startswith("CORE_SPACER"):
            name, part = "fill and decap", "decap cells (DECAP*)" if master.startswith("DECAP") \
                else "fill cells (FILLER*)"
        elif HOLD.match(instance):
            if not BUFFER.match(master):
                raise InputError(f"hold cell {instance} is a {master}, not a buffer")
            name, part = "hold buffers", "eco_hold*" if instance.startswith("eco_") else "hold*"
        elif netlist.is_gate(instance):
            name, part = "clock tree", "clock gates (ICG*)"
        elif instance in clock_cells:
            name, part = "clock tree", f"buffers and inverters ({name_pattern(instance)})"
        elif netlist.is_register(instance):
            scan = "SI" in masters[master]["pins"]
            name, part = "registers", "scan flops" if scan else "flip-flops without scan"
        else:
            name = "logic"
            part = next((kind for kind, pattern in LOGIC_PARTS if pattern.match(bare)), None)
            if part is None and master.startswith(("TIEHI", "TIELO")):
                part = "tie cells"
            if part is None and instance.startswith("eco_"):
                part = "cells of the functional ECO (eco_*)"
            if part is None:
                part = "synthesized cells" if SYNTHESIZED.match(instance) \
                    else f"other names ({name_pattern(instance)})"
        classes[instance] = name
        parts[instance] = part
    return classes, parts


def area_tables(netlist, classes, parts, core):
    masters = netlist.masters
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    totals = defaultdict(lambda: [0, 0.0])
    details = defaultdict(lambda: [0, 0.0, Counter()])
    for instance, name in classes.items():
        cell_area = area(masters, netlist.master(instance))
        totals[name][0] += 1
        totals[name][1] += cell_area
        detail = details[name, parts[instance]]
        detail[0] += 1
        detail[1] += cell_area
        detail[2][family(netlist.master(instance))] += 1
    rows = []
    for name in CLASSES:
        count, total = totals.get(name, (0, 0.0))
        rows.append([capital(name), f"{count:,}", f"{total:,.1f}", f"{100 * total / core_area:.2f}"])
    count = sum(value[0] for value in totals.values())
    cell_area = sum(value[1] for value in totals.values())
    if cell_area > core_area * 1.0001:
        raise InputError(f"cells cover {cell_area:,.1f} um2, more than the core's {core_area:,.1f} um2")
    rows.append(["Total", f"{count:,}", f"{cell_area:,.1f}", f"{100 * cell_area / core_area:.2f}"])
    summary = table(["Class", "Instances", "Area um2", "Core %"], rows)

    rows = []
    for name in CLASSES:
        for (owner, part), (count, total, families) in sorted(details.items(), key=lambda item: -item[1][1]):
            if owner == name:
                rows.append([capital(name), part, f"{count:,}", f"{total:,.1f}",
                             f"{100 * total / core_area:.2f}", masters_text(families)])
    parts_table = table(["Class", "Part", "Instances", "Area um2", "Core %", "Masters"], rows)
    return summary, parts_table, core_area, cell_area


def masters_text(families):
    shown = [name for name, count in families.most_common(4)]
    more = len(families) - len(shown)
    return ", ".join(shown) + (f" and {more} more" if more else "")


def capital(name):
    return name[0].upper() + name[1:]


def family(master):
    if "_ASAP7" not in master:
        return master
    return re.sub(r"x[0-9p]+\w*$", "x", master.split("_ASAP7")[0])


# Hold buffers by cause

def register_class(instance):
    name = instance.replace("\\", "")
    return next((kind for kind, pattern in REGISTER_CLASSES if pattern.match(name)), "other registers")


def endpoint_cause(netlist, instance, pin):
    if instance is None:
        return "output ports"
    if netlist.is_sram(instance):
        return next((kind for kind, prefix in SRAM_PINS if pin.startswith(prefix)), f"SRAM {pin}")
    if pin == "SI":
        return "scan links"
    if pin == "SE":
        return "scan enable"
    return register_class(instance)


def cone_causes(netlist, start):
    """Causes of the endpoints that a logic input at the end of a chain reaches."""
    causes = set()
    seen = {start}
    work = [start]
    while work:
        instance = work.pop()
        for pin in netlist.signal_pins(instance, "OUTPUT"):
            for load, load_pin in netlist.loads.get(netlist.pins[instance].get(pin), []):
                if load is None or netlist.is_endpoint(load):
                    causes.add(endpoint_cause(netlist, load, load_pin))
                elif load not in seen:
                    seen.add(load)
                    work.append(load)
    return causes


def hold_chains(netlist, holds):
    roots = []
    for instance in holds:
        net = netlist.input_net(instance)
        if net is None or netlist.output_net(instance) is None:
            raise InputError(f"hold buffer {instance} has no single input and output net")
        if not any(driver in holds for driver, pin in netlist.drivers[net]):
            roots.append(instance)
    paths = []
    owners = defaultdict(set)
    through = 0
    visited = set()
    for root in sorted(roots):
        work = [(root, 1, [root])]
        while work:
            instance, depth, chain = work.pop()
            if instance in visited:
                raise InputError(f"hold buffer {instance} is reached twice")
            visited.add(instance)
            sinks = netlist.loads.get(netlist.output_net(instance), [])
            for load, pin in sinks:
                if load in holds:
                    work.append((load, depth + 1, chain + [load]))
                    continue
                if load is None or netlist.is_endpoint(load):
                    cause = endpoint_cause(netlist, load, pin)
                    direct = True
                else:
                    causes = cone_causes(netlist, load)
                    cause = causes.pop() if len(causes) == 1 else ("several causes" if causes else "no endpoint")
                    direct = False
                    through += 1
                paths.append({"root": root, "cause": cause, "depth": depth, "direct": direct})
                for member in chain:
                    owners[member].add(cause)
            if not sinks:
                for member in chain:
                    owners[member].add("no load")
    if visited != holds:
        raise InputError(f"{len(holds - visited)} hold buffers lie on no chain from a root")
    return roots, paths, owners, through


def chain_source(netlist, root):
    """What drives a chain, looking back through repeaters."""
    net = netlist.input_net(root)
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            return "undriven"
        instance, pin = drivers[0]
        if instance is None:
            return "input port"
        if netlist.is_sram(instance):
            return "SRAM output"
        if netlist.is_register(instance):
            return "register"
        if not REPEATER.match(netlist.master(instance)):
            return "logic"
        net = netlist.input_net(instance)
    raise InputError(f"the input of hold buffer {root} goes back through more than 64 repeaters")


def cause_order(cause):
    fixed = ["scan links", "scan enable"] + [kind for kind, prefix in SRAM_PINS]
    if cause in fixed:
        return (0, fixed.index(cause), cause)
    if cause == "output ports":
        return (2, 0, cause)
    if cause in ("several causes", "no endpoint", "no load"):
        return (3, 0, cause)
    names = [kind for kind, pattern in REGISTER_CLASSES] + ["other registers"]
    return (1, names.index(cause) if cause in names else len(names), cause)


def cause_label(cause):
    return ("functional, " if cause_order(cause)[0] == 1 else "") + cause


def hold_tables(netlist, holds):
    masters = netlist.masters
    roots, paths, owners, through = hold_chains(netlist, holds)
    buffer_cause = {instance: next(iter(owners[instance])) if len(owners[instance]) == 1 else "several causes"
                    for instance in holds}
    found = defaultdict(set)
    for path in paths:
        found[path["root"]].add(path["cause"])
    root_cause = {root: (next(iter(found[root])) if len(found[root]) == 1 else "several causes")
                  if found[root] else "no load" for root in roots}
    sources = {root: chain_source(netlist, root) for root in roots}
    source_names = [name for name in ("register", "input port", "SRAM output", "logic", "undriven")
                    if name in sources.values()]
    causes = sorted({path["cause"] for path in paths} | set(buffer_cause.values()) | set(root_cause.values()),
                    key=cause_order)

    def cause_row(name, chosen_paths, chains, buffers, indirect):
        depths = [path["depth"] for path in chosen_paths]
        buffer_area = sum(area(masters, netlist.master(instance)) for instance in buffers)
        return [name, f"{len(depths):,}", f"{indirect:,}", f"{len(chains):,}", f"{len(buffers):,}",
                f"{buffer_area:,.1f}", f"{sum(depths) / len(depths):.2f}" if depths else "",
                max(depths, default="")]

    def length_row(name, chosen_paths):
        histogram = Counter(min(path["depth"], LONGEST_SHOWN) for path in chosen_paths)
        return [name] + [f"{histogram[depth]:,}" for depth in range(1, LONGEST_SHOWN + 1)]

    def source_row(name, chains):
        histogram = Counter(sources[root] for root in chains)
        return [name] + [f"{histogram[name]:,}" for name in source_names]

    rows, length_rows, source_rows = [], [], []
    for cause in causes:
        chosen = [path for path in paths if path["cause"] == cause]
        chains = [root for root, owner in root_cause.items() if owner == cause]
        buffers = [instance for instance, owner in buffer_cause.items() if owner == cause]
        indirect = sum(1 for path in chosen if not path["direct"])
        rows.append(cause_row(cause_label(cause), chosen, chains, buffers, indirect))
        length_rows.append(length_row(cause_label(cause), chosen))
        source_rows.append(source_row(cause_label(cause), chains))
    rows.append(cause_row("Total", paths, roots, holds, through))
    length_rows.append(length_row("Total", paths))
    source_rows.append(source_row("Total", roots))
    cause_table = table(["Cause", "Sink paths", "Through logic", "Chains", "Buffers", "Area um2",
                         "Buffers per path", "Longest"], rows)
    lengths = table(["Cause"] + [str(depth) for depth in range(1, LONGEST_SHOWN)] + [f"{LONGEST_SHOWN}+"],
                    length_rows)
    starts = table(["Cause"] + [capital(name) for name in source_names], source_rows)
    return cause_table, lengths, starts, {"roots": len(roots), "paths": len(paths)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="facts of the block's final layout")
    parser.add_argument("--title", required=True, help="name of the layout, such as 'release 1.1'")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    layout = Layout(arguments.facts)
    netlist = Netlist(layout, layout.masters)
    clock_cells, clock_nets = netlist.clock_tree()
    if not clock_nets:
        raise InputError(f"{layout.path}: no net reaches a clock pin")
    classes, parts = classify_cells(netlist, clock_cells)
    counts = Counter(classes.values())
    for name in ("registers", "logic"):
        if not counts[name]:
            raise InputError(f"{layout.path}: no {name} cells, so this is no final layout of the block")
    holds = {instance for instance, name in classes.items() if name == "hold buffers"}

    core = layout.core
    die = [value / layout.units for value in layout.die]
    summary, parts_table, core_area, cell_area = area_tables(netlist, classes, parts, core)
    causes, lengths, starts, figures = hold_tables(netlist, holds) if holds else ("No hold buffers.", "", "", {})
    unflagged = len(clock_nets ^ layout.clock_flagged)

    title = f"Area and hold buffers of {arguments.title}"
    text = [
        ".. Generated by scripts/area_accounting.py from the final DEF and the LEF files.",
        "",
        heading(title, "="),
        "",
        f"Layout ``{os.path.relpath(layout.path)}``, {len(layout.cells):,} instances. Cell "
        f"areas are the LEF sizes of the masters. The core is the box around the rows, {core[2] - core[0]:.3f} by "
        f"{core[3] - core[1]:.3f} um ({core_area:,.1f} um2) in a die of {die[2] - die[0]:.3f} by "
        f"{die[3] - die[1]:.3f} um.",
        "",
        heading("Area by class", "-"),
        "",
        "A cell is counted in the first class that it matches, in this order: spares (names "
        "``spare_*``), SRAMs, taps, fill and decap, hold buffers, clock tree, registers and logic. "
        "The clock tree holds the clock gates and every buffer and inverter found on the nets "
        f"traced back from the clock pins ({len(clock_nets):,} nets).",
        "",
        summary,
        "",
        heading("Parts of the classes", "^"),
        "",
        parts_table,
        "",
        heading("Hold buffers by cause", "-"),
        "",
        "A chain starts at a hold buffer that no other hold buffer drives and runs forward through "
        "hold buffers alone. Each input pin at which it ends is a sink path, and the cause comes from "
        "the timing endpoint there: an SI pin is a scan link, an SRAM pin is named by its bus, and "
        "any other register pin is a functional path, classed by the register's name. A sink that "
        "is a logic input is followed through the logic to its endpoints (*Through logic*), and "
        "when these have more than one cause the sink path is counted under *several causes*. So "
        "is a buffer or chain whose sink paths have more than one cause.",
        "",
        causes,
        "",
    ]
    if holds:
        text += [
            heading("Buffers per sink path", "^"),
            "",
            "Sink paths by the number of hold buffers between the chain's start and the sink.",
            "",
            lengths,
            "",
            heading("Chain starts", "^"),
            "",
            "Chains by what drives the first hold buffer, looking back through any buffers and "
            "inverters in front of it.",
            "",
            starts,
            "",
        ]
    if unflagged:
        text += [f"Note that {unflagged} clock nets found by the trace and the nets marked as clock in "
                 "the DEF differ.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"area accounting: {arguments.out}")
    print(f"  core {core_area:,.1f} um2, cells {cell_area:,.1f} um2 ({100 * cell_area / core_area:.1f}%)")
    for name in CLASSES:
        print(f"  {name}: {counts[name]:,}")
    if holds:
        print(f"  hold chains {figures['roots']:,}, sink paths {figures['paths']:,}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"area accounting: {error}", file=sys.stderr)
        sys.exit(1)
