"""Windows of the die that sign-off's DRC draws checked, and what the unchecked ones hold."""
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# GDS layers of the kit's layer map
DIEAREA_LAYER = 235
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)

# A clip holds every shape that touches its window grown by about 0.6 um, so its vias reach up to 0.8 um
# past the window. A clip is placed on the one window that holds its vias with 1 um to spare.
WINDOW_UM = 10.0
HALO_UM = 1.0


class CoverageError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_header(def_path):
    found = {}
    patterns = {"design": r"DESIGN\s+(\S+)\s*;",
                "units": r"UNITS DISTANCE MICRONS\s+(\d+)",
                "die": r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"}
    with open(def_path) as stream:
        for line in stream:
            for key, pattern in patterns.items():
                match = re.match(pattern, line.strip())
                if match:
                    found[key] = match.groups()
            if line.startswith("COMPONENTS"):
                break
    missing = [key for key in patterns if key not in found]
    if missing:
        raise CoverageError(f"no {', '.join(missing)} line in the header of {def_path}")
    return found["design"][0], int(found["units"][0]), tuple(int(value) for value in found["die"])


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def kind_of(macro):
    if macro["class"].startswith("BLOCK"):
        return "sram"
    if macro["class"] in ("CORE SPACER", "CORE WELLTAP"):
        return "fill"
    return "cell"


# Windows: an even grid of about WINDOW_UM over the die
class Grid:
    def __init__(self, die, units):
        self.left, self.bottom, right, top = (value / units for value in die)
        self.width = right - self.left
        self.height = top - self.bottom
        self.columns = math.ceil(self.width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.height / WINDOW_UM - 1e-9)
        self.step_x = self.width / self.columns
        self.step_y = self.height / self.rows

    def box(self, column, row):
        x = self.left + column * self.step_x
        y = self.bottom + row * self.step_y
        return (x, y, x + self.step_x, y + self.step_y)

    def spans(self, low, high, axis):
        origin, step, count = (self.left, self.step_x, self.columns) if axis == 0 else (self.bottom, self.step_y, self.rows)
        first = min(max(int((low - origin) // step), 0), count - 1)
        last = min(max(int((high - origin) // step), 0), count - 1)
        for index in range(first, last + 1):
            start = max(low, origin + index * step)
            end = min(high, origin + (index + 1) * step)
            if end > start or low == high:
                yield index, max(end - start, 0.0)


# Draws
def window_files(draw):
    folder = os.path.join(draw, "drc")
    clips = glob.glob(os.path.join(folder, "window*.gds"))
    if not clips:
        raise CoverageError(f"no window*.gds in {folder}")
    return sorted(clips, key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or -1))


def place_clip(path, grid, design, die_box):
    log = path[:-len(".gds")] + ".log"
    try:
        with open(log) as stream:
            finished = "DECK FINISHED" in stream.read()
    except OSError:
        finished = False
    if not finished:
        raise CoverageError(f"{log} does not show the deck finished on {os.path.basename(path)}")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CoverageError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise CoverageError(f"{path} has top cells {tops}, not {design}")
    top = layout.top_cell()

    area = layout.find_layer(DIEAREA_LAYER, 0)
    if area is None or top.dbbox_per_layer(area) != die_box:
        raise CoverageError(f"{path} is not a clip of a die of {die_box}")

    vias = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            vias += top.dbbox_per_layer(index)
    if vias.empty():
        raise CoverageError(f"{path} has no via to place it by")
    places = []
    for column in range(grid.columns):
        for row in range(grid.rows):
            left, bottom, right, top_y = grid.box(column, row)
            frame = db.DBox(left - HALO_UM, bottom - HALO_UM, right + HALO_UM, top_y + HALO_UM)
            if frame.contains(vias.p1) and frame.contains(vias.p2):
                places.append((column, row))
    if len(places) != 1:
        raise CoverageError(f"{path} fits {len(places)} windows of the grid (vias over {vias})")
    return places[0]


def check_layout(draw, gds_digest):
    path = os.path.join(draw, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        inputs = report["inputs"]
        status = report["checks"]["drc"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CoverageError(f"cannot read the drc check from {path}: {error}")
    # Sign-off lists only the inputs inside the project, so a flow folder elsewhere leaves the GDS out
    named = [name for name in sorted(inputs) if name.endswith(".gds")]
    if named and gds_digest not in inputs.values():
        raise CoverageError(f"{draw} checked another GDS ({', '.join(named)} in {path})")
    return status, "same GDS" if named else "not listed"


# Content of the layout by window
def read_def(def_path, macros, grid, units):
    content = {}
    layers = set()

    def add(column, row, key, amount):
        cell = content.setdefault((column, row), {})
        cell[key] = cell.get(key, 0.0) + amount

    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue

            if section == "components" and text.startswith("- "):
                words = text.split()
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not match:
                    continue
                macro = macros.get(words[2])
                if macro is None or macro["size"] is None:
                    raise CoverageError(f"no LEF size for {words[2]} of {words[1]}")
                width, height = macro["size"]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left = int(match.group(1)) / units
                bottom = int(match.group(2)) / units
                kind = kind_of(macro)
                for column, span_x in grid.spans(left, left + width, 0):
                    for row, span_y in grid.spans(bottom, bottom + height, 1):
                        add(column, row, kind, span_x * span_y)

            elif section == "nets":
                match = re.match(r"(?:\+\s*)?(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if not match:
                    continue
                layer, rest = match.group(1), match.group(2)
                layers.add(layer)
                rest = rest.split("RECT")[0]
                if "VIRTUAL" in rest:
                    raise CoverageError(f"VIRTUAL point in {def_path}: {text}")
                last = None
                for x_text, y_text in point.findall(rest):
                    x = last[0] if x_text == "*" else int(x_text) / units
                    y = last[1] if y_text == "*" else int(y_text) / units
                    if last is not None:
                        if x != last[0] and y != last[1]:
                            raise CoverageError(f"diagonal wire in {def_path}: {text}")
                        if y == last[1]:
                            row = next(grid.spans(y, y, 1))[0]
                            for column, length in grid.spans(min(x, last[0]), max(x, last[0]), 0):
                                add(column, row, layer, length)
                        else:
                            column = next(grid.spans(x, x, 0))[0]
                            for row, length in grid.spans(min(y, last[1]), max(y, last[1]), 1):
                                add(column, row, layer, length)
                    last = (x, y)
    return content, sorted(layers, key=layer_order)


def share(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "-"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(value).rjust(width) if position else str(value).ljust(width)
                       for position, (value, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def write_report(path, design, sources, grid, draws, checked, content, layers):
    windows = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
    unchecked = [window for window in windows if window not in checked]

    def total(key, among):
        keys = layers if key == "wire" else [key]
        return sum(content.get(window, {}).get(name, 0.0) for window in among for name in keys)

    lines = [f"# {design} DRC window coverage, written by scripts/drc_coverage.py (make drc-coverage)",
             f"# layout {sources[0]} and {sources[1]}, die {grid.width:.3f} x {grid.height:.3f} um",
             f"# grid of {grid.columns} x {grid.rows} windows of {grid.step_x:.3f} x {grid.step_y:.3f} um, "
             "column 0 and row 0 at the lower left corner",
             "# signal wire is the routing of the NETS section, clock nets included",
             "", "Draws", ""]
    lines += table(["draw", "drc", "layout", "windows", "distinct", "new", "covered"], draws)

    # Totals of the die, the checked windows and the others
    labels = [("sram", "SRAM area (um2)"), ("cell", "standard-cell area (um2)"), ("fill", "fill, decap and tap area (um2)")]
    labels += [(layer, f"signal wire {layer} (um)") for layer in layers]
    labels += [("wire", f"signal wire {layers[0]}-{layers[-1]} (um)" if layers else "signal wire (um)")]
    half = grid.step_x * grid.step_y / 2
    memory = [window for window in windows if total("sram", [window]) > half]
    missed_memory = [window for window in memory if window not in checked]
    rows = [["windows", len(windows), len(checked), len(unchecked), share(len(unchecked), len(windows))],
            ["windows over half SRAM", len(memory), len(memory) - len(missed_memory), len(missed_memory),
             share(len(missed_memory), len(memory))]]
    for key, label in labels:
        whole = total(key, windows)
        missed = total(key, unchecked)
        rows.append([label, f"{whole:.0f}", f"{whole - missed:.0f}", f"{missed:.0f}", share(missed, whole)])
    lines += ["", "Content", ""]
    lines += table(["content", "die", "checked", "unchecked", "unchecked share"], rows)

    lines += ["", f"Map, row {grid.rows - 1} at the top: # checked, . unchecked, S unchecked and over half SRAM", ""]
    lines.append("    " + "".join(str(column // 10) if column >= 10 else " " for column in range(grid.columns)))
    lines.append("    " + "".join(str(column % 10) for column in range(grid.columns)))
    for row in reversed(range(grid.rows)):
        marks = ["#" if (column, row) in checked else "S" if total("sram", [(column, row)]) > half else "."
                 for column in range(grid.columns)]
        lines.append(f"{row:3d} {''.join(marks)}")

    rows = []
    for column, row in sorted(unchecked, key=lambda window: (-total("wire", [window]), window)):
        left, bottom, right, top = grid.box(column, row)
        rows.append([f"{column},{row}", f"{left:.1f} {bottom:.1f} {right:.1f} {top:.1f}"]
                    + [f"{total(key, [(column, row)]):.0f}" for key in ["sram", "cell"] + layers + ["wire"]])
    lines += ["", "Unchecked windows, most signal wire first", ""]
    lines += table(["column,row", "box (um)", "SRAM um2", "cells um2"] + [f"{layer} um" for layer in layers] + ["wire um"], rows)

    summary = (f"drc coverage: {len(checked)} of {len(windows)} windows checked by {len(draws)} "
               f"draw{'s' if len(draws) != 1 else ''}; "
               f"the {len(unchecked)} unchecked hold {share(total('sram', unchecked), total('sram', windows))} "
               f"of the SRAM area, {share(total('cell', unchecked), total('cell', windows))} of the standard-cell area "
               f"and {share(total('wire', unchecked), total('wire', windows))} of the signal wire")
    lines += ["", summary]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True, help="the layout that every draw must have checked")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by commas")
    parser.add_argument("--draw", action="append", required=True, help="an --out folder of signoff run --only drc")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        gds_digest = digest(args.gds)
        design, units, die = read_header(args.def_path)
        grid = Grid(die, units)
        die_box = db.DBox(*(value / units for value in die))

        # Windows of each draw
        draws = []
        checked = set()
        for draw in args.draw:
            places = [place_clip(path, grid, design, die_box) for path in window_files(draw)]
            status, layout = check_layout(draw, gds_digest)
            new = set(places) - checked
            checked |= new
            draws.append([draw, status, layout, len(places), len(set(places)), len(new), len(checked)])

        macros = read_lefs(args.lefs.split(","))
        content, layers = read_def(args.def_path, macros, grid, units)
    except (OSError, CoverageError) as error:
        print(f"drc coverage: FAIL: {error}")
        return 1

    print(write_report(args.report, design, (args.def_path, args.gds), grid, draws, checked, content, layers))
    return 0


def layer_order(name):
    match = re.match(r"M(\d+)$", name)
    return (0, int(match.group(1))) if match else (1, name)


if __name__ == "__main__":
    sys.exit(main())
