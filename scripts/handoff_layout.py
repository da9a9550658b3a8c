# Read-back of the hand-off GDS and LEF in KLayout
#
# Runs in a Python with the klayout module ($PYTHON_EXE) or in klayout -b -r. Environment:
#   CHECK_REFERENCE  the final database's block, die, pins and cells (scripts/handoff_abstract_check.tcl)
#   CHECK_GDS        the layout to read, or empty to skip it
#   CHECK_LEF        the abstract to read, or empty to skip it
#   CHECK_TECH_LEF   the platform's technology LEF, for the abstract's layers
#   CHECK_LYT        the platform's KLayout technology, for the GDS layer numbers
# Prints a FAIL line for each miss and the lines "gds klayout: PASS|FAIL, ..." and "lef klayout: ...".
import collections
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROUTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHIP = ["M8", "M9"]


def read_reference(path):
    reference = {"pins": collections.defaultdict(list), "masters": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "block":
            reference["block"] = words[1]
        elif words[0] == "die":
            reference["die"] = tuple(float(value) for value in words[1:5])
        elif words[0] == "pin":
            name, direction, use, side, layer = words[1:6]
            reference["pins"][name].append((direction, use, side, layer, tuple(float(value) for value in words[6:10])))
        elif words[0] == "instances":
            reference["instances"] = int(words[1])
        elif words[0] == "master":
            reference["masters"][words[1]] = (words[2], int(words[3]))
    return reference


def layer_numbers(lyt):
    """{name: (layer, datatype)} from the LEF/DEF layer map of the platform's KLayout technology."""
    text = open(lyt).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found.setdefault(name, (int(layer), int(datatype)))
    return found


def near(first, second):
    return all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def inside(point, box):
    x, y = point
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL: {self.name}: {text}")

    def verdict(self, details):
        state = f"FAIL, {len(self.failures)} misses" if self.failures else "PASS"
        print(f"{self.name}: {state}, {details}")
        return not self.failures


def labels_on(cell, layout, index):
    """[(text, x, y)] of the texts of one layer in a cell, in microns."""
    found = []
    if index is None:
        return found
    for shape in cell.shapes(index).each():
        if shape.is_text():
            text = shape.dtext
            found.append((text.string, text.x, text.y))
    return found


def pin_labels(check, reference, layout, cell, label_layer, pin_layer):
    """Each signal pin of the reference must have one label of its name on its layer, inside its shape and
    over a pin shape; power pins need one label each on their layer. Returns the edge and layer counts."""
    labels = collections.defaultdict(list)
    for layer in ROUTED + CHIP:
        for text, x, y in labels_on(cell, layout, label_layer(layer)):
            labels[text].append((layer, x, y))
    counts = collections.Counter()
    regions = {}
    for name, shapes in sorted(reference["pins"].items()):
        direction, use, side, layer, box = shapes[0]
        found = labels.pop(name, [])
        if use in ("POWER", "GROUND"):
            if not any(entry[0] == layer for entry in found):
                check.fail(f"no {name} label on {layer}")
            continue
        if len(found) != 1:
            check.fail(f"pin {name} has {len(found)} labels, not one")
            continue
        label_layer_name, x, y = found[0]
        if label_layer_name != layer or not inside((x, y), box):
            check.fail(f"pin {name} is labelled on {label_layer_name} at {x:.3f} {y:.3f}, the database has it on "
                       f"{layer} at {' '.join(f'{value:g}' for value in box)}")
            continue
        if layer not in regions:
            regions[layer] = db.Region(cell.shapes(pin_layer(layer))) if pin_layer(layer) is not None else db.Region()
        region = regions[layer]
        probe = db.Box(round(x / layout.dbu) - 1, round(y / layout.dbu) - 1, round(x / layout.dbu) + 1, round(y / layout.dbu) + 1)
        if not (db.Region(probe) - region).is_empty():
            check.fail(f"pin {name} has no pin shape on {layer} under its label")
            continue
        counts[(side, layer)] += 1
    for name, entries in sorted(labels.items()):
        check.fail(f"label {name} on {entries[0][0]} names no pin of the database")
    return counts


def counts_text(counts):
    return ", ".join(f"{count} {side} {layer}" for (side, layer), count in sorted(counts.items()))


def check_gds(path, reference, numbers):
    check = Check("gds klayout")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 - anything unreadable is a miss
        check.fail(f"cannot read {path}: {error}")
        return check.verdict("unreadable")
    tops = list(layout.top_cells())
    if len(tops) != 1 or tops[0].name != reference["block"]:
        check.fail(f"top cells {[cell.name for cell in tops]}, not one {reference['block']}")
        return check.verdict("no single top cell")
    top = tops[0]
    box = top.dbbox()
    if not near((box.left, box.bottom, box.right, box.top), reference["die"]):
        check.fail(f"top cell extends over {box}, the die is {reference['die']}")

    def index(name):
        if name not in numbers:
            return None
        return layout.find_layer(*numbers[name])

    counts = pin_labels(check, reference, layout, top, lambda layer: index(f"{layer}.LABEL"),
                        lambda layer: index(f"{layer}.PIN"))

    # Layers with the block's own wiring, and none of the chip's
    used = [name for name in ROUTED + CHIP if index(name) is not None and not top.shapes(index(name)).is_empty()]
    for name in CHIP:
        if name in used or (index(f"{name}.PIN") is not None and not top.shapes(index(f"{name}.PIN")).is_empty()):
            check.fail(f"the top cell has shapes on {name}, which the chip routes on")
    for name in ROUTED[1:]:
        if name not in used:
            check.fail(f"the top cell has no wiring on {name}")

    # Cells: every master of the database with its instance count; the SRAMs as the flow merges them
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    empty = []
    for master, (kind, count) in sorted(reference["masters"].items()):
        if placed.get(master, 0) != count:
            check.fail(f"{placed.get(master, 0)} instances of {master} in the layout, {count} in the database")
        cell = layout.cell(master)
        if kind == "BLOCK" and cell is not None:
            empty.append(f"{count} {master} {'empty' if cell.is_empty() or cell.bbox().empty() else 'with shapes'}")
    instances = sum(placed[master] for master in reference["masters"])
    return check.verdict(f"top cell {top.name} {box.width():g} x {box.height():g} um, "
                         f"{sum(counts.values())} signal pins labelled ({counts_text(counts)}) and the power labels, "
                         f"wiring on {', '.join(used)}, {instances} instances of {len(reference['masters'])} masters as in the "
                         f"database, SRAMs: {'; '.join(empty)}")


def check_lef(path, tech_lef, reference):
    check = Check("lef klayout")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.produce_lef_labels = True
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    try:
        layout.read(path, options)
    except Exception as error:  # noqa: BLE001
        check.fail(f"cannot read {path}: {error}")
        return check.verdict("unreadable")
    cell = layout.cell(reference["block"])
    if cell is None:
        check.fail(f"no macro {reference['block']} among {[each.name for each in layout.each_cell()]}")
        return check.verdict("no macro")
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names[info.name or str(info)] = index
    outline = names.get("OUTLINE")
    box = cell.dbbox_per_layer(outline) if outline is not None else cell.dbbox()
    if not near((box.left, box.bottom, box.right, box.top), reference["die"]):
        check.fail(f"outline {box}, the die is {reference['die']}")

    counts = pin_labels(check, reference, layout, cell, lambda layer: names.get(f"{layer}.LABEL"),
                        lambda layer: names.get(f"{layer}.PIN"))
    die = db.Box(*(round(value / layout.dbu) for value in reference["die"]))
    for layer in ROUTED:
        index = names.get(f"{layer}.OBS")
        covered = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
        if not (db.Region(die) - covered).is_empty():
            check.fail(f"the obstructions on {layer} leave part of the outline open")
    for layer in CHIP:
        for suffix in ("", ".PIN", ".OBS"):
            index = names.get(layer + suffix)
            if index is not None and not cell.shapes(index).is_empty():
                check.fail(f"the abstract has shapes on {layer + suffix}, which the chip routes on")
    return check.verdict(f"macro {cell.name} {box.width():g} x {box.height():g} um, {sum(counts.values())} signal pins "
                         f"({counts_text(counts)}) and the power pins, obstructions over the outline on {', '.join(ROUTED)}")


def main():
    reference = read_reference(os.environ["CHECK_REFERENCE"])
    passed = True
    if os.environ.get("CHECK_GDS"):
        passed &= check_gds(os.environ["CHECK_GDS"], reference, layer_numbers(os.environ["CHECK_LYT"]))
    if os.environ.get("CHECK_LEF"):
        passed &= check_lef(os.environ["CHECK_LEF"], os.environ["CHECK_TECH_LEF"], reference)
    sys.exit(0 if passed else 1)


main()
