# Wiring of a metal-only fix over the sideband's spare groups, as a small PNG
# Usage: klayout -zz -r scripts/fix_picture.py -rd layout_file=final.def -rd lefs=A.lef,B.lef -rd spares=spares.csv
#   -rd nets=rerouted.txt -rd out=FILE.png
import csv
import re

import pya

with open(layout_file) as stream:
    text = stream.read()
units = float(text.split("UNITS DISTANCE MICRONS")[1].split()[0])
die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

# SRAM outlines from the LEF sizes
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
macros = []
for component in text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0].split(";"):
    words = component.split()
    if len(words) > 2 and words[2] in sizes and "(" in words:
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        macros.append((x, y, x + sizes[words[2]][0], y + sizes[words[2]][1]))

# Spares of the sideband, and which the fix wired
with open(spares) as stream:
    rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
sideband = [row for row in rows if row["unit"] == "sideband"]
if not sideband:
    raise RuntimeError("fix picture: no sideband spares in " + spares)
used = [row for row in sideband if row.get("fix")]
if not used:
    raise RuntimeError("fix picture: no spare marked as wired by a fix in " + spares)

# Wires of the nets that the fix routed again, from the DEF
wanted = set(line.strip().replace("\\", "") for line in open(nets) if line.strip() and not line.startswith("#"))
segments = {"new": [], "changed": []}
section = text.split("\nNETS")[1].split("END NETS")[0]
found = set()
for statement in section.split(";"):
    head = statement.split()
    if len(head) < 2 or head[0] != "-":
        continue
    name = head[1].replace("\\", "")
    if name not in wanted:
        continue
    found.add(name)
    kind = "new" if ".crcnak_" in name else "changed"
    for route in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        points = []
        last = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
            x = last[0] if match.group(1) == "*" else float(match.group(1)) / units
            y = last[1] if match.group(2) == "*" else float(match.group(2)) / units
            last = (x, y)
            points.append(last)
        for start, end in zip(points, points[1:]):
            segments[kind].append((start, end))
missing = wanted - found
if missing:
    raise RuntimeError("fix picture: nets not in the DEF: " + ", ".join(sorted(missing)[:5]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fix")
layer = {key: layout.layer(pya.LayerInfo(number, 0, key)) for number, key in
         enumerate(["core", "sram", "spare", "used", "changed", "new", "legend"], start=9800)}
top.shapes(layer["core"]).insert(pya.DBox(*die))
for box in macros:
    top.shapes(layer["sram"]).insert(pya.DBox(*box))
for row in sideband:
    x, y = float(row["x_um"]), float(row["y_um"])
    top.shapes(layer["used" if row.get("fix") else "spare"]).insert(pya.DBox(x - 0.6, y - 0.6, x + 1.2, y + 1.2))
for kind in ("changed", "new"):
    for (x1, y1), (x2, y2) in segments[kind]:
        top.shapes(layer[kind]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], 0.35))

# Region: the sideband's spares and the fix's wires, with a legend to the right
xs = [float(row["x_um"]) for row in sideband] + [point[0] for kind in segments for segment in segments[kind] for point in segment]
ys = [float(row["y_um"]) for row in sideband] + [point[1] for kind in segments for segment in segments[kind] for point in segment]
region = pya.DBox(min(xs) - 4, min(ys) - 4, max(xs) + 4, max(ys) + 4)
entries = [("spare", "sideband spare"), ("used", "spare wired by the fix"), ("new", "new net of the fix"),
           ("changed", "net rerouted by the fix"), ("sram", "SRAM")]
left = region.right + 6
for number, (key, label) in enumerate(entries):
    y = region.top - (number + 1) * 7
    top.shapes(layer[key]).insert(pya.DBox(left, y, left + 4, y + 4))
    name = pya.TextGenerator.default_generator().text(label, layout.dbu, 3.5)
    top.shapes(layer["legend"]).insert(name.moved(int((left + 6) / layout.dbu), int((y + 0.3) / layout.dbu)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = {"core": (0xf2f2f2, 0xc0c0c0), "sram": (0xb0b0b0, 0x606060), "spare": (0x393b79, 0x393b79),
           "used": (0xd62728, 0xd62728), "changed": (0xff9f40, 0xff9f40), "new": (0x2ca02c, 0x2ca02c),
           "legend": (0x000000, 0x000000)}
for number, key in enumerate(["core", "sram", "spare", "changed", "new", "used", "legend"]):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (9800 + ["core", "sram", "spare", "used", "changed", "new", "legend"].index(key))
    node.fill_color, node.frame_color = colours[key]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(region.left, region.bottom, left + 60, region.top))
view.save_image(out, 1100, 520)
print("fix picture: %d sideband spares, %d wired by the fix, %d segments of %d nets in %s"
      % (len(sideband), len(used), sum(len(value) for value in segments.values()), len(found), out))
