#!/usr/bin/env python3
"""PHY-interface timing table of the hand-off, from the per-corner tables of scripts/phy_table.tcl.

  handoff_phy.py FOLDER SDC RST CSV

FOLDER holds ss.rst, ss.csv, ff.rst and ff.csv as scripts/phy_table.tcl wrote them; SDC is the functional
constraints that it read. The table gets the required window of the ports (from the CSV's budgets and the
SDC's lclk period and uncertainty), a summary of each corner with the PHY row's clock arrival range, and
each corner's table. It fails when a port's budget is not the same at both corners and on every port of
one direction, since then the window would not be one window.
"""
import csv
import os
import re
import sys

CORNERS = ("ss", "ff")


def read_rows(folder):
    rows = {}
    for corner in CORNERS:
        with open(os.path.join(folder, f"{corner}.csv")) as stream:
            rows[corner] = list(csv.DictReader(stream))
        if not rows[corner]:
            sys.exit(f"phy table: no ports in {corner}.csv")
    return rows


def clock_figures(sdc):
    text = open(sdc).read()
    period = re.search(r"create_clock\s+-name\s+lclk\s+-period\s+([\d.]+)", text)
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[get_clocks\s+lclk\]", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[get_clocks\s+\{[^}]*lclk", text)
    early = re.search(r"^set_timing_derate\s+-early\s+([\d.]+)\s*$", text, re.M)
    late = re.search(r"^set_timing_derate\s+-late\s+([\d.]+)\s*$", text, re.M)
    if not (period and setup and hold and early and late):
        sys.exit(f"phy table: no lclk period, uncertainty or derate in {sdc}")
    return float(period[1]), float(setup[1]), float(hold[1]), float(early[1]), float(late[1])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder, sdc, rst, csv_out = sys.argv[1:]
    rows = read_rows(folder)
    period, setup_uncertainty, hold_uncertainty, early_derate, late_derate = clock_figures(sdc)

    budgets = {}
    for corner in CORNERS:
        for row in rows[corner]:
            budgets.setdefault(row["direction"], set()).add(float(row["budget_ps"]))
    if any(len(values) != 1 for values in budgets.values()) or set(budgets) != {"in", "out"}:
        sys.exit(f"phy table: the budgets are not one a direction: {budgets}")
    budget_in = budgets["in"].pop()
    budget_out = budgets["out"].pop()
    inputs = sorted({row["port"] for row in rows["ss"] if row["direction"] == "in"})
    outputs = [row["port"] for row in rows["ss"] if row["direction"] == "out"]

    def ports_text(names):
        groups = {}
        for name in names:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, bit = (match[1], int(match[2])) if match else (name, None)
            groups.setdefault(base, []).append(bit)
        return ", ".join(f"``{base}[{max(bits)}:{min(bits)}]``" if bits[0] is not None else f"``{base}``"
                         for base, bits in groups.items())

    window = table(
        ["Ports", "Direction", "External delay", "Window from the rising edge at the lclk pin"],
        [[ports_text(inputs), "in", f"{0:g} to {budget_in:g} ps", f"arrives {0:g} to {budget_in:g} ps after the edge"],
         [ports_text(outputs), "out", f"{0:g} to {budget_out:g} ps",
          f"changes from {0:g} ps after the edge, valid by {period - budget_out:g} ps"]])

    summary_rows = []
    for corner in CORNERS:
        worst_setup = min(rows[corner], key=lambda row: float(row["setup_slack_ps"]))
        worst_hold = min(rows[corner], key=lambda row: float(row["hold_slack_ps"]))
        early = min(float(row["clock_early_ps"]) for row in rows[corner])
        late = max(float(row["clock_late_ps"]) for row in rows[corner])
        registers = len({row["register"] for row in rows[corner]})
        summary_rows.append([corner.upper(), str(len(rows[corner])),
                             f"{float(worst_setup['setup_slack_ps']):.1f} (``{worst_setup['port']}``)",
                             f"{float(worst_hold['hold_slack_ps']):.1f} (``{worst_hold['port']}``)",
                             f"{early:.1f} to {late:.1f} ({registers} registers)"])
    summary = table(["Corner", "Ports", "Least setup slack", "Least hold slack", "PHY row clock arrival"], summary_rows)

    lines = ["PHY interface timing", "====================", "",
             "Written by scripts/phy_table.tcl, one session a corner, and scripts/handoff_phy.py (make handoff), in the",
             f"functional mode. Times are in ps from the rising edge at the block's lclk pin; the lclk period is {period:g} ps.",
             "", "Required window", "---------------", ""] + window + [
             "",
             f"Setup slack counts the setup uncertainty of {setup_uncertainty:g} ps and hold slack the hold uncertainty of",
             f"{hold_uncertainty:g} ps, with the on-chip variation derates of the constraints on the cells and nets of these",
             f"paths (x {early_derate:g} early and x {late_derate:g} late).",
             "", "Summary", "-------", ""] + summary + [
             "",
             "The PHY row clock arrival is the earliest early and the latest late arrival of the rising lclk edge at the",
             "clock pins of the PHY port registers, with the derates.", ""]
    for corner in CORNERS:
        lines += [open(os.path.join(folder, f"{corner}.rst")).read().rstrip("\n"), ""]
    with open(rst + ".partial", "w") as stream:
        stream.write("\n".join(lines))
    with open(csv_out + ".partial", "w") as stream:
        header = open(os.path.join(folder, "ss.csv")).readline()
        stream.write(header)
        for corner in CORNERS:
            stream.writelines(open(os.path.join(folder, f"{corner}.csv")).readlines()[1:])
    os.replace(csv_out + ".partial", csv_out)
    os.replace(rst + ".partial", rst)
    for row in summary_rows:
        print(f"phy table {row[0]}: {row[1]} ports, least setup {row[2]}, least hold {row[3]}, PHY row {row[4]}".replace("``", ""))


if __name__ == "__main__":
    main()
