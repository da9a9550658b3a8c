# Metal-revision tie pairs of u_cfg and their bit nets up close, as a PNG
# Usage: klayout -zz -r scripts/revision_picture.py -rd layout_file=FILE.def -rd lefs=A.lef,B.lef -rd out=FILE.png
import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import read_floorplan, show_layers

PAIR_CELL = re.compile(r"u_cfg\.g_revision\[(\d+)\]\.u_bit\.u_tie(hi|lo)$")
BITS = 8
PIXELS_PER_UM = 100


# Cell sizes and default wire widths from the LEFs
def read_lefs(lef_paths):
    sizes = {}
    widths = {}
    for lef in lef_paths:
        kind = name = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if words[:1] in (["LAYER"], ["MACRO"], ["SITE"], ["VIA"]) and len(words) > 1:
                    kind, name = words[0], words[1]
                elif kind == "MACRO" and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif kind == "LAYER" and words[:1] == ["WIDTH"] and name not in widths:
                    widths[name] = float(words[1])
    return sizes, widths


# Every component, and the nets that touch a revision cell with their routing as tokens
def read_def(def_path):
    units = None
    components = {}
    nets = []
    section = None
    statement = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and not statement:
                section = None
                continue
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if statement[0] == "-" and section == "COMPONENTS":
                name = statement[1].replace("\\", "")
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        components[name] = (statement[2], float(statement[at + 2]) / units,
                                            float(statement[at + 3]) / units, statement[at + 5])
            elif statement[0] == "-" and section == "NETS":
                pins = []
                at = 2
                while at + 3 < len(statement) and statement[at] == "(":
                    pins.append((statement[at + 1].replace("\\", ""), statement[at + 2]))
                    at += 4
                if any(PAIR_CELL.match(cell) for cell, pin in pins):
                    nets.append({"name": statement[1].replace("\\", ""), "pins": pins, "tokens": statement[at:]})
            statement = []
    if units is None:
        raise RuntimeError("revision picture: no UNITS in " + def_path)
    return units, components, nets


# Wires, vias and patches of one net from its routing statements, in um
def read_routing(tokens, units):
    wires = []
    vias = []
    rects = []
    layer = None
    points = []
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or (word == "+" and layer is not None):
            if len(points) > 1:
                wires.append((layer, points))
            points = []
            layer = tokens[at + 1] if word != "+" else None
            at += 2 if word != "+" else 1
            continue
        if layer is None:
            at += 1
            continue
        if word == "(":
            end = tokens.index(")", at)
            values = tokens[at + 1:end]
            x = points[-1].x if values[0] == "*" else float(values[0]) / units
            y = points[-1].y if values[1] == "*" else float(values[1]) / units
            points.append(pya.DPoint(x, y))
            at = end + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (float(value) / units for value in tokens[at + 2:at + 6])
            rects.append((layer, pya.DBox(points[-1].x + dx1, points[-1].y + dy1, points[-1].x + dx2, points[-1].y + dy2)))
            at += 7
        elif word == "VIRTUAL":
            if len(points) > 1:
                wires.append((layer, points))
            end = tokens.index(")", at)
            points = [pya.DPoint(float(tokens[at + 2]) / units, float(tokens[at + 3]) / units)]
            at = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        elif word in ("TAPER", ";"):
            at += 1
        else:
            vias.append(points[-1])
            at += 1
    if len(points) > 1:
        wires.append((layer, points))
    return wires, vias, rects


sizes, widths = read_lefs(lefs.split(","))
plan = read_floorplan(layout_file, lefs.split(","))
units, components, nets = read_def(layout_file)


def outline(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# Pairs by bit, each with one TIEHI and one TIELO
cells = {}
for name, (master, x, y, orient) in components.items():
    match = PAIR_CELL.match(name)
    if match:
        cells.setdefault(int(match.group(1)), {})[match.group(2)] = name
        if not master.startswith("TIE" + match.group(2).upper()):
            raise RuntimeError("revision picture: %s is a %s" % (name, master))
count = sum(len(pair) for pair in cells.values())
if count != 2 * BITS or sorted(cells) != list(range(BITS)):
    raise RuntimeError("revision picture: found %d revision cells (bits %s) in %s, expected %d, one TIEHI and one TIELO for each of bits 0 to %d"
                       % (count, " ".join(str(bit) for bit in sorted(cells)) or "none", layout_file, 2 * BITS, BITS - 1))

# A bit net runs from the output (H or L) of one cell of a pair to a load outside the pairs
bit_nets = {}
for net in nets:
    drivers = [cell for cell, pin in net["pins"] if PAIR_CELL.match(cell) and pin in ("H", "L")]
    loads = [cell for cell, pin in net["pins"] if not PAIR_CELL.match(cell)]
    if not drivers or not loads:
        continue
    bit = int(PAIR_CELL.match(drivers[0]).group(1))
    if len(drivers) != 1 or bit in bit_nets:
        raise RuntimeError("revision picture: bit %d is driven from more than one tie cell (net %s)" % (bit, net["name"]))
    net["driver"] = drivers[0]
    net["loads"] = loads
    bit_nets[bit] = net
if len(bit_nets) != BITS:
    raise RuntimeError("revision picture: found %d bit nets (bits %s) in %s, expected %d"
                       % (len(bit_nets), " ".join(str(bit) for bit in sorted(bit_nets)) or "none", layout_file, BITS))
revision = sum(1 << bit for bit, net in bit_nets.items() if net["driver"].endswith("u_tiehi"))

# Window over the group and the bit nets' loads, from 8 to 20 um on a side, with the group at least 1 um inside
group = pya.DBox()
for pair in cells.values():
    for name in pair.values():
        group += outline(name)
load_bits = {}
for bit, net in sorted(bit_nets.items()):
    for cell in net["loads"]:
        if cell != "PIN":
            load_bits.setdefault(cell, []).append(bit)
span = pya.DBox(group)
for cell in load_bits:
    span += outline(cell)
span = span.enlarged(1.0, 1.0)
width = min(max(span.width(), 8.0), 20.0)
height = min(max(span.height(), 8.0), 20.0)
x = min(max(span.center().x, group.right + 1.0 - width / 2), group.left - 1.0 + width / 2)
y = min(max(span.center().y, group.top + 1.0 - height / 2), group.bottom - 1.0 + height / 2)
window = pya.DBox(x - width / 2, y - height / 2, x + width / 2, y + height / 2)

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("revision")
view.select_cell(top.cell_index(), index)
font = pya.TextGenerator.default_generator()
content = []


def add_content(name, fill, frame, shapes, legend=True):
    polygons = []
    for shape in shapes:
        if isinstance(shape, pya.Region):
            polygons += list(shape.each())
        elif isinstance(shape, pya.DBox):
            polygons.append(pya.Polygon(shape.to_itype(layout.dbu)))
        else:
            polygons.append(shape.to_itype(layout.dbu).polygon())
    content.append((name, fill, frame, legend, polygons))


def label(string, centre, size):
    shape = font.text(string, layout.dbu, size)
    box = shape.bbox()
    return shape.moved(int(round(centre.x / layout.dbu)) - box.center().x, int(round(centre.y / layout.dbu)) - box.center().y)


# Other cells, faint
named = {name for pair in cells.values() for name in pair.values()} | set(load_bits)
others = []
for name, (master, x, y, orient) in components.items():
    if name not in named and window.left - 100.0 < x < window.right and window.bottom - 100.0 < y < window.top:
        box = outline(name)
        if box.overlaps(window):
            others.append(box)
add_content("other cells", None, 0xc0c0c0, others)

# Bit net loads and tie pairs, each tie cell with its bit over its level
# A load inside the group, the bit's buffer, takes no label of its own, since its pair names the bit.
labels = pya.Region()
add_content("bit net loads", 0xa6cee3, 0x1f78b4, [outline(cell) for cell in load_bits])
for cell, bits in load_bits.items():
    box = outline(cell)
    if group.contains(box.center()):
        continue
    labels.insert(label("bit " + ",".join(str(bit) for bit in bits), pya.DPoint(box.center().x, box.top + 0.12), 0.12))
loaded = []
unloaded = []
for bit, pair in sorted(cells.items()):
    for level, name in sorted(pair.items()):
        box = outline(name)
        (loaded if name == bit_nets[bit]["driver"] else unloaded).append(box)
        size = min(box.width() * 0.55, box.height() * 0.32)
        labels.insert(label(str(bit), pya.DPoint(box.center().x, box.center().y + size * 0.7), size))
        labels.insert(label(level[0], pya.DPoint(box.center().x, box.center().y - size * 0.7), size))
add_content("tie cell driving its bit", 0xffd700, 0x000000, loaded)
add_content("tie cell, unloaded", None, 0x000000, unloaded)

# Bit nets: routed wires by metal, or a flight line where a net has no routing
# Wires are drawn at least 40 nm wide, since the kit's 18 nm wires on M1 to M3 are thinner than a pixel here.
colours = {"M1": 0x7f7f7f, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0xd62728,
           "M6": 0x9467bd, "M7": 0x8c564b, "M8": 0xe377c2, "M9": 0x17becf}
metals = {}
via_boxes = []
flights = []
routed = 0
for bit, net in sorted(bit_nets.items()):
    wires, vias, rects = read_routing(net["tokens"], units)
    if wires or vias:
        routed += 1
    for metal, points in wires:
        width = max(widths.get(metal, 0.0), 0.04)
        metals.setdefault(metal, []).append(pya.DPath(points, width, width / 2, width / 2))
    for metal, box in rects:
        metals.setdefault(metal, []).append(box)
    via_boxes += [pya.DBox(point.x - 0.025, point.y - 0.025, point.x + 0.025, point.y + 0.025) for point in vias]
    if not wires:
        start = outline(net["driver"]).center()
        flights += [pya.DPath([start, outline(cell).center()], 0.02) for cell in net["loads"] if cell != "PIN"]
for metal in sorted(metals, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
    add_content(metal + " wire", colours.get(metal, 0x000000), colours.get(metal, 0x000000), metals[metal])
if via_boxes:
    add_content("via", 0x000000, 0x000000, via_boxes)
if flights:
    add_content("bit net, not routed", 0xe31a1c, 0xe31a1c, flights)
add_content("labels", 0x000000, 0x000000, [labels], legend=False)

# Column right of the window: legend, the group enlarged, and the die with the window marked
size = 0.22
left = window.right + 0.6
right = left + 4.5
names = pya.Region()
samples = {}
y = window.top
for name, fill, frame, legend, polygons in content:
    if not legend:
        continue
    y -= size * 1.9
    samples[name] = pya.DBox(left, y, left + size * 1.3, y + size * 1.3)
    shape = font.text(name, layout.dbu, size).moved(int((left + size * 2.0) / layout.dbu), int((y + size * 0.2) / layout.dbu))
    names.insert(shape)
    right = max(right, shape.bbox().right * layout.dbu)

detail = group.enlarged(0.25, 0.25)
magnification = (right - left) / detail.width()
y -= 1.0
names.insert(label("tie pairs enlarged %.0f times" % magnification, pya.DPoint((left + right) / 2, y + 0.35), size))
panel = pya.DBox(left, y - detail.height() * magnification, right, y)
to_panel = pya.ICplxTrans(magnification, 0, False, int(round((left - detail.left * magnification) / layout.dbu)),
                          int(round((panel.bottom - detail.bottom * magnification) / layout.dbu)))

die = plan["die"]
scale = (right - left) / die.width()
y = panel.bottom - 1.0
names.insert(label("whole die, window in red", pya.DPoint((left + right) / 2, y + 0.35), size))
to_inset = pya.DCplxTrans(scale, 0, False, left - die.left * scale, y - die.top * scale)
core = pya.DBox()
for row in plan["rows"]:
    core += row

# Title and scale bar
names.insert(label("u_cfg metal revision 8'h%02x, tie pairs and bit nets" % revision,
                   pya.DPoint(window.center().x, window.top + 0.35), size))
bar = pya.DBox(window.left + 0.4, window.bottom + 0.35, window.left + 1.4, window.bottom + 0.41)
names.insert(bar.to_itype(layout.dbu))
names.insert(label("1 um", pya.DPoint(bar.center().x, bar.top + 0.15), 0.15))

# Layers from the bottom up: the window, the enlarged group and the legend's squares share each one
# Every shape is clipped on its own, since a merged region would join abutting cells into one outline.
layers = []


def add_layer(name, fill, frame, shapes):
    layer = layout.layer(pya.LayerInfo(1000 + len(layers), 0, name))
    for shape in shapes:
        top.shapes(layer).insert(shape)
    layers.append((layer, fill, frame))


in_window = pya.Region(window.to_itype(layout.dbu))
in_detail = pya.Region(detail.to_itype(layout.dbu))
for name, fill, frame, legend, polygons in content:
    shown = [samples[name].to_itype(layout.dbu)] if name in samples else []
    for polygon in polygons:
        shown += list((pya.Region(polygon) & in_window).each())
        if polygon.bbox().overlaps(detail.to_itype(layout.dbu)):
            shown += [part.transformed(to_panel) for part in (pya.Region(polygon) & in_detail).each()]
    add_layer(name, fill, frame, shown)
add_layer("core", 0xececec, 0xc0c0c0, [(to_inset * core).to_itype(layout.dbu)])
add_layer("SRAM", 0xa8a8a8, 0x505050, [(to_inset * box).to_itype(layout.dbu) for box in plan["srams"]])
add_layer("window", 0xe31a1c, 0xe31a1c, [(to_inset * window).to_itype(layout.dbu)])
add_layer("frames", None, 0x000000, [box.to_itype(layout.dbu) for box in (window, detail, panel, to_inset * die)])
add_layer("text", 0x000000, 0x000000, names.each())
show_layers(view, index, layers)

frame = pya.DBox(window.left - 0.3, min(window.bottom, (to_inset * die).bottom) - 0.3, right + 0.3, window.top + 0.8)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(frame)
view.save_image(out, int(frame.width() * PIXELS_PER_UM), int(frame.height() * PIXELS_PER_UM))
print("revision picture: %d tie cells, %d bit nets (%d routed), metal revision 8'h%02x, window %.1f %.1f to %.1f %.1f um, in %s"
      % (count, len(bit_nets), routed, revision, window.left, window.bottom, window.right, window.top, out))
