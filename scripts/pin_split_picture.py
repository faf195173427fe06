import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

from split_pins import connections, contains, gcell_lines, pin_shapes, read_block, truncated_ends, um, wire_pieces


def find_pin(block, name):
    instance, _slash, terminal = name.rpartition("/")
    for candidate in (instance, instance.replace("[", "\\[").replace("]", "\\]")):
        inst = block.findInst(candidate)
        if inst is not None:
            iterm = inst.findITerm(terminal)
            if iterm is not None:
                return iterm
    sys.exit(f"pin_split_picture: no pin {name}")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("pin", help="instance/terminal, as in the DRT message")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--window", type=float, default=5.0, help="size of the square window in um")
    parser.add_argument("--line", nargs=3, action="append", default=[], metavar=("AXIS", "UM", "LABEL"),
                        help="gcell line to mark, for example: x 176.700 'worker edge'")
    parser.add_argument("--marker", nargs=6, action="append", default=[],
                        metavar=("LAYER", "X1", "Y1", "X2", "Y2", "LABEL"), help="DRC marker in um")
    parser.add_argument("--net", action="append", default=[], help="another net to draw in colour")
    options = parser.parse_args()
    if not options.line:
        parser.error("give at least one --line")
    return options


options = arguments()
_database, block = read_block(options.database)
iterm = find_pin(block, options.pin)
net = iterm.getNet()
if net is None or net.getWire() is None:
    sys.exit(f"pin_split_picture: {options.pin} has no routed net")
inst = iterm.getInst()
terminal = iterm.getMTerm().getName()
net_name = net.getName()
pin_label = options.pin.replace("\\", "")
shapes = []


def add(group, box, label=""):
    shapes.append({"group": group, "box": [value / 1000 for value in box], "label": label})


# window around the pin's east end
pin_box = iterm.getBBox()
east = (pin_box.xMax(), (pin_box.yMin() + pin_box.yMax()) // 2)
half = round(options.window * 500)
window = (east[0] - half, east[1] - half, east[0] + half, east[1] + half)


def hit(box):
    return box[2] >= window[0] and box[0] <= window[2] and box[3] >= window[1] and box[1] <= window[3]


# gcell lines, checked against the database's grid
lines = gcell_lines(block)
marks = []
for number, (axis_name, value, caption) in enumerate(options.line):
    if axis_name not in ("x", "y"):
        sys.exit(f"pin_split_picture: line axis must be x or y, not {axis_name}")
    axis = "xy".index(axis_name)
    coordinate = round(float(value) * 1000)
    if coordinate not in lines[axis]:
        sys.exit(f"pin_split_picture: {axis_name} = {value} is not a gcell line")
    marks.append((axis, coordinate, lines[axis][coordinate], caption))
    if axis == 0:
        add(f"line{number}", (coordinate - 1, window[1], coordinate + 1, window[3]), f"{axis_name} = {value}")
    else:
        add(f"line{number}", (window[0], coordinate - 1, window[2], coordinate + 1), f"{axis_name} = {value}")

# own net: the pieces split on a marked line and where else the net meets the pin
own_shapes = pin_shapes(iterm)
segments, vias = wire_pieces(net.getWire())
split_ends, on_pin, split_axis = [], [], {}
for layer, point, _far, axis in truncated_ends(segments):
    on_shape = any(name == layer and contains(box, *point) for name, box in own_shapes)
    if on_shape and any(axis == mark[0] and point[axis] == mark[1] for mark in marks):
        split_ends.append((layer, point))
        split_axis[point] = axis
for layer, point in connections(segments, vias):
    if (layer, point) not in split_ends and any(name == layer and contains(box, *point) for name, box in own_shapes):
        on_pin.append((layer, point))
if not split_ends:
    print(f"pin_split_picture: no end of {net_name} on {options.pin} is truncated on a marked line")
for layer, point in sorted(set(on_pin)):
    add("connection", (point[0] - 9, point[1] - 9, point[0] + 9, point[1] + 9), f"{layer} {um(point[0])}")
for layer, start, end, rect in segments:
    if not hit(rect):
        continue
    axis = 0 if start[1] == end[1] else 1
    if any(name == layer and point in (start, end) and point[axis] in (rect[axis], rect[axis + 2])
           for name, point in split_ends):
        add("split", rect)
    elif any(name == layer and rect[0] <= box[2] and box[0] <= rect[2] and rect[1] <= box[3] and box[1] <= rect[3]
             for name, box in own_shapes):
        add("touching", rect)
    else:
        add(f"own_{layer}", rect)
for point, _layers, rect in vias:
    if hit(rect):
        add("own_via", rect)

# the flop's stored access points
transform = inst.getTransform()
for access in iterm.getPrefAccessPoints():
    point = odb.Point(*access.getPoint())
    transform.apply(point)
    add("preferred", (point.x() - 9, point.y() - 9, point.x() + 9, point.y() + 9))

# cells and pins
for other in block.getInsts():
    box = other.getBBox()
    box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if not hit(box):
        continue
    add("cell", box, other.getName().replace("\\", "") if other == inst else "")
    for pin in other.getITerms():
        if pin.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, shape in pin_shapes(pin):
            if layer in ("M1", "M2") and hit(shape):
                add(("target_" if pin == iterm else "pin_") + layer, shape)

# other nets' wires
highlighted = {}
for name in options.net:
    found = block.findNet(name)
    if found is None:
        sys.exit(f"pin_split_picture: no net {name}")
    rule = found.getNonDefaultRule()
    highlighted[found.getName()] = rule.getName() if rule else ""
for other in block.getNets():
    if other.isSpecial() or other.getWire() is None or other == net:
        continue
    name = other.getName()
    pieces, cuts = wire_pieces(other.getWire())
    for layer, _start, _end, rect in pieces:
        if not hit(rect):
            continue
        if name in highlighted:
            add(f"net_{name}_{layer}", rect)
        elif layer in ("M2", "M3", "M4"):
            add(f"other_{layer}", rect)
    for _point, _layers, rect in cuts:
        if name in highlighted and hit(rect):
            add(f"net_{name}_via", rect)

# rails on M1 and M2
for power in block.getNets():
    if not power.isSpecial():
        continue
    for swire in power.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() not in ("M1", "M2"):
                continue
            rect = (max(box.xMin(), window[0]), box.yMin(), min(box.xMax(), window[2]), box.yMax())
            if hit(rect):
                add("power", rect)

# markers from the command line
marker_labels = []
for layer, *corners, caption in options.marker:
    key = (layer, caption)
    if key not in marker_labels:
        marker_labels.append(key)
    add(f"marker{marker_labels.index(key)}", [round(float(value) * 1000) for value in corners],
        "" if any(shape["group"].startswith("marker") for shape in shapes) else "marker")

# legend rows: group, text, fill, frame, dither (0 solid, 1 hollow), line width
magenta = [(0xff00ff, 0xff00ff, 0), (0xd000ff, 0x8000c0, 3)]
styles = [(f"marker{number}", f"{layer} marker: {caption}", *magenta[number % 2], 3)
          for number, (layer, caption) in enumerate(marker_labels)]
for number, (axis, coordinate, line_index, caption) in enumerate(marks):
    text = f"{caption}: gcell line {'xy'[axis]} {line_index} ({'xy'[axis]} = {um(coordinate)})"
    styles.append((f"line{number}", text, 0xff0000, 0xff0000, 0, 2))
ends = ", ".join(f"({um(point[0])}, {um(point[1])})" for _layer, point in sorted(set(on_pin)))
split_at = ", ".join(f"{'xy'[split_axis[point]]} = {um(point[split_axis[point]])}"
                     for _layer, point in split_ends) or "none"
styles += [
    ("connection", f"other ends of {net_name} on {terminal}, at {ends}", 0x00ff00, 0x00a000, 1, 3),
    ("preferred", f"stored preferred access point of {terminal}", 0xa0ffa0, 0x00a000, 1, 3),
    ("split", f"{net_name} piece truncated on the marked line, at {split_at}", 0xff8000, 0xff0000, 0, 3),
    ("touching", f"other {net_name} wire on the {terminal} pin", 0xffff00, 0x806000, 0, 3),
    ("target_M2", f"{terminal} pin, M2", 0x00c0ff, 0x0000ff, 2, 2),
    ("target_M1", f"{terminal} pin, M1", 0x0060ff, 0x0000a0, 2, 2),
    ("own_via", f"{net_name} vias", 0x804000, 0x804000, 0, 1),
]
styles += [(f"own_{layer}", f"{net_name} {layer}", 0xffb060, 0xc06000, 5, 1) for layer in ("M1", "M2", "M3", "M4")]
for name, rule in highlighted.items():
    title = f"{name} ({rule})" if rule else name
    styles += [(f"net_{name}_{layer}", f"{title} {layer}", fill, 0xc000c0, 7, 1)
               for layer, fill in (("M2", 0xd060d0), ("M3", 0xe080e0), ("M4", 0xc000c0))]
    styles.append((f"net_{name}_via", f"{name} vias", 0x800080, 0x800080, 0, 1))
styles += [
    ("other_M2", "other nets M2", 0xc8c8c8, 0xa0a0a0, 1, 1),
    ("other_M3", "other nets M3", 0xe0e0e0, 0xd0d0d0, 1, 1),
    ("other_M4", "other nets M4", 0xe8e8e8, 0xdcdcdc, 1, 1),
    ("pin_M2", "other pins M2", 0x80a0c0, 0x6080c0, 1, 1),
    ("pin_M1", "other pins M1", 0xc0d8f0, 0xa0c0e0, 1, 1),
    ("power", "VDD and VSS rails, M1 and M2", 0xa0e0a0, 0x40a040, 9, 1),
    ("cell", "cell outlines", 0xffffff, 0x707070, 1, 1),
]
used = {shape["group"] for shape in shapes}
styles = [style for style in styles if style[0] in used]
for group in sorted(used - {style[0] for style in styles}):
    sys.exit(f"pin_split_picture: group {group} has no style")

# layout: window, enlarged view, legend
view = lay.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("pin_split")
layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}
text_layer = layout.layer(1000, 0)
x1, y1, x2, y2 = [value / 1000 for value in window]
frame = kdb.DBox(x1, y1, x2, y2)


def label(text, point, size):
    note = kdb.DText(text, kdb.DTrans(point))
    note.size = size
    top.shapes(text_layer).insert(note)


for shape in shapes:
    box = kdb.DBox(*shape["box"]) & frame
    if box.empty():
        continue
    top.shapes(layers[shape["group"]]).insert(box)
    if shape["label"] and (shape["group"] == "cell" or shape["group"].startswith("line")):
        top_offset = 0.03 if shape["group"] == "cell" else -0.12
        label(shape["label"], kdb.DPoint(box.left + 0.03, box.top + top_offset), 0.07)

# enlarged view around the east end, the split, the other ends and the markers
points = [kdb.DPoint(east[0] / 1000, east[1] / 1000)]
points += [kdb.DPoint(point[0] / 1000, point[1] / 1000) for _layer, point in split_ends + on_pin]
points += [kdb.DPoint(*[float(value) for value in corner])
           for marker in options.marker for corner in (marker[1:3], marker[3:5])]
source = kdb.DBox()
for point in points:
    source += point
source = source.enlarged(0.12, 0.12)
if source.width() < 0.8 * source.height():
    source = source.enlarged((0.8 * source.height() - source.width()) / 2, 0)
if source.height() < 0.5:
    source = source.enlarged(0, (0.5 - source.height()) / 2)
scale = round(0.87 * frame.height() / source.height(), 1)
origin = kdb.DPoint(x2 + 0.4, y1 + 0.3)
inset = kdb.DCplxTrans(scale, 0, False, origin.x - source.left * scale, origin.y - source.bottom * scale)
for shape in shapes:
    box = kdb.DBox(*shape["box"]) & source
    if box.empty() or shape["group"] in ("other_M3", "other_M4"):
        continue
    top.shapes(layers[shape["group"]]).insert(inset * box)
    if shape["label"] and shape["group"] not in ("cell",):
        if shape["group"].startswith("line"):
            if box.width() < box.height():
                place = kdb.DPoint(box.left + 0.01, box.top - 0.04)
            else:
                place = kdb.DPoint(source.left + 0.01, box.top + 0.01)
        elif shape["group"] == "connection":
            place = kdb.DPoint(box.left - 0.13, box.top + 0.004)
        else:
            place = kdb.DPoint(box.right + 0.01, box.top + 0.01)
        label(shape["label"], inset * place, 0.09)
top.shapes(layers["cell"]).insert(inset * source)
for layer, point in split_ends:
    below = kdb.DPoint(point[0] / 1000 + 0.03, point[1] / 1000 - 0.04)
    label(f"{net_name} {layer}, truncated at {um(point[split_axis[point]])}", inset * below, 0.09)
    for name, box in own_shapes:
        if name == layer and contains(box, *point):
            label(f"{terminal} {layer} ends {um(box[2])}", inset * kdb.DPoint(source.left + 0.01, box[1] / 1000 - 0.04), 0.09)
label(f"x{scale:g} around the east end of the {terminal} pin", kdb.DPoint(origin.x, origin.y - 0.22), 0.09)

legend_x = origin.x + source.width() * scale + 0.4
row = y2 - 0.3
for group, text, *_style in styles:
    top.shapes(layers[group]).insert(kdb.DBox(legend_x, row, legend_x + 0.3, row + 0.12))
    label(text, kdb.DPoint(legend_x + 0.4, row), 0.08)
    row -= 0.2
width = max(len(style[1]) for style in styles) * 0.04 + 0.7
notes = [f"{options.database}, {pin_label}, window {options.window:g} um around the pin's east end",
         "markers given on the command line, not read from the database",
         f"drawn by scripts/{os.path.basename(__file__)}"]
# klayout leaves out a text whose origin is on the image edge, so the notes sit inside it
for number, text in enumerate(notes):
    label(text, kdb.DPoint(x1 + 0.05, y1 - 0.3 - 0.17 * number), 0.08)
bottom = y1 - 0.4 - 0.17 * len(notes)

view.cellview(index).cell = top
for number, (group, _text, fill, frame_color, dither, line_width) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = dither
    properties.width = line_width
    properties.transparent = dither != 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.frame_color = 0x000000
properties.fill_color = 0x000000
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "0.08")
view.set_config("text-color", "#000000")
view.max_hier()
area = kdb.DBox(x1, bottom, legend_x + width, y2)
if os.path.exists(options.output):
    os.remove(options.output)
view.save_image_with_options(options.output, int(area.width() * 220), int(area.height() * 220), 0, 0, 0, area, False)
if not os.path.isfile(options.output) or os.path.getsize(options.output) == 0:
    sys.exit(f"pin_split_picture: no picture written to {options.output}")
print(f"pin_split_picture: {options.output} from {options.database}, {len(shapes)} shapes")
