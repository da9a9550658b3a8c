#!/usr/bin/env python3
# Layout comparison of two flow runs (make compare-layout)
import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys

FINAL_FILES = ("final.odb", "final.def", "final.gds", "final.v")

# Stage outputs in flow order. Optional stages are compared where either run has them.
STAGES = (
    ("1_floorplan.odb", True),
    ("2_pdn.odb", True),
    ("3_scan.odb", True),
    ("4_global_place.odb", True),
    ("5_place.odb", True),
    ("5_spares.odb", False),
    ("6_stitch.odb", True),
    ("7_cts.odb", True),
    ("7_shift.odb", True),
    ("8_1_grt.odb", False),
    ("8_route.odb", True),
    ("8_route.spef", True),
    ("8_shift.odb", True),
    ("8_shift.spef", True),
    ("9_eco.odb", True),
    ("9_eco.spef", True),
)

EXAMPLES = 3
TILE_UM = 20.0

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES"}
NAMED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "SCANCHAINS",
                  "GROUPS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON", "VIA"}
NET_KEYWORDS = WIRINGS | {"SHIELD", "USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "PATTERN", "ESTCAP",
                          "ORIGINAL", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "FIXEDBUMP", "VOLTAGE"}


class CompareError(Exception):
    pass


class Item:
    def __init__(self, name):
        self.name = name
        self.state = None
        self.summary = ""
        self.details = []

    def set(self, state, summary, details=()):
        self.state = state
        self.summary = summary
        self.details = list(details)
        return self

    def lines(self):
        return [f"{self.name}: {self.state}, {self.summary}"] + ["  " + line for line in self.details]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_bytes(path_a, path_b):
    if os.path.samefile(path_a, path_b):
        return True, "same file"
    if os.path.getsize(path_a) != os.path.getsize(path_b):
        return False, None
    digest = sha256(path_a)
    if digest == sha256(path_b):
        return True, f"sha256 {digest[:16]}"
    return False, None


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def clip(text, length=160):
    return text if len(text) <= length else text[:length - 3] + "..."


class Box:
    def __init__(self):
        self.left = self.bottom = self.right = self.top = None

    def add(self, x, y):
        if self.left is None:
            self.left = self.right = x
            self.bottom = self.top = y
        else:
            self.left = min(self.left, x)
            self.right = max(self.right, x)
            self.bottom = min(self.bottom, y)
            self.top = max(self.top, y)

    def text(self, scale):
        if self.left is None:
            return ""
        corners = (self.left / scale, self.bottom / scale, self.right / scale, self.top / scale)
        return "in ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um".format(*corners)


# DEF reading
def parenthesized(words, start):
    end = words.index(")", start)
    return " ".join(words[start + 1:end]), end + 1


def keyword_groups(words, start, keywords):
    groups = []
    for position in range(start, len(words)):
        word = words[position]
        if word == ";":
            break
        if word == "+" and position + 1 < len(words) and words[position + 1] in keywords:
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return groups


def read_component(words):
    master = words[2]
    status = location = orient = None
    others = []
    for group in keyword_groups(words, 3, PLACEMENTS | {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO",
                                                      "PROPERTY", "EEQMASTER", "MASKSHIFT", "GENERATE"}):
        if group[0] in PLACEMENTS:
            status = group[0]
            if group[0] != "UNPLACED":
                location = (int(group[2]), int(group[3]))
                orient = group[5]
        else:
            others.append(" ".join(group))
    return master, status, location, orient, tuple(sorted(others))


def read_net(words):
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        connection, position = parenthesized(words, position)
        connections.append(connection)
    attributes = []
    wiring = []
    for group in keyword_groups(words, position, NET_KEYWORDS):
        if group[0] not in WIRINGS:
            attributes.append(" ".join(group))
            continue
        segment = [group[0]]
        for word in group[1:]:
            if word == "NEW":
                wiring.append(" ".join(segment))
                segment = [group[0]]
            else:
                segment.append(word)
        wiring.append(" ".join(segment))
    return tuple(sorted(connections)), tuple(sorted(attributes)), tuple(sorted(wiring))


def read_def(path):
    design = {"scale": 1000, "header": collections.Counter(), "unnamed": collections.Counter()}
    for section in NAMED_SECTIONS:
        design[section] = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    break
                else:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design["scale"] = int(words[3])
                    design["header"][" ".join(words)] += 1
                continue
            if words[:2] == ["END", section]:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section in NAMED_SECTIONS and statement[0] == "-":
                name = statement[1]
                if section == "COMPONENTS":
                    design[section][name] = read_component(statement)
                elif section in ("NETS", "SPECIALNETS"):
                    design[section][name] = read_net(statement)
                else:
                    design[section][name] = " ".join(statement[2:])
            else:
                design["unnamed"][section + " " + " ".join(statement)] += 1
            statement = []
    if section is not None:
        raise CompareError(f"{path} ends inside {section}")
    return design


def add_points(box, segments):
    for segment in segments:
        words = segment.split()
        for position, word in enumerate(words):
            if word == "(" and position + 2 < len(words):
                try:
                    box.add(int(words[position + 1]), int(words[position + 2]))
                except ValueError:
                    pass


def counter_difference(counter_a, counter_b):
    return list((counter_a - counter_b).elements()), list((counter_b - counter_a).elements())


def place_text(location, scale):
    return "unplaced" if location is None else f"({location[0] / scale:.3f} {location[1] / scale:.3f})"


def compare_components(components_a, components_b, box, scale):
    kinds = collections.OrderedDict((kind, []) for kind in
                                    ("only in A", "only in B", "master", "moved", "turned", "status", "attributes"))
    for name, record in components_a.items():
        other = components_b.get(name)
        if other is None:
            kinds["only in A"].append(f"{name} ({record[0]}) at {place_text(record[2], scale)}")
            if record[2]:
                box.add(*record[2])
            continue
        if record == other:
            continue
        master, status, location, orient, others = record
        if master != other[0]:
            kinds["master"].append(f"{name}: {master} -> {other[0]}")
        if location != other[2]:
            kinds["moved"].append(f"{name} ({master}): {place_text(location, scale)} -> "
                                  f"{place_text(other[2], scale)} um")
        if orient != other[3]:
            kinds["turned"].append(f"{name} ({master}): {orient} -> {other[3]}")
        if status != other[1]:
            kinds["status"].append(f"{name} ({master}): {status} -> {other[1]}")
        if others != other[4]:
            kinds["attributes"].append(f"{name} ({master}): {' '.join(others)} -> {' '.join(other[4])}")
        for place in (location, other[2]):
            if place:
                box.add(*place)
    for name, record in components_b.items():
        if name not in components_a:
            kinds["only in B"].append(f"{name} ({record[0]}) at {place_text(record[2], scale)}")
            if record[2]:
                box.add(*record[2])
    return kinds


def compare_nets(nets_a, nets_b, box):
    kinds = collections.OrderedDict((kind, []) for kind in
                                    ("only in A", "only in B", "connections", "wiring", "attributes"))
    for name, record in nets_a.items():
        other = nets_b.get(name)
        if other is None:
            kinds["only in A"].append(name)
            add_points(box, record[2])
            continue
        if record == other:
            continue
        if record[0] != other[0]:
            removed = sorted(set(record[0]) - set(other[0]))
            added = sorted(set(other[0]) - set(record[0]))
            kinds["connections"].append(f"{name}: without ({') ('.join(removed)}) with ({') ('.join(added)})")
        if record[1] != other[1]:
            kinds["attributes"].append(f"{name}: {' '.join(record[1])} -> {' '.join(other[1])}")
        if record[2] != other[2]:
            only_a, only_b = counter_difference(collections.Counter(record[2]), collections.Counter(other[2]))
            add_points(box, only_a + only_b)
            example = f"A has {only_a[0]}" if only_a else f"B has {only_b[0]}"
            kinds["wiring"].append(f"{name}: {len(only_a)} segments only in A, {len(only_b)} only in B, "
                                   f"e.g. {example}")
    for name, record in nets_b.items():
        if name not in nets_a:
            kinds["only in B"].append(name)
            add_points(box, record[2])
    return kinds


def compare_keyed(items_a, items_b):
    kinds = collections.OrderedDict((kind, []) for kind in ("only in A", "only in B", "changed"))
    for name, text in items_a.items():
        if name not in items_b:
            kinds["only in A"].append(name)
        elif items_b[name] != text:
            kinds["changed"].append(f"{name}: {text} -> {items_b[name]}")
    kinds["only in B"] = [name for name in items_b if name not in items_a]
    return kinds


def compare_designs(design_a, design_b):
    box = Box()
    groups = collections.OrderedDict()
    only_a, only_b = counter_difference(design_a["header"], design_b["header"])
    groups["die, rows and tracks"] = {"only in A": only_a, "only in B": only_b}
    groups["components"] = compare_components(design_a["COMPONENTS"], design_b["COMPONENTS"], box, design_a["scale"])
    groups["pins"] = compare_keyed(design_a["PINS"], design_b["PINS"])
    groups["special nets"] = compare_nets(design_a["SPECIALNETS"], design_b["SPECIALNETS"], box)
    groups["nets"] = compare_nets(design_a["NETS"], design_b["NETS"], box)
    for section in sorted(NAMED_SECTIONS - {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}):
        groups[section.lower()] = compare_keyed(design_a[section], design_b[section])
    only_a, only_b = counter_difference(design_a["unnamed"], design_b["unnamed"])
    groups["other statements"] = {"only in A": only_a, "only in B": only_b}

    counts = []
    details = []
    for group, kinds in groups.items():
        for kind, entries in kinds.items():
            if entries:
                counts.append(f"{group} {kind} {len(entries)}")
                details += [clip(f"{group} {kind}: {entry}") for entry in entries[:EXAMPLES]]
    scale = design_a["scale"]
    if design_b["scale"] != scale:
        counts.append(f"DEF units {scale} and {design_b['scale']}")
    sizes = (f"{len(design_a['COMPONENTS'])} components, {len(design_a['NETS'])} nets")
    if not counts:
        return False, f"by DEF ({sizes})", []
    where = box.text(scale)
    return True, "by DEF: " + ", ".join(counts) + (f", {where}" if where else ""), details


# Databases: identical bytes, else their DEF written by OpenROAD
class Dumper:
    def __init__(self, openroad, work):
        self.openroad = openroad
        self.folder = os.path.join(work, "def")
        os.makedirs(self.folder, exist_ok=True)

    def start(self, database):
        digest = sha256(database)[:20]
        output = os.path.join(self.folder, digest + ".def")
        if os.path.exists(output):
            return output, None
        script = os.path.join(self.folder, digest + ".tcl")
        log = os.path.join(self.folder, digest + ".log")
        with open(script, "w") as stream:
            stream.write(f"read_db {{{os.path.abspath(database)}}}\n")
            stream.write(f"write_def {{{output}.partial}}\n")
        with open(log, "w") as stream:
            process = subprocess.Popen(self.openroad + ["-exit", "-no_init", "-threads", "1", script],
                                       stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        return output, (process, database, log)

    def finish(self, output, job):
        if job is None:
            return output
        process, database, log = job
        status = process.wait()
        if status != 0 or not os.path.exists(output + ".partial"):
            output_lines = open(log).read().strip().splitlines() or ["no output"]
            first_error = next((line for line in output_lines if "ERROR" in line or "Error" in line), output_lines[-1])
            raise CompareError(f"OpenROAD could not write the DEF of {database} (exit {status}, log {log}: "
                               f"{first_error.strip()})")
        os.replace(output + ".partial", output)
        return output

    def pair(self, database_a, database_b):
        # Both dumps run at once, one thread each
        started = [self.start(database_a), self.start(database_b)]
        return [self.finish(*entry) for entry in started]


def compare_databases(path_a, path_b, dumper):
    equal, how = same_bytes(path_a, path_b)
    if equal:
        return False, f"identical bytes ({how})", []
    def_a, def_b = dumper.pair(path_a, path_b)
    differ, summary, details = compare_designs(read_def(def_a), read_def(def_b))
    return differ, summary + ("" if differ else ", bytes differ"), details


def compare_def_files(path_a, path_b):
    equal, how = same_bytes(path_a, path_b)
    if equal:
        return False, f"identical bytes ({how})", []
    differ, summary, details = compare_designs(read_def(path_a), read_def(path_b))
    return differ, summary + ("" if differ else ", bytes differ"), details


# Netlist
def compare_text(path_a, path_b):
    equal, how = same_bytes(path_a, path_b)
    if equal:
        return False, f"identical bytes ({how})", []
    with open(path_a) as stream:
        lines_a = stream.read().splitlines()
    with open(path_b) as stream:
        lines_b = stream.read().splitlines()
    first = next((number for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1) if line_a != line_b),
                 min(len(lines_a), len(lines_b)) + 1)
    only_a, only_b = counter_difference(collections.Counter(lines_a), collections.Counter(lines_b))
    details = [clip(f"line {first} in A: {lines_a[first - 1].strip() if first <= len(lines_a) else 'end of file'}"),
               clip(f"line {first} in B: {lines_b[first - 1].strip() if first <= len(lines_b) else 'end of file'}")]
    details += [clip(f"only in A: {line.strip()}") for line in only_a[:EXAMPLES]]
    details += [clip(f"only in B: {line.strip()}") for line in only_b[:EXAMPLES]]
    return True, (f"first differing line {first}, {plural(len(only_a), 'line')} only in A and "
                  f"{len(only_b)} only in B ({len(lines_a)} and {len(lines_b)} lines)"), details


# Parasitics: the date line aside, each net's block with the name map resolved
def read_spef(path):
    names = {}
    nets = {}
    header = []
    block = None
    name = None
    reference = re.compile(r"\*(\d+)")
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DATE"):
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0][1:]] = words[1]
                    continue
                if not words:
                    continue
                in_map = False
            text = reference.sub(lambda match: names.get(match.group(1), match.group(0)), line.strip())
            if text.startswith("*D_NET"):
                name = text.split()[1]
                block = [text]
            elif block is not None:
                block.append(text)
                if text.startswith("*END"):
                    nets[name] = hashlib.sha1("\n".join(block).encode()).hexdigest()
                    block = None
            elif text:
                header.append(text)
    return header, nets


def compare_spef(path_a, path_b):
    equal, how = same_bytes(path_a, path_b)
    if equal:
        return False, f"identical bytes ({how})", []
    header_a, nets_a = read_spef(path_a)
    header_b, nets_b = read_spef(path_b)
    only_a = [name for name in nets_a if name not in nets_b]
    only_b = [name for name in nets_b if name not in nets_a]
    changed = [name for name in nets_a if name in nets_b and nets_a[name] != nets_b[name]]
    if header_a == header_b and not only_a and not only_b and not changed:
        return False, f"equal apart from the date ({len(nets_a)} nets)", []
    counts = [f"{len(changed)} nets changed", f"{len(only_a)} only in A", f"{len(only_b)} only in B"]
    if header_a != header_b:
        counts.append("header differs")
    details = [f"changed: {name}" for name in changed[:EXAMPLES]]
    details += [f"only in A: {name}" for name in only_a[:EXAMPLES]] + [f"only in B: {name}" for name in only_b[:EXAMPLES]]
    return True, ", ".join(counts) + f" of {len(nets_a)} and {len(nets_b)}", details


# GDS: every layer of the flattened top cells XORed in tiles
def load_klayout():
    try:
        import klayout.db as db
    except ImportError:
        try:
            import pya as db
        except ImportError:
            raise CompareError("no klayout module in this Python (run it with $PYTHON_EXE)")
    return db


def read_layout(db, path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def texts(db, layout, top, index):
    if index is None:
        return collections.Counter()
    found = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in found.each())


# GDS records BGNLIB and BGNSTR carry the dates of writing, which differ between any two runs
def gds_dates_only(path_a, path_b):
    with open(path_a, "rb") as stream:
        data_a = stream.read()
    with open(path_b, "rb") as stream:
        data_b = stream.read()
    if len(data_a) != len(data_b):
        return None
    dated = 0
    position = 0
    while position + 4 <= len(data_a):
        length = int.from_bytes(data_a[position:position + 2], "big")
        end = position + length
        if length < 4 or data_a[position:position + 4] != data_b[position:position + 4]:
            return None
        if data_a[position:end] != data_b[position:end]:
            if data_a[position + 2] not in (0x01, 0x05):
                return None
            dated += 1
        position = end
    return dated


def compare_gds(path_a, path_b, threads):
    equal, how = same_bytes(path_a, path_b)
    if equal:
        return False, f"identical bytes ({how})", []
    db = load_klayout()
    layout_a, top_a = read_layout(db, path_a)
    layout_b, top_b = read_layout(db, path_b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        return True, f"database units {layout_a.dbu} and {layout_b.dbu} um", []
    dbu = layout_a.dbu
    layers_a = layer_map(layout_a)
    layers_b = layer_map(layout_b)
    layers = sorted(set(layers_a) | set(layers_b))
    names = [] if top_a.name == top_b.name else [f"top cells {top_a.name} and {top_b.name}"]

    details = []
    differing_layers = 0
    total = 0
    box = Box()
    for layer in layers:
        index_a = layers_a.get(layer)
        index_b = layers_b.get(layer)
        processor = db.TilingProcessor()
        if index_a is not None:
            processor.input("a", top_a.begin_shapes_rec(index_a))
        else:
            processor.input("a", db.Region())
        if index_b is not None:
            processor.input("b", top_b.begin_shapes_rec(index_b))
        else:
            processor.input("b", db.Region())
        result = db.Region()
        processor.output("x", result)
        processor.dbu = dbu
        processor.tile_size(TILE_UM, TILE_UM)
        processor.threads = threads
        processor.queue("_output(x, a ^ b)")
        processor.execute(f"XOR {layer[0]}/{layer[1]}")

        # Tiles cut the differences at their edges, so they are merged again before counting
        shapes = result.merged().count() if not result.is_empty() else 0
        texts_a = texts(db, layout_a, top_a, index_a)
        texts_b = texts(db, layout_b, top_b, index_b)
        text_only_a, text_only_b = counter_difference(texts_a, texts_b)
        if not shapes and not text_only_a and not text_only_b:
            continue
        differing_layers += 1
        total += shapes
        parts = []
        if shapes:
            bounds = result.bbox()
            box.add(bounds.left, bounds.bottom)
            box.add(bounds.right, bounds.top)
            part_box = Box()
            part_box.add(bounds.left, bounds.bottom)
            part_box.add(bounds.right, bounds.top)
            parts.append(f"{plural(shapes, 'differing shape')} {part_box.text(1 / dbu)}")
        if text_only_a or text_only_b:
            sample = (text_only_a or text_only_b)[0]
            parts.append(f"{plural(len(text_only_a), 'label')} only in A and {len(text_only_b)} only in B "
                         f"(e.g. {sample[0]} at {sample[1] * dbu:.3f} {sample[2] * dbu:.3f})")
        details.append(f"layer {layer[0]}/{layer[1]}: " + ", ".join(parts))
    if not details and not names:
        dated = gds_dates_only(path_a, path_b)
        bytes_note = "bytes differ" if dated is None else f"bytes differ only in {plural(dated, 'date record')}"
        return False, f"by XOR of {len(layers)} layers, {bytes_note}", []
    summary = names + [f"XOR differs on {differing_layers} of {len(layers)} layers, "
                       f"{plural(total, 'shape')} {box.text(1 / dbu)}"]
    return True, ", ".join(summary), details


def run_item(item, function, *arguments):
    try:
        differ, summary, details = function(*arguments)
        item.set("DIFFER" if differ else "equal", summary, details)
    except CompareError as error:
        item.set("COULD NOT COMPARE", str(error))
    except Exception as error:
        item.set("COULD NOT COMPARE", f"{type(error).__name__}: {error}")
    return item


def compare_stage(name, path_a, path_b, dumper):
    if name.endswith(".spef"):
        return compare_spef(path_a, path_b)
    return compare_databases(path_a, path_b, dumper)


def main():
    parser = argparse.ArgumentParser(description="Compare the layouts of two flow output folders.")
    parser.add_argument("run_a", help="flow output folder A")
    parser.add_argument("run_b", help="flow output folder B")
    parser.add_argument("--work", required=True, help="folder for the DEF dumps and their logs")
    parser.add_argument("--report", help="report file, also printed")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4, help="threads of the GDS XOR")
    options = parser.parse_args()

    lines = [f"layout comparison: A {os.path.abspath(options.run_a)}", f"                   B {os.path.abspath(options.run_b)}"]
    missing = []
    for run in (options.run_a, options.run_b):
        for name in FINAL_FILES + tuple(name for name, required in STAGES if required):
            if not os.path.isfile(os.path.join(run, name)):
                missing.append(os.path.join(run, name))
    os.makedirs(options.work, exist_ok=True)
    items = []
    if missing:
        lines += [f"missing: {path}" for path in missing]
        overall, status = "COULD NOT COMPARE", 2
    else:
        dumper = Dumper(options.openroad.split(), options.work)
        path = lambda run, name: os.path.join(run, name)
        items = [
            run_item(Item("gds final.gds"), compare_gds, path(options.run_a, "final.gds"),
                     path(options.run_b, "final.gds"), options.threads),
            run_item(Item("database final.odb"), compare_databases, path(options.run_a, "final.odb"),
                     path(options.run_b, "final.odb"), dumper),
            run_item(Item("def final.def"), compare_def_files, path(options.run_a, "final.def"),
                     path(options.run_b, "final.def")),
            run_item(Item("netlist final.v"), compare_text, path(options.run_a, "final.v"), path(options.run_b, "final.v")),
        ]
        # The flow writes final.def from final.odb, so equal findings are not listed twice
        if items[2].state == items[1].state == "DIFFER" and items[2].summary == items[1].summary:
            items[2].set("DIFFER", "the same differences as final.odb")
        for item in items:
            lines += item.lines()
        differ = any(item.state == "DIFFER" for item in items)
        failed = any(item.state == "COULD NOT COMPARE" for item in items)

        # Where the runs part: the first stage output that differs, in flow order
        if differ:
            first = None
            for name, required in STAGES:
                stage_a = path(options.run_a, name)
                stage_b = path(options.run_b, name)
                present = (os.path.isfile(stage_a), os.path.isfile(stage_b))
                if present == (False, False):
                    continue
                item = Item(f"stage {name}")
                if present != (True, True):
                    item.set("DIFFER", f"only in {'A' if present[0] else 'B'}")
                else:
                    run_item(item, compare_stage, name, stage_a, stage_b, dumper)
                lines += item.lines()
                if item.state != "equal":
                    first = item
                    break
            if first is None:
                lines.append("first differing stage: final (every stage output before it is equal)")
            elif first.state == "DIFFER":
                lines.append(f"first differing stage: {first.name.split()[1]}")
            else:
                lines.append(f"first differing stage: unknown, {first.name} could not be compared")
        overall, status = ("DIFFER", 1) if differ else ("COULD NOT COMPARE", 2) if failed else ("EQUAL", 0)
    lines.append(overall)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as stream:
            stream.write(text)
    return status


if __name__ == "__main__":
    # Anything unexpected is a failed comparison, never a result
    try:
        sys.exit(main())
    except Exception as error:
        print(f"layout comparison failed: {type(error).__name__}: {error}")
        print("COULD NOT COMPARE")
        sys.exit(2)
