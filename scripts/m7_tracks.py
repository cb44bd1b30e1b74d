#!/usr/bin/env python3
"""M7 track report of the shadow sampler for the top level."""

import argparse
import math
import os
import re
import sys

LAYER = "M7"
RESERVED_EVERY = 3
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN = re.compile(r'"[^"]*"|\S+')
COMMENT = re.compile(r"(^|\s)#.*$", re.MULTILINE)


class InputError(Exception):
    pass


def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_box(box, orient, dx, dy):
    x1, y1 = transform(orient, box[0], box[1])
    x2, y2 = transform(orient, box[2], box[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def points_box(values):
    if len(values) < 4:
        raise InputError("a shape with fewer than two points")
    return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))


# LEF files

def lef_tokens(path):
    return TOKEN.findall(COMMENT.sub(r"\1", open(path).read()))


def statement_end(tokens, index, path):
    try:
        return tokens.index(";", index)
    except ValueError:
        raise InputError(f"{path}: statement {tokens[index]} has no end") from None


def block_end(tokens, index, name, path):
    """Index just past END name."""
    position = index
    while True:
        try:
            position = tokens.index("END", position)
        except ValueError:
            raise InputError(f"{path}: no END {name}") from None
        if position + 1 < len(tokens) and tokens[position + 1] == name:
            return position + 2
        position += 1


NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"}
PLAIN_BLOCKS = {"UNITS", "SPACING", "PROPERTYDEFINITIONS", "BEGINEXT"}


def read_technology(path, units):
    """Routing widths and fixed vias of the technology LEF, in DEF units."""
    tokens = lef_tokens(path)
    widths = {}
    vias = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            index += 2
        elif word in NAMED_BLOCKS:
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, path)
            body = tokens[index + 2:end - 2]
            if word == "LAYER" and "WIDTH" in body:
                widths[name] = round(float(body[body.index("WIDTH") + 1]) * units)
            elif word == "VIA":
                vias[name] = via_body(body, units, path, name)
            index = end
        elif word in PLAIN_BLOCKS:
            index = block_end(tokens, index + 1, word, path)
        else:
            index = statement_end(tokens, index, path) + 1
    if LAYER not in widths:
        raise InputError(f"{path}: no width for {LAYER}")
    return widths, vias


def via_body(body, units, path, name):
    shapes = []
    layer = None
    index = 0
    while index < len(body):
        word = body[index]
        end = statement_end(body, index, path) if word not in ("DEFAULT", "Default", "GENERATED") else index
        if word == "LAYER":
            layer = body[index + 1]
        elif word in ("RECT", "POLYGON"):
            values = body[index + 3:end] if body[index + 1] == "MASK" else body[index + 1:end]
            shapes.append((layer, points_box([round(float(value) * units) for value in values])))
        elif word == "VIARULE":
            raise InputError(f"{path}: via {name} is made from a rule, which is not supported")
        index = end + 1
    return shapes


def read_abstract(path, units, origin):
    """Pin and obstruction shapes of the block's one macro, in DEF units."""
    tokens = lef_tokens(path)
    shapes = []
    macros = 0
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            index += 2
        elif word == "MACRO":
            macros += 1
            index = read_macro(tokens, index + 2, tokens[index + 1], units, origin, shapes, path)
        elif word in PLAIN_BLOCKS:
            index = block_end(tokens, index + 1, word, path)
        else:
            index = statement_end(tokens, index, path) + 1
    if macros != 1:
        raise InputError(f"{path}: {macros} macros, one expected")
    return shapes


def read_macro(tokens, index, name, units, origin, shapes, path):
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            if tokens[index + 1] != name:
                raise InputError(f"{path}: END {tokens[index + 1]} inside macro {name}")
            return index + 2
        if word == "PIN":
            pin = tokens[index + 1]
            index += 2
            while tokens[index] != "END":
                if tokens[index] == "PORT":
                    index = read_geometry(tokens, index + 1, ("LEF pin", pin), units, origin, shapes, path)
                else:
                    index = statement_end(tokens, index, path) + 1
            if tokens[index + 1] != pin:
                raise InputError(f"{path}: pin {pin} ends as {tokens[index + 1]}")
            index += 2
        elif word == "OBS":
            index = read_geometry(tokens, index + 1, ("LEF obstruction", name), units, origin, shapes, path)
        elif word == "ORIGIN":
            if float(tokens[index + 1]) != 0 or float(tokens[index + 2]) != 0:
                raise InputError(f"{path}: a macro origin other than 0 0 is not supported")
            index = statement_end(tokens, index, path) + 1
        else:
            index = statement_end(tokens, index, path) + 1
    raise InputError(f"{path}: no END {name}")


def read_geometry(tokens, index, owner, units, origin, shapes, path):
    """Shapes of one PORT or OBS; owner is the kind of shape and the pin or macro name."""
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            return index + 1
        end = statement_end(tokens, index, path)
        body = tokens[index + 1:end]
        if "ITERATE" in body:
            raise InputError(f"{path}: ITERATE in {' '.join(owner)} is not supported")
        if word == "LAYER":
            layer = body[0]
        elif word in ("RECT", "POLYGON"):
            if body[0] == "MASK":
                body = body[2:]
            values = [round(float(value) * units) for value in body]
            box = points_box(values)
            shapes.append(owner + (layer, (box[0] + origin[0], box[1] + origin[1],
                                           box[2] + origin[0], box[3] + origin[1])))
        elif word in ("PATH", "VIA"):
            raise InputError(f"{path}: {word} in {' '.join(owner)} is not supported")
        elif word not in ("WIDTH", "CLASS"):
            raise InputError(f"{path}: {word} in {' '.join(owner)} not understood")
        index = end + 1
    raise InputError(f"{path}: {' '.join(owner)} has no END")


# DEF file

class Statement:
    """Tokens of one DEF statement, read front to back."""

    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self):
        word = self.peek()
        if word is None:
            raise InputError(f"line {self.line}: statement ends early")
        self.index += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise InputError(f"line {self.line}: {word} expected, {found} found")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise InputError(f"line {self.line}: number expected, {word} found") from None

    def point(self, previous=None):
        """( x y [extension] ), where * repeats the previous point's value."""
        self.expect("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*" and previous is not None and len(values) < 2:
                values.append(previous[len(values)])
            else:
                try:
                    values.append(int(word))
                except ValueError:
                    raise InputError(f"line {self.line}: coordinate expected, {word} found") from None
        self.take()
        if len(values) not in (2, 3):
            raise InputError(f"line {self.line}: a point with {len(values)} values")
        return values[0], values[1], values[2] if len(values) == 3 else None

    def points(self):
        values = []
        while self.peek() == "(":
            x, y, _ = self.point()
            values += [x, y]
        return values

    def skip_mask(self):
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.index += 3

    def skip_attribute(self):
        while self.peek() not in ("+", ";", None):
            self.take()


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
            "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "STYLES", "REGIONS", "COMPONENTS", "PINPROPERTIES",
                    "SLOTS", "SCANCHAINS", "GROUPS"}
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}


def def_statements(path):
    """(section, Statement) for every statement; section is None outside sections."""
    section = None
    tokens = []
    first_line = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in TOKEN.findall(COMMENT.sub(r"\1", line)):
                if not tokens:
                    first_line = number
                if tokens == ["END"]:
                    tokens = []
                    if word == "DESIGN":
                        return
                    if word != section:
                        raise InputError(f"line {number}: END {word} inside {section}")
                    section = None
                    continue
                tokens.append(word)
                if word == ";":
                    if section is None and tokens[0] in SECTIONS:
                        section = tokens[0]
                        tokens = []
                        continue
                    yield section, Statement(tokens, first_line)
                    tokens = []
    raise InputError(f"{path}: no END DESIGN")


class Design:
    def __init__(self, widths, technology_vias):
        self.widths = widths
        self.technology_vias = technology_vias
        self.units = None
        self.die = None
        self.tracks = None
        self.vias = {}
        self.rules = {}
        self.shapes = []
        self.obstructions = []

    def add(self, kind, owner, layer, box):
        self.shapes.append((kind, owner, layer, box))

    def via(self, statement, name, x, y, orient):
        shapes = self.vias.get(name, self.technology_vias.get(name))
        if shapes is None:
            raise InputError(f"line {statement.line}: via {name} is defined nowhere")
        return [(layer, place_box(box, orient, x, y)) for layer, box in shapes]


def generated_via(statement):
    """Metal of a via made from a rule: the cut array with its enclosure on either side."""
    values = {}
    while statement.peek() == "+":
        statement.take()
        key = statement.take()
        if key in ("VIARULE", "PATTERN"):
            values[key] = statement.take()
        elif key == "LAYERS":
            values[key] = [statement.take() for _ in range(3)]
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            values[key] = [statement.number() for _ in range(2)]
        elif key in ("ENCLOSURE", "OFFSET"):
            values[key] = [statement.number() for _ in range(4)]
        else:
            raise InputError(f"line {statement.line}: via keyword {key} not understood")
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in values:
            raise InputError(f"line {statement.line}: generated via without {key}")
    rows, columns = values.get("ROWCOL", [1, 1])
    width = columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]
    height = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
    origin_x, origin_y = values.get("ORIGIN", [0, 0])
    offset = values.get("OFFSET", [0, 0, 0, 0])
    enclosure = values["ENCLOSURE"]
    bottom, cut, top = values["LAYERS"]
    shapes = [(cut, (origin_x - width / 2, origin_y - height / 2,
                     origin_x + width / 2, origin_y + height / 2))]
    for layer, side in ((bottom, 0), (top, 2)):
        x = origin_x + offset[side]
        y = origin_y + offset[side + 1]
        shapes.append((layer, (x - width / 2 - enclosure[side], y - height / 2 - enclosure[side + 1],
                               x + width / 2 + enclosure[side], y + height / 2 + enclosure[side + 1])))
    return shapes


def read_via(design, statement):
    statement.expect("-")
    name = statement.take()
    if statement.peek(1) == "VIARULE":
        design.vias[name] = generated_via(statement)
        statement.expect(";")
        return
    shapes = []
    while statement.peek() == "+":
        statement.take()
        kind = statement.take()
        if kind not in ("RECT", "POLYGON"):
            raise InputError(f"line {statement.line}: via keyword {kind} not understood")
        layer = statement.take()
        statement.skip_mask()
        shapes.append((layer, points_box(statement.points())))
    statement.expect(";")
    design.vias[name] = shapes


def read_rule(design, statement):
    statement.expect("-")
    name = statement.take()
    layers = {}
    while statement.peek() == "+":
        statement.take()
        if statement.take() != "LAYER":
            statement.skip_attribute()
            continue
        layer = statement.take()
        rule = {"width": design.widths.get(layer), "extension": None}
        while statement.peek() not in ("+", ";"):
            word = statement.take()
            if word == "WIDTH":
                rule["width"] = statement.number()
            elif word == "WIREEXT":
                rule["extension"] = statement.number()
            elif word in ("DIAGWIDTH", "SPACING"):
                statement.number()
        layers[layer] = rule
    statement.expect(";")
    design.rules[name] = layers


def add_segment(design, kind, owner, layer, start, end, width):
    """Regular wires run half a width past each point unless the point gives its own
    extension. Special wires end flush, so their extension is zero."""
    half = width / 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[0] == end[0]:
        (low, low_extension), (high, high_extension) = sorted(
            [(start[1], start_extension), (end[1], end_extension)])
        box = (start[0] - half, low - low_extension, start[0] + half, high + high_extension)
    elif start[1] == end[1]:
        (low, low_extension), (high, high_extension) = sorted(
            [(start[0], start_extension), (end[0], end_extension)])
        box = (low - low_extension, start[1] - half, high + high_extension, start[1] + half)
    else:
        reach = max(start_extension, end_extension, half)
        box = (min(start[0], end[0]) - reach, min(start[1], end[1]) - reach,
               max(start[0], end[0]) + reach, max(start[1], end[1]) + reach)
    design.add(kind, owner, layer, box)


def read_path(design, statement, rule, special, net):
    """One routed path from its layer up to NEW, + or ;. True when NEW follows."""
    layer = statement.take()
    if special:
        kind = "special wire"
        width = statement.number()
        extension = 0
        while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE"):
            statement.take()
            if statement.take() == "STYLE":
                raise InputError(f"line {statement.line}: wire styles are not supported")
            statement.take()
    else:
        kind = "wire"
        layer_rule = rule.get(layer, {})
        if statement.peek() == "TAPER":
            statement.take()
            layer_rule = {}
        elif statement.peek() == "TAPERRULE":
            statement.take()
            layer_rule = design.rules.get(statement.take(), {}).get(layer, {})
        if statement.peek() == "STYLE":
            raise InputError(f"line {statement.line}: wire styles are not supported")
        width = layer_rule.get("width") or design.widths.get(layer)
        if width is None:
            raise InputError(f"line {statement.line}: no wire width for layer {layer}")
        extension = layer_rule.get("extension")

    previous = None
    virtual = False
    while statement.peek() not in ("NEW", "+", ";"):
        word = statement.peek()
        if word == "MASK":
            statement.index += 2
        elif word == "(":
            x, y, own_extension = statement.point(previous)
            here = (x, y, extension if own_extension is None else own_extension)
            if previous is not None and not virtual:
                add_segment(design, kind, net, layer, previous, here, width)
            previous = here
            virtual = False
        elif word == "VIRTUAL":
            statement.take()
            x, y, _ = statement.point(previous)
            previous = (x, y, extension)
            virtual = True
        elif word == "RECT":
            statement.take()
            statement.expect("(")
            offsets = [statement.number() for _ in range(4)]
            statement.expect(")")
            if previous is None:
                raise InputError(f"line {statement.line}: RECT without a point")
            design.add(kind, net, layer, (previous[0] + offsets[0], previous[1] + offsets[1],
                                          previous[0] + offsets[2], previous[1] + offsets[3]))
        else:
            name = statement.take()
            if previous is None:
                raise InputError(f"line {statement.line}: {name} without a point")
            orient = statement.take() if statement.peek() in ORIENTATIONS else "N"
            places = [(previous[0], previous[1])]
            if statement.peek() == "DO":
                statement.take()
                count_x = statement.number()
                statement.expect("BY")
                count_y = statement.number()
                statement.expect("STEP")
                step_x = statement.number()
                step_y = statement.number()
                places = [(previous[0] + column * step_x, previous[1] + row * step_y)
                          for column in range(count_x) for row in range(count_y)]
            for x, y in places:
                for via_layer, box in design.via(statement, name, x, y, orient):
                    design.add("via", net, via_layer, box)
    if statement.peek() == "NEW":
        statement.take()
        return True
    return False


def read_net(design, statement, special):
    statement.expect("-")
    net = statement.take()
    while statement.peek() not in ("+", ";"):
        statement.take()

    # The routing is read once the whole statement is known, because a net's rule may
    # follow its wires.
    routing = []
    rule_name = None
    while statement.peek() == "+":
        statement.take()
        key = statement.take()
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                statement.take()
            routing.append(statement.index)
            while statement.peek() != ";" and not (
                    statement.peek() == "+" and statement.peek(1) not in ("SHAPE", "STYLE")):
                statement.take()
        elif key == "NONDEFAULTRULE":
            rule_name = statement.take()
        elif special and key in ("RECT", "POLYGON"):
            layer = statement.take()
            statement.skip_mask()
            design.add("special wire", net, layer, points_box(statement.points()))
        elif special and key == "VIA":
            name = statement.take()
            statement.skip_mask()
            orient = statement.take() if statement.peek() in ORIENTATIONS else "N"
            while statement.peek() == "(":
                x, y, _ = statement.point()
                for layer, box in design.via(statement, name, x, y, orient):
                    design.add("via", net, layer, box)
        else:
            statement.skip_attribute()
    statement.expect(";")
    if rule_name is not None and rule_name not in design.rules:
        raise InputError(f"line {statement.line}: net {net} names the undefined rule {rule_name}")
    rule = design.rules.get(rule_name, {})
    for start in routing:
        statement.index = start
        while read_path(design, statement, rule, special, net):
            pass


def read_pin(design, statement):
    statement.expect("-")
    name = statement.take()
    pending = []
    while statement.peek() == "+":
        statement.take()
        key = statement.take()
        if key == "PORT":
            if pending:
                raise InputError(f"line {statement.line}: pin {name} has a port without a place")
        elif key in ("LAYER", "POLYGON"):
            layer = statement.take()
            while statement.peek() != "(":
                statement.take()
            pending.append((layer, points_box(statement.points()), None))
        elif key == "VIA":
            via = statement.take()
            while statement.peek() != "(":
                statement.take()
            x, y, _ = statement.point()
            pending.append((None, (x, y, x, y), via))
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y, _ = statement.point()
            orient = statement.take()
            if orient not in ORIENTATIONS:
                raise InputError(f"line {statement.line}: pin {name} has orientation {orient}")
            for layer, box, via in pending:
                placed = place_box(box, orient, x, y)
                if via is None:
                    design.add("pin", name, layer, placed)
                else:
                    for via_layer, via_box in design.via(statement, via, placed[0], placed[1], orient):
                        design.add("pin", name, via_layer, via_box)
            pending = []
        else:
            statement.skip_attribute()
    statement.expect(";")
    if pending:
        raise InputError(f"line {statement.line}: pin {name} has shapes but no place")


def read_blockage(design, statement):
    statement.expect("-")
    if statement.take() != "LAYER":
        return
    layer = statement.take()
    while statement.peek() not in ("RECT", "POLYGON", ";"):
        statement.take()
    while statement.peek() in ("RECT", "POLYGON"):
        statement.take()
        design.obstructions.append((layer, points_box(statement.points())))
    statement.expect(";")


def read_fill(design, statement):
    statement.expect("-")
    kind = statement.take()
    if kind == "LAYER":
        layer = statement.take()
        while statement.peek() not in ("RECT", "POLYGON", ";"):
            statement.take()
        while statement.peek() in ("RECT", "POLYGON"):
            statement.take()
            design.add("fill", "fill", layer, points_box(statement.points()))
    elif kind == "VIA":
        name = statement.take()
        while statement.peek() != "(":
            statement.take()
        while statement.peek() == "(":
            x, y, _ = statement.point()
            for layer, box in design.via(statement, name, x, y, "N"):
                design.add("fill", "fill", layer, box)
    else:
        raise InputError(f"line {statement.line}: fill kind {kind} not understood")
    statement.expect(";")


def read_def(path, widths, technology_vias):
    design = Design(widths, technology_vias)
    for section, statement in def_statements(path):
        word = statement.peek()
        if section is None:
            if word not in TOP_STATEMENTS:
                raise InputError(f"line {statement.line}: statement {word} not understood")
            if word == "UNITS":
                design.units = int(statement.tokens[3])
            elif word == "DIEAREA":
                statement.take()
                design.die = points_box(statement.points())
            elif word == "TRACKS":
                match = re.fullmatch(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+)"
                                     r"(?: MASK \d+(?: SAMEMASK)?)? LAYER ([\w ]+) ;",
                                     " ".join(statement.tokens))
                if match and LAYER in match.group(4).split():
                    design.tracks = tuple(int(value) for value in match.groups()[:3])
        elif section in SKIPPED_SECTIONS:
            continue
        elif section == "VIAS":
            read_via(design, statement)
        elif section == "NONDEFAULTRULES":
            read_rule(design, statement)
        elif section == "PINS":
            read_pin(design, statement)
        elif section == "BLOCKAGES":
            read_blockage(design, statement)
        elif section == "FILLS":
            read_fill(design, statement)
        elif section in ("NETS", "SPECIALNETS"):
            read_net(design, statement, section == "SPECIALNETS")
    for item, value in (("UNITS", design.units), ("DIEAREA", design.die),
                        (f"TRACKS X on {LAYER}", design.tracks)):
        if value is None:
            raise InputError(f"{path}: no {item}")
    return design


# Reserved tracks

class Tracks:
    def __init__(self, design):
        self.start, count, step = design.tracks
        self.count = count
        self.pitch = step * RESERVED_EVERY
        self.reserved = (count + RESERVED_EVERY - 1) // RESERVED_EVERY
        self.half = design.widths[LAYER] / 2

    def position(self, index):
        return self.start + index * self.pitch

    def covered(self, box):
        """Reserved tracks whose wire would overlap the box."""
        first = max(0, math.floor((box[0] - self.half - self.start) / self.pitch) + 1)
        last = min(self.reserved - 1, math.ceil((box[2] + self.half - self.start) / self.pitch) - 1)
        return range(first, last + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the block")
    parser.add_argument("lef_file", metavar="LEF", nargs="?", help="hand-off LEF of the block")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()

    try:
        units_match = None
        with open(arguments.def_file) as handle:
            for line in handle:
                units_match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if units_match:
                    break
        if units_match is None:
            raise InputError(f"{arguments.def_file}: no UNITS")
        units = int(units_match.group(1))
        widths, technology_vias = read_technology(arguments.tech_lef, units)
        design = read_def(arguments.def_file, widths, technology_vias)
        abstract = []
        if arguments.lef_file:
            abstract = read_abstract(arguments.lef_file, units, design.die[:2])
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"M7 tracks: cannot read the input: {type(error).__name__}: {error}")
        print("M7 TRACKS FAIL")
        return 1

    tracks = Tracks(design)
    micron = float(design.units)
    counts = {}
    faults = []
    taken = set()
    shapes = [(kind, owner, box) for kind, owner, layer, box in design.shapes if layer == LAYER]
    shapes += [(kind, owner, box) for kind, owner, layer, box in abstract if layer == LAYER]
    for kind, owner, box in shapes:
        counts[kind] = counts.get(kind, 0) + 1
        hits = tracks.covered(box)
        if len(hits):
            taken.update(hits)
            faults.append(f"  {kind} {owner} from x {box[0] / micron:.3f} to {box[2] / micron:.3f} um "
                          f"covers {len(hits)} reserved track(s) from x "
                          f"{tracks.position(hits[0]) / micron:.3f} um")
    blocked = [box for layer, box in design.obstructions if layer == LAYER]
    blocked_reserved = sum(1 for box in blocked if len(tracks.covered(box)))

    print(f"M7 track report of {os.path.basename(arguments.def_file)}"
          + (f" and {os.path.basename(arguments.lef_file)}" if arguments.lef_file else ""))
    print(f"  M7 tracks in the die: {tracks.count} from x {tracks.start / micron:.3f} um, "
          f"pitch {tracks.pitch / RESERVED_EVERY / micron:.3f} um")
    print(f"  tracks checked: {tracks.reserved} reserved (every third from the first), "
          f"wire width {2 * tracks.half / micron:.3f} um")
    kinds = ["wire", "via", "pin", "special wire", "fill"]
    if arguments.lef_file:
        kinds += ["LEF pin", "LEF obstruction"]
    print("  shapes on M7: " + ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in kinds))
    print(f"  M7 blockages in the DEF: {len(blocked)}, {blocked_reserved} of them on reserved tracks")
    print(f"  reserved tracks free: {tracks.reserved - len(taken)} of {tracks.reserved}")
    if faults:
        print(f"  {len(faults)} shapes cover reserved tracks:")
        for line in faults[:20]:
            print(line)
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        print("M7 TRACKS FAIL")
        return 1
    print("M7 TRACKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
