#!/usr/bin/env python3
"""Hold gap between global-route estimates and routed parasitics, endpoint by endpoint, in func mode."""

import argparse
import math
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_gap.tcl")
NEEDED_ENV = ["FLOW_LIBS", "BACKEND_FAST_LIBS", "FLOW_SDC", "FLOW_HOME", "FLOW_DONT_USE",
              "ECO_HOLD_MARGIN", "ECO_SRAM_HOLD_MARGIN", "ECO_HOLD_BUFFER_FF"]
COLUMNS = ["endpoint", "kind", "master", "slack", "arrival", "required", "launch", "capture", "startpoint"]
PERCENTILES = [1, 5, 10, 25, 50, 75, 90, 95, 99]


class Failure(Exception):
    pass


def renamed_spef(source, target):
    """Copy of a SPEF whose nets named like a cell carry the suffix _net, with their inner nodes renamed to match."""
    shared = {}
    names = {}
    last = 0
    with open(source) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                break
        for line in stream:
            match = re.match(r"\*(\d+) (\S+)$", line)
            if not match:
                break
            index, name = match.groups()
            last = max(last, int(index))
            names.setdefault(name, []).append(index)
    for name, indices in names.items():
        if len(indices) > 1:
            last += 1
            for index in indices:
                shared[index] = (str(last), name + "_net")
    if not shared:
        raise Failure(f"{source} has no name shared by a net and a cell, so it needs no renaming")
    pattern = re.compile(r"\*(" + "|".join(shared) + r")(?=:\d+\b|\s)")
    added = sorted(set(shared.values()), key=lambda entry: int(entry[0]))
    with open(source) as stream, open(target + ".partial", "w") as out:
        in_map = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                if re.match(r"\*\d+ \S+$", line):
                    out.write(line)
                    continue
                in_map = False
                for index, name in added:
                    out.write(f"*{index} {name}\n")
            out.write(pattern.sub(lambda match: "*" + shared[match.group(1)][0], line))
    os.replace(target + ".partial", target)


def run_session(label, database, spef, report, args, case=""):
    if not os.path.isfile(database):
        raise Failure(f"no database {database}")
    if spef and not os.path.isfile(spef):
        raise Failure(f"no SPEF {spef}")
    env = dict(os.environ, HOLD_GAP_DB=database, HOLD_GAP_SPEF=spef, HOLD_GAP_REPORT=report,
               HOLD_GAP_CORNER=args.corner, HOLD_GAP_CASE=case,
               HOLD_GAP_RENAME_NETS="1" if spef and args.rename_cell_nets else "")
    log = os.path.splitext(report)[0] + ".log"
    with open(log, "w") as stream:
        status = subprocess.call([args.openroad, "-exit", "-no_init", "-threads", str(args.threads), SCRIPT],
                                 stdout=stream, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        with open(log) as stream:
            errors = [line.strip() for line in stream if line.startswith("Error")]
        raise Failure(f"the {label} session stopped ({errors[-1] if errors else 'status %d' % status}), see {log}")


def read_session(path):
    if not os.path.isfile(path):
        raise Failure(f"no session report {path}")
    session = None
    endpoints = {}
    srams = None
    count = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Failure(f"{path}:{number}: text after the end line")
            if fields[0] == "session" and len(fields) == 6:
                session = fields[1:]
            elif fields[0] == "columns":
                if fields[1:] != COLUMNS:
                    raise Failure(f"{path}:{number}: columns {fields[1:]}, not {COLUMNS}")
            elif fields[0] == "endpoint" and len(fields) == 10:
                entry = dict(zip(COLUMNS, fields[1:]))
                for key in ("slack", "arrival", "required", "launch", "capture"):
                    entry[key] = float(entry[key])
                if entry["endpoint"] in endpoints:
                    raise Failure(f"{path}:{number}: {entry['endpoint']} twice")
                endpoints[entry["endpoint"]] = entry
            elif fields[0] == "srams" and len(fields) == 3:
                srams = [int(value) for value in fields[1:]]
            elif fields[0] == "count" and len(fields) == 2:
                count = int(fields[1])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise Failure(f"{path}:{number}: unreadable line {line.strip()[:80]!r}")
    for section, value in (("session", session), ("srams", srams), ("count", count), ("end", ended or None)):
        if value is None:
            raise Failure(f"{path} has no {section} line")
    if count != len(endpoints):
        raise Failure(f"{path} counts {count} endpoints and lists {len(endpoints)}")
    if not any(entry["kind"].startswith("sram_") for entry in endpoints.values()):
        raise Failure(f"{path} lists no SRAM input")
    return session, endpoints, srams


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def macro_of(name):
    return name.rsplit("/", 1)[0]


def table(title, header, rows, widths):
    lines = [title, ""]
    lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                           for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="build folder of a flow run")
    parser.add_argument("--out", required=True, help="folder for the sessions' reports and the table")
    parser.add_argument("--estimate-db", default="8_1_grt.odb")
    parser.add_argument("--routed-db", default="8_route.odb")
    parser.add_argument("--routed-spef", default="8_route.spef")
    parser.add_argument("--corner", default="ff")
    parser.add_argument("--near", type=float, default=30.0, help="estimate slack (ps) under which an endpoint is near")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--case", default="", help="Tcl file sourced into the routed session after the constraints")
    parser.add_argument("--rename-cell-nets", action="store_true",
                        help="time a copy of the SPEF whose nets named like a cell are renamed, as the shift ECO round renames them")
    parser.add_argument("--reuse", action="store_true", help="format the sessions' reports already in --out")
    args = parser.parse_args()

    try:
        missing = [name for name in NEEDED_ENV if not os.environ.get(name)]
        if missing:
            raise Failure("no " + ", ".join(missing) + " in the environment (the make variables of flow/flow.mk and flow/backend.mk)")
        hold_margin = float(os.environ["ECO_HOLD_MARGIN"])
        sram_margin = float(os.environ["ECO_SRAM_HOLD_MARGIN"])
        buffer_delay = float(os.environ["ECO_HOLD_BUFFER_FF"])
        os.makedirs(args.out, exist_ok=True)
        estimate_report = os.path.join(args.out, "estimate.tsv")
        routed_report = os.path.join(args.out, "routed.tsv")
        estimate_db = os.path.join(args.flow, args.estimate_db)
        routed_db = os.path.join(args.flow, args.routed_db)
        routed_spef = os.path.join(args.flow, args.routed_spef)
        if not args.reuse:
            for report in (estimate_report, routed_report):
                if os.path.exists(report):
                    os.remove(report)
            if not os.path.isfile(routed_spef):
                raise Failure(f"no SPEF {routed_spef}")
            run_session("estimate", estimate_db, "", estimate_report, args)
            spef = routed_spef
            if args.rename_cell_nets:
                spef = os.path.join(args.out, "renamed_" + os.path.basename(routed_spef))
                renamed_spef(routed_spef, spef)
            run_session("routed", routed_db, spef, routed_report, args, args.case)
            if spef != routed_spef:
                os.remove(spef)
        estimate_session, estimate, estimate_srams = read_session(estimate_report)
        routed_session, routed, routed_srams = read_session(routed_report)

        # Pairs
        unpaired = sorted(set(estimate) ^ set(routed))
        if unpaired:
            only = ", ".join(f"{name} ({'estimate' if name in estimate else 'routed'} only)" for name in unpaired[:5])
            raise Failure(f"{len(unpaired)} {'endpoint' if len(unpaired) == 1 else 'endpoints'} cannot be paired: {only}")
        if estimate_srams != routed_srams:
            raise Failure(f"SRAM inputs differ: {estimate_srams} estimated, {routed_srams} routed")
        pairs = []
        for name, before in estimate.items():
            after = routed[name]
            if before["kind"] != after["kind"]:
                raise Failure(f"{name} is {before['kind']} estimated and {after['kind']} routed")
            pairs.append({
                "name": name, "kind": before["kind"], "master": before["master"],
                "estimate": before["slack"], "routed": after["slack"], "gap": after["slack"] - before["slack"],
                "launch": after["launch"] - before["launch"],
                "data": (after["arrival"] - after["launch"]) - (before["arrival"] - before["launch"]),
                "required": after["required"] - before["required"],
                "start": after["startpoint"],
            })
    except Failure as failure:
        print(f"hold gap: FAIL, {failure}")
        return 1

    def sram(pair):
        return pair["kind"].startswith("sram_")

    groups = [
        ("every endpoint", pairs),
        (f"estimate under {args.near:g} ps", [pair for pair in pairs if pair["estimate"] < args.near]),
        ("SRAM inputs", [pair for pair in pairs if sram(pair)]),
        (f"SRAM inputs, estimate under {args.near:g} ps", [pair for pair in pairs if sram(pair) and pair["estimate"] < args.near]),
    ]
    for kind in ("data", "mask", "address", "enable"):
        chosen = [pair for pair in pairs if pair["kind"] == "sram_" + kind]
        if chosen:
            groups.append((f"SRAM {kind} inputs", chosen))

    lines = [
        "Generated by scripts/hold_gap.py (scripts/hold_gap.tcl); not edited by hand.",
        f"Hold gap at {args.corner.upper()} in func mode ({estimate_session[4]}), build {os.path.abspath(args.flow)}",
        f"Estimate: {estimate_session[0]} with {estimate_session[1]} parasitics.",
        f"Routed: {routed_session[0]} with {routed_session[1]}.",
    ]
    if args.rename_cell_nets:
        lines.append(f"The routed SPEF is a copy of {args.routed_spef} whose nets named like a cell carry the suffix _net, "
                     "as the shift ECO round renames them.")
    lines += [
        f"{len(pairs)} endpoints paired, {routed_srams[0]} of them SRAM inputs ({routed_srams[1]} tied SRAM inputs have no check).",
        "Gap is the routed slack less the estimate in ps, so a negative gap is hold lost to the routed wires.",
        "",
    ]

    header = ["Endpoints", "Count", "Min"] + [f"P{share}" for share in PERCENTILES] + ["Max", "Mean"]
    rows = []
    for label, chosen in groups:
        gaps = [pair["gap"] for pair in chosen]
        if not gaps:
            rows.append([label, "0"] + [""] * (len(header) - 2))
            continue
        rows.append([label, str(len(gaps)), f"{min(gaps):.1f}"] + [f"{percentile(gaps, share):.1f}" for share in PERCENTILES]
                    + [f"{max(gaps):.1f}", f"{sum(gaps) / len(gaps):.2f}"])
    lines += table("Gap distribution (ps)", header, rows, [38, 6] + [6] * (len(header) - 2))

    # Endpoints under the ECO round's margins, on each side
    def deficit(chosen, side):
        pins = []
        for pair in chosen:
            margin = sram_margin if sram(pair) else hold_margin
            if pair[side] < margin:
                pins.append(math.ceil((margin - pair[side]) / buffer_delay))
        return pins

    header = ["Endpoints", "Margin", "Est. pins", "Est. buf", "Routed pins", "Routed buf"]
    rows = []
    for label, chosen, margin in (
            ("register and cell pins", [pair for pair in pairs if pair["kind"] == "cell"], hold_margin),
            ("output ports", [pair for pair in pairs if pair["kind"] == "output"], hold_margin),
            ("SRAM inputs", [pair for pair in pairs if sram(pair)], sram_margin)):
        before = deficit(chosen, "estimate")
        after = deficit(chosen, "routed")
        rows.append([label, f"{margin:g}", str(len(before)), str(sum(before)), str(len(after)), str(sum(after))])
    lines += table(f"Endpoints under the ECO round's hold margins at {args.corner.upper()} "
                   f"(buffers counted as that round sizes a chain, {buffer_delay:g} ps each)",
                   header, rows, [38, 6, 9, 8, 11, 10])
    lines.append("The ECO rounds put an output port's delay buffers on the net that drives it, with the register margin.")
    lines.append("")

    # Aims before routing
    header = ["Endpoints", "Aim", "Pins under margin", "Buffers"]
    rows = []
    for label, chosen, margin, aims in (
            ("register and cell pins", [pair for pair in pairs if pair["kind"] == "cell"], hold_margin,
             [hold_margin + step for step in range(0, 13, 2)]),
            ("SRAM inputs", [pair for pair in pairs if sram(pair)], sram_margin,
             [sram_margin + step for step in range(0, 13, 2)])):
        for aim in aims:
            needed = [math.ceil((margin - (max(pair["estimate"], aim) + pair["gap"])) / buffer_delay) for pair in chosen
                      if max(pair["estimate"], aim) + pair["gap"] < margin]
            rows.append([label, f"{aim:g}", str(len(needed)), str(sum(needed))])
    lines += table(f"Endpoints under the ECO round's margins after routing, had each been repaired to an aim on the estimate",
                   header, rows, [38, 6, 17, 8])
    lines.append("Each endpoint is taken to read its aim plus its own gap after routing, although a repair's buffers")
    lines.append("and wires change the gap, so this is a guide to the aim and not a forecast.")
    lines.append("")

    # Worst gaps
    header = ["Endpoint", "Kind", "Estimate", "Routed", "Gap", "dLaunch", "dData", "dRequired", "Startpoint"]
    widths = [56, 12, 8, 7, 6, 7, 6, 9, 0]
    for label, chosen in (groups[0], groups[1], groups[2]):
        worst = sorted(chosen, key=lambda pair: (pair["gap"], pair["name"]))[:args.worst]
        rows = [[pair["name"], pair["kind"], f"{pair['estimate']:.1f}", f"{pair['routed']:.1f}", f"{pair['gap']:.1f}",
                 f"{pair['launch']:.1f}", f"{pair['data']:.1f}", f"{pair['required']:.1f}", pair["start"]] for pair in worst]
        lines += table(f"Worst {len(rows)} gaps, {label}", header, rows, widths)
    lines.append("dLaunch, dData and dRequired are the routed less the estimated launch clock arrival, data path delay and")
    lines.append("required time, so that Gap = dLaunch + dData - dRequired.")
    lines.append("")

    # Per SRAM
    header = ["SRAM", "Inputs", "Worst est.", "Worst routed", "Worst gap", "Median gap", f"Under {sram_margin:g}"]
    rows = []
    for macro in sorted({macro_of(pair["name"]) for pair in pairs if sram(pair)}):
        chosen = [pair for pair in pairs if sram(pair) and macro_of(pair["name"]) == macro]
        gaps = [pair["gap"] for pair in chosen]
        rows.append([macro, str(len(chosen)), f"{min(pair['estimate'] for pair in chosen):.1f}",
                     f"{min(pair['routed'] for pair in chosen):.1f}", f"{min(gaps):.1f}", f"{percentile(gaps, 50):.1f}",
                     str(sum(1 for pair in chosen if pair["routed"] < sram_margin))])
    lines += table("SRAM inputs by macro (ps)", header, rows, [44, 6, 10, 12, 9, 10, 8])

    with open(os.path.join(args.out, "hold_gap.tsv"), "w") as stream:
        stream.write("endpoint\tkind\testimate\trouted\tgap\tlaunch\tdata\trequired\tstartpoint\n")
        for pair in sorted(pairs, key=lambda pair: pair["name"]):
            stream.write(f"{pair['name']}\t{pair['kind']}\t{pair['estimate']:.3f}\t{pair['routed']:.3f}\t{pair['gap']:.3f}\t"
                         f"{pair['launch']:.3f}\t{pair['data']:.3f}\t{pair['required']:.3f}\t{pair['start']}\n")
    with open(os.path.join(args.out, "hold_gap.txt"), "w") as stream:
        stream.write("\n".join(lines))
    gaps = [pair["gap"] for pair in pairs]
    print(f"hold gap: PASS, {len(pairs)} endpoints paired, gap median {percentile(gaps, 50):.1f} ps, "
          f"P1 {percentile(gaps, 1):.1f} ps, worst {min(gaps):.1f} ps; table {os.path.join(args.out, 'hold_gap.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
