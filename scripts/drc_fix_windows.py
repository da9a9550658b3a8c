"""Windows of sign-off's DRC grid that hold a pin or a via of the nets that a fix changed, and which draws checked them."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import klayout.db as db  # noqa: E402

import drc_coverage as coverage  # noqa: E402


class WindowError(Exception):
    pass


def read_nets(path):
    with open(path) as stream:
        names = [unescape(line.strip()) for line in stream if line.strip() and not line.lstrip().startswith("#")]
    if not names:
        raise WindowError(f"no net in {path}")
    return names


def unescape(name):
    return name.replace("\\", "")


# Pin shapes of the LEF macros, in microns of the macro
def read_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {"size": None, "pins": {}, "class": ""}
                elif macro and not pin and words[0] == "CLASS":
                    pins[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "SIZE":
                    pins[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro]["pins"].setdefault(pin, [])
                elif macro and pin and words[0] == "RECT":
                    numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)][-4:]
                    pins[macro]["pins"][pin].append(tuple(numbers))
                elif macro and pin and words[0] == "POLYGON":
                    numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    pins[macro]["pins"][pin].append((min(xs), min(ys), max(xs), max(ys)))
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = pin = None
    return pins


def place_rect(rect, origin, orient, size):
    """A rectangle of a macro in die coordinates, for the DEF orientations."""
    x, y = origin
    width, height = size
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        px, py = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                  "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}[orient]
        corners.append((x + px, y + py))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Pins and vias of the named nets from the DEF, in microns
def read_layout(def_path, names, lefs):
    wanted = set(names)
    units = None
    components = {}
    block_pins = {}
    connections = {}
    vias = {}
    section = None
    statement = []

    def finish(text):
        if section == "components":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if match:
                components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                         int(match.group(4)) / units, match.group(5))
        elif section == "pins":
            name = re.match(r"-\s+(\S+)", text)
            net = re.search(r"\+\s*NET\s+(\S+)", text)
            layer = re.search(r"\+\s*LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if name and net and place and unescape(net.group(1)) in wanted:
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                box = (x, y, x, y)
                if layer and place.group(3) == "N":
                    low_x, low_y, high_x, high_y = (int(value) / units for value in layer.groups())
                    box = (x + low_x, y + low_y, x + high_x, y + high_y)
                block_pins[unescape(name.group(1))] = box
        elif section == "nets":
            name = unescape(text.split()[1])
            if name not in wanted:
                return
            body = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
            connections[name] = [(unescape(instance), pin) for instance, pin in
                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+\s*(?:USE|ROUTED|SOURCE)", text)[0])]
            found = vias.setdefault(name, [])
            if len(body) < 2:
                return
            routing = re.split(r"\s\+\s", body[1].rstrip(" ;"))[0]
            for part in re.split(r"\bNEW\b", routing):
                tokens = re.findall(r"\([^)]*\)|[^\s()]+", part)
                last = None
                skip = None
                for token in tokens[1:]:
                    if token.startswith("("):
                        values = token[1:-1].split()
                        if skip == "RECT":
                            skip = None
                            continue
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        last = (x, y)
                        continue
                    if skip == "MASK" or skip == "STYLE":
                        skip = None
                        continue
                    if token in ("RECT", "MASK", "STYLE"):
                        skip = token
                        continue
                    if token in ("TAPER", "VIRTUAL"):
                        continue
                    if last is None:
                        raise WindowError(f"via {token} with no point in net {name} of {def_path}")
                    found.append((token, last[0] / units, last[1] / units))

    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS\s+(\d+)", text)
                if match:
                    units = int(match.group(1))
                continue
            for key in ("COMPONENTS", "PINS", "NETS"):
                if text.startswith(key + " "):
                    section = key.lower()
                    statement = []
                    break
            else:
                if text.startswith("END "):
                    section = None
                    continue
                if section is None:
                    continue
                if text.startswith("- "):
                    statement = [text]
                elif statement:
                    statement.append(text)
                if statement and text.endswith(";"):
                    finish(" ".join(statement))
                    statement = []
    if units is None:
        raise WindowError(f"no UNITS line in {def_path}")

    missing = [name for name in names if name not in connections]
    if missing:
        raise WindowError(f"{len(missing)} net{'s' if len(missing) != 1 else ''} of the list not in {def_path}: "
                          + ", ".join(missing[:10]))

    macros = read_pins(lefs)
    memories = []
    for instance, (cell, x, y, orient) in components.items():
        macro = macros.get(cell)
        if macro and macro["class"].startswith("BLOCK") and macro["size"]:
            memories.append(place_rect((0, 0) + macro["size"], (x, y), orient, macro["size"]))
    pins = {}
    for name in names:
        found = pins.setdefault(name, [])
        for instance, pin in connections[name]:
            if instance == "PIN":
                if pin not in block_pins:
                    raise WindowError(f"block pin {pin} of {name} has no place in {def_path}")
                found.append((f"PIN {pin}", block_pins[pin]))
                continue
            if instance not in components:
                raise WindowError(f"instance {instance} of {name} is not placed in {def_path}")
            cell, x, y, orient = components[instance]
            macro = macros.get(cell)
            if macro is None or macro["size"] is None or not macro["pins"].get(pin):
                raise WindowError(f"no LEF shape for pin {pin} of {cell} ({instance} on {name})")
            rects = [place_rect(rect, (x, y), orient, macro["size"]) for rect in macro["pins"][pin]]
            box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
            found.append((f"{instance}/{pin}", box))
    return pins, vias, memories


def memory_share(grid, window, memories):
    left, bottom, right, top = grid.box(*window)
    area = sum(max(0.0, min(right, box[2]) - max(left, box[0])) * max(0.0, min(top, box[3]) - max(bottom, box[1]))
               for box in memories)
    return area / ((right - left) * (top - bottom))


def windows_of(grid, box):
    """Windows that a box overlaps, or the one window of a point."""
    return {(column, row) for column, _ in grid.spans(box[0], box[2], 0) for row, _ in grid.spans(box[1], box[3], 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True, help="the layout that every draw must have checked")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by commas")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--draw", action="append", default=[], help="an --out folder of signoff run --only drc")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        names = read_nets(args.nets)
        design, units, die = coverage.read_header(args.def_path)
        grid = coverage.Grid(die, units)
        pins, vias, memories = read_layout(args.def_path, names, args.lefs.split(","))
        gds_digest = coverage.digest(args.gds)
        die_box = db.DBox(*(value / units for value in die))
        draws = []
        checked = {}
        for number, draw in enumerate(args.draw):
            places = {coverage.place_clip(path, grid, design, die_box) for path in coverage.window_files(draw)}
            status, layout = coverage.check_layout(draw, gds_digest)
            draws.append((number + 1, draw, status, layout, len(places)))
            for window in places:
                checked.setdefault(window, number + 1)
    except (OSError, ValueError, coverage.CoverageError, WindowError) as error:
        print(f"drc fix windows: FAIL: {error}")
        return 1

    # What each window holds
    held = {}
    for name in names:
        for label, box in pins[name]:
            for window in windows_of(grid, box):
                held.setdefault(window, {}).setdefault(name, [0, 0])[0] += 1
        for via, x, y in vias[name]:
            for window in windows_of(grid, (x, y, x, y)):
                held.setdefault(window, {}).setdefault(name, [0, 0])[1] += 1
    windows = sorted(held, key=lambda window: (window[1], window[0]))
    unchecked = [window for window in windows if window not in checked]

    def holds(window):
        parts = [f"{name} ({count[0]} pin{'s' if count[0] != 1 else ''}, {count[1]} via{'s' if count[1] != 1 else ''})"
                 for name, count in sorted(held[window].items())]
        return f"{memory_share(grid, window, memories):.0%} SRAM; " + ", ".join(parts)

    lines = [f"# {design} DRC windows of the changed nets, written by scripts/drc_fix_windows.py (make drc-fix-windows)",
             f"# layout {args.def_path} and {args.gds}; nets {args.nets}",
             f"# grid of {grid.columns} x {grid.rows} windows of {grid.step_x:.3f} x {grid.step_y:.3f} um, "
             "column 0 and row 0 at the lower left corner, as scripts/drc_coverage.py numbers them",
             f"# {len(names)} nets with {sum(len(pins[name]) for name in names)} pins and "
             f"{sum(len(vias[name]) for name in names)} vias", "", "Draws", ""]
    rows = [[str(number), draw, status, layout, str(count),
             str(sum(1 for window in windows if checked.get(window) == number))]
            for number, draw, status, layout, count in draws]
    lines += coverage.table(["draw", "folder", "drc", "layout", "windows", "first to check a fix window"], rows) if rows \
        else ["no draw given"]
    rows = []
    for window in windows:
        left, bottom, right, top = grid.box(*window)
        rows.append([f"{window[0]},{window[1]}", f"{left:.1f} {bottom:.1f} {right:.1f} {top:.1f}",
                     f"{memory_share(grid, window, memories):.0%}",
                     str(sum(count[0] for count in held[window].values())), str(sum(count[1] for count in held[window].values())),
                     f"draw {checked[window]}" if window in checked else "unchecked"])
    lines += ["", "Windows with a changed pin or via", ""]
    lines += coverage.table(["column,row", "box (um)", "SRAM", "pins", "vias", "checked"], rows)
    if unchecked:
        lines += ["", "Unchecked windows", ""]
        lines += [f"{window[0]},{window[1]}: {holds(window)}" for window in unchecked]
    verdict = "PASS" if not unchecked else "FAIL"
    summary = (f"drc fix windows: {verdict}: {len(windows) - len(unchecked)} of {len(windows)} windows with a pin or via "
               f"of the {len(names)} changed nets checked by {len(draws)} draw{'s' if len(draws) != 1 else ''}"
               + (f"; unchecked {' '.join(f'{column},{row}' for column, row in unchecked)}" if unchecked else ""))
    lines += ["", summary]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(summary)
    for window in unchecked:
        print(f"  unchecked {window[0]},{window[1]}: {holds(window)}")
    return 0 if not unchecked else 1


if __name__ == "__main__":
    sys.exit(main())
