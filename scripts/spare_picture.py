# Spare groups over the floorplan, as a small PNG
# Usage: klayout -zz -r scripts/spare_picture.py -rd layout_file=FILE.def -rd lefs=A.lef,B.lef -rd spares=spares.csv -rd out=FILE.png
import csv
import os
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import draw_legend, pin_ticks, read_floorplan, save, show_layers

plan = read_floorplan(layout_file, lefs.split(","))
if not plan["srams"]:
    raise RuntimeError("spare picture: no SRAM found in " + layout_file)
ticks, pin_labels = pin_ticks(plan)
if not ticks:
    raise RuntimeError("spare picture: no signal pin in " + layout_file)

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
view.select_cell(top.cell_index(), index)
layers = []
entries = []


def add_layer(name, fill, frame, boxes):
    layer = layout.layer(pya.LayerInfo(1000 + len(layers), 0, name))
    for box in boxes:
        top.shapes(layer).insert(box)
    layers.append((layer, fill, frame))
    entries.append((layer, name))


# Floorplan
die = plan["die"]
core = pya.DBox()
for row in plan["rows"]:
    core += row
add_layer("core", 0xececec, 0xc0c0c0, [core])
add_layer("SRAM", 0xa8a8a8, 0x505050, plan["srams"])

# A square of 6 um on each spare, coloured by unit, and the cells of other kinds (revision) by kind
colours = {"stream0": 0xd62728, "stream1": 0xff7f0e, "stream2": 0xbcbd22, "stream3": 0x8c564b,
           "multiplexer": 0x1f77b4, "control": 0x17becf, "phy": 0x9467bd, "sdp": 0x2ca02c,
           "load": 0xe377c2, "host": 0x7f7f7f, "sideband": 0x393b79, "revision cells": 0xffd700}
others = [0x8dd3c7, 0xfb8072, 0x80b1d3, 0xfdb462, 0xb3de69]
squares = {}
with open(spares) as stream:
    rows = [row for row in csv.reader(line for line in stream if not line.startswith("#"))]
header = rows[0]
for row in rows[1:]:
    entry = dict(zip(header, row))
    kind = entry.get("kind", "spare")
    x, y = float(entry["x_um"]), float(entry["y_um"])
    name = entry["unit"] if kind == "spare" else kind + " cells"
    squares.setdefault(name, []).append(pya.DBox(x - 3.0, y - 3.0, x + 3.0, y + 3.0))
count = sum(len(boxes) for boxes in squares.values())
if count == 0:
    raise RuntimeError("spare picture: no spares in " + spares)
extra = 0
for unit, boxes in squares.items():
    colour = colours.get(unit)
    if colour is None:
        colour = others[extra % len(others)]
        extra += 1
    add_layer(unit, colour, colour, boxes)

# Signal pins outside the edges where they sit, and the die
pin_colours = {"M4": 0x0b6623, "M5": 0xb8006b}
for metal in sorted(ticks):
    add_layer(pin_labels[metal], pin_colours.get(metal, 0x000000), pin_colours.get(metal, 0x000000), ticks[metal])
add_layer("die outline", None, 0x000000, [die])

text_layer, right = draw_legend(layout, top, entries, die, 4.5)
layers.append((text_layer, 0x000000, 0x000000))
show_layers(view, index, layers)
save(view, die, right, out, 1000)
print("spare picture: %d cells in %d colours, %d SRAMs and %d signal pins in %s"
      % (count, len(squares), len(plan["srams"]), sum(len(boxes) for boxes in ticks.values()), out))
