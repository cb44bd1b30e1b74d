#!/usr/bin/env python3
"""Spare cell clusters of a shadow_sampler layout, and their use by a metal-only ECO."""

import argparse
import os
import re
import sys
import time

from layout_facts import Facts, FactsError

SUFFIX = "_ASAP7_75t_L"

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
PLACED = ("PLACED", "FIXED", "COVER")
DETAILS_LISTED = 12


def count(number, noun):
    return f"{number} {noun if number == 1 else noun + 's'}"


def placement(inst, units):
    if inst["status"] not in PLACED:
        return inst["status"]
    return f"{inst['status']} ({inst['x'] / units:.3f}, {inst['y'] / units:.3f}) {inst['orient']}"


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


def spare_connections(facts):
    """Nets of every spare pin, and the pins of every net that touches a spare."""
    connections = {}
    spare_nets = {}
    for net, fields in facts.nets.items():
        for inst, pin in fields["pins"]:
            if inst.startswith("spare_"):
                connections.setdefault(inst, {}).setdefault(pin, []).append(net)
                spare_nets[net] = fields["pins"]
    return connections, spare_nets


def read_used_list(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            names.update(words)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="facts of the floorplan, placed or final layout")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from a cell site to the nearest cluster")
    parser.add_argument("--clusters", type=int, required=True, help="fewest clusters")
    parser.add_argument("--reference", metavar="FACTS", help="facts of an earlier layout of the block")
    parser.add_argument("--used", metavar="FILE",
                        help="spare instances that the layout is meant to use, one a line")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo in um")
    parser.add_argument("--grid", type=float, default=0.25, help="sampling step in um")
    parser.add_argument("--report", required=True, help="copy of the report")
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
    try:
        design = Facts(arguments.facts)
        reference = Facts(arguments.reference) if arguments.reference else None
        expected_used = read_used_list(arguments.used) if arguments.used else None
    except (FactsError, OSError, UnicodeDecodeError) as error:
        say(f"spare check of {arguments.facts}")
        say(f"  cannot read the input: {error}")
        failures.append("unreadable input")
        return finish()
    say(f"spare check of {design.layout}")
    if arguments.max_distance <= 0 or arguments.clusters < 1 or arguments.halo < 0 \
            or not 0 < arguments.grid <= 1:
        say("  limits: distance and cluster count must be positive, the halo not negative, "
            "the grid at most 1 um")
        failures.append("bad limits")
        return finish()

    # Library
    masters = design.masters
    for master, (inputs, output) in PINS.items():
        found = design.signal_pins(master + SUFFIX) if master + SUFFIX in masters else None
        expected = dict.fromkeys(inputs, "INPUT") | {output: "OUTPUT"}
        if found != expected:
            say(f"  library: {master + SUFFIX} has the pins {found}, not {expected}")
            failures.append("unexpected spare masters")
            return finish()
    macros = {name for name, master in masters.items() if master["class"] == "BLOCK"}
    units = design.units
    components = design.instances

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
                not_fixed.append(f"{name} is {component['status']}")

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
            if component["status"] not in PLACED:
                fail("unplaced macro", [f"{name} has no placement"])
                continue
            macro_boxes.append(design.box(name))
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

    # Tie nets
    connections, spare_nets = spare_connections(design)
    stray_pins = []
    for name, pins in connections.items():
        match = SPARE_NAME.fullmatch(name)
        member = match.group(2) if match else None
        if member in MEMBERS:
            inputs, output = PINS[MEMBERS[member]]
            stray_pins += [f"{name} {pin} on {', '.join(nets)} is no pin of {MEMBERS[member]}"
                           for pin, nets in pins.items() if pin not in inputs + (output,)]
    tie_faults = []
    tie_nets = {}
    cluster_tie = {}
    for number, members in sorted(clusters.items()):
        tie_name = members.get(TIE)
        outputs = connections.get(tie_name, {}).get(TIE_PIN, []) if tie_name else []
        if tie_name and len(outputs) != 1:
            tie_faults.append(f"{tie_name} {TIE_PIN} on {len(outputs)} nets")
        tie_net = outputs[0] if len(outputs) == 1 else None
        if tie_net is None:
            tie_faults.append(f"{labels[number]} has no tie net")
            continue
        cluster_tie[number] = tie_net
        tie_nets[tie_net] = labels[number]
        members_pins = {(name, pin) for member, name in members.items()
                        for pin in PINS[MEMBERS[member]][0]} | {(tie_name, TIE_PIN)}
        extra = [f"{inst} {pin}" for inst, pin in spare_nets[tie_net] if (inst, pin) not in members_pins]
        if extra:
            tie_faults.append(f"tie net {tie_net} of {labels[number]} also has "
                              f"{', '.join(extra[:4])}" + (" ..." if len(extra) > 4 else ""))
    say(f"  tie nets: {len(tie_nets)} of {len(clusters)} clusters, "
        f"{sum(len(spare_nets[net]) for net in tie_nets)} pins")
    if tie_faults:
        fail(f"{count(len(tie_faults), 'tie net fault')}", tie_faults)
    if stray_pins:
        fail(f"{count(len(stray_pins), 'unexpected spare pin')}", stray_pins)

    # Use of the spares
    # A spare is used when an input has left its tie net or its output drives a load. A free
    # one must be fully tied, and a used one must drive a load, or the edit is half done.
    used = {}
    loose = []
    undriven = []
    by_master_use = {}
    by_cluster_use = {}
    for number, members in sorted(clusters.items()):
        tie_net = cluster_tie.get(number)
        for member, name in sorted(members.items()):
            if member == TIE:
                continue
            inputs, output = PINS[MEMBERS[member]]
            pins = connections.get(name, {})
            off_tie = {pin: pins.get(pin, []) for pin in inputs if pins.get(pin) != [tie_net]}
            output_nets = pins.get(output, [])
            loads = [(inst, pin) for net in output_nets for inst, pin in spare_nets[net]
                     if (inst, pin) != (name, output)]
            is_used = any(off_tie.values()) or bool(loads)
            master = components[name]["master"]
            by_master_use.setdefault(master, [0, 0])[0 if is_used else 1] += 1
            by_cluster_use.setdefault(labels[number], [])
            if is_used:
                used[name] = (output_nets, off_tie)
                by_cluster_use[labels[number]].append(member)
                if not loads:
                    undriven.append(f"{name} {output} " + (f"on {', '.join(output_nets)} drives no load"
                                                           if output_nets else "is open"))
                undriven += [f"{name} {pin} on no net" for pin, nets in off_tie.items() if not nets]
            else:
                loose += [f"{name} {pin} on no net, not the tie net {tie_net}"
                          for pin in off_tie if tie_net]
                if output_nets:
                    loose.append(f"{name} {output} on {', '.join(output_nets)}, not open")
    logic_spares = sum(sum(pair) for pair in by_master_use.values())
    say(f"  use: {len(used)} of {logic_spares} spare logic cells used, {logic_spares - len(used)} free")
    say(f"    {'master':<24} {'used':>5} {'free':>5}")
    for master, (used_count, free_count) in sorted(by_master_use.items()):
        say(f"    {master:<24} {used_count:5d} {free_count:5d}")
    busy = {label: members for label, members in by_cluster_use.items() if members}
    for label, members in busy.items():
        say(f"    cluster {label}: {len(members)} used ({', '.join(members)}), "
            f"{len(MEMBERS) - 1 - len(members)} free")
    say(f"    {count(len(by_cluster_use) - len(busy), 'cluster')} with every spare free")
    for name, (output_nets, off_tie) in sorted(used.items()):
        inputs = ", ".join(f"{pin} on {', '.join(nets) or 'no net'}" for pin, nets in off_tie.items())
        say(f"    {name} drives {', '.join(output_nets) or 'no net'}"
            + (f", inputs {inputs}" if inputs else ""))
    if loose:
        fail(f"{count(len(loose), 'free spare pin')} not tied as placed", loose)
    if undriven:
        fail(f"{count(len(undriven), 'used spare pin')} left open", undriven)
    if expected_used is not None:
        unknown = sorted(expected_used - {name for name in components if name.startswith("spare_")})
        surplus = sorted(set(used) - expected_used)
        short = sorted(expected_used - set(used) - set(unknown))
        say(f"  expected use: {count(len(expected_used), 'spare')} listed in {arguments.used}")
        if unknown:
            fail(f"{count(len(unknown), 'listed name')} of no spare", unknown)
        if surplus or short:
            fail("used spares differ from the list", [f"{name} used, not listed" for name in surplus]
                 + [f"{name} listed, not used" for name in short])

    # Rows and positions
    rows = [row[2:] for row in design.rows]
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
            if components[name]["status"] not in PLACED:
                continue
            box = design.box(name)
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
    # Only presence, master and placement are compared, because a metal-only ECO rewires
    # spares by design. Their wiring is judged above, as use.
    if reference is None:
        say("  untouched: no reference layout given")
    else:
        old = reference.instances
        old_spares = {name for name in old if name.startswith("spare_")}
        new_spares = {name for name in components if name.startswith("spare_")}
        changes = [f"{name} only in the reference" for name in sorted(old_spares - new_spares)]
        changes += [f"{name} not in the reference" for name in sorted(new_spares - old_spares)]
        for name in sorted(old_spares & new_spares):
            if old[name]["master"] != components[name]["master"]:
                changes.append(f"{name} master {old[name]['master']} became {components[name]['master']}")
            old_place = placement(old[name], reference.units)
            new_place = placement(components[name], units)
            if old_place != new_place:
                changes.append(f"{name} placement {old_place} became {new_place}")
        say(f"  untouched: {len(old_spares & new_spares)} spares compared with "
            f"{reference.layout}, {count(len(changes), 'change')} of place or master")
        if not old_spares:
            fail("no spares in the reference layout")
        if changes:
            fail(f"{count(len(changes), 'change')} against the reference", changes)

    say(f"  run time: {time.monotonic() - started:.1f} s")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
