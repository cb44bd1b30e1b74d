#!/usr/bin/env python3
"""Global-route congestion map of a shadow_sampler layout, read against the fetch crossbar."""

import argparse
import importlib.util
import os
import re
import sys
from collections import defaultdict

import numpy as np

from layout_facts import Facts, FactsError
from rst_text import table as rst_table

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SHARES = (0.5, 0.7, 0.9, 1.0)
TIGHTEST_LISTED = 12
PLACED = ("PLACED", "FIXED", "COVER")


class InputError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the {what} {path}: {error}")
    if not text.strip():
        raise InputError(f"the {what} {path} is empty")
    return text.splitlines()


# The router's gcells and the layout around them

def router_gcells(facts):
    """Gcell edges, and the router's tracks and taken tracks of every gcell and layer."""
    gcells = facts.gcells
    if gcells is None or not gcells["x"] or not gcells["y"]:
        raise InputError(f"{facts.path}: the layout facts hold no gcells of the router")
    die = facts.die
    x_edges = np.array(gcells["x"] + [die[2]], dtype=np.int64)
    y_edges = np.array(gcells["y"] + [die[3]], dtype=np.int64)
    if (np.diff(x_edges) <= 0).any() or (np.diff(y_edges) <= 0).any():
        raise InputError(f"{facts.path}: the gcell grid does not rise across the die")
    rows, columns = len(y_edges) - 1, len(x_edges) - 1
    grids = {}
    for kind in ("capacity", "usage"):
        grids[kind] = {}
        for layer in ROUTING_LAYERS:
            values = gcells[kind].get(layer, {})
            if sorted(values) != list(range(rows)) or any(len(row) != columns for row in values.values()):
                raise InputError(f"{facts.path}: the router's {kind} of {layer} does not cover the grid")
            grids[kind][layer] = np.array([values[row] for row in range(rows)], dtype=float)
    return x_edges, y_edges, grids["capacity"], grids["usage"]


def layout_boxes(facts):
    cells = [(name, inst["master"], *facts.box(name)) for name, inst in facts.instances.items()
             if inst["status"] in PLACED]
    blocks = [cell for cell in cells if facts.masters[cell[1]]["class"] == "BLOCK"]
    if not blocks:
        raise InputError(f"{facts.layout}: no SRAM (class BLOCK) among the placed instances")
    directions = {}
    for layer in ROUTING_LAYERS:
        if layer not in facts.layers:
            raise InputError(f"{facts.layout}: no routing layer {layer}")
        directions[layer] = "H" if facts.layers[layer]["direction"] == "HORIZONTAL" else "V"
    return {"design": facts.design, "units": facts.units, "die": facts.die, "core": facts.core(),
            "cells": cells, "blocks": blocks, "directions": directions}


# Guides

def read_guides(path):
    nets = []
    name = None
    boxes = None
    for line_number, line in enumerate(read_lines(path, "route guide"), 1):
        tokens = line.split()
        if not tokens:
            continue
        if boxes is None:
            if name is None:
                name = tokens[0]
                if len(tokens) != 1:
                    raise InputError(f"{path}:{line_number}: expected a net name")
            elif tokens == ["("]:
                boxes = []
            else:
                raise InputError(f"{path}:{line_number}: expected '(' after net {name}")
        elif tokens == [")"]:
            nets.append((name, boxes))
            name, boxes = None, None
        elif len(tokens) == 5:
            try:
                x1, y1, x2, y2 = (int(token) for token in tokens[:4])
            except ValueError:
                raise InputError(f"{path}:{line_number}: unreadable guide box")
            if x2 <= x1 or y2 <= y1:
                raise InputError(f"{path}:{line_number}: empty guide box")
            boxes.append((x1, y1, x2, y2, tokens[4]))
        else:
            raise InputError(f"{path}:{line_number}: unreadable guide line")
    if boxes is not None or name is not None:
        raise InputError(f"{path}: ends inside net {name}")
    if not nets:
        raise InputError(f"{path}: no net")
    return nets


def check_guides(nets, facts, x_edges, y_edges):
    """The guides must be of the routed database: its nets, on its gcell grid."""
    unknown = [name for name, _ in nets if name not in facts.nets]
    if unknown:
        raise InputError(f"{len(unknown)} nets of the guides, such as {unknown[0]}, are not in "
                         f"{facts.layout}, so the two are not of the same layout")
    xs, ys = set(x_edges.tolist()), set(y_edges.tolist())
    for name, boxes in nets:
        for x1, y1, x2, y2, layer in boxes:
            if not {x1, x2} <= xs or not {y1, y2} <= ys:
                raise InputError(f"a guide of net {name} on {layer} is off the router's gcell grid, "
                                 f"so the guides are not of the layout of {facts.layout}")


def demand(nets, directions, x_edges, y_edges):
    """Nets per gcell and layer running along the preferred direction, and gcell edges crossed."""
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    per_layer = {name: [] for name in ROUTING_LAYERS}
    crossings = dict.fromkeys(ROUTING_LAYERS, 0)
    counts = {"boxes": 0, "landings": 0, "wrong way": 0, "other layers": 0}

    def index(bounds, low, high):
        first = int(np.searchsorted(bounds, low, side="right")) - 1
        last = int(np.searchsorted(bounds, high, side="left")) - 1
        return max(first, 0), min(last, len(bounds) - 2)

    for name, boxes in nets:
        used = defaultdict(set)
        crossed = defaultdict(set)
        for x1, y1, x2, y2, layer in boxes:
            counts["boxes"] += 1
            if layer not in ROUTING_LAYERS:
                counts["other layers"] += 1
                continue
            first_column, last_column = index(x_edges, x1, x2)
            first_row, last_row = index(y_edges, y1, y2)
            horizontal = directions[layer] == "H"
            along = last_column - first_column if horizontal else last_row - first_row
            across = last_row - first_row if horizontal else last_column - first_column
            if along == 0:
                counts["wrong way" if across else "landings"] += 1
                continue
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    used[layer].add(row * columns + column)
                    if (column < last_column) if horizontal else (row < last_row):
                        crossed[layer].add(row * columns + column)
        for layer, cells in used.items():
            per_layer[layer].extend(cells)
            crossings[layer] += len(crossed[layer])
    grids = {}
    for layer, cells in per_layer.items():
        grids[layer] = np.bincount(np.array(cells, dtype=np.int64),
                                   minlength=rows * columns).reshape(rows, columns).astype(float)
    if not any(grid.any() for grid in grids.values()):
        raise InputError("no guide runs along a routing layer")
    return grids, crossings, counts


# Router's own totals

def router_totals(path):
    lines = read_lines(path, "router log")
    resources, final = {}, {}
    table = None
    for line in lines:
        if "Routing resources analysis" in line and not resources:
            table = resources
            continue
        if "Final congestion report" in line and not final:
            table = final
            continue
        if table is None:
            continue
        fields = line.split()
        if (fields and fields[0] == "Total") or (table is resources and table and not fields):
            table = None
            continue
        if fields and fields[0] in ROUTING_LAYERS:
            if table is resources and len(fields) >= 5:
                table[fields[0]] = (int(fields[2]), int(fields[3]))
            elif table is final and len(fields) >= 4:
                table[fields[0]] = (int(fields[1]), int(fields[2]), float(fields[3].rstrip("%")))
    missing = [layer for layer in ROUTING_LAYERS if layer not in final or layer not in resources]
    if missing:
        raise InputError(f"{path}: no routing resources or final congestion report for "
                         f"{', '.join(missing)}")
    return resources, final


# Regions

def regions(layout, x_edges, y_edges, pattern):
    """Region of every gcell by its centre, and the gcells that hold a highlighted cell."""
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2
    grid_x, grid_y = np.meshgrid(centre_x, centre_y)
    core = layout["core"]
    inside_core = (grid_x > core[0]) & (grid_x < core[2]) & (grid_y > core[1]) & (grid_y < core[3])

    blocks = sorted(layout["blocks"], key=lambda block: block[3])
    sram_rows = []
    for block in blocks:
        if sram_rows and block[3] < sram_rows[-1]["y2"]:
            row = sram_rows[-1]
            row["y2"] = max(row["y2"], block[5])
            row["x1"], row["x2"] = min(row["x1"], block[2]), max(row["x2"], block[4])
        else:
            sram_rows.append({"x1": block[2], "y1": block[3], "x2": block[4], "y2": block[5]})

    label = np.full((rows, columns), "", dtype="<U32")
    names = []
    if len(sram_rows) == 2:
        band_names = ["south strip", "centre band", "north strip"]
    else:
        band_names = ["south strip"] + [f"band above SRAM row {index + 1}"
                                        for index in range(len(sram_rows) - 1)] + ["north strip"]
    limits = [core[1]] + [value for row in sram_rows for value in (row["y1"], row["y2"])] + [core[3]]
    for index, band in enumerate(band_names):
        inside = (grid_y >= limits[2 * index]) & (grid_y < limits[2 * index + 1])
        label[inside] = band
        names.append(band)
    for row in sram_rows:
        inside = (grid_y >= row["y1"]) & (grid_y < row["y2"])
        label[inside & (grid_x < row["x1"])] = "west column"
        label[inside & (grid_x >= row["x2"])] = "east column"
        label[inside & (grid_x >= row["x1"]) & (grid_x < row["x2"])] = "channels between SRAMs"
    names += ["west column", "channels between SRAMs", "east column"]
    over_sram = np.zeros((rows, columns), dtype=bool)
    for block in blocks:
        over_sram |= (grid_x > block[2]) & (grid_x < block[4]) & (grid_y > block[3]) & (grid_y < block[5])
    label[over_sram] = "over the SRAMs"
    label[~inside_core] = ""

    highlighted = [cell for cell in layout["cells"] if pattern.search(cell[0])]
    if not highlighted:
        raise InputError(f"no instance name matches '{pattern.pattern}'")
    holds = np.zeros((rows, columns), dtype=bool)
    for _, _, x1, y1, x2, y2 in highlighted:
        first_column = max(int(np.searchsorted(x_edges, x1, side="right")) - 1, 0)
        last_column = min(int(np.searchsorted(x_edges, x2, side="left")) - 1, columns - 1)
        first_row = max(int(np.searchsorted(y_edges, y1, side="right")) - 1, 0)
        last_row = min(int(np.searchsorted(y_edges, y2, side="left")) - 1, rows - 1)
        holds[first_row:last_row + 1, first_column:last_column + 1] = True
    return label, names, holds, highlighted


# Report

def statistics(values):
    values = values[np.isfinite(values)]
    if not len(values):
        return None
    return {"count": len(values), "mean": float(values.mean()),
            "p95": float(np.percentile(values, 95)), "max": float(values.max()),
            "over70": float((values > 0.7).mean())}


def percent(value):
    return f"{100 * value:.1f}%"


def um(value, units):
    return f"{value / units:.2f}"


def summary(arguments, layout, x_edges, y_edges, capacity, taken, usage, worst, nets_grid, crossings,
            counts, label, names, holds, highlighted, router):
    units = layout["units"]
    die = layout["die"]
    directions = layout["directions"]
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    title = f"Global-route congestion: {arguments.run}"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"The router's gcells of {arguments.facts_layout} ({columns} x {rows} gcells of about "
        f"{np.median(np.diff(x_edges)) / units:.3f} um over the {(die[2] - die[0]) / units:.3f} x "
        f"{(die[3] - die[1]) / units:.3f} um die of {layout['design']}), with the guides of "
        f"{arguments.guides}.",
        "",
        "The usage of a gcell is the router's own figure: the tracks of the layer that it counts "
        "as taken in the gcell over the tracks that cross it. Taken tracks include those under "
        "the SRAMs, blockages and supply wiring and the share that the router holds back on "
        "every layer, not only its wires, so 100% means that the router has no track left "
        "there. The router keeps these two numbers for every gcell with the global route. It "
        "does not keep its wire demand apart from the blocked tracks, nor the capacity left "
        "after its adjustments, so neither appears per gcell here.",
        "",
        "The nets per gcell are this script's own count from the guides, not the router's. A net "
        "counts once in a gcell of a layer when one of its guide boxes on that layer covers the "
        "gcell and spans more than one gcell along the layer's preferred direction. Boxes of a "
        f"single gcell are pin and via landings and are left out ({counts['landings']} of "
        f"{counts['boxes']} boxes, besides {counts['other layers']} on M1 and "
        f"{counts['wrong way']} running across the preferred direction).",
        "",
        "Gcells over an SRAM are left out of the worst-layer figures, because M2 to M4 are "
        "closed there and the worst layer would always be full.",
        "",
    ]

    lines += ["Layers", "------", ""]
    header = ["Layer", "Dir", "Tracks", "Taken", "Usage", "Nets (own)", "Edges crossed (own)"]
    body = []
    for name in ROUTING_LAYERS:
        body.append([name, directions[name], f"{capacity[name].sum():.0f}", f"{taken[name].sum():.0f}",
                     percent(taken[name].sum() / capacity[name].sum()), f"{nets_grid[name].sum():.0f}",
                     str(crossings[name])])
    lines += rst_table(header, body).split("\n")
    lines += ["", "Tracks, taken tracks and nets are summed over the gcells (track-gcells and "
              "net-gcells). The edges crossed are the gcell edges that the guides of each net cross "
              "along the layer.", ""]

    if router is not None:
        resources, final = router
        lines += ["Against the router's log", "------------------------", ""]
        header = ["Layer", "Original", "Derated", "Demand", "Router usage", "Edges crossed (own)",
                  "Own / router"]
        body = []
        for name in ROUTING_LAYERS:
            body.append([name, str(resources[name][0]), str(resources[name][1]), str(final[name][1]),
                         f"{final[name][2]:.2f}%", str(crossings[name]),
                         f"{crossings[name] / max(final[name][1], 1):.3f}"])
        lines += rst_table(header, body).split("\n")
        lines += [
            "",
            "The router's original and derated resources, demand and usage are the totals of its "
            "log, counted on gcell edges: the original resources leave out the tracks under "
            "obstructions, and the derated ones its adjustments as well. Its final congestion "
            "report comes from the first global route, before the repairs that follow it in the "
            "same step, while the gcells and the guides are saved at the end of the step.",
            "",
        ]

    lines += ["Distribution", "------------", ""]
    open_core = (label != "") & (label != "over the SRAMs")
    header = ["Layer", "Gcells"] + [f">= {int(share * 100)}%" if share == 1 else f"> {int(share * 100)}%"
                                    for share in SHARES] + ["Max", "Full, no net (own)"]
    body = []

    def shares(values, empty):
        finite = np.isfinite(values)
        values = values[finite]
        full = (values >= 1) & empty[finite]
        return [str(len(values))] + [percent((values >= share).mean() if share == 1 else (values > share).mean())
                                     for share in SHARES] + [percent(values.max()), percent(full.mean())]

    for name in ROUTING_LAYERS:
        body.append([name] + shares(usage[name][open_core], nets_grid[name][open_core] == 0))
    no_nets = np.all([nets_grid[name] == 0 for name in ROUTING_LAYERS], axis=0)
    body.append(["Worst"] + shares(worst[open_core], no_nets[open_core]))
    lines += rst_table(header, body).split("\n")
    lines += ["", "The shares are of the core gcells outside the SRAMs; the last row takes the worst "
              "layer of every gcell. The last column counts the full gcells through which no guide "
              "runs along the layer, where blocked tracks rather than wires fill the gcell.", ""]

    lines += ["Tightest gcells", "---------------", ""]
    order = []
    for name in ROUTING_LAYERS:
        values = np.where(open_core & np.isfinite(usage[name]), usage[name], -1)
        key = values * 1000 + nets_grid[name]
        for flat in np.argsort(key, axis=None)[::-1][:TIGHTEST_LISTED]:
            row, column = divmod(int(flat), columns)
            order.append((values[row, column], nets_grid[name][row, column], name, row, column))
    order.sort(reverse=True)
    header = ["Usage", "Layer", "Tracks", "Taken", "Nets (own)", "Gcell (um)", "Region", "Crossbar"]
    body = []
    for value, _, name, row, column in order[:TIGHTEST_LISTED]:
        box = (f"({um(x_edges[column], units)}, {um(y_edges[row], units)}) - "
               f"({um(x_edges[column + 1], units)}, {um(y_edges[row + 1], units)})")
        body.append([percent(value), name, f"{capacity[name][row, column]:.0f}",
                     f"{taken[name][row, column]:.0f}", f"{nets_grid[name][row, column]:.0f}", box,
                     label[row, column], "yes" if holds[row, column] else "no"])
    lines += rst_table(header, body).split("\n")
    lines += ["", "Gcells of equal usage are ordered by the nets that the guides run through them.", ""]

    lines += ["Regions", "-------", ""]
    header = ["Gcells", "Count", "Crossbar cells", "Mean", "95th percentile", "Max", "> 70%"]
    body = []
    centres = [((cell[2] + cell[4]) / 2, (cell[3] + cell[5]) / 2) for cell in highlighted]
    cell_rows = np.clip(np.searchsorted(y_edges, [c[1] for c in centres], side="right") - 1, 0, rows - 1)
    cell_columns = np.clip(np.searchsorted(x_edges, [c[0] for c in centres], side="right") - 1, 0,
                           columns - 1)
    cell_labels = label[cell_rows, cell_columns]

    def add(name, mask, cells):
        result = statistics(worst[mask])
        if result is None:
            body.append([name, "0", str(cells), "", "", "", ""])
            return
        body.append([name, str(result["count"]), str(cells), percent(result["mean"]),
                     percent(result["p95"]), percent(result["max"]), percent(result["over70"])])

    groups = [(f"holding {arguments.highlight_label} cells", holds & open_core, len(highlighted)),
              ("other standard-cell gcells", open_core & ~holds, 0)]
    groups += [(name, label == name, int((cell_labels == name).sum())) for name in names]
    for name, mask, cells in groups:
        add(name, mask, cells)
    lines += rst_table(header, body).split("\n")
    lines += [
        "",
        f"Figures are of the router's usage on the worst layer. The first row takes every core "
        f"gcell outside the SRAMs that overlaps one of the {len(highlighted)} cells whose instance "
        f"name matches '{arguments.highlight}', the second the other core gcells outside the SRAMs. "
        "The regions below them split the core by the gcell centres: the strips and bands lie "
        "between the SRAM rows and the core edges across the whole width, the columns beside the "
        "SRAM rows, and the channels between the SRAMs of a row.",
        "",
    ]
    header = ["Region", "Crossbar gcells", "Mean", "95th percentile", "Other gcells", "Mean",
              "95th percentile"]
    body = []
    for name, mask, _ in groups[2:]:
        inside = statistics(worst[mask & holds])
        outside = statistics(worst[mask & ~holds])
        if inside is None or outside is None:
            continue
        body.append([name, str(inside["count"]), percent(inside["mean"]), percent(inside["p95"]),
                     str(outside["count"]), percent(outside["mean"]), percent(outside["p95"])])
    lines += [f"Within each region, the gcells holding {arguments.highlight_label} cells against the "
              "rest:", ""]
    lines += rst_table(header, body).split("\n")
    lines += [""]

    header = ["Gcells"] + list(ROUTING_LAYERS)
    body = []
    for name, mask, _ in groups + [("over the SRAMs", label == "over the SRAMs", 0)]:
        row = [name]
        for layer in ROUTING_LAYERS:
            values = usage[layer][mask]
            values = values[np.isfinite(values)]
            row.append(percent(values.mean()) if len(values) else "")
        body.append(row)
    lines += ["The router's mean usage of each layer over the same gcells, and over the SRAMs:", ""]
    lines += rst_table(header, body).split("\n")
    lines += [""]
    return lines


# Picture

def picture(path, arguments, layout, x_edges, y_edges, usage, sram_gcells, highlighted):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle
    from matplotlib.lines import Line2D

    units = layout["units"]
    die = layout["die"]
    directions = layout["directions"]
    horizontal = [name for name in ROUTING_LAYERS if directions[name] == "H"]
    vertical = [name for name in ROUTING_LAYERS if directions[name] == "V"]
    figure, axes = plt.subplots(1, 2, figsize=(15, 6.6), constrained_layout=True)
    colours = plt.get_cmap("viridis").copy()
    colours.set_over("#ff2020")
    colours.set_bad("#8c8c8c")
    xs = x_edges / units
    ys = y_edges / units
    mesh = None
    for axis, group in zip(axes, (horizontal, vertical)):
        values = worst_of([usage[name] for name in group])
        values[sram_gcells] = np.nan
        mesh = axis.pcolormesh(xs, ys, np.ma.masked_invalid(values), cmap=colours, vmin=0, vmax=1,
                               shading="flat")
        for _, master, x1, y1, x2, y2 in layout["blocks"]:
            axis.add_patch(Rectangle((x1 / units, y1 / units), (x2 - x1) / units, (y2 - y1) / units,
                                     fill=False, edgecolor="white", linewidth=1.2))
        axis.scatter([(cell[2] + cell[4]) / 2 / units for cell in highlighted],
                     [(cell[3] + cell[5]) / 2 / units for cell in highlighted],
                     s=1.5, marker="s", color="#ff66ff", linewidths=0)
        axis.set_xlim(die[0] / units, die[2] / units)
        axis.set_ylim(die[1] / units, die[3] / units)
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        axis.set_title(f"Horizontal layers {', '.join(group)}" if group is horizontal
                       else f"Vertical layers {', '.join(group)}", fontsize=11)
    bar = figure.colorbar(mesh, ax=axes, shrink=0.85, extend="max")
    bar.set_label("router's usage of the worst layer (tracks taken / tracks)")
    axes[1].legend(handles=[
        Rectangle((0, 0), 1, 1, fill=False, edgecolor="black", label="SRAM"),
        Line2D([], [], linestyle="", marker="s", markersize=4, color="#ff66ff",
               label=f"{arguments.highlight_label} cells"),
        Rectangle((0, 0), 1, 1, color="#ff2020", label="over 100%"),
        Rectangle((0, 0), 1, 1, color="#8c8c8c", label="over an SRAM")],
        loc="upper right", bbox_to_anchor=(1.0, -0.09), ncol=4, fontsize=9, frameon=False)
    figure.suptitle(f"{arguments.run}\nGlobal-route usage of {layout['design']} "
                    f"({(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um) by the "
                    f"router's gcells, {arguments.facts_layout}", fontsize=12)
    figure.savefig(path, dpi=130, format="png")
    plt.close(figure)


def worst_of(grids):
    stack = np.stack(grids)
    finite = np.isfinite(stack)
    highest = np.where(finite, stack, -np.inf).max(axis=0)
    return np.where(finite.any(axis=0), highest, np.nan)


def write_atomically(path, writer):
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    temporary = os.path.join(directory, "." + os.path.basename(path) + ".part")
    try:
        writer(temporary)
        os.replace(temporary, path)
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)


def write_text(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="facts of the global route's database, with its gcells")
    parser.add_argument("guides", help="route.guide of the same global route")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("summary", help="rst summary to write")
    parser.add_argument("run", help="run name printed in the title")
    parser.add_argument("--router-log", help="global route log with the router's own totals")
    parser.add_argument("--highlight", default="u_crossbar", help="instance name pattern")
    parser.add_argument("--highlight-label", default="fetch crossbar")
    arguments = parser.parse_args()
    relative = os.path.relpath(arguments.guides)
    arguments.guides = arguments.guides if relative.startswith("..") else relative
    if not arguments.run.strip():
        parser.error("the run name is empty")
    if importlib.util.find_spec("matplotlib") is None:
        sys.exit("congestion map: the picture needs matplotlib (python3 -m pip install matplotlib)")

    try:
        pattern = re.compile(arguments.highlight)
        facts = Facts(arguments.facts)
        arguments.facts_layout = facts.layout
        layout = layout_boxes(facts)
        x_edges, y_edges, capacity, taken = router_gcells(facts)
        nets = read_guides(arguments.guides)
        check_guides(nets, facts, x_edges, y_edges)
        nets_grid, crossings, counts = demand(nets, layout["directions"], x_edges, y_edges)
        router = router_totals(arguments.router_log) if arguments.router_log else None
        label, names, holds, highlighted = regions(layout, x_edges, y_edges, pattern)
    except (InputError, FactsError) as error:
        sys.exit(f"congestion map: {error}")
    except re.error as error:
        sys.exit(f"congestion map: bad --highlight pattern: {error}")

    usage = {}
    for name in ROUTING_LAYERS:
        with np.errstate(divide="ignore", invalid="ignore"):
            usage[name] = np.where(capacity[name] > 0, taken[name] / capacity[name], np.nan)
    worst = worst_of([usage[name] for name in ROUTING_LAYERS])
    sram_gcells = label == "over the SRAMs"
    worst[sram_gcells] = np.nan

    lines = summary(arguments, layout, x_edges, y_edges, capacity, taken, usage, worst, nets_grid,
                    crossings, counts, label, names, holds, highlighted, router)
    write_atomically(arguments.picture,
                     lambda path: picture(path, arguments, layout, x_edges, y_edges, usage, sram_gcells,
                                          highlighted))
    write_atomically(arguments.summary, lambda path: write_text(path, lines))
    open_core = (label != "") & ~sram_gcells
    print(f"congestion map: {arguments.picture} and {arguments.summary} written (router's usage of the "
          f"worst layer up to {percent(np.nanmax(worst[open_core]))} outside the SRAMs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
