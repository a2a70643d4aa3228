#!/usr/bin/env python3
# Usage: openroad -python -exit layout_picture.py DATABASE OUT.png [WIDTH]
import os
import re
import statistics
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

database, out = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 700

# UNITS
# Lanes alternate between four warm shades, so that neighbouring lanes stay
# apart, and are told by their labels.
LANE_SHADES = [0xf2b400, 0xe8700a, 0xf7d86b, 0xc98a1c]
UNITS = [
    ("capture", "u_capture", 0x2ca02c),
    ("basis", "u_basis", 0xd62728),
    ("lanes", "u_array lanes", LANE_SHADES[0]),
    ("tree", "adder tree", 0x8c564b),
    ("scalar", "u_scalar", 0x9467bd),
    ("vector", "u_vector", 0x1f77b4),
    ("sequencer", "u_sequencer", 0x17becf),
    ("packet", "u_packet, u_link", 0xe377c2),
    ("clock", "clock tree, gates", 0x000000),
    ("buffers", "buffers (repair, hold)", 0xc8c8c8),
    ("other", "resets, RAM wrappers", 0x7f7f7f),
]
BUFFER_NAME = re.compile(r"^(place|hold|wire|rebuffer|split|clone|load_slew|input|output|scan_\w+_buffer)\d*")
LANE_NAME = re.compile(r"g_lane\\?\[(\d+)\\?\]")


def unit_of(inst, name):
    path = name.split("/")
    if name.startswith("clkload"):
        return "clock"
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            return "clock"
    if BUFFER_NAME.match(path[-1]):
        return "buffers"
    if path[0] == "u_array":
        lane = LANE_NAME.match(path[1])
        return f"lane{lane.group(1)}" if lane else "tree"
    if path[0] in ("u_packet", "u_link"):
        return "packet"
    if len(path) > 1 and path[0][2:] in ("capture", "basis", "scalar", "vector", "sequencer"):
        return path[0][2:]
    return "other" if len(path) > 1 else "buffers"


# DATABASE
if not os.path.isfile(database):
    sys.exit(f"layout_picture.py: {database} can't be read")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
um = db.getTech().getDbUnitsPerMicron()

boxes = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.getType() == "BLOCK":
        macros.append((inst.getName().split("/")[0], rect))
    elif master.getType() == "CORE":
        boxes.setdefault(unit_of(inst, inst.getName()), []).append(rect)

straps = {"M8": [], "M9": []}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is not None and layer.getName() in straps and not wire.isVia():
                straps[layer.getName()].append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))

pins = []
for bterm in block.getBTerms():
    if bterm.getNet() is not None and bterm.getNet().getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.append((bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))


# Middle 90% of a unit's cell centres in x and in y, from the core's
# south-west corner. This leaves out the few cells that repair pulled far
# from the rest.
def spread(rects):
    xs = sorted(((r[0] + r[2]) / 2 - core.xMin()) / um for r in rects)
    ys = sorted(((r[1] + r[3]) / 2 - core.yMin()) / um for r in rects)
    low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
    return xs[low], ys[low], xs[high], ys[high], statistics.median(xs), statistics.median(ys)


order = [key for key, _, _ in UNITS]
print("unit        cells   centre x, y    middle 90% in x   in y (um)")
for unit in sorted(boxes, key=lambda u: (order.index("lanes"), int(u[4:])) if u.startswith("lane") else (order.index(u), 0)):
    x0, y0, x1, y1, x, y = spread(boxes[unit])
    print(f"{unit:10} {len(boxes[unit]):6}  {x:6.1f} {y:6.1f}    {x0:6.1f} {x1:6.1f}   {y0:6.1f} {y1:6.1f}")

# DRAWING
# Everything is drawn in database units into a layout of its own. The margin
# holds the pin markers and edge labels, the band below the die the legend.
margin = 14 * um
legend_rows = (len(UNITS) + 3 + 3) // 4
legend_height = legend_rows * 7 * um + 2 * um
layout = kdb.Layout()
layout.dbu = 1.0 / um
top = layout.create_cell("picture")
font = kdb.TextGenerator.default_generator()
styles = []


def layer(colour, fill=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill))
    return index


def text(index, string, x, y, height, vertical=False, centre=True):
    region = font.text(string, layout.dbu, height / um / font.dheight())
    box = region.bbox()
    shift = kdb.Trans(-box.center().x, -box.center().y) if centre else kdb.Trans(0, -box.center().y)
    turn = kdb.Trans(kdb.Trans.R90) if vertical else kdb.Trans()
    top.shapes(index).insert(region.transformed(kdb.Trans(int(x), int(y)) * turn * shift))


def label(string, x, y, height):
    region = font.text(string, layout.dbu, height / um / font.dheight())
    box = region.bbox().enlarged(int(0.5 * um))
    top.shapes(backing).insert(kdb.Box(int(x) - box.width() // 2, int(y) - box.height() // 2,
                                       int(x) + box.width() // 2, int(y) + box.height() // 2))
    text(ink, string, x, y, height)


shade = {}
for key, _, colour in UNITS:
    shade[key] = layer(colour)
lanes = sorted(u for u in boxes if u.startswith("lane"))
for unit in lanes:
    shade[unit] = layer(LANE_SHADES[int(unit[4:]) % len(LANE_SHADES)])
outline = layer(0x000000, fill=False)
macro_fill = layer(0x4a5560)
strap_layers = {"M8": layer(0xa8c0e8, fill=False), "M9": layer(0xe8b0b0, fill=False)}
pin_mark = layer(0x202020)
backing = layer(0xffffff)
ink = layer(0x000000)
macro_ink = layer(0xffffff)

top.shapes(outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for unit, rects in boxes.items():
    target = top.shapes(shade[unit])
    for rect in rects:
        target.insert(kdb.Box(*rect))
for name, rects in straps.items():
    for rect in rects:
        top.shapes(strap_layers[name]).insert(kdb.Box(*rect))
for name, rect in macros:
    top.shapes(macro_fill).insert(kdb.Box(*rect))
    text(macro_ink, name, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, 4 * um, vertical=True)

# Unit labels at the median of their cells
for unit in ["capture", "basis", "tree", "scalar", "vector", "sequencer", "packet"] + lanes:
    if unit in boxes:
        *_, x, y = spread(boxes[unit])
        name = f"L{unit[4:]}" if unit.startswith("lane") else unit
        label(name, core.xMin() + x * um, core.yMin() + y * um, 3.6 * um)

# PINS
# A marker just outside the die for each signal pin, and a label for each
# edge's group.
groups = {}
size = int(0.6 * um)
for name, (x0, y0, x1, y1) in pins:
    x, y = (x0 + x1) // 2, (y0 + y1) // 2
    if x0 <= die.xMin():
        side, x = "west", die.xMin() - 2 * size
    elif x1 >= die.xMax():
        side, x = "east", die.xMax() + 2 * size
    elif y0 <= die.yMin():
        side, y = "south", die.yMin() - 2 * size
    else:
        side, y = "north", die.yMax() + 2 * size
    top.shapes(pin_mark).insert(kdb.Box(x - size, y - size, x + size, y + size))
    group = "pkt" if name.startswith("pkt") else "clk" if side == "north" else side
    groups.setdefault((side, group), []).append((x, y))
edge_names = {
    ("west", "west"): "reference tap, ref_ready",
    ("south", "south"): "monitor",
    ("north", "clk"): "clocks, resets",
    ("north", "pkt"): "packet port",
    ("east", "east"): "scan",
}
for (side, group), points in groups.items():
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    string = edge_names.get((side, group), group)
    if side == "west":
        text(ink, string, die.xMin() - 7 * um, (min(ys) + max(ys)) / 2, 4 * um, vertical=True)
    elif side == "east":
        text(ink, string, die.xMax() + 7 * um, (min(ys) + max(ys)) / 2, 4 * um, vertical=True)
    elif side == "south":
        text(ink, string, (min(xs) + max(xs)) / 2, die.yMin() - 7 * um, 4 * um)
    else:
        text(ink, string, (min(xs) + max(xs)) / 2, die.yMax() + 7 * um, 4 * um)

# LEGEND
entries = [(shade[key], name) for key, name, _ in UNITS]
entries += [(macro_fill, "fakeram_256x128"), (strap_layers["M8"], "M8 straps"), (strap_layers["M9"], "M9 straps")]
column = (die.xMax() - die.xMin() + 2 * margin) // 4
for number, (index, name) in enumerate(entries):
    x = die.xMin() - margin + (number % 4) * column + 2 * um
    y = die.yMin() - margin - (number // 4 + 1) * 7 * um
    top.shapes(index).insert(kdb.Box(x, y - 2 * um, x + 4 * um, y + 2 * um))
    if index in strap_layers.values():
        top.shapes(index).insert(kdb.Box(x + 1 * um, y - 2 * um, x + 3 * um, y + 2 * um))
    text(ink, name, x + 6 * um, y, 3.4 * um, centre=False)

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, colour, fill in styles:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

frame = kdb.Box(die.xMin() - margin, die.yMin() - margin - legend_height, die.xMax() + margin, die.yMax() + margin)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
