# Spare groups over the floorplan, as a small PNG
# Usage: klayout -zz -r scripts/spare_picture.py -rd layout_file=FILE.def -rd lefs=A.lef,B.lef -rd spares=spares.csv -rd out=FILE.png
import csv
import pya

layout_options = pya.LoadLayoutOptions()
layout_options.lefdef_config.read_lef_with_def = False
layout_options.lefdef_config.lef_files = lefs.split(",")
layout_options.lefdef_config.produce_cell_outlines = True
layout_options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
index = view.load_layout(layout_file, layout_options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# A square of 6 um on each spare, coloured by unit
colours = {"stream0": 0xd62728, "stream1": 0xff7f0e, "stream2": 0xbcbd22, "stream3": 0x8c564b,
           "multiplexer": 0x1f77b4, "control": 0x17becf, "phy": 0x9467bd, "sdp": 0x2ca02c,
           "load": 0xe377c2, "host": 0x7f7f7f, "sideband": 0x393b79}
layers = {}
with open(spares) as stream:
    rows = [row for row in csv.reader(line for line in stream if not line.startswith("#"))]
header = rows[0]
count = 0
for row in rows[1:]:
    entry = dict(zip(header, row))
    unit = entry["unit"]
    if unit not in layers:
        layers[unit] = layout.layer(pya.LayerInfo(9900 + len(layers), 0, "spares " + unit))
    x = float(entry["x_um"]) / layout.dbu
    y = float(entry["y_um"]) / layout.dbu
    half = 3.0 / layout.dbu
    top.shapes(layers[unit]).insert(pya.Box(int(x - half), int(y - half), int(x + half), int(y + half)))
    count += 1
if count == 0:
    raise RuntimeError("spare picture: no spares in " + spares)

outline_index = None
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).name == "OUTLINE":
        outline_index = layer_index
if outline_index is None:
    raise RuntimeError("spare picture: the layout has no OUTLINE layer")

# Core and SRAM outlines
core_layer = layout.layer(pya.LayerInfo(9897, 0, "core"))
top.shapes(core_layer).insert(top.bbox_per_layer(outline_index))
macro_layer = layout.layer(pya.LayerInfo(9898, 0, "SRAMs"))
sizes = {}
for lef in lefs.split(","):
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and name.startswith("fake"):
                sizes[name] = (float(words[1]), float(words[3]))
macros = 0
with open(layout_file) as stream:
    text = stream.read()
units = float(text.split("UNITS DISTANCE MICRONS")[1].split()[0])
for component in text.split("COMPONENTS")[1].split(";"):
    words = component.split()
    if len(words) > 2 and words[2] in sizes and "(" in words:
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        width, height = sizes[words[2]]
        top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
        macros += 1
if macros == 0:
    raise RuntimeError("spare picture: no SRAM found in " + layout_file)

# Legend beside the die: one square and the name a unit, then the SRAMs, the core and the pins, which the
# view draws in black
# The pins of the east edge draw as a black band some 20 um wide outside the die, so the legend starts
# 26 um out to stay clear of it.
die = top.bbox()
legend_text = layout.layer(pya.LayerInfo(9899, 0, "legend"))
entries = [(layers[unit], unit) for unit in layers] + [(macro_layer, "SRAM"), (core_layer, "core"), (legend_text, "pins (black)")]
step = 10.0 / layout.dbu
left = die.right + 26.0 / layout.dbu
for number, (layer, label) in enumerate(entries):
    y = die.top - (number + 1) * step
    top.shapes(layer).insert(pya.Box(int(left), int(y), int(left + 6.0 / layout.dbu), int(y + 6.0 / layout.dbu)))
    # names as polygons, since the view's own text would also show the DEF's pin labels
    name = pya.TextGenerator.default_generator().text(label, layout.dbu, 5.0)
    top.shapes(legend_text).insert(name.moved(int(left + 9.0 / layout.dbu), int(y + 0.5 / layout.dbu)))

# Drawn in order: core, SRAMs, spares, legend text
view.clear_layers()
drawn = [("9897/0", 0xececec, 0xc0c0c0), ("9898/0", 0xa8a8a8, 0x505050)]
drawn += [("%d/0" % (9900 + number), colours.get(unit, 0x000000), colours.get(unit, 0x000000))
          for number, unit in enumerate(layers)]
drawn += [("9899/0", 0x000000, 0x000000)]
for source, fill, frame in drawn:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(die.left * layout.dbu - 4, die.bottom * layout.dbu - 4, left * layout.dbu + 52, die.top * layout.dbu + 4))
view.save_image(out, 1000, 680)
print("spare picture: %d spares of %d units and %d SRAMs in %s" % (count, len(layers), macros, out))
