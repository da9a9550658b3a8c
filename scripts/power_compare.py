#!/usr/bin/env python3
"""Sign-off's workload power of two runs side by side, by figure and by group of instances."""

import argparse
import collections
import csv
import json
import pathlib
import sys

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw"]


def group_of(instance, cell):
    if cell.startswith("fake"):
        kind = instance.split(".")[-2] if "." in instance else instance
        return f"SRAM {kind.replace('u_', '')}"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith(("clkbuf", "clkload", "clock_")) or "_pad_" in instance \
            or instance.endswith(("_clock", "_leaf", "_pin")) or instance.startswith("clock_reach"):
        return "clock buffers"
    if ".spare_g" in instance:
        return "spares"
    if cell.startswith(("SDF", "DFF")):
        return "flops"
    if instance.startswith(("eco_hold", "eco_second_hold", "eco_shift_hold", "hold")):
        return "hold buffers"
    return "other logic"


def read_run(folder):
    folder = pathlib.Path(folder)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            sys.exit(f"power compare: no {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power compare: {report} has no {', '.join(missing)}")
    groups = collections.defaultdict(lambda: [0, 0.0])
    with table.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            group = groups[group_of(row["instance"], row["cell"])]
            group[0] += 1
            group[1] += float(row["total_w"]) * 1e3
    return figures, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off output folder of the first run")
    parser.add_argument("after", help="sign-off output folder of the second run")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    (fig_a, grp_a), (fig_b, grp_b) = read_run(args.before), read_run(args.after)

    print(f"{'Figure (mW)':32s} {args.names[0]:>12s} {args.names[1]:>12s} {'change':>9s}")
    for name in FIGURES:
        print(f"{name:32s} {fig_a[name]:12.2f} {fig_b[name]:12.2f} {fig_b[name] - fig_a[name]:+9.2f}")
    print()
    print(f"{'Instances (Liberty, mW)':32s} {args.names[0]:>12s} {args.names[1]:>12s} {'change':>9s} {'count':>13s}")
    total = sum(v[1] for v in grp_b.values()) - sum(v[1] for v in grp_a.values())
    for group in sorted(set(grp_a) | set(grp_b)):
        a, b = grp_a.get(group, [0, 0.0]), grp_b.get(group, [0, 0.0])
        print(f"{group:32s} {a[1]:12.2f} {b[1]:12.2f} {b[1] - a[1]:+9.2f} {a[0]:6d}/{b[0]:<6d}")
    print(f"{'all instances':32s} {sum(v[1] for v in grp_a.values()):12.2f} {sum(v[1] for v in grp_b.values()):12.2f} {total:+9.2f}")


if __name__ == "__main__":
    main()
