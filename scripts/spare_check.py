#!/usr/bin/env python3
"""Spare cell clusters of a shadow_sampler DEF."""

import argparse
import os
import re
import sys
import time

SUFFIX = "_ASAP7_75t_L"
CELL_LEF = "asap7sc7p5t_28_L_1x_220121a.lef"
MACRO_LEF = "fakeram_256x64.lef"

MEMBERS = {
    "inv0": "INVx2", "inv1": "INVx2",
    "buf0": "BUFx2", "buf1": "BUFx2",
    "nand0": "NAND2x1", "nand1": "NAND2x1",
    "nor0": "NOR2x1", "nor1": "NOR2x1",
    "aoi0": "AOI22x1",
    "mux0": "AO22x1",
    "flop0": "SDFHx1", "flop1": "SDFHx1",
    "tie": "TIELOx1",
}
TIE = "tie"
TIE_PIN = "L"

# Inputs and output of each spare master
PINS = {
    "INVx2": (("A",), "Y"),
    "BUFx2": (("A",), "Y"),
    "NAND2x1": (("A", "B"), "Y"),
    "NOR2x1": (("A", "B"), "Y"),
    "AOI22x1": (("A1", "A2", "B1", "B2"), "Y"),
    "AO22x1": (("A1", "A2", "B1", "B2"), "Y"),
    "SDFHx1": (("CLK", "D", "SE", "SI"), "QN"),
    "TIELOx1": ((), "L"),
}

SPARE_NAME = re.compile(r"spare_c(\d{2,})_(\w+)")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS",
                    "GROUPS", "STYLES"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "GENERATE",
                  "PROPERTY", "MASKSHIFT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DETAILS_LISTED = 12


class InputError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun if number == 1 else noun + 's'}"


def read_lef(path):
    """Class, size in microns, signal pins with their directions and supply pins of every
    macro and site of a LEF file."""
    masters = {}
    name = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE") and name is None:
                name = words[1]
                masters[name] = {"class": None, "size": None, "pins": {}, "supplies": set()}
            elif name is None:
                continue
            elif words[:1] == ["CLASS"] and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}: bad SIZE of {name}")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif words[:1] == ["DIRECTION"] and pin in masters[name]["pins"]:
                masters[name]["pins"][pin] = words[1]
            elif words[:1] == ["USE"] and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                masters[name]["supplies"].add(pin)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
            elif words == ["END", name]:
                name = None
    for master_name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"{path}: {master_name} has no SIZE")
    return masters


def statements(lines, section, path):
    """Token lists of the statements of a DEF section, up to its END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise InputError(f"{path}: '{line.strip()}' inside {section}")
            return
        tokens.extend(words)
        if words[-1] == ";":
            yield tokens
            tokens = []
    raise InputError(f"{path}: {section} has no END")


def net_statements(lines, path):
    """Name and connections of every net. Routing after the first top-level '+' is skipped
    unread, which keeps a routed DEF quick."""
    tokens = []
    routing = False
    depth = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and not routing and words[0] == "END":
            if words[1:] != ["NETS"]:
                raise InputError(f"{path}: '{line.strip()}' inside NETS")
            return
        if not routing:
            for index, word in enumerate(words):
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word == "+" and depth == 0:
                    tokens.extend(words[:index])
                    routing = True
                    break
            else:
                tokens.extend(words)
        if words[-1] == ";":
            if not routing:
                tokens.pop()
            yield parse_net(tokens, path)
            tokens = []
            routing = False
            depth = 0
    raise InputError(f"{path}: NETS has no END")


def parse_net(tokens, path):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}: unparsed net '{' '.join(tokens[:6])}'")
    pins = []
    index = 2
    while index < len(tokens):
        end = index + 3
        if tokens[end:end + 2] == ["+", "SYNTHESIZED"]:
            end += 2
        if tokens[index] != "(" or end >= len(tokens) or tokens[end] != ")":
            raise InputError(f"{path}: unparsed connection in net {tokens[1]}: "
                             f"'{' '.join(tokens[index:index + 5])}'")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    return tokens[1], pins


def parse_component(tokens, path):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{path}: unparsed component '{' '.join(tokens[:6])}'")
    component = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
    index = 3
    last = len(tokens) - 1
    while index < last:
        if tokens[index] != "+" or index + 1 >= last:
            raise InputError(f"{path}: unparsed component {tokens[1]} at '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            words = tokens[index + 2:index + 7]
            if len(words) < 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTS:
                raise InputError(f"{path}: unparsed placement of {tokens[1]}")
            component.update(status=key, x=int(words[1]), y=int(words[2]), orient=words[4])
            index += 7
        elif key == "UNPLACED":
            component["status"] = key
            index += 2
        elif key in COMPONENT_KEYS:
            index += 2
            while index < last and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"{path}: unknown key {key} in component {tokens[1]}")
    return tokens[1], component


def read_def(path, sites):
    """Units, die box, rows, components and the nets that touch a spare or use a wildcard."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "spare_nets": {},
              "wildcards": [], "nets": 0}
    ended = False
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                while words[-1] != ";":
                    words += next(lines).split()
                numbers = [int(word) for word in words[1:-1] if word not in ("(", ")")]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise InputError(f"{path}: unparsed DIEAREA")
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                 max(numbers[0::2]), max(numbers[1::2]))
            elif key == "ROW":
                design["rows"].append(parse_row(words, path, sites))
            elif key == "COMPONENTS":
                expected = int(words[1])
                for tokens in statements(lines, "COMPONENTS", path):
                    name, component = parse_component(tokens, path)
                    if name in design["components"]:
                        raise InputError(f"{path}: component {name} given twice")
                    design["components"][name] = component
                if len(design["components"]) != expected:
                    raise InputError(f"{path}: {len(design['components'])} components, "
                                     f"{expected} announced")
            elif key == "NETS":
                expected = int(words[1])
                for name, pins in net_statements(lines, path):
                    design["nets"] += 1
                    if any(component.startswith("spare_") for component, _ in pins):
                        design["spare_nets"][name] = pins
                    design["wildcards"] += [(name, pin) for component, pin in pins
                                            if component == "*"]
                if design["nets"] != expected:
                    raise InputError(f"{path}: {design['nets']} nets, {expected} announced")
            elif key in SKIPPED_SECTIONS:
                for skipped in lines:
                    if skipped.split()[:2] == ["END", key]:
                        break
                else:
                    raise InputError(f"{path}: {key} has no END")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
    missing = [part for part, value in (("UNITS", design["units"]), ("DIEAREA", design["die"]),
                                        ("ROW", design["rows"]),
                                        ("COMPONENTS", design["components"]))
               if not value]
    if missing or not ended:
        raise InputError(f"{path}: no {', '.join(missing) or 'END DESIGN'}")
    if design["nets"] == 0:
        raise InputError(f"{path}: no NETS")
    return design


def parse_row(words, path, sites):
    match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+))?"
                         r"(?: STEP (-?\d+) (-?\d+))?(?: \+ .*)? ;", " ".join(words))
    if not match or match.group(5) not in ORIENTS:
        raise InputError(f"{path}: unparsed '{' '.join(words)}'")
    _, site, x, y, orient, columns, rows, step_x, step_y = match.groups()
    if site not in sites:
        raise InputError(f"{path}: row {match.group(1)} on the unknown site {site}")
    return {"site": site, "x": int(x), "y": int(y), "orient": orient,
            "columns": int(columns or 1), "rows": int(rows or 1),
            "step_x": int(step_x or 0), "step_y": int(step_y or 0)}


def row_boxes(design, sites):
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        width, height = (round(size * units) for size in sites[row["site"]]["size"])
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["columns"] - 1) * row["step_x"] + width,
                      row["y"] + (row["rows"] - 1) * row["step_y"] + height))
    return boxes


def placed_box(component, size, units):
    width, height = (round(value * units) for value in size)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def placement(component, units):
    if component["x"] is None:
        return component["status"] or "none"
    return (f"{component['status']} ({component['x'] / units:.3f}, {component['y'] / units:.3f}) "
            f"{component['orient']}")


def free_intervals(rows, blocks):
    """Stretches of each row that no macro or halo reaches into."""
    stretches = []
    for x1, y1, x2, y2 in rows:
        pieces = [(x1, x2)]
        for bx1, by1, bx2, by2 in blocks:
            if by1 >= y2 or by2 <= y1 or bx1 >= x2 or bx2 <= x1:
                continue
            pieces = [part for start, end in pieces
                      for part in ((start, min(end, bx1)), (max(start, bx2), end))
                      if part[1] > part[0]]
        stretches += [(start, end, y1, y2) for start, end in pieces]
    return stretches


def largest_distance(stretches, positions, step):
    """Largest Manhattan distance to the nearest cluster, sampled along every row edge."""
    lines = {}
    for x1, x2, y1, y2 in stretches:
        count = int((x2 - x1) // step)
        xs = [x1 + index * step for index in range(count + 1)]
        if xs[-1] != x2:
            xs.append(x2)
        for y in (y1, y2):
            lines.setdefault(y, set()).update(xs)
    worst = (-1, None, None, None)
    points = 0
    for y, xs in lines.items():
        offsets = [(cx, abs(y - cy), name) for name, (cx, cy) in positions.items()]
        for x in xs:
            nearest = min(abs(x - cx) + dy for cx, dy, _ in offsets)
            if nearest > worst[0]:
                cluster = min(offsets, key=lambda entry: abs(x - entry[0]) + entry[1])[2]
                worst = (nearest, x, y, cluster)
        points += len(xs)
    return worst, points


def spare_connections(design):
    """Nets of every spare pin, from the nets that touch a spare."""
    connections = {}
    for net, pins in design["spare_nets"].items():
        for component, pin in pins:
            if component.startswith("spare_"):
                connections.setdefault(component, {}).setdefault(pin, []).append(net)
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="floorplan, placed or final DEF")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from a cell site to the nearest cluster")
    parser.add_argument("--clusters", type=int, required=True, help="fewest clusters")
    parser.add_argument("--reference", metavar="DEF", help="earlier DEF of the same layout")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo in um")
    parser.add_argument("--grid", type=float, default=0.25, help="sampling step in um")
    parser.add_argument("--report", required=True, help="copy of the report")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms", "asap7"))
    arguments = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)
        print(text)

    def fail(reason, details=()):
        failures.append(reason)
        for detail in list(details)[:DETAILS_LISTED]:
            say(f"    {detail}")
        if len(details) > DETAILS_LISTED:
            say(f"    ... {len(details) - DETAILS_LISTED} more")

    def finish():
        if failures:
            say(f"spare check: failed ({'; '.join(failures)})")
        else:
            say("spare check: passed")
        try:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"spare check: cannot write the report: {error}")
            return 1
        return 1 if failures else 0

    started = time.monotonic()
    say(f"spare check of {arguments.def_file}")
    if arguments.max_distance <= 0 or arguments.clusters < 1 or arguments.halo < 0 \
            or not 0 < arguments.grid <= 1:
        say("  limits: distance and cluster count must be positive, the halo not negative, "
            "the grid at most 1 um")
        failures.append("bad limits")
        return finish()

    # Libraries and layouts
    try:
        cells = read_lef(os.path.join(arguments.platform, "lef", CELL_LEF))
        macros = {name: master for name, master in
                  read_lef(os.path.join(arguments.platform, "lef", MACRO_LEF)).items()
                  if (master["class"] or "").startswith("BLOCK")}
        sites = {name: master for name, master in cells.items() if master["class"] == "CORE"
                 and name not in macros and not name.endswith(SUFFIX)}
        if not macros or not sites:
            raise InputError("no macro or site in the LEF files")
        for master, (inputs, output) in PINS.items():
            lef_pins = cells.get(master + SUFFIX, {}).get("pins", {})
            expected = dict.fromkeys(inputs, "INPUT") | {output: "OUTPUT"}
            if lef_pins != expected:
                raise InputError(f"{master + SUFFIX} has the pins {lef_pins} in the LEF, "
                                 f"not {expected}")
        design = read_def(arguments.def_file, sites)
        reference = read_def(arguments.reference, sites) if arguments.reference else None
    except (InputError, OSError, ValueError, IndexError, StopIteration) as error:
        say(f"  cannot read the input: {type(error).__name__}: {error}")
        failures.append("unreadable input")
        return finish()
    units = design["units"]
    components = design["components"]

    # Clusters and their members
    clusters = {}
    strangers = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in MEMBERS:
            strangers.append(name)
            continue
        clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
    labels = {number: f"c{number:02d}" for number in clusters}
    say(f"  clusters: {len(clusters)} found, at least {arguments.clusters} required"
        + (f" ({labels[min(clusters)]} to {labels[max(clusters)]})" if clusters else ""))
    if not clusters:
        fail("no spare clusters")
    elif len(clusters) < arguments.clusters:
        fail(f"{count(len(clusters), 'cluster')}, fewer than {arguments.clusters}")
    gaps = sorted(set(range(max(clusters, default=-1) + 1)) - set(clusters))
    if gaps:
        fail("cluster numbers with gaps", [f"no cluster c{number:02d}" for number in gaps])
    if strangers:
        fail("spare instances outside the naming", [f"{name} is no cluster member"
                                                   for name in strangers])

    missing = []
    wrong_masters = []
    not_fixed = []
    for number, members in sorted(clusters.items()):
        for member, master in MEMBERS.items():
            name = members.get(member)
            if name is None:
                missing.append(f"spare_{labels[number]}_{member} ({master}) missing")
                continue
            component = components[name]
            if component["master"] != master + SUFFIX:
                wrong_masters.append(f"{name} is {component['master']}, not {master + SUFFIX}")
            if component["status"] != "FIXED":
                not_fixed.append(f"{name} is {component['status'] or 'without placement'}")

    # Spares by master and their share
    by_master = {}
    for members in clusters.values():
        for name in members.values():
            master = components[name]["master"]
            by_master[master] = by_master.get(master, 0) + 1
    spares = sum(by_master.values())
    ties = sum(1 for members in clusters.values() if TIE in members)
    macro_boxes = []
    logic = 0
    for name, component in components.items():
        master = component["master"]
        if master in macros:
            if component["status"] not in ("PLACED", "FIXED", "COVER"):
                fail("unplaced macro", [f"{name} has no placement"])
                continue
            macro_boxes.append(placed_box(component, macros[master]["size"], units))
        elif not (name.startswith("spare_") or master.startswith(("TAPCELL", "FILLER", "DECAP"))):
            logic += 1
    say("  spares by master:")
    for master, number in sorted(by_master.items()):
        say(f"    {master:<24} {number:5d}")
    say(f"  spare share: {spares - ties} spare logic cells and {ties} tie cells against "
        f"{logic:,} logic cells, {100.0 * (spares - ties) / max(logic, 1):.2f}% "
        f"({100.0 * spares / max(logic, 1):.2f}% with the ties)")
    if missing:
        fail(f"{count(len(missing), 'cluster member')} missing", missing)
    if wrong_masters:
        fail(f"{count(len(wrong_masters), 'spare')} of the wrong master", wrong_masters)
    if not_fixed:
        fail(f"{count(len(not_fixed), 'spare')} not FIXED", not_fixed)

    # Tie nets, inputs and outputs
    connections = spare_connections(design)
    stray_pins = []
    for name, pins in connections.items():
        match = SPARE_NAME.fullmatch(name)
        member = match.group(2) if match else None
        if name not in components:
            stray_pins.append(f"net pin of {name}, which is no component")
        elif member in MEMBERS:
            inputs, output = PINS[MEMBERS[member]]
            supplies = cells[MEMBERS[member] + SUFFIX]["supplies"]
            stray_pins += [f"{name} {pin} on {', '.join(nets)} is no pin of {MEMBERS[member]}"
                           for pin, nets in pins.items()
                           if pin not in inputs + (output,) and pin not in supplies]
    spare_pins = {pin for inputs, output in PINS.values() for pin in inputs + (output,)}
    stray_pins += [f"net {net} connects pin {pin} of every component"
                   for net, pin in design["wildcards"] if pin in spare_pins]
    off_tie = []
    driven = []
    tie_nets = {}
    for number, members in sorted(clusters.items()):
        tie_name = members.get(TIE)
        outputs = connections.get(tie_name, {}).get(TIE_PIN, []) if tie_name else []
        if tie_name and len(outputs) != 1:
            off_tie.append(f"{tie_name} {TIE_PIN} on {len(outputs)} nets")
        tie_net = outputs[0] if len(outputs) == 1 else None
        if tie_net is None:
            off_tie.append(f"{labels[number]} has no tie net")
        expected = {(tie_name, TIE_PIN)}
        for member, name in members.items():
            inputs, output = PINS[MEMBERS[member]]
            pins = connections.get(name, {})
            for pin in inputs:
                expected.add((name, pin))
                nets = pins.get(pin, [])
                if tie_net and nets != [tie_net]:
                    off_tie.append(f"{name} {pin} on {', '.join(nets) or 'no net'}, "
                                   f"not the tie net {tie_net}")
            if member != TIE and pins.get(output):
                driven.append(f"{name} {output} on {', '.join(pins[output])}")
        if tie_net:
            tie_nets[tie_net] = labels[number]
            extra = [f"{component} {pin}" for component, pin in design["spare_nets"][tie_net]
                     if (component, pin) not in expected]
            if extra:
                off_tie.append(f"tie net {tie_net} of {labels[number]} also has "
                               f"{', '.join(extra[:4])}" + (" ..." if len(extra) > 4 else ""))
    say(f"  tie nets: {len(tie_nets)} of {len(clusters)} clusters, "
        f"{sum(len(design['spare_nets'][net]) for net in tie_nets)} pins")
    if off_tie:
        fail(f"{count(len(off_tie), 'tie net fault')}", off_tie)
    if driven:
        fail(f"{count(len(driven), 'spare output')} connected", driven)
    if stray_pins:
        fail(f"{count(len(stray_pins), 'unexpected spare pin')}", stray_pins)

    # Rows and positions
    rows = row_boxes(design, sites)
    rows_at = {}
    for box in rows:
        rows_at.setdefault(box[1], []).append(box)
    row_height = min(box[3] - box[1] for box in rows)
    positions = {}
    row_faults = []
    for number, members in sorted(clusters.items()):
        boxes = []
        row_ys = set()
        for name in members.values():
            component = components[name]
            if component["status"] not in ("PLACED", "FIXED", "COVER"):
                continue
            size = cells.get(component["master"], {}).get("size", (0.0, 0.0))
            box = placed_box(component, size, units)
            boxes.append(box)
            if not any(x1 <= box[0] and box[2] <= x2 for x1, _, x2, _ in rows_at.get(box[1], [])):
                row_faults.append(f"{name} at ({box[0] / units:.3f}, {box[1] / units:.3f}) "
                                  f"is off the rows")
            row_ys.add(box[1])
        if not boxes:
            continue
        ys = sorted(row_ys)
        if len(ys) != 2 or ys[1] - ys[0] != row_height:
            row_faults.append(f"{labels[number]} lies in {count(len(ys), 'row')} "
                              f"({', '.join(f'{y / units:.2f}' for y in ys)}), "
                              f"not two adjacent ones")
        x1, y1 = (min(box[axis] for box in boxes) for axis in (0, 1))
        x2, y2 = (max(box[axis] for box in boxes) for axis in (2, 3))
        positions[labels[number]] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if row_faults:
        fail(f"{count(len(row_faults), 'row placement fault')}", row_faults)

    # Distance figure
    halo = round(arguments.halo * units)
    blocks = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in macro_boxes]
    stretches = free_intervals(rows, blocks)
    limit = arguments.max_distance
    if not positions:
        say("  distance: no placed cluster to measure from")
        fail("distance not measured")
    elif not stretches:
        say("  distance: no free row area")
        fail("distance not measured")
    else:
        (distance, x, y, cluster), points = largest_distance(
            stretches, positions, max(1, round(arguments.grid * units)))
        distance /= units
        cx, cy = positions[cluster]
        say(f"  distance: largest {distance:.2f} um (limit {limit:g} um) at ({x / units:.2f}, "
            f"{y / units:.2f}), from {cluster} at ({cx / units:.2f}, {cy / units:.2f})")
        say(f"    {points:,} points every {arguments.grid:g} um along the row edges, outside "
            f"{len(macro_boxes)} macros and their {arguments.halo:g} um halo")
        if distance > limit:
            fail(f"distance {distance:.2f} um over {limit:g} um")

    # Untouched
    if reference is None:
        say("  untouched: no reference DEF given")
    else:
        old_connections = spare_connections(reference)
        old_spares = {name for name in reference["components"] if name.startswith("spare_")}
        new_spares = {name for name in components if name.startswith("spare_")}
        changes = [f"{name} only in the reference" for name in sorted(old_spares - new_spares)]
        changes += [f"{name} not in the reference" for name in sorted(new_spares - old_spares)]
        for name in sorted(old_spares & new_spares):
            old = reference["components"][name]
            new = components[name]
            if old["master"] != new["master"]:
                changes.append(f"{name} master {old['master']} became {new['master']}")
            old_place = placement(old, reference["units"])
            new_place = placement(new, units)
            if old_place != new_place:
                changes.append(f"{name} placement {old_place} became {new_place}")
            old_pins = {pin: sorted(nets) for pin, nets in old_connections.get(name, {}).items()}
            new_pins = {pin: sorted(nets) for pin, nets in connections.get(name, {}).items()}
            for pin in sorted(set(old_pins) | set(new_pins)):
                if old_pins.get(pin) != new_pins.get(pin):
                    before = ", ".join(old_pins.get(pin, [])) or "no net"
                    after = ", ".join(new_pins.get(pin, [])) or "no net"
                    changes.append(f"{name} {pin} on {before} became {after}")
        say(f"  untouched: {len(old_spares & new_spares)} spares compared with "
            f"{arguments.reference}, {count(len(changes), 'change')}")
        if not old_spares:
            fail("no spares in the reference DEF")
        if changes:
            fail(f"{count(len(changes), 'change')} against the reference", changes)

    say(f"  run time: {time.monotonic() - started:.1f} s")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
