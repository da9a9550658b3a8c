#!/usr/bin/env python3
"""Hold buffers of a final database classed by the path that each serves, by the stage that added it."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import textwrap

HERE = os.path.dirname(os.path.abspath(__file__))
NAMES_SCRIPT = os.path.join(HERE, "buffer_stages.tcl")
TIMING_SCRIPT = os.path.join(HERE, "hold_classes.tcl")

# repair_timing names its hold buffers hold<n>, and the post-route rounds name their delay buffers <round>_hold_<n>
HOLD_PATTERN = r"^(hold[0-9]+|eco_(shift_|second_)?hold_[0-9]+)$"

# Stages as scripts/buffer_stages.py counts them, with the mode that each repaired hold in and its margins
# (register pins and ports, SRAM inputs) as make variables
STAGES = [
    ("synthesis and placement", "5_spares.odb", "func", None, None),
    ("scan stitching", "6_stitch.odb", "func", None, None),
    ("clock tree and its hold repair", "7_cts.odb", "func", "CTS_HOLD_MARGIN", "CTS_HOLD_MARGIN+SRAM_PROJECTION"),
    ("shift-mode hold repair", "7_shift.odb", "shift", "SHIFT_HOLD_MARGIN", "SHIFT_HOLD_MARGIN"),
    ("global route hold repair", "8_1_grt.odb", "func", "ROUTE_HOLD_MARGIN", "ROUTE_SRAM_HOLD_MARGIN"),
    ("detailed route", "8_route.odb", "func", None, None),
    ("post-route shift round", "8_shift.odb", "shift", "ECO_SHIFT_HOLD_MARGIN", "ECO_SHIFT_HOLD_MARGIN"),
    ("post-route functional round", "9_eco.odb", "func", "ECO_HOLD_MARGIN", "ECO_SRAM_HOLD_MARGIN"),
]
SHORT = {
    "clock tree and its hold repair": "tree",
    "shift-mode hold repair": "shift",
    "global route hold repair": "global route",
    "post-route shift round": "eco shift",
    "post-route functional round": "eco",
}
NEEDED_ENV = ["BACKEND_FAST_LIBS", "FLOW_SDC", "SHIFT_SDC", "CTS_HOLD_MARGIN", "SHIFT_HOLD_MARGIN", "ROUTE_HOLD_MARGIN",
              "ROUTE_SRAM_HOLD_MARGIN", "ECO_HOLD_MARGIN", "ECO_SHIFT_HOLD_MARGIN", "ECO_SRAM_HOLD_MARGIN"]

CLASSES = [
    ("si_within", "scan input within one regional tree"),
    ("si_across", "scan input across regions"),
    ("si_port", "scan input from a scan_in port"),
    ("crossing", "crossing between functional clocks (D)"),
    ("within", "functional path within one clock (D)"),
    ("enable", "clock-gate enable"),
    ("sram", "SRAM input"),
    ("port", "input port to a register"),
    ("output", "output port"),
    ("scan_enable", "scan enable (SE)"),
    ("none", "no hold path in the stage's mode"),
]
LABEL = dict(CLASSES)
PERCENTILES = [10, 50, 90]


class Failure(Exception):
    pass


def dump_names(openroad, database, out):
    if not os.path.isfile(database):
        raise Failure(f"no database {database}")
    env = dict(os.environ, STAGE_DB=database, STAGE_OUT=out)
    env.pop("STAGE_CHAINS", None)
    result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", NAMES_SCRIPT], env=env,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        raise Failure(f"the names session on {database} failed: {(result.stdout + result.stderr).strip()[-300:]}")
    names = set()
    with open(out) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] != "cell":
                raise Failure(f"{out}:{number}: unreadable line {line.strip()[:80]!r}")
            names.add(fields[1])
    return names


def run_timing(mode, sdc, args, report):
    env = dict(os.environ, HOLD_CLASSES_DB=args.final, HOLD_CLASSES_SPEF=args.spef, HOLD_CLASSES_SDC=sdc,
               HOLD_CLASSES_REPORT=report, HOLD_CLASSES_PATTERN=HOLD_PATTERN, HOLD_CLASSES_REACH=str(args.reach),
               HOLD_CLASSES_CASE=args.case)
    log = os.path.splitext(report)[0] + ".log"
    with open(log, "w") as stream:
        status = subprocess.call([args.openroad, "-exit", "-no_init", "-threads", "1", TIMING_SCRIPT],
                                 stdout=stream, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        with open(log) as stream:
            errors = [line.strip() for line in stream if line.startswith("Error")]
        raise Failure(f"the {mode} session stopped ({errors[-1] if errors else 'status %d' % status}), see {log}")


def read_timing(path, mode):
    if not os.path.isfile(path):
        raise Failure(f"no session report {path}")
    session = None
    registers = {}
    buffers = {}
    chains = {}
    count = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: text after the end line")
            kind = fields[0]
            if kind == "session" and len(fields) == 5:
                if fields[1] != mode:
                    raise Failure(f"{where}: session of mode {fields[1]}, not {mode}")
                session = fields[1:]
            elif kind == "register" and len(fields) == 6:
                early = float(fields[4]) if fields[4] else None
                late = float(fields[5]) if fields[5] else None
                registers[fields[1]] = {"region": fields[2], "port": fields[3], "early": early, "late": late}
            elif kind == "buffer" and len(fields) == 5:
                if fields[1] in buffers:
                    raise Failure(f"{where}: buffer {fields[1]} twice")
                buffers[fields[1]] = {"master": fields[2], "chain": fields[3],
                                      "delay": float(fields[4]) if fields[4] else None}
                chains.setdefault(fields[3], {"members": [], "worst": None, "near": [], "none": False})
                chains[fields[3]]["members"].append(fields[1])
            elif kind == "path" and len(fields) == 9:
                chain = chains.get(fields[1])
                if chain is None:
                    raise Failure(f"{where}: path of chain {fields[1]} before its buffers")
                entry = {"slack": float(fields[3]), "start": fields[4], "start_kind": fields[5], "end": fields[6],
                         "end_kind": fields[7], "capture": fields[8]}
                if fields[2] == "worst":
                    if chain["worst"] is not None:
                        raise Failure(f"{where}: a second worst path of chain {fields[1]}")
                    chain["worst"] = entry
                elif fields[2] == "near":
                    chain["near"].append(entry)
                else:
                    raise Failure(f"{where}: path role {fields[2]!r}")
            elif kind == "none" and len(fields) == 2 and fields[1] in chains:
                chains[fields[1]]["none"] = True
            elif kind == "count" and len(fields) == 5:
                count = [int(value) for value in fields[1:]]
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise Failure(f"{where}: unreadable line {line.strip()[:80]!r}")
    for section, value in (("session", session), ("register", registers or None), ("buffer", buffers or None),
                           ("count", count), ("end", ended or None)):
        if value is None:
            raise Failure(f"{path} has no {section} line")
    paths = sum((chain["worst"] is not None) + len(chain["near"]) for chain in chains.values())
    if count != [len(buffers), len(chains), len(registers), paths]:
        raise Failure(f"{path} counts {count} (buffers, chains, clock pins, paths) and lists "
                      f"{[len(buffers), len(chains), len(registers), paths]}")
    for name, chain in chains.items():
        if (chain["worst"] is None) == (not chain["none"]):
            raise Failure(f"{path}: chain {name} has {'both a worst path and none' if chain['none'] else 'no worst path'}")
    for chain in chains.values():
        for entry in ([chain["worst"]] if chain["worst"] else []) + chain["near"]:
            for pin in ([entry["start"]] if entry["start_kind"] != "port" else []) + [entry["capture"]]:
                if pin and pin not in registers:
                    raise Failure(f"{path}: clock pin {pin} of a path is not among the session's clock pins")
    return session, registers, buffers, chains


def path_class(entry, registers):
    end_kind = entry["end_kind"]
    if end_kind == "sram":
        return "sram"
    if end_kind == "output":
        return "output"
    if end_kind == "se":
        return "scan_enable"
    if end_kind not in ("si", "d", "enable"):
        raise Failure(f"path to {entry['end']} ends at a pin of kind {end_kind}")
    capture = registers[entry["capture"]]
    if entry["start_kind"] == "port":
        return "si_port" if end_kind == "si" else "port"
    start = registers[entry["start"]]
    if end_kind == "si":
        return "si_within" if start["region"] == capture["region"] else "si_across"
    if start["port"] != capture["port"]:
        return "crossing"
    return "within" if end_kind == "d" else "enable"


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low, high = math.floor(position), math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def read_buffer_stages(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            for label, _, _, _, _ in STAGES + [("final views", "", "", None, None)]:
                match = re.match(re.escape(label) + r"\s+(\d+)\s+(\d+)\s*$", line)
                if match:
                    counts[label] = int(match.group(1))
    if len(counts) != len(STAGES) + 1:
        raise Failure(f"{path} gives {len(counts)} of the {len(STAGES) + 1} stage rows")
    return counts


def group_of(pin):
    name = pin.rsplit("/", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def run(args):
    missing = [name for name in NEEDED_ENV if not os.environ.get(name)]
    if missing:
        raise Failure("no " + ", ".join(missing) + " in the environment (the make variables of flow/flow.mk and flow/backend.mk)")
    margin = {name: float(os.environ[name]) for name in NEEDED_ENV[3:]}
    margin["SRAM_PROJECTION"] = margin["ROUTE_SRAM_HOLD_MARGIN"] - margin["ROUTE_HOLD_MARGIN"]
    args.reach = args.reach or max(sum(margin[part] for part in key.split("+"))
                                   for _, _, _, register, sram in STAGES if register for key in (register, sram))
    args.final = os.path.abspath(os.path.join(args.flow, "final.odb"))
    args.spef = os.path.abspath(args.spef or os.path.join(args.flow, "9_eco.spef"))
    args.case = os.path.abspath(args.case) if args.case else ""
    sdcs = {"shift": os.environ["SHIFT_SDC"], "func": os.environ["FLOW_SDC"]}
    for path in [args.final] + [os.path.join(args.flow, db) for _, db, _, _, _ in STAGES]:
        if not os.path.isfile(path):
            raise Failure(f"no database {path}")
    for path in [args.spef] + list(sdcs.values()) + ([args.case] if args.case else []):
        if not os.path.isfile(path):
            raise Failure(f"no {path}")
    os.makedirs(args.out, exist_ok=True)

    # Stage of every buffer, as scripts/buffer_stages.py takes it, but a name must stand in every later
    # stage too, so that a name taken again after its cell was removed counts from where it came back
    final_names = dump_names(args.openroad, args.final, os.path.join(args.out, "final.names"))
    stage_names = [dump_names(args.openroad, os.path.join(args.flow, db), os.path.join(args.out, db + ".names"))
                   for _, db, _, _, _ in STAGES]
    stage_of = {}
    for name in final_names:
        label = "final views"
        for index in range(len(STAGES) - 1, -1, -1):
            if name not in stage_names[index]:
                break
            label = STAGES[index][0]
        stage_of[name] = label
    hold = {name for name in final_names if re.match(HOLD_PATTERN, name)}
    if not hold:
        raise Failure(f"no hold buffer in {args.final}")

    # Timing in both modes at FF
    reports = {mode: os.path.join(args.out, f"{mode}.tsv") for mode in sdcs}
    if not args.reuse:
        for report in reports.values():
            if os.path.exists(report):
                os.remove(report)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_timing, mode, sdc, args, reports[mode]) for mode, sdc in sdcs.items()]
            for future in futures:
                future.result()
    sessions = {mode: read_timing(reports[mode], mode) for mode in sdcs}
    for mode, (_, _, buffers, _) in sessions.items():
        if set(buffers) != hold:
            extra = sorted(set(buffers) - hold)[:3]
            lost = sorted(hold - set(buffers))[:3]
            raise Failure(f"the {mode} session's hold buffers differ from the names of the final database "
                          f"(only in the session: {extra}, only in the database: {lost})")
        for name, entry in buffers.items():
            if not re.match(r"^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$", entry["master"]):
                raise Failure(f"hold buffer {name} is a {entry['master']}")

    # Stage counts against the buffer table
    stage_labels = [label for label, _, _, _, _ in STAGES] + ["final views"]
    all_counts = {label: sum(1 for name in final_names if stage_of[name] == label) for label in stage_labels}
    hold_counts = {label: sum(1 for name in hold if stage_of[name] == label) for label in stage_labels}
    checked = ""
    if args.buffer_stages:
        if not os.path.isfile(args.buffer_stages):
            raise Failure(f"no buffer stage table {args.buffer_stages}")
        table = read_buffer_stages(args.buffer_stages)
        differ = [label for label in stage_labels if table[label] != all_counts[label]]
        if differ:
            raise Failure("the buffer stage table differs at " + ", ".join(
                f"{label} ({table[label]} there, {all_counts[label]} here)" for label in differ))
        checked = args.buffer_stages
    stage_info = {label: (mode, register, sram) for label, _, mode, register, sram in STAGES}
    unrepaired = [label for label in stage_labels if hold_counts[label] and (label == "final views" or not stage_info[label][1])]
    if unrepaired:
        raise Failure("hold buffers from stages that repair no hold: " + ", ".join(
            f"{label} ({hold_counts[label]})" for label in unrepaired))

    def stage_margin(label, end_kind):
        _, register, sram = stage_info[label]
        key = sram if end_kind == "sram" else register
        return sum(margin[part] for part in key.split("+"))

    # Class of each buffer by its chain's worst path in its stage's mode
    rows = []
    for name in sorted(hold):
        label = stage_of[name]
        mode = stage_info[label][0]
        _, registers, buffers, chains = sessions[mode]
        buffer = buffers[name]
        chain = chains[buffer["chain"]]
        worst = chain["worst"]
        main_class = path_class(worst, registers) if worst else "none"
        others = set()
        if worst and buffer["delay"] is not None:
            for entry in chain["near"]:
                if entry["slack"] < stage_margin(label, entry["end_kind"]) + buffer["delay"]:
                    others.add(path_class(entry, registers))
        others.discard(main_class)
        rows.append({"name": name, "stage": label, "mode": mode, "class": main_class, "others": sorted(others),
                     "chain": buffer["chain"], "delay": buffer["delay"], "worst": worst})

    repair_stages = [label for label, _, _, register, _ in STAGES if register]
    lines = [
        "Generated by scripts/hold_classes.py (scripts/hold_classes.tcl); not edited by hand.",
        f"Hold buffers of {args.final} by the path that each serves and the stage that added it.",
        f"Timing at FF with {args.spef}, func mode by {os.path.basename(sdcs['func'])} and shift mode by "
        f"{os.path.basename(sdcs['shift'])}.",
        "",
        "A hold buffer is a kit buffer named hold<n> (repair_timing's hold repair in the tree stage, the shift-mode stage",
        "and global route) or <round>_hold_<n> (the delay buffers of the post-route rounds). It belongs to the first stage",
        "database from which its name stands in every later one. Each buffer is classed by the worst hold path through it",
        "in the mode that its stage repaired (func for the tree stage, global route and the functional round, shift for",
        "the shift stage and the shift round). A run of hold buffers that drive one another alone carries the same paths",
        "and takes one class. The last column counts the row's buffers through which a path of another class also has",
        "less slack than the stage's margin plus the buffer's own delay, so that it needs the buffer too.",
        "",
    ]

    # Stage check
    lines.append(f"{'Stage':32s} {'Buffers':>8s} {'Hold':>6s} {'Other':>6s}")
    for label in stage_labels:
        if all_counts[label] or hold_counts[label]:
            lines.append(f"{label:32s} {all_counts[label]:8d} {hold_counts[label]:6d} {all_counts[label] - hold_counts[label]:6d}")
    lines.append(f"{'total':32s} {sum(all_counts.values()):8d} {len(hold):6d} {sum(all_counts.values()) - len(hold):6d}")
    lines.append("Buffers by stage equal the table of scripts/buffer_stages.py (" + checked + ")." if checked else
                 "No table of scripts/buffer_stages.py was given, so the buffer counts were not compared with it.")
    lines.append("")

    # Class table
    header = f"{'Class':42s}" + "".join(f" {SHORT[label]:>12s}" for label in repair_stages) + f" {'Total':>6s} {'Also other':>10s}"
    lines.append(header)
    totals = {label: 0 for label in repair_stages}
    class_counts = {}
    for key, text in CLASSES:
        chosen = [row for row in rows if row["class"] == key]
        class_counts[key] = len(chosen)
        if not chosen:
            continue
        counts = {label: sum(1 for row in chosen if row["stage"] == label) for label in repair_stages}
        for label in repair_stages:
            totals[label] += counts[label]
        lines.append(f"{text:42s}" + "".join(f" {counts[label]:12d}" for label in repair_stages) +
                     f" {len(chosen):6d} {sum(1 for row in chosen if row['others']):10d}")
    lines.append(f"{'total':42s}" + "".join(f" {totals[label]:12d}" for label in repair_stages) +
                 f" {len(rows):6d} {sum(1 for row in rows if row['others']):10d}")
    lines.append("")
    mixes = {}
    for row in rows:
        for other in row["others"]:
            mixes[(row["class"], other)] = mixes.get((row["class"], other), 0) + 1
    if mixes:
        lines.append("Buffers of one class that a path of another class also needs:")
        for (main_class, other), count in sorted(mixes.items(), key=lambda item: -item[1]):
            lines.append(f"  {LABEL[main_class]:42s} also {LABEL[other]:42s} {count:6d}")
        lines.append("")

    # Clock arrivals at both ends of the largest classes
    # Both modes propagate the same trees from the clock ports at one edge time, so their arrivals match
    # and the func rows are given only where they do not.
    largest = [key for key, _ in sorted(((key, count) for key, count in class_counts.items() if key != "none" and count),
                                        key=lambda item: -item[1])][:args.largest]
    shift_registers, func_registers = sessions["shift"][1], sessions["func"][1]
    apart = 0.0
    for name, entry in shift_registers.items():
        other = func_registers.get(name)
        if other is None:
            raise Failure(f"clock pin {name} is timed in shift mode only")
        for side in ("early", "late"):
            if (entry[side] is None) != (other[side] is None):
                apart = math.inf
            elif entry[side] is not None:
                apart = max(apart, abs(entry[side] - other[side]))
    modes = ["shift"] if apart < 0.05 else ["shift", "func"]
    lines.append("Clock arrivals at FF (ps, derated as the timer takes them for hold: launch early, capture late) at both ends")
    lines.append("of each buffer's worst path, one value a buffer. Capture less launch is the clock's share of the hold that")
    lines.append("the buffers make up.")
    if modes == ["shift"]:
        lines.append(f"Func mode gives the same arrival at each of the {len(shift_registers)} clock pins to within 0.05 ps, since both modes")
        lines.append("propagate the same trees from the clock ports, so only shift mode is shown. Between two functional clocks")
        lines.append("the func figures have no common edge.")
    lines.append("")
    header = f"{'Class':42s} {'Mode':5s} {'Figure':16s} {'Count':>6s} {'Min':>7s}" + "".join(
        f" {'P%d' % share:>7s}" for share in PERCENTILES) + f" {'Max':>7s}"
    lines.append(header)
    for key in largest:
        chosen = [row for row in rows if row["class"] == key]
        for mode in modes:
            registers = sessions[mode][1]
            figures = {"launch": [], "capture": [], "capture - launch": []}
            for row in chosen:
                worst = row["worst"]
                start = registers.get(worst["start"]) if worst["start_kind"] != "port" else None
                capture = registers.get(worst["capture"])
                launch_time = start["early"] if start else None
                capture_time = capture["late"] if capture else None
                if launch_time is not None:
                    figures["launch"].append(launch_time)
                if capture_time is not None:
                    figures["capture"].append(capture_time)
                if launch_time is not None and capture_time is not None:
                    figures["capture - launch"].append(capture_time - launch_time)
            for figure, values in figures.items():
                if not values:
                    lines.append(f"{LABEL[key]:42s} {mode:5s} {figure:16s} {0:6d}")
                    continue
                lines.append(f"{LABEL[key]:42s} {mode:5s} {figure:16s} {len(values):6d} {min(values):7.1f}" + "".join(
                    f" {percentile(values, share):7.1f}" for share in PERCENTILES) + f" {max(values):7.1f}")
    lines.append("")

    # Region pairs of the scan inputs across regions
    across = [row for row in rows if row["class"] == "si_across"]
    if across:
        pairs = {}
        for row in across:
            mode_registers = sessions[row["mode"]][1]
            pair = (mode_registers[row["worst"]["start"]]["region"], mode_registers[row["worst"]["capture"]]["region"])
            pairs[pair] = pairs.get(pair, 0) + 1
        lines.append("Scan inputs across regions by launch and capture region:")
        for (start, end), count in sorted(pairs.items(), key=lambda item: -item[1])[:12]:
            lines.append(f"  {start:>12s} to {end:12s} {count:6d}")
        lines.append("")

    # Crossings' D paths that no test needs
    # With one clock port pulsed per capture, a crossing's D path is never launched and captured by one pulse,
    # and in shift the D pin is not selected, so such a buffer serves no test as long as the paths of its chain
    # that a test does time (func mode, and the scan inputs in shift mode) keep the flow's last margins.
    # Each path that a test times keeps a budget over its margin, and a buffer is needless while every such
    # path through its chain can still pay its delay. Charged at the path's endpoint, the buffers of parallel
    # branches into one register pay from one budget, which undercounts; charged within each chain alone,
    # a path through several chains pays for each of them apart, which overcounts.
    shift_registers = sessions["shift"][1]
    limits = {}
    for row in rows:
        if row["class"] != "crossing" or row["chain"] in limits:
            continue
        keys = []
        func_chain = sessions["func"][3][row["chain"]]
        for entry in ([func_chain["worst"]] if func_chain["worst"] else []) + func_chain["near"]:
            keep = margin["ECO_SRAM_HOLD_MARGIN"] if entry["end_kind"] == "sram" else margin["ECO_HOLD_MARGIN"]
            keys.append((("func", entry["end"]), entry["slack"] - keep))
        shift_chain = sessions["shift"][3][row["chain"]]
        for entry in ([shift_chain["worst"]] if shift_chain["worst"] else []) + shift_chain["near"]:
            if path_class(entry, shift_registers).startswith("si_"):
                keys.append((("shift", entry["end"]), entry["slack"] - margin["ECO_SHIFT_HOLD_MARGIN"]))
        limits[row["chain"]] = keys

    def needless_of(apart):
        budgets = {}
        for chain, keys in limits.items():
            for key, budget in keys:
                key = (chain,) + key if apart else key
                budgets[key] = min(budgets.get(key, math.inf), budget)
        chosen = []
        for row in sorted((row for row in rows if row["class"] == "crossing" and row["delay"] is not None),
                          key=lambda row: row["delay"]):
            keys = [(row["chain"],) + key if apart else key for key, _ in limits[row["chain"]]]
            if all(budgets[key] >= row["delay"] for key in keys):
                for key in keys:
                    budgets[key] -= row["delay"]
                chosen.append(row)
        return chosen

    needless_rows = needless_of(False)
    needless = len(needless_rows)
    needless_apart = len(needless_of(True))
    crossing_count = class_counts.get("crossing", 0)
    lines.append(f"Crossings' D paths: {crossing_count} buffers, {needless} to {needless_apart} of them needless with one capture "
                 "domain per pulse.")
    lines += textwrap.wrap(
        "A buffer counts as needless when every other path through its chain that a test times keeps, without it and "
        f"the needless buffers before it, {margin['ECO_HOLD_MARGIN']:g} ps in func mode ({margin['ECO_SRAM_HOLD_MARGIN']:g} ps "
        f"at SRAM inputs) and {margin['ECO_SHIFT_HOLD_MARGIN']:g} ps on scan inputs in shift mode, the post-route rounds' "
        "margins. Buffers are taken from the shortest delay up, each at its delay on its chain's worst shift-mode path. "
        "The lower figure charges every path at its endpoint, so parallel branches into one register share one budget, "
        "and the upper figure charges each chain alone. Only paths within "
        f"{args.reach:g} ps over a chain's delay are listed, so a path with more slack that runs through several needless "
        "chains is not charged.", 112)
    if needless_rows:
        groups = {}
        for row in needless_rows:
            group = group_of(row["worst"]["end"])
            groups[group] = groups.get(group, 0) + 1
        lines.append("Needless buffers by capture register:")
        for group, count in sorted(groups.items(), key=lambda item: -item[1])[:15]:
            lines.append(f"  {group:60s} {count:6d}")
    lines.append("")

    with open(os.path.join(args.out, "buffers.tsv"), "w") as stream:
        stream.write("buffer\tstage\tmode\tclass\talso\tdelay_ps\tslack_ps\tstart\tend\n")
        for row in rows:
            worst = row["worst"] or {"slack": "", "start": "", "end": ""}
            stream.write("\t".join(str(value) for value in [
                row["name"], row["stage"], row["mode"], row["class"], ",".join(row["others"]),
                "" if row["delay"] is None else row["delay"], worst["slack"], worst["start"], worst["end"]]) + "\n")
    report = os.path.join(args.out, "hold_classes.txt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index(next(line for line in lines if line.startswith("Stage "))):]))
    by_stage = ", ".join(f"{SHORT[label]} {hold_counts[label]}" for label in repair_stages if hold_counts[label])
    largest_text = ", ".join(f"{LABEL[key]} {class_counts[key]}" for key in largest)
    print(f"hold classes: {len(rows)} hold buffers ({by_stage}); {largest_text}; {needless} to {needless_apart} of {crossing_count} on "
          f"crossings' D paths serve no test; table {report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="build folder with final.odb and the stage databases")
    parser.add_argument("--out", required=True, help="folder for the sessions' reports and the table")
    parser.add_argument("--spef", default="", help="parasitics of final.odb at FF (default: the flow's 9_eco.spef)")
    parser.add_argument("--buffer-stages", default="", help="table of scripts/buffer_stages.py to check the stage counts against")
    parser.add_argument("--reach", type=float, default=0.0,
                        help="ps over a chain's delay within which a path is listed (default: the widest stage margin)")
    parser.add_argument("--largest", type=int, default=4, help="classes whose clock arrivals are given")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions side by side, one thread each")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--case", default="", help="Tcl file sourced into the timing sessions after the database")
    parser.add_argument("--reuse", action="store_true", help="format the timing sessions' reports already in --out")
    args = parser.parse_args()

    try:
        return run(args)
    except Failure as failure:
        print(f"hold classes: FAIL, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
