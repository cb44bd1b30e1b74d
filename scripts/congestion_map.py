#!/usr/bin/env python3
"""Global-route congestion map of a shadow_sampler layout, read against the fetch crossbar."""

import argparse
import importlib.util
import math
import os
import re
import sys
from collections import defaultdict
from functools import reduce

import numpy as np

from rst_text import table as rst_table

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SHARES = (0.5, 0.7, 0.9, 1.0)
TIGHTEST_LISTED = 12
MOSTLY_BLOCKED = 0.25
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
                "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT", "STYLES"}
PARSED_SECTIONS = {"VIAS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS"}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
LEF_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "BEGINEXT"}
PLACED = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = ("SRAMs", "blockages", "supply")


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


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: '{token}' is not a number")


# LEF: routing layers, vias, sites and macros

def lef_statements(path):
    for line_number, line in enumerate(read_lines(path, "LEF"), 1):
        line = line.split("#", 1)[0]
        for piece in line.split(";"):
            tokens = piece.split()
            if tokens:
                yield line_number, tokens


def read_lefs(paths):
    layers, vias, sites, macros = {}, {}, {}, {}
    for path in paths:
        block = None
        for line_number, tokens in lef_statements(path):
            where = f"{path}:{line_number}"
            keyword = tokens[0]
            if block is None:
                if keyword in LEF_BLOCKS and len(tokens) > 1:
                    block = {"kind": keyword, "name": tokens[1], "layer": None, "obs": False,
                             "pin": None, "rects": []}
                elif keyword in LEF_SECTIONS:
                    block = {"kind": keyword, "name": keyword}
                continue
            if keyword == "END" and len(tokens) == 2 and tokens[1] == block["name"] \
                    and block.get("pin") is None:
                kind, name = block["kind"], block["name"]
                if kind == "LAYER" and block.get("type") == "ROUTING":
                    if "direction" not in block or "width" not in block:
                        raise InputError(f"{where}: layer {name} has no direction or width")
                    layers[name] = {"direction": block["direction"], "width": block["width"],
                                    "spacing": block.get("spacing", block["width"])}
                elif kind == "VIA":
                    vias[name] = block["rects"]
                elif kind == "SITE":
                    sites[name] = block.get("size")
                elif kind == "MACRO":
                    if block.get("size") is None:
                        raise InputError(f"{where}: macro {name} has no size")
                    macros[name] = {"class": block.get("class", ""), "size": block["size"],
                                    "obstructions": block["rects"]}
                block = None
                continue
            kind = block["kind"]
            if kind == "LAYER":
                if keyword == "TYPE":
                    block["type"] = tokens[1]
                elif keyword == "DIRECTION":
                    block["direction"] = "H" if tokens[1] == "HORIZONTAL" else "V"
                elif keyword == "WIDTH" and len(tokens) == 2 and "width" not in block:
                    block["width"] = number(tokens[1], where)
                elif keyword == "SPACING" and len(tokens) == 2 and "spacing" not in block:
                    block["spacing"] = number(tokens[1], where)
            elif kind == "VIA":
                if keyword == "LAYER":
                    block["layer"] = tokens[1]
                elif keyword == "RECT":
                    block["rects"].append((block["layer"], *lef_rect(tokens, where)))
                elif keyword == "POLYGON":
                    raise InputError(f"{where}: via polygons are not read")
            elif kind in ("SITE", "MACRO") and keyword == "SIZE":
                if len(tokens) != 4 or tokens[2] != "BY":
                    raise InputError(f"{where}: unreadable SIZE")
                block["size"] = (number(tokens[1], where), number(tokens[3], where))
            elif kind == "MACRO":
                if block["pin"] is not None:
                    if keyword == "END" and len(tokens) == 2 and tokens[1] == block["pin"]:
                        block["pin"] = None
                elif keyword == "PIN" and len(tokens) > 1:
                    block["pin"] = tokens[1]
                elif keyword == "CLASS":
                    block["class"] = tokens[1]
                elif keyword == "OBS":
                    block["obs"] = True
                elif keyword == "END" and len(tokens) == 1:
                    block["obs"] = False
                elif block["obs"] and keyword == "LAYER":
                    block["layer"] = tokens[1]
                elif block["obs"] and keyword == "RECT":
                    block["rects"].append((block["layer"], *lef_rect(tokens, where)))
                elif block["obs"] and keyword == "POLYGON":
                    raise InputError(f"{where}: obstruction polygons are not read")
        if block is not None:
            raise InputError(f"{path}: {block['kind']} {block['name']} has no END")
    missing = [name for name in ROUTING_LAYERS if name not in layers]
    if missing:
        raise InputError(f"no routing layer {', '.join(missing)} in {' '.join(paths)}")
    return layers, vias, sites, macros


def lef_rect(tokens, where):
    values = tokens[3:] if tokens[1] == "MASK" else tokens[1:]
    if len(values) != 4:
        raise InputError(f"{where}: unreadable RECT")
    x1, y1, x2, y2 = (number(value, where) for value in values)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# DEF: die, rows, tracks, vias, components, blockages and supply wiring

def def_statements(path):
    section = None
    pending = []
    start = 0
    for line_number, line in enumerate(read_lines(path, "DEF"), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if section is not None and not pending and stripped.split()[:2] == ["END", section]:
            section = None
            continue
        if section == "NETS":
            if stripped.startswith("- "):
                yield section, f"{path}:{line_number}", stripped.split()[:2]
            continue
        if section is not None and section not in PARSED_SECTIONS:
            continue
        tokens = stripped.replace(";", " ; ").split()
        if section is None and not pending and tokens[0] in DEF_SECTIONS:
            section = tokens[0]
            continue
        if section is None and tokens[:2] == ["END", "DESIGN"]:
            return
        if not pending:
            start = line_number
        pending.extend(tokens)
        if pending[-1] == ";":
            yield section, f"{path}:{start}", pending
            pending = []
    if pending or section is not None:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")
    raise InputError(f"{path}: has no END DESIGN")


def point(tokens, position, previous, where):
    if tokens[position] != "(":
        raise InputError(f"{where}: expected a point, found '{tokens[position]}'")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        raise InputError(f"{where}: unreadable point")
    coordinates = []
    for index, value in enumerate(values):
        if value == "*":
            if previous is None or index == 2:
                raise InputError(f"{where}: '*' without a previous point")
            coordinates.append(previous[index])
        else:
            coordinates.append(int(number(value, where)))
    extension = coordinates[2] if len(coordinates) == 3 else 0
    return (coordinates[0], coordinates[1]), extension, end + 1


def def_via(tokens, where):
    shapes = []
    rule = {}
    position = 2
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] != "+":
            raise InputError(f"{where}: unexpected '{tokens[position]}' in a via")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "RECT":
            layer = tokens[position]
            position += 1
            if tokens[position] == "+" and tokens[position + 1] == "MASK":
                position += 3
            first, _, position = point(tokens, position, None, where)
            second, _, position = point(tokens, position, first, where)
            shapes.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                           max(first[0], second[0]), max(first[1], second[1])))
        elif keyword == "POLYGON":
            layer = tokens[position]
            if layer in ROUTING_LAYERS:
                raise InputError(f"{where}: via polygons on {layer} are not read")
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            values = []
            while tokens[position] not in ("+", ";"):
                values.append(tokens[position])
                position += 1
            rule[keyword] = values
    if rule:
        try:
            cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
            bottom, _, top = rule["LAYERS"]
            space_x, space_y = (int(value) for value in rule["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ("1", "1")))
            origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ("0", "0")))
            offsets = [int(value) for value in rule.get("OFFSET", ("0",) * 4)]
        except (KeyError, ValueError):
            raise InputError(f"{where}: unreadable via rule parameters")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            centre_x, centre_y = origin_x + offset_x, origin_y + offset_y
            shapes.append((layer, centre_x - half_x - enclosure_x, centre_y - half_y - enclosure_y,
                           centre_x + half_x + enclosure_x, centre_y + half_y + enclosure_y))
    return tokens[1], shapes


def special_net(tokens, vias, shapes, where):
    """Rectangles of the routed supply wiring of one special net."""
    position = tokens.index("+") if "+" in tokens else len(tokens) - 1

    def wire(position):
        layer = tokens[position]
        width = int(number(tokens[position + 1], where))
        position += 2
        previous = None
        previous_extension = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif token == "(":
                current, extension, position = point(tokens, position, previous, where)
                if previous is not None and width > 0:
                    segment(layer, width, previous, current, previous_extension, extension)
                previous, previous_extension = current, extension
            elif token in ("+", "NEW", ";"):
                return position
            else:
                if previous is None:
                    raise InputError(f"{where}: via {token} without a point")
                if token not in vias:
                    raise InputError(f"{where}: via {token} is defined neither in the DEF nor in a LEF")
                position += 1
                repeat_x = repeat_y = 1
                step_x = step_y = 0
                if tokens[position] == "DO":
                    repeat_x, repeat_y = int(tokens[position + 1]), int(tokens[position + 3])
                    step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                    position += 7
                for column in range(repeat_x):
                    for row in range(repeat_y):
                        x = previous[0] + column * step_x
                        y = previous[1] + row * step_y
                        for via_layer, x1, y1, x2, y2 in vias[token]:
                            shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
        raise InputError(f"{where}: special net ends inside a wire")

    def segment(layer, width, start, end, start_extension, end_extension):
        (x1, y1), (x2, y2) = start, end
        half = width / 2
        if y1 == y2:
            if x1 > x2:
                x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
            shapes.append((layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half))
        elif x1 == x2:
            if y1 > y2:
                y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
            shapes.append((layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension))
        else:
            raise InputError(f"{where}: diagonal supply wire on {layer}")

    while tokens[position] != ";":
        token = tokens[position]
        if token == "NEW":
            position = wire(position + 1)
        elif token == "+":
            keyword = tokens[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                position = wire(position + 2)
            elif keyword == "SHIELD":
                position = wire(position + 3)
            elif keyword == "RECT":
                layer = tokens[position + 2]
                position += 3
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    position += 3
                first, _, position = point(tokens, position, None, where)
                second, _, position = point(tokens, position, first, where)
                shapes.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1])))
            elif keyword == "POLYGON":
                if tokens[position + 2] in ROUTING_LAYERS:
                    raise InputError(f"{where}: supply polygons on {tokens[position + 2]} are not read")
                position += 3
                while tokens[position] not in ("+", "NEW", ";"):
                    position += 1
            else:
                position += 2
                while tokens[position] not in ("+", "NEW", ";"):
                    position += 1
        else:
            raise InputError(f"{where}: unexpected '{token}' in a special net")


def orient_box(orientation, width, height):
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def orient_rect(orientation, width, height, x1, y1, x2, y2):
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
        }[orientation])
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


def read_def_statement(layout, vias, supply, section, where, tokens, lef_vias, sites, macros):
    if section is None:
        keyword = tokens[0]
        if keyword == "DESIGN":
            layout["design"] = tokens[1]
        elif keyword == "UNITS":
            units = int(number(tokens[3], where))
            layout["units"] = units
            vias.update({name: [(layer, x1 * units, y1 * units, x2 * units, y2 * units)
                                for layer, x1, y1, x2, y2 in rects]
                         for name, rects in lef_vias.items()})
        elif keyword == "DIEAREA":
            corners = []
            position = 1
            while tokens[position] == "(":
                corner, _, position = point(tokens, position, None, where)
                corners.append(corner)
            if len(corners) != 2:
                raise InputError(f"{where}: only a rectangular die is read")
            layout["die"] = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                             max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
        elif keyword == "TRACKS":
            axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
            if tokens[3] != "DO" or tokens[5] != "STEP" or "LAYER" not in tokens:
                raise InputError(f"{where}: unreadable TRACKS")
            layer_position = tokens.index("LAYER") + 1
            for layer in tokens[layer_position:tokens.index(";")]:
                if layer == "+":
                    break
                layout["tracks"][(layer, axis)].update(range(start, start + count * step, step))
        elif keyword == "GCELLGRID":
            layout["gcell"][tokens[1]] = int(tokens[6])
        elif keyword == "ROW":
            if len(tokens) < 13 or tokens[6] != "DO" or tokens[10] != "STEP":
                raise InputError(f"{where}: only rows with DO and STEP are read")
            site = tokens[2]
            if site not in sites or sites[site] is None:
                raise InputError(f"{where}: site {site} is in no LEF given")
            x, y = int(tokens[3]), int(tokens[4])
            count_x, count_y = int(tokens[7]), int(tokens[9])
            step_x, step_y = int(tokens[11]), int(tokens[12])
            layout["rows"].append((x, y, count_x, count_y, step_x, step_y, site))
    elif section == "VIAS":
        if layout["units"] is None:
            raise InputError(f"{where}: VIAS before UNITS")
        name, shapes = def_via(tokens, where)
        vias[name] = shapes
    elif section == "COMPONENTS":
        if tokens[0] != "-":
            raise InputError(f"{where}: unreadable component")
        name, master = tokens[1], tokens[2]
        status = next((index for index, token in enumerate(tokens) if token in PLACED), None)
        if status is None:
            return
        if master not in macros:
            raise InputError(f"{where}: master {master} of {name} is in no LEF given")
        if tokens[status + 1] != "(" or tokens[status + 5] not in ORIENTS:
            raise InputError(f"{where}: unreadable placement of {name}")
        x, y = int(tokens[status + 2]), int(tokens[status + 3])
        orientation = tokens[status + 5]
        layout["components"].append((name, master, x, y, orientation))
    elif section == "BLOCKAGES":
        if tokens[:2] != ["-", "LAYER"]:
            return
        layer = tokens[2]
        for index, token in enumerate(tokens):
            if token == "RECT":
                first, _, after = point(tokens, index + 1, None, where)
                second, _, _ = point(tokens, after, first, where)
                layout["obstructions"].append(
                    ("blockages", layer, min(first[0], second[0]), min(first[1], second[1]),
                     max(first[0], second[0]), max(first[1], second[1])))
            elif token == "POLYGON" and layer in ROUTING_LAYERS:
                raise InputError(f"{where}: blockage polygons on {layer} are not read")
    elif section == "SPECIALNETS":
        special_net(tokens, vias, supply, where)
    elif section == "NETS":
        layout["nets"].add(tokens[1])


def read_def(path, lef_vias, sites, macros):
    layout = {"units": None, "die": None, "design": "?", "tracks": defaultdict(set), "gcell": {},
              "rows": [], "components": [], "obstructions": [], "nets": set()}
    vias = {}
    supply = []
    where = path
    try:
        for section, where, tokens in def_statements(path):
            read_def_statement(layout, vias, supply, section, where, tokens, lef_vias, sites, macros)
    except (IndexError, ValueError) as error:
        raise InputError(f"{where}: unreadable statement ({error})")

    if layout["units"] is None or layout["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not layout["rows"]:
        raise InputError(f"{path}: no ROW")
    if not layout["components"]:
        raise InputError(f"{path}: no placed component")
    units = layout["units"]
    for shape in supply:
        layout["obstructions"].append(("supply", *shape))

    # Cell outlines and SRAM obstructions in DEF units
    cells = []
    for name, master, x, y, orientation in layout["components"]:
        width, height = macros[master]["size"]
        box_width, box_height = orient_box(orientation, width, height)
        cells.append((name, master, x, y, x + round(box_width * units), y + round(box_height * units)))
        if macros[master]["class"] == "BLOCK":
            for layer, x1, y1, x2, y2 in macros[master]["obstructions"]:
                a, b, c, d = orient_rect(orientation, width, height, x1, y1, x2, y2)
                layout["obstructions"].append(("SRAMs", layer, x + a * units, y + b * units,
                                               x + c * units, y + d * units))
    layout["cells"] = cells
    layout["blocks"] = [cell for cell in cells if macros[cell[1]]["class"] == "BLOCK"]
    if not layout["blocks"]:
        raise InputError(f"{path}: no SRAM (LEF class BLOCK) among the components")

    x1 = min(row[0] for row in layout["rows"])
    y1 = min(row[1] for row in layout["rows"])
    x2 = max(row[0] + row[2] * row[4] for row in layout["rows"])
    y2 = max(row[1] + round(sites[row[6]][1] * units) for row in layout["rows"])
    layout["core"] = (x1, y1, x2, y2)
    return layout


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


def gcell_grid(nets, die, declared, def_nets):
    """The router's gcell size from the guide corners, each box being whole gcells."""
    x0, y0, x1, y1 = die
    unknown = [name for name, _ in nets if name not in def_nets]
    if unknown:
        raise InputError(f"{len(unknown)} nets of the guides, such as {unknown[0]}, are not in the "
                         "DEF, so the two are not of the same layout")
    values = set()
    for name, boxes in nets:
        for bx1, by1, bx2, by2, layer in boxes:
            if bx1 < x0 or by1 < y0 or bx2 > x1 or by2 > y1:
                raise InputError(f"a guide of net {name} on {layer} leaves the die, so the guides and "
                                 "the DEF are not of the same layout")
            values.update((bx1 - x0, by1 - y0))
            if bx2 != x1:
                values.add(bx2 - x0)
            if by2 != y1:
                values.add(by2 - y0)
    size = reduce(math.gcd, values, 0)
    if size <= 0:
        raise InputError("the guide boxes give no gcell size")
    for axis, step in declared.items():
        if step != size:
            raise InputError(f"the DEF's GCELLGRID {axis} step {step} differs from the guides' {size}")
    return size


def edges(low, high, size):
    count = max(1, (high - low) // size)
    return np.array([low + index * size for index in range(count)] + [high], dtype=np.int64)


def demand(nets, layers, x_edges, y_edges):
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
            horizontal = layers[layer]["direction"] == "H"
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


# Capacity

def merged(intervals):
    intervals.sort()
    result = []
    for low, high in intervals:
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def capacity(layout, layers, x_edges, y_edges):
    """Free tracks per gcell of every routing layer, and the tracks taken by each source."""
    units = layout["units"]
    die = layout["die"]
    results = {}
    for name in ROUTING_LAYERS:
        layer = layers[name]
        horizontal = layer["direction"] == "H"
        axis = "Y" if horizontal else "X"
        tracks = np.array(sorted(layout["tracks"].get((name, axis), ())), dtype=np.int64)
        low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
        tracks = tracks[(tracks >= low) & (tracks < high)]
        if not len(tracks):
            raise InputError(f"no {axis} tracks of {name} in the DEF")
        across_edges = y_edges if horizontal else x_edges
        along_edges = x_edges if horizontal else y_edges
        lengths = np.diff(along_edges).astype(float)
        grow = (layer["width"] / 2 + layer["spacing"]) * units
        end_grow = layer["spacing"] * units

        blocked = {source: defaultdict(list) for source in SOURCES}
        for source, shape_layer, x1, y1, x2, y2 in layout["obstructions"]:
            if shape_layer != name:
                continue
            across_low, across_high = (y1, y2) if horizontal else (x1, x2)
            along_low, along_high = (x1, x2) if horizontal else (y1, y2)
            first = int(np.searchsorted(tracks, across_low - grow, side="right"))
            last = int(np.searchsorted(tracks, across_high + grow, side="left"))
            for track in range(first, last):
                blocked[source][track].append((along_low - end_grow, along_high + end_grow))

        row_of_track = np.searchsorted(across_edges, tracks, side="right") - 1
        raw = np.bincount(row_of_track, minlength=len(across_edges) - 1).astype(float)
        taken = {}
        blocked_before = 0.0
        sources_so_far = []
        for source in SOURCES:
            sources_so_far.append(source)
            fraction = np.zeros((len(tracks), len(lengths)))
            for track in set().union(*(blocked[s].keys() for s in sources_so_far)):
                intervals = [interval for s in sources_so_far for interval in blocked[s].get(track, ())]
                for low_edge, high_edge in merged(intervals):
                    first = max(int(np.searchsorted(along_edges, low_edge, side="right")) - 1, 0)
                    last = min(int(np.searchsorted(along_edges, high_edge, side="left")) - 1,
                               len(lengths) - 1)
                    if last < first:
                        continue
                    span = slice(first, last + 1)
                    overlap = (np.minimum(high_edge, along_edges[first + 1:last + 2])
                               - np.maximum(low_edge, along_edges[first:last + 1]))
                    fraction[track, span] += np.clip(overlap, 0, None) / lengths[span]
            np.clip(fraction, 0, 1, out=fraction)
            blocked_grid = np.zeros((len(across_edges) - 1, len(lengths)))
            np.add.at(blocked_grid, row_of_track, fraction)
            taken[source] = float(blocked_grid.sum()) - blocked_before
            blocked_before = float(blocked_grid.sum())
            free = raw[:, None] - blocked_grid
        raw_grid = np.repeat(raw[:, None], len(lengths), axis=1)
        if not horizontal:
            free, raw_grid = free.T, raw_grid.T
        pitch = float(np.median(np.diff(tracks))) / units if len(tracks) > 1 else 0.0
        results[name] = {"free": free, "raw": raw_grid, "taken": taken, "pitch": pitch,
                         "direction": layer["direction"]}
    return results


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
    names.append("over the SRAMs")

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


def summary(arguments, layout, gcell, x_edges, y_edges, demands, crossings, counts, supply, usage,
            worst, label, names, holds, highlighted, router):
    units = layout["units"]
    die = layout["die"]
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    title = f"Global-route congestion: {arguments.run}"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"The guides of {arguments.guides} were read on the router's gcell grid of "
        f"{gcell / units:.3f} um ({columns} x {rows} gcells over the "
        f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um die of "
        f"{layout['design']}), against the tracks, SRAMs, blockages and supply wiring of "
        f"{arguments.def_file}.",
        "",
        "A net counts once in a gcell of a layer when one of its guide boxes on that layer covers "
        "the gcell and spans more than one gcell along the layer's preferred direction. Boxes of a "
        f"single gcell are pin and via landings and are left out ({counts['landings']} of "
        f"{counts['boxes']} boxes, besides {counts['other layers']} on M1 and "
        f"{counts['wrong way']} running across the preferred direction).",
        "",
        "Capacity is the number of preferred-direction tracks of the layer through the gcell, each "
        "track counted in proportion to its free length there. A track is taken where its centre "
        "line comes closer than half a wire width plus the minimum spacing to an obstruction on the "
        "layer: the SRAM obstructions, the layer blockages of the DEF (the reserved M7 tracks) and "
        "the supply wiring of the special nets (rails, straps, M7 pads and via stacks). The "
        "router's own derating is not applied, so 100% here means that every free track is taken. "
        f"A layer has no usage in a gcell where less than one track or less than "
        f"{MOSTLY_BLOCKED:.0%} of its tracks are free.",
        "",
    ]
    stranded = {}
    for name in ROUTING_LAYERS:
        closed = ~np.isfinite(usage[name]) & (demands[name] > 0)
        stranded[name] = (int(closed.sum()), int(demands[name][closed].sum()))
    if any(gcells for gcells, _ in stranded.values()):
        listed = ", ".join(f"{nets} on {name} in {gcells} gcells" for name, (gcells, nets)
                           in stranded.items() if gcells)
        lines += [f"Some guides run where a layer is mostly blocked ({listed}). They are left out "
                  "of the usage. Next to the SRAMs these are the guides that reach the SRAM pins on "
                  "M4 at the edge of the obstruction, where a gcell keeps only a short stub of each "
                  "track.", ""]
    if not supply:
        lines += ["The DEF holds no supply wiring, so no track was taken for it.", ""]

    lines += ["Layers", "------", ""]
    header = ["Layer", "Dir", "Pitch (um)", "Tracks", "SRAMs", "Blockages", "Supply", "Capacity",
              "Demand", "Usage"]
    body = []
    for name in ROUTING_LAYERS:
        data = supply[name]
        raw = data["raw"].sum()
        free = data["free"].sum()
        body.append([name, data["direction"], f"{data['pitch']:.3f}", f"{raw:.0f}",
                     f"{data['taken']['SRAMs']:.0f}", f"{data['taken']['blockages']:.0f}",
                     f"{data['taken']['supply']:.0f}", f"{free:.0f}", f"{demands[name].sum():.0f}",
                     percent(demands[name].sum() / free)])
    lines += rst_table(header, body).split("\n")
    lines += ["", "Tracks, capacity and demand are summed over the gcells (track-gcells and "
              "net-gcells).", ""]

    if router is not None:
        resources, final = router
        lines += ["Against the router", "------------------", ""]
        header = ["Layer", "Capacity", "Router original", "Router derated", "Edges crossed",
                  "Router demand", "Usage", "Router usage"]
        body = []
        for name in ROUTING_LAYERS:
            edge_capacity = edge_total(supply[name])
            body.append([name, f"{edge_capacity:.0f}", str(resources[name][0]),
                         str(resources[name][1]), str(crossings[name]), str(final[name][1]),
                         percent(crossings[name] / edge_capacity), f"{final[name][2]:.2f}%"])
        total_capacity = sum(edge_total(supply[name]) for name in ROUTING_LAYERS)
        body.append(["Total", f"{total_capacity:.0f}",
                     str(sum(resources[name][0] for name in ROUTING_LAYERS)),
                     str(sum(resources[name][1] for name in ROUTING_LAYERS)),
                     str(sum(crossings.values())), str(sum(final[name][1] for name in ROUTING_LAYERS)),
                     percent(sum(crossings.values()) / total_capacity),
                     percent(sum(final[name][1] for name in ROUTING_LAYERS)
                             / sum(resources[name][1] for name in ROUTING_LAYERS))])
        lines += rst_table(header, body).split("\n")
        lines += [
            "",
            "Here capacity is counted on gcell edges like the router's, each edge taking the smaller "
            "of its two gcells, and demand is the number of gcell edges that the guides of each net "
            "cross. The router's original resources already leave out the tracks under "
            "obstructions, and its derated resources take its layer adjustments off as well, which "
            "is what its usage is measured against. Its final congestion report comes from the "
            "first global route, before the repairs that follow it in the same step, while the "
            "guides are written at the end of the step.",
            "",
        ]
        apart = [name for name in ROUTING_LAYERS
                 if abs(edge_total(supply[name]) / resources[name][0] - 1) > 0.05]
        if apart:
            lines += [
                f"Capacity here and the router's original resources differ by more than 5% on "
                f"{', '.join(apart)}. The router most likely gives up more tracks beside the "
                "obstructions of the layer than the spacing rule here does. On M2 these would be "
                "the tracks next to the followpin rails, which the rule here keeps.",
                "",
            ]

    lines += ["Distribution", "------------", ""]
    header = ["Layer", "Gcells"] + [f"> {int(share * 100)}%" for share in SHARES] + ["Max"]
    body = []
    for name in ROUTING_LAYERS:
        values = usage[name][np.isfinite(usage[name])]
        body.append([name, str(len(values))] + [percent((values > share).mean()) for share in SHARES]
                    + [percent(values.max())])
    values = worst[np.isfinite(worst)]
    body.append(["Worst", str(len(values))] + [percent((values > share).mean()) for share in SHARES]
                + [percent(values.max())])
    lines += rst_table(header, body).split("\n")
    lines += ["", "The shares are of the gcells with free tracks on the layer; the last row takes "
              "the worst layer of every gcell.", ""]

    lines += ["Tightest gcells", "---------------", ""]
    order = []
    for name in ROUTING_LAYERS:
        finite = np.where(np.isfinite(usage[name]), usage[name], -1)
        for flat in np.argsort(finite, axis=None)[::-1][:TIGHTEST_LISTED]:
            row, column = divmod(int(flat), columns)
            order.append((finite[row, column], name, row, column))
    order.sort(reverse=True)
    header = ["Usage", "Layer", "Demand", "Free tracks", "Gcell (um)", "Region", "Crossbar"]
    body = []
    for value, name, row, column in order[:TIGHTEST_LISTED]:
        box = (f"({um(x_edges[column], units)}, {um(y_edges[row], units)}) - "
               f"({um(x_edges[column + 1], units)}, {um(y_edges[row + 1], units)})")
        body.append([percent(value), name, f"{demands[name][row, column]:.0f}",
                     f"{supply[name]['free'][row, column]:.1f}", box, label[row, column] or "margin",
                     "yes" if holds[row, column] else "no"])
    lines += rst_table(header, body).split("\n")
    lines += [""]

    lines += ["Regions", "-------", ""]
    in_core = label != ""
    standard = in_core & (label != "over the SRAMs")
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

    groups = [(f"holding {arguments.highlight_label} cells", holds & in_core, len(highlighted)),
              ("other standard-cell gcells", standard & ~holds, 0)]
    groups += [(name, label == name, int((cell_labels == name).sum())) for name in names]
    for name, mask, cells in groups:
        add(name, mask, cells)
    lines += rst_table(header, body).split("\n")
    lines += [
        "",
        f"Figures are of the worst-layer usage. The first row takes every core gcell that overlaps "
        f"one of the {len(highlighted)} cells whose instance name matches "
        f"'{arguments.highlight}', the second the other core gcells outside the SRAMs. The "
        "regions below them split the core by the gcell centres: the strips and bands lie between "
        "the SRAM rows and the core edges across the whole width, the columns beside the SRAM rows, "
        "and the channels between the SRAMs of a row. Over the SRAMs only M5 to M7 are free.",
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
    for name, mask, _ in groups:
        row = [name]
        for layer in ROUTING_LAYERS:
            values = usage[layer][mask]
            values = values[np.isfinite(values)]
            row.append(percent(values.mean()) if len(values) else "")
        body.append(row)
    lines += ["The mean usage of each layer over the same gcells:", ""]
    lines += rst_table(header, body).split("\n")
    lines += [""]
    return lines


def edge_total(data):
    free = data["free"]
    if data["direction"] == "H":
        return float(np.minimum(free[:, :-1], free[:, 1:]).sum())
    return float(np.minimum(free[:-1, :], free[1:, :]).sum())


# Picture

def picture(path, arguments, layout, x_edges, y_edges, usage, directions, highlighted, units):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle
    from matplotlib.lines import Line2D

    die = layout["die"]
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
        mesh = axis.pcolormesh(xs, ys, np.ma.masked_invalid(worst_of([usage[name] for name in group])),
                               cmap=colours, vmin=0, vmax=1, shading="flat")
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
    bar.set_label("worst-layer usage per gcell (nets / free tracks)")
    axes[1].legend(handles=[
        Rectangle((0, 0), 1, 1, fill=False, edgecolor="black", label="SRAM"),
        Line2D([], [], linestyle="", marker="s", markersize=4, color="#ff66ff",
               label=f"{arguments.highlight_label} cells"),
        Rectangle((0, 0), 1, 1, color="#ff2020", label="over 100%"),
        Rectangle((0, 0), 1, 1, color="#8c8c8c", label="mostly blocked")],
        loc="upper right", bbox_to_anchor=(1.0, -0.09), ncol=4, fontsize=9, frameon=False)
    figure.suptitle(f"{arguments.run}\nGlobal-route congestion of {layout['design']} "
                    f"({(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um), "
                    f"{arguments.def_file}", fontsize=12)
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
    parser.add_argument("guides", help="route.guide of the global route")
    parser.add_argument("def_file", metavar="DEF", help="DEF of the same stage")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("summary", help="rst summary to write")
    parser.add_argument("run", help="run name printed in the title")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF, then cell and SRAM LEFs")
    parser.add_argument("--router-log", help="global route log with the router's own totals")
    parser.add_argument("--highlight", default="u_crossbar", help="instance name pattern")
    parser.add_argument("--highlight-label", default="fetch crossbar")
    arguments = parser.parse_args()
    for name in ("guides", "def_file"):
        path = getattr(arguments, name)
        relative = os.path.relpath(path)
        setattr(arguments, name, path if relative.startswith("..") else relative)
    if not arguments.run.strip():
        parser.error("the run name is empty")
    if importlib.util.find_spec("matplotlib") is None:
        sys.exit("congestion map: the picture needs matplotlib (python3 -m pip install matplotlib)")

    try:
        pattern = re.compile(arguments.highlight)
        layers, lef_vias, sites, macros = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file, lef_vias, sites, macros)
        units = layout["units"]
        nets = read_guides(arguments.guides)
        gcell = gcell_grid(nets, layout["die"], layout["gcell"], layout["nets"])
        die = layout["die"]
        x_edges = edges(die[0], die[2], gcell)
        y_edges = edges(die[1], die[3], gcell)
        demands, crossings, counts = demand(nets, layers, x_edges, y_edges)
        supply = capacity(layout, layers, x_edges, y_edges)
        router = router_totals(arguments.router_log) if arguments.router_log else None
        label, names, holds, highlighted = regions(layout, x_edges, y_edges, pattern)
    except InputError as error:
        sys.exit(f"congestion map: {error}")
    except re.error as error:
        sys.exit(f"congestion map: bad --highlight pattern: {error}")

    usage = {}
    for name in ROUTING_LAYERS:
        free = supply[name]["free"]
        need = demands[name]
        with np.errstate(divide="ignore", invalid="ignore"):
            value = need / free
        value[(free < 1.0) | (free < MOSTLY_BLOCKED * supply[name]["raw"])] = np.nan
        usage[name] = value
    worst = worst_of([usage[name] for name in ROUTING_LAYERS])

    lines = summary(arguments, layout, gcell, x_edges, y_edges, demands, crossings, counts, supply,
                    usage, worst, label, names, holds, highlighted, router)
    write_atomically(arguments.picture,
                     lambda path: picture(path, arguments, layout, x_edges, y_edges, usage,
                                          {name: supply[name]["direction"] for name in ROUTING_LAYERS},
                                          highlighted, units))
    write_atomically(arguments.summary, lambda path: write_text(path, lines))
    print(f"congestion map: {arguments.picture} and {arguments.summary} written "
          f"(worst-layer usage up to {percent(np.nanmax(worst))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
