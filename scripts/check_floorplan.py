#!/usr/bin/env python3
"""Hold a placed shadow_sampler DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 46.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_LENGTH_TOLERANCE = 0.05
SCAN_ENABLE_FANOUT = 100
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD", "VSS"}


class Failure(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


def read_package(path):
    text = open(path).read()
    counts = {}
    for name in ("CORE_CHAINS", "RING_CHAINS"):
        match = re.search(name + r"\s*=\s*(\d+)", text)
        if not match:
            raise Failure(f"{path}: no {name}")
        counts[name] = int(match.group(1))
    return counts


def read_lefs(paths):
    """Size, class, pin directions and routing widths from the LEF files."""
    masters = {}
    widths = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and master is None and len(words) == 3:
                widths.setdefault(layer, float(words[1]))
            elif words[0] == "MACRO":
                master = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
                layer = None
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif master is not None and words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = None
    return masters, widths


def def_statements(path, section):
    """Statements of one DEF section, each joined into one string."""
    statements = []
    inside = False
    current = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " ") or stripped == section:
                inside = True
            continue
        if stripped.startswith("END " + section):
            break
        current.append(stripped)
        if stripped.endswith(";"):
            statements.append(" ".join(current))
            current = []
    return statements


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "blockages": [],
              "soft": [], "tracks": {}, "vias": {}}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    for statement in def_statements(path, "VIAS"):
        name = statement.split()[1]
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        design["vias"][name] = shapes

    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        source = re.search(r"\+ SOURCE (\w+)", statement)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "source": source.group(1) if source else "NETLIST",
        }

    for statement in def_statements(path, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["pins"][name] = {
            "net": net,
            "layers": [layer[0] for layer in layers],
            "shapes": [(layer[0],) + tuple(int(value) for value in layer[1:]) for layer in layers],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
        }

    for statement in def_statements(path, "BLOCKAGES"):
        rects = [tuple(int(value) for value in rect) for rect in re.findall(
            r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        if statement.startswith("- LAYER"):
            layer = statement.split()[2]
            design["blockages"].extend((layer,) + rect for rect in rects)
        elif statement.startswith("- PLACEMENT") and "SOFT" in statement:
            design["soft"].extend(rects)

    for section, key in (("NETS", "nets"), ("SPECIALNETS", "special")):
        for statement in def_statements(path, section):
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design[key][name] = {"connections": connections, "routing": statement}
    return design


def wire_shapes(design, widths, statement, special):
    """Rectangles (layer, x1, y1, x2, y2) of the routing of one net."""
    shapes = []
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        routing = statement.split("+ FIXED", 1)
    if len(routing) < 2:
        return shapes
    for segment in re.split(r"\bNEW\b", routing[1]):
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        width = widths.get(layer, 0.0) * design["units"]
        if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index])
            index += 1
        points = []
        previous = None
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y)
                points.append(previous)
                index += 4 if words[index + 3] == ")" else 5
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(words[index + k]) for k in (2, 3, 6, 7))
                x, y = previous
                shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 9
            elif word in design["vias"] and previous is not None:
                x, y = previous
                for via_layer, x1, y1, x2, y2 in design["vias"][word]:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
                index += 1
            elif re.fullmatch(r"VIA\d+\w*", word) and previous is not None:
                # Technology vias: the metal above and below is one wire wide at the point.
                lower, upper = "M" + word[3], "M" + word[4]
                for via_layer in (lower, upper):
                    half = widths.get(via_layer, 0.0) * design["units"] / 2
                    x, y = previous
                    shapes.append((via_layer, x - half, y - half, x + half, y + half))
                index += 1
            else:
                index += 1
        half = width / 2
        for start, end in zip(points, points[1:]):
            shapes.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                           max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    return shapes


def check_utilization(design, masters, config, results):
    units = design["units"]
    core = [float(value) * units for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    total = 0.0
    netlist = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"no LEF for {component['master']}")
        width, height = master["size"]
        area = width * height * units * units
        if component["source"] == "DIST":
            continue
        total += area
        if component["source"] == "TIMING":
            continue
        twin = re.match(r"SDFHx(\d)_(ASAP7_75t_\w+)", component["master"])
        if twin:
            plain = masters.get(f"DFFHQNx{twin.group(1)}_{twin.group(2)}")
            if plain:
                area = plain["size"][0] * plain["size"][1] * units * units
        netlist += area
    placed = 100.0 * total / core_area
    floorplan = 100.0 * netlist / core_area
    ok = abs(floorplan - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    results.append((ok, "utilization", f"{floorplan:.1f}% of the core as synthesized "
                    f"(target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}), "
                    f"{placed:.1f}% as placed"))


def placed_cells(design, masters):
    cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        width, height = (value * design["units"] for value in master["size"])
        x, y = component["location"]
        cells.append((name, x, y, x + width, y + height))
    return cells


def sram_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["master"] != "fakeram_256x64":
            continue
        width, height = (value * design["units"] for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        boxes[name] = (x, y, x + width, y + height, component["orient"], component["status"])
    return boxes


def check_macros(design, masters, config, results):
    boxes = sram_boxes(design, masters)
    if len(boxes) != 8:
        results.append((False, "macros", f"{len(boxes)} fakeram_256x64 found, 8 expected"))
        return
    problems = []
    rows = defaultdict(list)
    centre = (design["die"][1] + design["die"][3]) / 2
    for name, (x1, y1, x2, y2, orient, status) in boxes.items():
        match = re.search(r"g_group\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]", name)
        if not match:
            problems.append(f"{name} has no group and bank")
            continue
        group = int(match.group(1))
        if orient not in ("N", "FN"):
            problems.append(f"{name} is {orient}, not R0 or MY")
        if status != "FIXED":
            problems.append(f"{name} is not fixed")
        if (group == 0) != (y1 >= centre) or (group == 1) != (y2 <= centre):
            problems.append(f"{name} of group {group} is on the wrong side of the centre line")
        rows[y1].append((x1, x2, orient, name))
    channels = []
    for row in rows.values():
        row.sort()
        if [entry[2] for entry in row] != ["FN", "N"] * (len(row) // 2) or len(row) % 2:
            problems.append("a row is not MY, R0 pairs: " + " ".join(entry[3] for entry in row))
            continue
        for west, east in zip(row[0::2], row[1::2]):
            if east[0] <= west[1]:
                problems.append(f"{west[3]} and {east[3]} leave no channel")
            channels.append((west[1], east[0]))
    results.append((not problems, "macro orientation",
                    "; ".join(problems) or f"{len(rows)} rows of MY, R0 pairs facing over "
                    f"{len(channels)} channels"))

    # Keep-outs: soft blockages over the channels and no cell inside a halo
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0")) * design["units"]
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0")) * design["units"]
    problems = []
    for x1, x2 in channels:
        if not any(blockage[0] <= x1 and blockage[2] >= x2 for blockage in design["soft"]):
            problems.append(f"channel at x {x1 / design['units']:.2f} um has no soft blockage")
    intruders = 0
    for cell in placed_cells(design, masters):
        for x1, y1, x2, y2, _, _ in boxes.values():
            if (cell[1] < x2 + halo_x and cell[3] > x1 - halo_x and
                    cell[2] < y2 + halo_y and cell[4] > y1 - halo_y):
                intruders += 1
                break
    if intruders:
        problems.append(f"{intruders} cells inside a macro halo")
    results.append((not problems, "keep-outs", "; ".join(problems) or
                    f"halo {halo_x / design['units']:.2f} x {halo_y / design['units']:.2f} um clear, "
                    f"{len(design['soft'])} soft blockages"))


def check_pins(design, results):
    x_min, y_min, x_max, y_max = design["die"]
    edge = design["units"]
    sides = {}
    problems = []
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        if x <= x_min + edge:
            sides[name] = "west"
        elif x >= x_max - edge:
            sides[name] = "east"
        elif y >= y_max - edge:
            sides[name] = "north"
        elif y <= y_min + edge:
            sides[name] = "south"
        else:
            sides[name] = "inside"
        if pin["net"] not in SUPPLY_NETS:
            for layer in pin["layers"]:
                if layer not in SIGNAL_LAYERS:
                    problems.append(f"{name} is on {layer}")
    expected = [(r"frag_|res_|clk$|rst_n$", "west"), (r"fill_|miss_", "north"),
                (r"ring_|scan_", "south")]
    for name, side in sides.items():
        if design["pins"][name]["net"] in SUPPLY_NETS:
            continue
        for pattern, wanted in expected:
            if re.match(pattern, name):
                if side != wanted:
                    problems.append(f"{name} is on the {side} edge, not the {wanted}")
                break
        else:
            problems.append(f"{name} has no planned edge")

    # Lanes on the west edge: lane 0 on top, each lane's pins together, clocks between lanes
    lane_span = {}
    west = sorted((design["pins"][name]["location"][1], name) for name, side in sides.items()
                  if side == "west")
    for name in sides:
        match = re.match(r"(frag_data|res_data|frag_valid|frag_ready|res_valid|res_ready)\[(\d+)\]", name)
        if match:
            width = {"frag_data": 64, "res_data": 16}.get(match.group(1), 1)
            lane = int(match.group(2)) // width
            y = design["pins"][name]["location"][1]
            low, high = lane_span.get(lane, (y, y))
            lane_span[lane] = (min(low, y), max(high, y))
    for lane, (low, high) in lane_span.items():
        for y, name in west:
            if low <= y <= high and not re.match(r"(frag|res)_\w+\[", name):
                problems.append(f"{name} lies between the pins of lane {lane}")
                break
        if lane + 1 in lane_span and lane_span[lane + 1][1] >= low:
            problems.append(f"lane {lane} is not above lane {lane + 1}")
    results.append((not problems, "pin sides", "; ".join(problems[:8]) or
                    f"{len(sides)} pins on their edges, {len(lane_span)} lanes from the top"))


def clock_port(net, design, drivers, ports):
    for _ in range(32):
        if net in ports:
            return ports[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, _ = driver
        master = design["components"][inst]["master"]
        pins = design["connections_of"][inst]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pins.get("A")
        else:
            return None
        if net is None:
            return None
    return None


def check_scan(design, masters, package, results):
    connections_of = defaultdict(dict)
    drivers = {}
    for net, data in design["nets"].items():
        for node, pin in data["connections"]:
            if node == "PIN":
                continue
            connections_of[node][pin] = net
            master = masters[design["components"][node]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (node, pin)
    design["connections_of"] = connections_of
    ports = {pin["net"]: name for name, pin in design["pins"].items()}
    scan_flops = [name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH")]
    plain = [name for name, component in design["components"].items()
             if component["master"].startswith("DFFHQN")]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    domain = {}
    for name, component in design["components"].items():
        if component["master"].startswith(("SDFH", "DFFASRHQN")):
            domain[name] = clock_port(connections_of[name].get("CLK"), design, drivers, ports)
    for name in scan_flops:
        if domain[name] not in ("clk", "ring_clk"):
            problems.append(f"{name} has no clock from clk or ring_clk")
            break

    stitched = [name for name in scan_flops if "SI" in connections_of[name]]
    placed = any(component["location"] and component["source"] == "NETLIST"
                 and not masters[component["master"]]["class"].startswith("BLOCK")
                 for component in design["components"].values())
    chains = package["CORE_CHAINS"] + package["RING_CHAINS"]
    if not stitched:
        if placed:
            problems.append("the placed design has no scan chain")
        results.append((not problems, "scan chains", "; ".join(problems) or
                        f"{len(scan_flops)} scan flops, not stitched before placement"))
        return

    loads = defaultdict(list)
    for net, data in design["nets"].items():
        for node, pin in data["connections"]:
            if node != "PIN":
                loads[net].append((node, pin))

    def captures_across(flop):
        nets = [connections_of[flop].get("D")]
        for _ in range(3):
            following = []
            for net in nets:
                driver = drivers.get(net)
                if driver is None:
                    continue
                inst = driver[0]
                if inst in domain:
                    if domain[inst] != domain[flop]:
                        return True
                    continue
                inputs = masters[design["components"][inst]["master"]]["pins"]
                following += [net for pin, net in connections_of[inst].items()
                              if inputs.get(pin) == "INPUT"]
            nets = following
        return False

    # Links of a chain may pass through a few buffers and inverters that repair added.
    def buffered(start):
        reached = {start}
        for _ in range(8):
            for node, pin in [load for each in list(reached) for load in loads.get(each, [])]:
                if pin == "A" and re.match(r"(BUF|HB|INV)", design["components"][node]["master"]):
                    reached.add(connections_of[node].get("Y"))
        return reached

    seen = set()
    lengths = {}
    for chain in range(chains):
        port_in = design["pins"].get(f"scan_in[{chain}]")
        port_out = design["pins"].get(f"scan_out[{chain}]")
        if port_in is None or port_out is None:
            problems.append(f"no scan ports for chain {chain}")
            continue
        wanted = "clk" if chain < package["CORE_CHAINS"] else "ring_clk"
        order = []
        net = port_in["net"]
        while net is not None:
            following = [node for each in buffered(net) for node, pin in loads[each]
                         if pin == "SI"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = connections_of[flop].get("QN")
        if net is None or port_out["net"] not in buffered(net):
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if any(domain[flop] != wanted for flop in order):
            problems.append(f"chain {chain} leaves the {wanted} domain")
        if order and captures_across(order[-1]):
            problems.append(f"chain {chain} ends on {order[-1]}, which captures across domains")
        lengths[chain] = (wanted, len(order))
    missing = len(scan_flops) - len(seen)
    if missing:
        problems.append(f"{missing} scan flops are on no chain")
    for wanted in ("clk", "ring_clk"):
        counts = [length for clock, length in lengths.values() if clock == wanted]
        if not counts:
            continue
        planned = sum(counts) / len(counts)
        for chain, (clock, length) in lengths.items():
            if clock == wanted and abs(length - planned) > CHAIN_LENGTH_TOLERANCE * planned:
                problems.append(f"chain {chain} holds {length} flops, planned {planned:.0f}")

    # scan_en reaches the flops through a tree, no net of which drives more than a set fanout
    net = design["pins"]["scan_en"]["net"]
    tree = [net]
    worst = 0
    index = 0
    while index < len(tree):
        sinks = [(node, pin) for node, pin in loads.get(tree[index], [])
                 if drivers.get(tree[index]) != (node, pin)]
        worst = max(worst, len(sinks))
        for node, pin in sinks:
            if re.match(r"(BUF|HB|INV)", design["components"][node]["master"]) and pin == "A":
                output = connections_of[node].get("Y")
                if output and output not in tree:
                    tree.append(output)
        index += 1
    if worst > SCAN_ENABLE_FANOUT:
        problems.append(f"a scan_en net drives {worst} pins (at most {SCAN_ENABLE_FANOUT})")
    core = [length for clock, length in lengths.values() if clock == "clk"]
    ring = [length for clock, length in lengths.values() if clock == "ring_clk"]
    results.append((not problems, "scan chains", "; ".join(problems[:8]) or
                    f"{len(core)} core chains of {min(core)} to {max(core)} flops, "
                    f"{len(ring)} ring chains of {min(ring)} to {max(ring)}, "
                    f"scan_en tree of {len(tree)} nets with fanout {worst} at most"))


def check_layers(design, widths, config, results):
    problems = []
    if config.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not M7")
    if config.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    for name, data in design["nets"].items():
        for shape in wire_shapes(design, widths, data["routing"], False):
            if shape[0] in SUPPLY_LAYERS or shape[0] in ("V7", "V8", "Pad"):
                problems.append(f"signal net {name} uses {shape[0]}")
                break
    supply_pins = [pin for pin in design["pins"].values() if pin["net"] in SUPPLY_NETS]
    if not supply_pins or any(layer != "M9" for pin in supply_pins for layer in pin["layers"]):
        problems.append("the supply pins are not all on M9")
    for name, data in design["special"].items():
        if name not in SUPPLY_NETS:
            problems.append(f"special net {name} is no supply")
    results.append((not problems, "routing layers", "; ".join(problems[:8]) or
                    "signals M1 to M7, supply pins on M9"))


def check_tracks(design, widths, results):
    if ("M7", "X") not in design["tracks"]:
        results.append((False, "reserved M7 tracks", "the DEF has no M7 tracks"))
        return
    start, count, step = design["tracks"][("M7", "X")]
    half = widths["M7"] * design["units"] / 2
    reserved = [start + 3 * index * step for index in range((count + 2) // 3)]

    def on_reserved(x1, x2):
        first = (x1 - half - start) / (3 * step)
        index = max(0, int(first))
        while index < len(reserved) and reserved[index] - half < x2:
            if reserved[index] + half > x1:
                return reserved[index]
            index += 1
        return None

    shapes = []
    for name, data in design["special"].items():
        shapes += [(name, shape) for shape in wire_shapes(design, widths, data["routing"], True)]
    for name, data in design["nets"].items():
        shapes += [(name, shape) for shape in wire_shapes(design, widths, data["routing"], False)]
    for name, pin in design["pins"].items():
        x, y = pin["location"] or (0, 0)
        shapes += [(name, (layer, x + x1, y + y1, x + x2, y + y2))
                   for layer, x1, y1, x2, y2 in pin["shapes"]]
    problems = []
    m7_shapes = 0
    for name, (layer, x1, y1, x2, y2) in shapes:
        if layer != "M7":
            continue
        m7_shapes += 1
        track = on_reserved(x1, x2)
        if track is not None:
            problems.append(f"{name} has an M7 shape at x {x1 / design['units']:.3f} um "
                            f"on the reserved track at {track / design['units']:.3f} um")
    blocked = {(x1 + x2) // 2 for layer, x1, y1, x2, y2 in design["blockages"] if layer == "M7"}
    if blocked and blocked != set(reserved):
        problems.append(f"{len(blocked)} M7 obstructions for {len(reserved)} reserved tracks")
    results.append((not problems, "reserved M7 tracks", "; ".join(problems[:8]) or
                    f"{len(reserved)} reserved tracks clear of {m7_shapes} M7 shapes, "
                    f"{len(blocked)} obstructions"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan or placed DEF")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--package", default=os.path.join(root, "rtl", "sampler_pkg.sv"))
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    results = []
    try:
        config = read_config(arguments.config)
        for name in ("CORE_AREA", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
            if name not in config:
                raise Failure(f"{arguments.config} sets no {name}")
        package = read_package(arguments.package)
        lef_dir = os.path.join(arguments.platform, "lef")
        lefs = [os.path.join(lef_dir, name) for name in (
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "fakeram_256x64.lef")]
        masters, widths = read_lefs(lefs)
        design = read_def(arguments.def_file)
        check_utilization(design, masters, config, results)
        check_macros(design, masters, config, results)
        check_pins(design, results)
        check_scan(design, masters, package, results)
        check_layers(design, widths, config, results)
        check_tracks(design, widths, results)
    except (Failure, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        results.append((False, "input", f"{type(error).__name__}: {error}"))

    for ok, item, detail in results:
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    passed = sum(1 for ok, _, _ in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
