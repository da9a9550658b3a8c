# Layout picture of a DEF with its LEFs, as a small PNG
# Usage: klayout -zz -r scripts/layout_picture.py -rd layout_file=FILE.def -rd lefs=A.lef,B.lef -rd out=FILE.png
# The floorplan reading below is shared with scripts/spare_picture.py.
import re
import pya


# Die, core rows, SRAMs and pins from the DEF, with sizes from the LEFs
def read_floorplan(def_path, lef_paths):
    sizes = {"SITE": {}, "MACRO": {}}
    blocks = set()
    for lef in lef_paths:
        kind = name = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if words[:1] in (["SITE"], ["MACRO"]):
                    kind, name = words[0], words[1]
                elif kind == "MACRO" and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
                elif kind and words[:1] == ["SIZE"]:
                    sizes[kind][name] = (float(words[1]), float(words[3]))

    plan = {"rows": [], "srams": [], "pins": []}
    section = None
    pin = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) / units for word in words if re.match(r"-?\d+$", word)]
                plan["die"] = pya.DBox(values[0], values[1], values[2], values[3])
            elif words[0] == "ROW":
                height = sizes["SITE"][words[2]][1]
                x, y = float(words[3]) / units, float(words[4]) / units
                plan["rows"].append(pya.DBox(x, y, x + int(words[7]) * float(words[11]) / units, y + height))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in blocks:
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                width, height = sizes["MACRO"][words[2]]
                if words[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                plan["srams"].append(pya.DBox(x, y, x + width, y + height))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL"}
                    plan["pins"].append(pin)
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words and "layer" not in pin:
                    pin["layer"] = words[words.index("LAYER") + 1]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        pin["at"] = pya.DPoint(float(words[at + 2]) / units, float(words[at + 3]) / units)
    if "die" not in plan:
        raise RuntimeError("layout picture: no DIEAREA in " + def_path)
    return plan


# Signal pins by metal: a tick 4 um long outside the die at each pin, and the count on each edge
# A pin is a few tens of nm across, far below one pixel, so it is drawn as a tick where it sits.
def pin_ticks(plan):
    die = plan["die"]
    ticks = {}
    counts = {}
    for pin in plan["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if "at" not in pin or "layer" not in pin:
            raise RuntimeError("layout picture: pin %s has no layer or place" % pin["name"])
        x, y = pin["at"].x, pin["at"].y
        distance, edge = min((y - die.bottom, "south"), (die.top - y, "north"), (x - die.left, "west"), (die.right - x, "east"))
        if distance > 1.0:
            raise RuntimeError("layout picture: pin %s is not on an edge" % pin["name"])
        tick = {"south": pya.DBox(x - 0.4, die.bottom - 5.0, x + 0.4, die.bottom - 1.0),
                "north": pya.DBox(x - 0.4, die.top + 1.0, x + 0.4, die.top + 5.0),
                "west": pya.DBox(die.left - 5.0, y - 0.4, die.left - 1.0, y + 0.4),
                "east": pya.DBox(die.right + 1.0, y - 0.4, die.right + 5.0, y + 0.4)}[edge]
        ticks.setdefault(pin["layer"], []).append(tick)
        counts.setdefault(pin["layer"], {}).setdefault(edge, 0)
        counts[pin["layer"]][edge] += 1
    labels = {metal: "%s pins, %s" % (metal, " and ".join("%d %s" % (counts[metal][edge], edge)
                                                          for edge in ("south", "north", "west", "east") if edge in counts[metal]))
              for metal in counts}
    return ticks, labels


# A legend beside the die: a square and a name for each layer, in drawing order
# Names are polygons, since the view draws text at one size in pixels whatever the zoom.
def draw_legend(layout, top, entries, die, height):
    text_layer = layout.layer(pya.LayerInfo(999, 0, "legend"))
    left = die.right + 8.0
    step = min(height * 2.0, die.height() / (len(entries) + 1))
    right = left
    for number, (layer, name) in enumerate(entries):
        y = die.top - (number + 1) * step
        top.shapes(layer).insert(pya.DBox(left, y, left + height * 1.3, y + height * 1.3))
        label = pya.TextGenerator.default_generator().text(name, layout.dbu, height)
        label.move(int((left + height * 2.0) / layout.dbu), int((y + height * 0.2) / layout.dbu))
        top.shapes(text_layer).insert(label)
        right = max(right, label.bbox().right * layout.dbu)
    return text_layer, right


def show_layers(view, index, layers):
    view.clear_layers()
    for layer, fill, frame in layers:
        node = pya.LayerPropertiesNode()
        node.source_layer_index = layer
        node.source_cellview = index
        node.frame_color = frame
        node.dither_pattern = 1 if fill is None else 0
        if fill is not None:
            node.fill_color = fill
        view.insert_layer(view.end_layers(), node)


def save(view, die, right, out, width):
    frame = pya.DBox(die.left - 7.0, die.bottom - 7.0, right + 3.0, die.top + 7.0)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(frame)
    view.save_image(out, width, int(width * frame.height() / frame.width()))


if __name__ == "__main__":
    plan = read_floorplan(layout_file, lefs.split(","))
    ticks, pin_labels = pin_ticks(plan)

    # Signal routing only: the rails and straps of the supply nets would cover the cells
    options = pya.LoadLayoutOptions()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.produce_special_routing = False
    view = pya.LayoutView()
    index = view.load_layout(layout_file, options, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    # The cells come from LEF macros with a FOREIGN name and no layout, so KLayout places them as ghost
    # cells and writes each one's name at a fixed size in pixels. At this zoom those names pile up into
    # black bars along the row ends, so they are hidden.
    view.set_config("ghost-cells-visible", "false")

    # SRAMs under the wires, then the metals from the lowest up
    die = plan["die"]
    colours = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0xd62728,
               "M6": 0x9467bd, "M7": 0x8c564b, "M8": 0xe377c2, "M9": 0x17becf}
    layers = []
    entries = []
    sram_layer = layout.layer(pya.LayerInfo(900, 0, "SRAM"))
    for box in plan["srams"]:
        top.shapes(sram_layer).insert(box)
    layers.append((sram_layer, 0xc8c8c8, 0x505050))
    entries.append((sram_layer, "SRAM"))
    metals = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
    # M1 is left out, since signal nets only land their vias on it, and the pads would cover the cells.
    for metal in sorted((name for name in metals if re.match(r"M\d$", name)), key=lambda name: int(name[1:])):
        if metal == "M1" or top.bbox_per_layer(metals[metal]).empty():
            continue
        layers.append((metals[metal], colours[metal], colours[metal]))
        entries.append((metals[metal], metal + " routing"))

    # Pins on their edges, in the colour of their metal, and the die
    for number, metal in enumerate(sorted(ticks)):
        layer = layout.layer(pya.LayerInfo(901 + number, 0, "pins " + metal))
        for box in ticks[metal]:
            top.shapes(layer).insert(box)
        layers.append((layer, colours.get(metal, 0x000000), colours.get(metal, 0x000000)))
        entries.append((layer, pin_labels[metal]))
    outline = layout.layer(pya.LayerInfo(910, 0, "die"))
    top.shapes(outline).insert(die)
    layers.append((outline, None, 0x000000))
    entries.append((outline, "die outline"))

    text_layer, right = draw_legend(layout, top, entries, die, 4.5)
    layers.append((text_layer, 0x000000, 0x000000))
    show_layers(view, index, layers)
    save(view, die, right, out, 900)
    print("layout picture: %d SRAMs, %d signal pins and %d routing layers in %s"
          % (len(plan["srams"]), sum(len(boxes) for boxes in ticks.values()), len(entries) - len(ticks) - 2, out))
