# Floorplan picture of a placed or routed DEF, read and drawn by KLayout
#
#   klayout -z -nc -rx -r scripts/layout_picture.py -rd layout=DEF -rd picture=PNG -rd run=NAME
#
# The text is drawn by Qt, so this runs in KLayout's own binary with a Qt platform
# (QT_QPA_PLATFORM=offscreen is enough). The klayout Python module has no Qt classes, and
# -zz starts no font database and crashes at the first label.

import math
import os
import re
import sys

import pya


# KLayout ends with status 0 on SystemExit with a message, so failures go through here.
def fail(message):
    sys.stderr.write("layout_picture: %s\n" % message)
    sys.exit(1)


# Arguments from -rd
layout_file = globals().get("layout")
picture_file = globals().get("picture")
run_name = globals().get("run")
highlight = globals().get("highlight")
highlight_label = globals().get("highlight_label") or "highlighted cells"
sram_macro = globals().get("sram") or "fakeram_256x64"
sram_count = int(globals().get("srams") or 8)
if not (layout_file and picture_file and run_name):
    fail("usage: klayout -z -nc -rx -r layout_picture.py "
         "-rd layout=DEF -rd picture=PNG -rd run=NAME")

# Layout, cells and pins without wiring
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        sram_macro + ".lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
for lef in config.lef_files:
    if not os.path.isfile(lef):
        fail("no LEF " + lef)
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.instance_property_name = "name"

# With routing off, every wiring layer of the DEF warns that it has no mapping.
pya.Logger.set_verbosity(-1)
layout = pya.Layout()
layout.read(layout_file, options)
top = layout.top_cell()
micron = 1.0 / layout.dbu
die = top.bbox()
die_width = die.width() / micron
die_height = die.height() / micron

# Units by instance name: legend text, name pattern, colour
units = [
    ("lane fronts", "g_lane[n].u_front", r"g_lane\[\d+\]\.u_front\.", "#4477aa"),
    ("fetch crossbar", "u_back.g_lane[n].u_crossbar",
     r"u_back\.g_lane\[\d+\]\.u_crossbar\.", "#ee7733"),
    ("filter, blend, result queue", "u_back.g_lane[n].u_filter, _blend, _queue",
     r"u_back\.g_lane\[\d+\]\.u_(filter|blend|queue)\.", "#cc3355"),
    ("tag tables and lookup", "u_back.g_table[t], u_back.g_tag[t]",
     r"u_back\.g_(table|tag)\[", "#228833"),
    ("bank scheduler", "u_back.u_scheduler", r"u_back\.u_scheduler\.", "#aa3399"),
    ("read and held registers", "u_back.u_buffer", r"u_back\.u_buffer\.", "#33aadd"),
    ("miss handler", "u_back.u_miss", r"u_back\.u_miss\.", "#ccaa22"),
    ("configuration commit", "u_commit", r"u_commit\.", "#009988"),
    ("ring node", "u_ring_node", r"u_ring_node\.", "#886644"),
]
unit_patterns = [re.compile(pattern) for _, _, pattern, _ in units]


def unit_of(name):
    for index, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            return index
    return None


# Bins of eight rows for density and unit
bin_size = 2.16
columns = int(math.ceil(die_width / bin_size))
rows = int(math.ceil(die_height / bin_size))
cell_area = [[0.0] * columns for _ in range(rows)]
unit_area = [[[0.0] * len(units) for _ in range(columns)] for _ in range(rows)]
srams = []

highlight_pattern = re.compile(highlight) if highlight else None
marked = []
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    box = instance.bbox()
    if highlight_pattern and highlight_pattern.match(name):
        marked.append(box.center())
    if instance.cell.name.startswith("fakeram"):
        found = re.search(r"g_group\[(\d+)\]\.g_bank\[(\d+)\].*?(?:u_macro_(low|high))?$", name)
        if not found:
            fail(f"no group and bank in SRAM name {name}")
        # The pins lie on the macro's own west edge, wherever the placement turns it.
        pin_edge = instance.trans * pya.Point(0, instance.cell.bbox().center().y)
        pins_east = pin_edge.x > box.center().x
        srams.append((int(found.group(1)), int(found.group(2)), found.group(3) or "", box, pins_east))
        continue
    if name.startswith(("FILLER_", "PHY_EDGE", "TAP_")):
        continue
    centre = box.center()
    column = min(int(centre.x / micron / bin_size), columns - 1)
    row = min(int(centre.y / micron / bin_size), rows - 1)
    area = box.width() * box.height() / micron ** 2
    cell_area[row][column] += area
    unit = unit_of(name)
    if unit is not None:
        unit_area[row][column][unit] += area

if len(srams) != sram_count:
    fail(f"expected {sram_count} SRAMs, found {len(srams)}")
if highlight_pattern and not marked:
    fail(f"no instance matches the highlight pattern {highlight}")

# A bin takes the unit that owns most register area within two bins of it. Most logic
# cells carry no hierarchical name after synthesis, so only registers and clock gates
# tell where a unit stands.
reach = 2
bin_unit = [[None] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        votes = [0.0] * len(units)
        for near_row in range(max(0, row - reach), min(rows, row + reach + 1)):
            for near_column in range(max(0, column - reach), min(columns, column + reach + 1)):
                weight = 1.0 / (1 + abs(near_row - row) + abs(near_column - column))
                for unit, area in enumerate(unit_area[near_row][near_column]):
                    votes[unit] += weight * area
        if max(votes) > 0:
            bin_unit[row][column] = votes.index(max(votes))

# Pins by interface
interfaces = [
    ("lane", r"(frag|res)_(data|valid|ready)\[(\d+)\]"),
    ("clock", r"(clk|rst_n)$"),
    ("miss", r"miss_"),
    ("fill", r"fill_"),
    ("ring", r"ring_"),
    ("scan_en", r"scan_en$"),
    ("scan", r"scan_(in|out)\["),
]
lane_width = {"frag_data": 64, "res_data": 16}
pins = []
for layer_name in ("M4", "M5"):
    index = layout.find_layer(pya.LayerInfo(layer_name + ".LABEL"))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        text = shape.text
        for key, pattern in interfaces:
            found = re.match(pattern, text.string)
            if found:
                break
        else:
            fail(f"pin {text.string} belongs to no interface")
        if key == "lane":
            bit = int(found.group(3))
            field = found.group(1) + "_" + found.group(2)
            key = "lane %d" % (bit // lane_width.get(field, 1))
        x = text.x / micron
        y = text.y / micron
        if x < 1:
            edge, position = "west", y
        elif y > die_height - 1:
            edge, position = "north", x
        elif y < 1:
            edge, position = "south", x
        else:
            fail(f"pin {text.string} is on the east edge, which the picture leaves unlabelled")
        pins.append((edge, position, key, text.string))
if not pins:
    fail("no pin labels in " + layout_file)

# Picture geometry
width = 900
left = 116
right = 16
scale = (width - left - right) / die_width
top_margin = 78
legend_top = top_margin + die_height * scale + 74
legend_rows = (len(units) + 3 + (1 if highlight else 0) + 2) // 3
height = int(legend_top + legend_rows * 34 + 30)


def px(x):
    return left + x * scale


def py(y):
    return top_margin + (die_height - y) * scale


def box_rect(box):
    return pya.QRectF(px(box.left / micron), py(box.top / micron),
                      box.width() / micron * scale, box.height() / micron * scale)


def mix(text, amount):
    base = pya.QColor(text)
    return pya.QColor(int(255 + (base.red - 255) * amount),
                      int(255 + (base.green - 255) * amount),
                      int(255 + (base.blue - 255) * amount))


def pen(shade, width=1.0):
    result = pya.QPen(pya.QColor(shade))
    result.setWidthF(width)
    return result


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)


# Text centred vertically on y
def text_at(x, y, string, size, align="left", bold=False, shade="#222222"):
    metrics = pya.QFontMetricsF(font(size, bold))
    advance = metrics.horizontalAdvance(string)
    if align == "centre":
        x -= advance / 2
    elif align == "right":
        x -= advance
    painter.setFont(font(size, bold))
    painter.setPen(pen(shade))
    painter.drawText(pya.QPointF(x, y + (metrics.ascent() - metrics.descent()) / 2), string)


# Standard-cell area: unit hue, depth by density
grey_bins = 0
painter.setPen(pya.Qt.NoPen)
for row in range(rows):
    for column in range(columns):
        density = cell_area[row][column] / bin_size ** 2
        if density <= 0:
            continue
        unit = bin_unit[row][column]
        if unit is None:
            grey_bins += 1
        base = "#999999" if unit is None else units[unit][3]
        painter.setBrush(pya.QBrush(mix(base, 0.12 + 0.88 * min(density / 0.9, 1.0))))
        painter.drawRect(pya.QRectF(px(column * bin_size), py((row + 1) * bin_size),
                                    bin_size * scale + 0.6, bin_size * scale + 0.6))

# Channels from the placement blockages
blockage_layer = layout.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
channels = []
if blockage_layer is not None:
    channels = [shape.bbox() for shape in top.shapes(blockage_layer).each()]
for channel in channels:
    rect = box_rect(channel)
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor("#dde6ee")))
    painter.drawRect(rect)
    painter.setBrush(pya.QBrush(pya.QColor("#9ab0c4"), pya.Qt.BDiagPattern))
    painter.drawRect(rect)
    painter.save()
    painter.translate(rect.center())
    painter.rotate(-90)
    text_at(0, 0, "pin channel", 11, "centre", shade="#2c4a66")
    painter.restore()

# SRAMs, with the pin edge drawn heavy
for group, bank, half, box, pins_east in sorted(srams):
    rect = box_rect(box)
    painter.setPen(pen("#333333", 1.2))
    painter.setBrush(pya.QBrush(pya.QColor("#e9e9e4")))
    painter.drawRect(rect)
    edge_x = rect.right - 2 if pins_east else rect.left + 2
    painter.setPen(pen("#333333", 4))
    painter.drawLine(pya.QPointF(edge_x, rect.top + 1), pya.QPointF(edge_x, rect.bottom - 1))
    centre = rect.center()
    if half:
        # A half macro is too narrow for a line of text: its labels stand one above another.
        for row, label in enumerate(("g%d" % group, "b%d" % bank, half)):
            text_at(centre.x, centre.y + 16 * (row - 1), label, 11, "centre", bold=True)
    else:
        text_at(centre.x, centre.y - 9, "group %d" % group, 12, "centre", bold=True)
        text_at(centre.x, centre.y + 9, "bank %d" % bank, 12, "centre", bold=True)

# Highlighted cells as dots over the density
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(pya.QColor("#111111")))
for centre in marked:
    painter.drawEllipse(pya.QPointF(px(centre.x / micron), py(centre.y / micron)), 1.6, 1.6)

# Die outline
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen("#222222", 1.5))
painter.drawRect(pya.QRectF(px(0), py(die_height), die_width * scale, die_height * scale))

# Pins as ticks outside the die, and one label for each run of an interface along an edge
tick = 7
painter.setPen(pen("#444444", 1))
for edge, position, key, name in pins:
    if edge == "west":
        painter.drawLine(pya.QPointF(px(0) - tick, py(position)), pya.QPointF(px(0), py(position)))
    elif edge == "north":
        painter.drawLine(pya.QPointF(px(position), py(die_height) - tick),
                         pya.QPointF(px(position), py(die_height)))
    elif edge == "south":
        painter.drawLine(pya.QPointF(px(position), py(0)), pya.QPointF(px(position), py(0) + tick))

runs = []
for edge, position, key, name in sorted(pins):
    if runs and runs[-1][0] == edge and runs[-1][1] == key:
        runs[-1][3] = position
        runs[-1][4].append(name)
    else:
        runs.append([edge, key, position, position, [name]])

run_labels = {
    "clock": "clk, rst_n",
    "miss": "miss_*",
    "fill": "fill_*",
    "ring": "ring_*",
    "scan": "scan_in, scan_out",
    "scan_en": "scan_en",
}
bracket = 11
for edge, key, start, end, names in runs:
    label = run_labels.get(key, key)
    painter.setPen(pen("#444444", 1.2))
    if edge == "west":
        x = px(0) - bracket
        if end > start:
            painter.drawLine(pya.QPointF(x, py(start)), pya.QPointF(x, py(end)))
        middle = py((start + end) / 2)
        if key.startswith("lane"):
            text_at(x - 6, middle - 8, label, 13, "right", bold=True)
            text_at(x - 6, middle + 8, "frag_*, res_*", 11, "right", shade="#444444")
        else:
            text_at(x - 6, middle, label, 11, "right", shade="#444444")
    elif edge in ("north", "south"):
        y = py(die_height) - bracket if edge == "north" else py(0) + bracket
        if end > start:
            painter.drawLine(pya.QPointF(px(start), y), pya.QPointF(px(end), y))
        offset = -10 if edge == "north" else 10
        if len(names) == 1:
            painter.drawLine(pya.QPointF(px(start), y), pya.QPointF(px(start), y + 2.6 * offset))
            text_at(px(start) + 4, y + 2.6 * offset, label, 11, shade="#444444")
        else:
            text_at(px((start + end) / 2), y + offset, label, 13, "centre", bold=True)

# Header and the run it was drawn from
text_at(16, 16, "shadow_sampler floorplan, ASAP7, die %.3f x %.3f um" % (die_width, die_height),
        14, bold=True)
text_at(width - right, 16, "drawn from %s of %s" % (os.path.basename(layout_file), run_name), 11,
        "right", shade="#666666")

# Legend
entries = [(name, prefix, shade, "unit") for name, prefix, _, shade in units]
entries.append(("SRAM " + sram_macro, "heavy edge: pins", "#e9e9e4", "sram"))
entries.append(("pin channel", "soft placement blockage", "#dde6ee", "channel"))
if grey_bins:
    entries.append(("no named register nearby", "", "#999999", "unit"))
if marked:
    entries.append((highlight_label, "%d cells" % len(marked), "#111111", "dot"))
column_width = (width - 2 * 20) / 3
for index, (name, prefix, shade, kind) in enumerate(entries):
    x = 20 + (index % 3) * column_width
    y = legend_top + (index // 3) * 34
    swatch = pya.QRectF(x, y - 7, 22, 14)
    painter.setPen(pen("#555555", 0.8))
    painter.setBrush(pya.QBrush(pya.QColor("#ffffff" if kind == "dot" else shade)))
    painter.drawRect(swatch)
    if kind == "dot":
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(pya.QColor(shade)))
        painter.drawEllipse(swatch.center(), 2.5, 2.5)
    elif kind == "sram":
        painter.setPen(pen("#333333", 3))
        painter.drawLine(pya.QPointF(swatch.right - 1.5, swatch.top),
                         pya.QPointF(swatch.right - 1.5, swatch.bottom))
    elif kind == "channel":
        painter.setBrush(pya.QBrush(pya.QColor("#9ab0c4"), pya.Qt.BDiagPattern))
        painter.drawRect(swatch)
    text_at(x + 30, y - 1, name, 12)
    text_at(x + 30, y + 13, prefix, 10, shade="#666666")
note_y = legend_top + ((len(entries) + 2) // 3) * 34 + 2
text_at(20, note_y, "Shade: cell density in %.2f um bins. Colour: the unit of the registers "
        "nearby, because logic cells lose their hierarchical names in synthesis." % bin_size,
        10, shade="#555555")

painter.end()
if not image.save(picture_file):
    fail("could not write " + picture_file)
