#!/usr/bin/env python3
"""Closure tables of the shadow sampler from the figures of a final layout."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

from rst_text import heading, table

RUNS = (("func", "SS"), ("shift", "SS"), ("func", "FF"))
CLASS_ENDS = 1000
AGREEMENT_PS = 0.5
TILE_UM = 10.8
RESERVED_EVERY = 3
FULL_SHARE = 0.8
FULL_ADDERS = ("FAx1", "HAxp5", "MAJx2", "MAJx3", "MAJIxp5")


class InputError(Exception):
    pass


# Figures of one mode and corner

class Run:
    def __init__(self, path):
        self.path = path
        self.worst = {}
        self.ends = {"max": [], "min": []}
        self.points = defaultdict(list)
        self.clocks = {}
        self.rows = defaultdict(list)
        finished = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "worst":
                        self.worst[fields[1]] = float(fields[2]) * 1000
                    elif kind == "end":
                        side, rank, slack, start, end = fields[1:6]
                        self.ends[side].append(End(int(rank), float(slack) * 1000, start, end, fields[6], fields[7]))
                    elif kind == "point":
                        side, rank, pin, cell, arrival = fields[1:6]
                        self.points[side, int(rank)].append((pin, cell, float(arrival) * 1000))
                    elif kind == "clock":
                        side, rank, launch, capture = fields[1:5]
                        self.clocks[side, int(rank)] = (number_or_none(launch), number_or_none(capture))
                    elif kind == "done":
                        finished = True
                    else:
                        self.rows[kind].append(fields[1:])
                except (IndexError, ValueError) as error:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
        if not finished:
            raise InputError(f"{path}: the figures end early (no 'done' line)")
        for side in ("max", "min"):
            if side not in self.worst or not self.ends[side]:
                raise InputError(f"{path}: no {'setup' if side == 'max' else 'hold'} endpoints")
            self.ends[side].sort(key=lambda end: end.rank)


class End:
    def __init__(self, rank, slack, start, end, start_cell, end_cell):
        self.rank = rank
        self.slack = slack
        self.start = start
        self.end = end
        self.start_cell = start_cell
        self.end_cell = end_cell
        self.kind = classify(start, end)


def number_or_none(text):
    return None if text == "-" else float(text) * 1000


# Path classes
# The first rule that matches names the class, so the narrow ones come first.

def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def is_port(pin):
    return "/" not in pin


def in_ring(pin):
    if is_port(pin):
        return pin.startswith("ring_")
    return instance(pin).startswith(("u_ring_node", "u_ring_reset"))


def classify(start, end):
    end_pin = end.rsplit("/", 1)[-1]
    source = instance(start)
    target = instance(end)
    if end_pin in ("SI", "SE") or start.startswith(("scan_in", "scan_en")) or end.startswith("scan_out"):
        return "scan"
    if in_ring(start) != in_ring(end):
        return "crossing"
    if is_port(start) or is_port(end):
        return "port"
    if source.startswith(("u_core_reset", "u_ring_reset")):
        return "reset synchronizer" if target.startswith(("u_core_reset", "u_ring_reset")) else "reset fan-out"
    if in_ring(start):
        return "configuration ring"
    if source.startswith("u_back.u_buffer.") or re.search(r"\.u_crossbar\.xbar_|\.u_filter\.", target):
        return "SRAM read to compare"
    if ".u_crossbar.rd_" in source:
        return "read-side fields"
    if ".u_sram." in target:
        return "bank address and write"
    if source.startswith(("u_back.u_scheduler.", "u_back.u_miss.")) \
            and (target.startswith("g_lane[") or target.startswith("u_back.g_tag[")):
        return "stall fan-out"
    if re.search(r"\.u_coord_transform\.(xf1_partial_|transform_coordinate|transform_weight)", target):
        return "transform multiply"
    if ".u_blend." in target or (".u_blend." in source and ".u_queue." in target):
        return "blend multiply"
    if target.startswith("u_back.g_tag[") or ".entry_" in target and source.startswith("u_back.g_tag["):
        return "tag lookup"
    if source.startswith(("u_back.u_scheduler.", "u_back.u_miss.")) or target.startswith("u_back.g_table["):
        return "issue and replacement"
    if ".u_cascade_select." in target or ".u_coord_transform." in target:
        return "cascade select"
    if ".u_footprint_setup." in target:
        return "footprint setup"
    if source.startswith("u_commit") or target.startswith("u_commit"):
        return "configuration"
    if ".u_queue." in target:
        return "result queue"
    return "other"


NEXT_STEPS = {
    "blend multiply": (
        "If the margin were needed, the LVT cells left on the chain would be swapped for SLVT "
        "first, since the chain's delay is almost all in the adders. The next step would be a "
        "carry-save form of the blend's two products with one fast final adder, which shortens "
        "the chain itself rather than each cell of it."),
    "transform multiply": (
        "If the margin were needed, the partial products would be moved a bit further apart "
        "(the split at bit 6 of the scale can move), and the LVT cells of the adder swapped "
        "for SLVT."),
    "SRAM read to compare": (
        "If the margin were needed, the read and held registers would be moved closer to the "
        "channel mouths, or the crossbar split over two stages with one of the spare cycles."),
    "stall fan-out": (
        "If the margin were needed, the stall would be registered one stage earlier for the "
        "farthest clock gates, or its tree rebuilt with larger buffers near the driver."),
}
GENERIC_NEXT_STEP = (
    "If the margin were needed, the LVT cells of the path would be swapped for SLVT first, and "
    "its logic split over a spare pipeline cycle next.")


# Sign-off's own reports

def report_worst(path):
    if not os.path.isfile(path):
        raise InputError(f"no sign-off report '{path}'")
    slacks = [float(match) * 1000 for match in
              re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", open(path).read(), re.MULTILINE)]
    if not slacks:
        raise InputError(f"{path}: no slack lines")
    return min(slacks), len(slacks)


# Layout geometry

class Geometry:
    def __init__(self, run):
        rows = run.rows
        for kind in ("die", "macro", "tracks", "segment", "read_net", "stall_tree"):
            if not rows[kind]:
                raise InputError(f"{run.path}: no '{kind}' lines, so the layout figures cannot be made")
        self.die = tuple(float(value) for value in rows["die"][0])
        self.macros = [(fields[0], *map(float, fields[1:5])) for fields in rows["macro"]]
        self.tracks = {fields[0]: [float(value) for value in fields[2:]] for fields in rows["tracks"]}
        self.supply = [tuple(map(float, fields[1:5])) for fields in rows["supply"]]
        self.segments = defaultdict(list)
        for fields in rows["segment"]:
            self.segments[fields[0]].append(tuple(map(float, fields[1:5])))
        self.free_m7 = [x for index, x in enumerate(self.tracks["M7"]) if index % RESERVED_EVERY]

    def channels(self):
        rows = defaultdict(list)
        for name, x0, y0, x1, y1 in self.macros:
            rows[round(y0, 3)].append((x0, y0, x1, y1))
        found = []
        for row in rows.values():
            row.sort()
            for left, right in zip(row, row[1:]):
                if right[0] > left[2]:
                    found.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
        return sorted(found, key=lambda box: (-box[1], box[0]))

    def m7_capacity(self, box):
        x0, y0, x1, y1 = box
        total = 0.0
        for x in self.free_m7:
            if x0 <= x <= x1:
                covered = sum(overlap(sy0, sy1, y0, y1) for sx0, sy0, sx1, sy1 in self.supply if sx0 <= x <= sx1)
                total += (y1 - y0) - covered
        return total

    def wire_in(self, layer, box):
        """Length of the layer's signal segments inside a box, split along their long side."""
        x0, y0, x1, y1 = box
        total = 0.0
        for sx0, sy0, sx1, sy1 in self.segments[layer]:
            if sy1 - sy0 >= sx1 - sx0:
                if x0 <= (sx0 + sx1) / 2 < x1:
                    total += overlap(sy0, sy1, y0, y1)
            elif y0 <= (sy0 + sy1) / 2 < y1:
                total += overlap(sx0, sx1, x0, x1)
        return total

    def tiles(self):
        x_low, y_low, x_high, y_high = self.die
        columns = math.ceil((x_high - x_low) / TILE_UM)
        rows = math.ceil((y_high - y_low) / TILE_UM)
        usage = defaultdict(lambda: defaultdict(float))
        for layer, segments in self.segments.items():
            for sx0, sy0, sx1, sy1 in segments:
                vertical = sy1 - sy0 >= sx1 - sx0
                across = (sx0 + sx1) / 2 if vertical else (sy0 + sy1) / 2
                low, high = (sy0, sy1) if vertical else (sx0, sx1)
                fixed = int((across - (x_low if vertical else y_low)) // TILE_UM)
                for step in range(int((low - (y_low if vertical else x_low)) // TILE_UM),
                                  int((high - (y_low if vertical else x_low)) // TILE_UM) + 1):
                    start = (y_low if vertical else x_low) + step * TILE_UM
                    length = overlap(low, high, start, start + TILE_UM)
                    key = (fixed, step) if vertical else (step, fixed)
                    if length > 0:
                        usage[key][layer] += length
        tiles = []
        for column in range(columns):
            for row in range(rows):
                box = (x_low + column * TILE_UM, y_low + row * TILE_UM,
                       min(x_high, x_low + (column + 1) * TILE_UM), min(y_high, y_low + (row + 1) * TILE_UM))
                width, height = box[2] - box[0], box[3] - box[1]
                capacity = {
                    "M5": height * sum(box[0] <= x < box[2] for x in self.tracks["M5"]),
                    "M6": width * sum(box[1] <= y < box[3] for y in self.tracks["M6"]),
                    "M7": self.m7_capacity((box[0], box[1], box[2] - 1e-6, box[3])),
                }
                tiles.append((box, usage[column, row], capacity))
        return tiles


def overlap(low, high, start, end):
    return max(0.0, min(high, end) - max(low, start))


# Text

def ps(value):
    return f"{value:+.1f}"


def literal(text):
    return f"``{text}``"


def worst_table(ends, count):
    rows = [[end.rank, literal(end.start), literal(end.end), ps(end.slack), end.kind] for end in ends[:count]]
    return table(["#", "Start", "End", "Slack ps", "Class"], rows)


def class_counts(runs):
    columns = [("func", "SS", "max"), ("shift", "SS", "max"), ("func", "FF", "min")]
    counts = {column: Counter(end.kind for end in runs[column[:2]].ends[column[2]][:CLASS_ENDS])
              for column in columns}
    worst = {column: {} for column in columns}
    for column in columns:
        for end in runs[column[:2]].ends[column[2]]:
            worst[column].setdefault(end.kind, end.slack)
    kinds = sorted({kind for column in columns for kind in worst[column]},
                   key=lambda kind: worst[columns[0]].get(kind, math.inf))
    rows = []
    for kind in kinds:
        row = [kind]
        for column in columns:
            found = worst[column].get(kind)
            row += [counts[column][kind], "" if found is None else ps(found)]
        rows.append(row)
    header = ["Class", "Func SS setup ends", "Worst ps", "Shift SS setup ends", "Worst ps",
              "Func FF hold ends", "Worst ps"]
    return table(header, rows)


def path_cells(run, side, rank):
    points = run.points.get((side, rank))
    if not points:
        raise InputError(f"{run.path}: no points of {side} path {rank}")
    steps = []
    previous = None
    for pin, cell, arrival in points:
        delay = 0.0 if previous is None else arrival - previous
        steps.append((pin.rsplit("/", 1)[0], pin, cell, delay, arrival))
        previous = arrival
    return steps


def cause(run, end, clocks):
    steps = path_cells(run, "max", end.rank)
    cells = []
    wire = 0.0
    logic = 0.0
    for index in range(1, len(steps)):
        owner, pin, cell, delay, arrival = steps[index]
        if owner == steps[index - 1][0]:
            logic += delay
            cells.append(cell)
        else:
            wire += delay
    clock_to_output = steps[0][4] - (clocks[0] if clocks[0] is not None else steps[0][4])
    adders = sum(cell.split("_")[0] in FULL_ADDERS for cell in cells)
    slvt = sum(cell.endswith("_SL") for cell in cells)
    launch, capture = clocks
    text = [
        f"The worst setup path at SS, {literal(end.start)} to {literal(end.end)}, is a {end.kind} path "
        f"at {ps(end.slack)} ps. After {clock_to_output:.0f} ps from clock to output it runs through "
        f"{len(cells)} cells, {adders} of them full or half adders, with {logic:.0f} ps in the cells "
        f"against {wire:.0f} ps in wire, and {slvt} of the {len(cells)} cells are SLVT already."]
    if launch is not None and capture is not None and launch > capture:
        text.append(
            f"The capture register's clock also arrives {launch - capture:.0f} ps before the launch "
            f"register's ({capture:.0f} against {launch:.0f} ps), of which the pessimism credit "
            f"returns only the shared part.")
    text.append(NEXT_STEPS.get(end.kind, GENERIC_NEXT_STEP))
    rows = []
    for index in range(1, len(steps)):
        owner, pin, cell, delay, arrival = steps[index]
        if owner == steps[index - 1][0]:
            rows.append([literal(pin), cell, f"{delay:.1f}", f"{arrival:.1f}"])
    return " ".join(text), table(["Output", "Cell", "Delay ps", "Arrival ps"], rows)


# Risk figures

def risks(run, geometry):
    ends = run.ends["max"]
    rows = []
    source_timing = "func SS timing"
    source_layout = "routed layout"

    def worst(match):
        for end in ends:
            if match(end):
                return end
        return None

    def slack_row(risk, figure, end):
        if end is None:
            raise InputError(f"{run.path}: no setup endpoint for '{figure}'")
        rows.append([risk, figure, f"{ps(end.slack)} ps to {literal(end.end)}", source_timing])

    slack_row("(a) SRAM read data", "Worst slack, SRAM output to read register",
              worst(lambda end: ".u_sram." in end.start))
    slack_row("", "Worst slack, channel-mouth registers to crossbar and compare",
              worst(lambda end: end.kind == "SRAM read to compare" and ".u_sram." not in end.start))
    read_nets = [(float(fields[2]), fields[0]) for fields in run.rows["read_net"]]
    longest, pin = max(read_nets)
    rows.append(["", "Longest read-data net (routed)", f"{longest:.1f} um from {literal(pin)}", source_layout])
    channels = geometry.channels()
    if not channels:
        raise InputError(f"{run.path}: no gap between SRAMs was found")
    m7 = sum(geometry.wire_in("M7", box) for box in channels)
    capacity = sum(geometry.m7_capacity(box) for box in channels)
    rows.append(["", f"M7 signal wire over the {len(channels)} SRAM channels",
                 f"{m7:.0f} um of {capacity:.0f} um free ({100 * m7 / capacity:.1f}%)", source_layout])

    drivers = run.rows["stall_driver"]
    if not drivers:
        raise InputError(f"{run.path}: no stall driver was traced")
    gates_total = int(run.rows["stage_gates"][0][0])
    for driver, master, gate_count in drivers:
        slack = [fields for fields in run.rows["stall_slack"] if fields[0] == driver and fields[1] == "max"]
        tree = [fields for fields in run.rows["stall_tree"] if fields[0] == driver][0]
        depths = [int(fields[2]) for fields in run.rows["stall_gate"] if fields[0] == driver]
        lanes = sorted({re.match(r"g_lane\[(\d+)\]", fields[1]).group(1)
                        for fields in run.rows["stall_gate"] if fields[0] == driver})
        if slack:
            rows.append(["(b) Stall to the front enables", f"Worst slack through {literal(driver)} ({master})",
                         f"{ps(float(slack[0][2]) * 1000)} ps to {literal(slack[0][4])}", source_timing])
        rows.append(["", "Fan-out of the stall tree",
                     f"{tree[1]} loads through {tree[2]} buffers and inverters", source_layout])
        rows.append(["", "Enable tree depth",
                     f"{min(depths)} to {max(depths)} buffers to {len(depths)} of {gates_total} stage gates, "
                     f"lanes {', '.join(lanes)}" if depths else "no stage gate reached through buffers alone",
                     source_layout])
    slack_row("", "Worst slack at a front stage-gate enable",
              worst(lambda end: re.search(r"\.u_stage_gate\.u_icg/ENA$", end.end)))

    slack_row("(c) Transform multiplies", "Worst slack",
              worst(lambda end: end.kind == "transform multiply"))

    tiles = geometry.tiles()
    used = sum(tile[1].get("M7", 0.0) for tile in tiles)
    free = sum(tile[2]["M7"] for tile in tiles)
    rows.append(["(d) Reserved M7 tracks", "M7 signal wire on the free tracks, whole die",
                 f"{used:.0f} um of {free:.0f} um ({100 * used / free:.1f}%)", source_layout])
    busy = sorted((tile for tile in tiles if tile[2]["M7"] > 0),
                  key=lambda tile: tile[1].get("M7", 0.0) / tile[2]["M7"], reverse=True)
    box, usage, capacity = busy[0]
    share = {layer: 100 * usage.get(layer, 0.0) / capacity[layer] for layer in ("M5", "M6", "M7") if capacity[layer]}
    average = {layer: 100 * sum(tile[1].get(layer, 0.0) for tile in tiles) / sum(tile[2][layer] for tile in tiles)
               for layer in ("M5", "M6")}
    rows.append(["", f"Busiest {TILE_UM:g} um tile on M7, at ({box[0]:.0f}, {box[1]:.0f}) um",
                 f"M7 {share['M7']:.0f}% of its free tracks ({share['M7'] * 2 / 3:.0f}% of all), "
                 f"M6 {share['M6']:.0f}%, M5 {share['M5']:.0f}%", source_layout])
    top = busy[:10]
    near = {layer: 100 * sum(tile[1].get(layer, 0.0) for tile in top) / sum(tile[2][layer] for tile in top)
            for layer in ("M5", "M6")}
    rows.append(["", "M6 and M5 in the ten busiest M7 tiles, against the die",
                 f"M6 {near['M6']:.0f}% against {average['M6']:.0f}%, "
                 f"M5 {near['M5']:.0f}% against {average['M5']:.0f}%", source_layout])
    full = sum(1 for tile in busy if tile[1].get("M7", 0.0) >= FULL_SHARE * tile[2]["M7"])
    if full:
        verdict = f"{full} tiles at {FULL_SHARE:.0%} or more of their free M7 tracks"
    else:
        verdict = f"none found, no tile at {FULL_SHARE:.0%} of its free M7 tracks"
    rows.append(["", "Detour or congestion traced to the reserved tracks", verdict, source_layout])
    return table(["Risk", "Figure", "Measured", "Source"], rows)


# Document

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="folder of <mode>_<corner>.tsv from closure_figures.tcl")
    parser.add_argument("--timing", required=True, help="sign-off timing folder, <mode>/<corner>/setup.rpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--disagreement-noted", action="store_true",
                        help="write the tables when a worst slack differs from sign-off's, and say so in each source")
    arguments = parser.parse_args()

    runs = {}
    for mode, corner in RUNS:
        path = os.path.join(arguments.figures, f"{mode}_{corner}.tsv")
        if not os.path.isfile(path):
            raise InputError(f"no figures '{path}'")
        runs[mode, corner] = Run(path)

    agreement = {}
    for (mode, corner), side, report in ((("func", "SS"), "max", "setup"), (("shift", "SS"), "max", "setup"),
                                         (("func", "FF"), "min", "hold")):
        path = os.path.join(arguments.timing, mode, corner, f"{report}.rpt")
        signoff, count = report_worst(path)
        ours = runs[mode, corner].worst[side]
        if abs(ours - signoff) > AGREEMENT_PS and not arguments.disagreement_noted:
            raise InputError(f"{mode} {corner} {report}: worst slack {ps(ours)} ps here but {ps(signoff)} ps in "
                             f"{path}, so the timing does not match sign-off's")
        agreement[mode, corner, side] = (signoff, count, ours)

    func = runs["func", "SS"]
    geometry = Geometry(func)

    def source(mode, corner, side, report):
        signoff, count, ours = agreement[mode, corner, side]
        text = (f"Source: every endpoint of {mode} at {corner}, timed again from sign-off's layout, "
                f"{corner} parasitics and effective constraints. Sign-off's {report} report holds "
                f"{count} grouped paths, too few to rank the worst ten, and its worst slack "
                f"({ps(signoff)} ps) ")
        if abs(ours - signoff) > AGREEMENT_PS:
            return text + (f"differs from this timing's worst ({ps(ours)} ps) by more than {AGREEMENT_PS} ps, "
                           f"so the slacks below are this timing's, not sign-off's.")
        return text + f"is this timing's worst ({ps(ours)} ps) to within {AGREEMENT_PS} ps."

    worst = func.ends["max"][0]
    text, cells = cause(func, worst, func.clocks.get(("max", worst.rank), (None, None)))
    parts = [
        ".. Generated by scripts/closure_tables.py from the figures of scripts/closure_figures.tcl.",
        ".. Edit the scripts and run them again rather than this file.",
        "",
        heading("Closure tables", "="),
        "",
        "These tables are generated by scripts/closure_tables.py from the final layout and "
        "sign-off's own timing inputs. "
        "Slacks are in ps, and each table names its source. A class is given by the start and "
        "end of a path (*Closure classes* below).",
        "",
        heading("Worst paths", "-"),
        "",
        heading("Setup, func, SS", "^"),
        "",
        source("func", "SS", "max", "setup"),
        "",
        worst_table(func.ends["max"], 10),
        "",
        heading("Setup, shift, SS", "^"),
        "",
        source("shift", "SS", "max", "setup"),
        "",
        worst_table(runs["shift", "SS"].ends["max"], 5),
        "",
        heading("Hold, func, FF", "^"),
        "",
        source("func", "FF", "min", "hold"),
        "",
        worst_table(runs["func", "FF"].ends["min"], 10),
        "",
        heading("Closure classes", "^"),
        "",
        f"Endpoints of each class among the {CLASS_ENDS:,} worst of each run, and the worst slack "
        "of the class over all endpoints. Shift runs both clocks at 100 MHz, so most of its "
        "slacks are near 9 ns. Source: the same timing as above.",
        "",
        class_counts(runs),
        "",
        heading("Named timing risks", "-"),
        "",
        "Each risk of the specification with its figure on the final layout. Timing figures are "
        "from the func SS timing above, and layout figures from the routed layout (wire lengths, "
        "SRAM channels between neighbouring SRAMs of a row, M7 tracks without the reserved ones "
        f"and the supply pads, and {TILE_UM:g} um tiles for occupancy).",
        "",
        risks(func, geometry),
        "",
        heading("Worst class", "-"),
        "",
        text,
        "",
        cells,
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(parts))
    print(f"closure tables: {arguments.out}, worst setup {ps(worst.slack)} ps ({worst.kind})")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"closure tables: {error}", file=sys.stderr)
        sys.exit(1)
