"""Which wires of named nets lie in the windows that sign-off's DRC deck checked.

Sign-off clips the layout into windows (window*.gds in its drc folder) and runs the deck on a sample of
them. For each net of the list, each routed segment and via landing of the DEF is looked up in every
window's clip: it counts as checked where a shape of its metal layer in that clip covers its middle. Runs
in a Python with the klayout module. Exits 1 when it cannot read a window, the DEF or a net of the list.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# GDS layers of the routing metals in the kit's layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def read_nets(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise ValueError(f"no net in {path}")
    return names


# Segments and via landings of the named nets, in DEF units
def read_wires(def_path, names):
    wanted = set(names)
    units = None
    wires = {name: [] for name in names}
    current = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = int(match.group(1))
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if name in wanted else None
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\b(.*)", text)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            points = []
            last = None
            for x_text, y_text in point.findall(rest):
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                last = (x, y)
                points.append(last)
            if len(points) >= 2:
                for start, end in zip(points, points[1:]):
                    wires[current].append((layer, start, end))
            elif len(points) == 1:
                wires[current].append((layer, points[0], points[0]))
    if units is None:
        raise ValueError(f"no UNITS line in {def_path}")
    missing = [name for name in names if not wires[name]]
    return units, wires, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="sign-off's drc folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        names = read_nets(args.nets)
        units, wires, missing = read_wires(args.def_path, names)
    except (OSError, ValueError) as error:
        print(f"drc windows: FAIL: {error}")
        return 1
    if missing:
        print(f"drc windows: FAIL: no routed wire in {args.def_path} for {', '.join(missing)}")
        return 1

    clips = sorted(glob.glob(os.path.join(args.drc, "window*.gds")),
                   key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))
    if not clips:
        print(f"drc windows: FAIL: no window*.gds in {args.drc}")
        return 1

    # Each window's metal shapes, by layer; the layouts are kept, since a region refers to its layout
    windows = []
    layouts = []
    for clip in clips:
        layout = db.Layout()
        try:
            layout.read(clip)
        except RuntimeError as error:
            print(f"drc windows: FAIL: cannot read {clip}: {error}")
            return 1
        layouts.append(layout)
        top = layout.top_cell()
        scale = units * layout.dbu
        shapes = {}
        for metal, number in METALS.items():
            index = layout.find_layer(number, 0)
            if index is not None:
                shapes[metal] = db.Region(top.begin_shapes_rec(index))
        windows.append((os.path.splitext(os.path.basename(clip))[0], scale, shapes))

    # A segment is in a window where that window's shapes on its layer cover its middle
    checked_nets = 0
    total = 0
    in_windows = 0
    for name in names:
        found = set()
        count = 0
        for layer, start, end in wires[name]:
            total += 1
            middle_x = (start[0] + end[0]) / 2
            middle_y = (start[1] + end[1]) / 2
            hit = False
            for window, scale, shapes in windows:
                region = shapes.get(layer)
                if region is None or region.is_empty():
                    continue
                x = int(round(middle_x / scale))
                y = int(round(middle_y / scale))
                probe = db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))
                if not probe.inside(region).is_empty():
                    found.add(window)
                    hit = True
            if hit:
                count += 1
        in_windows += count
        if count:
            checked_nets += 1
        where = ", ".join(sorted(found, key=lambda text: int(re.sub(r"\D", "", text)))) or "none"
        lines.append(f"drc windows: {name}: {count} of {len(wires[name])} segments in checked windows ({where})")
    lines.append(f"drc windows: {checked_nets} of {len(names)} nets have wire in the {len(windows)} checked windows; "
                 f"{in_windows} of {total} segments")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
