#!/usr/bin/env python3
"""Read-back of the mstg hand-off views, each in the tool that will use it (make handoff-check).

Every view of make handoff is read once and judged:
  MANIFEST              the SHA-256 of every view as listed
  mstg.gds              KLayout: top cell, outline, pin labels by edge and layer, layers, cells (scripts/handoff_layout.py)
  mstg.lef              OpenROAD and KLayout: macro, size, every pin on its edge and layer as in the database,
                        obstructions over the outline on M1 to M7 (scripts/handoff_abstract_check.tcl, handoff_layout.py)
  mstg.v                the scan shift simulation of make scan-shift (tests/own.mk) on the hand-off netlist
  mstg.scan_chains.txt  every row against a trace of the hand-off netlist (scripts/handoff_chains.py)
  mstg_ss.lib, _ff.lib  OpenSTA (sta): the PHY ports timed through the model against the PHY-interface table
                        (scripts/handoff_model_check.tcl)
  mstg_ss.spef, _ff.spef  OpenROAD: read on the final database, every net annotated as with sign-off's
                        parasitics, and the same worst slacks (scripts/handoff_timing_check.tcl)
  mstg_ss.func.sdc and the other three  OpenROAD: the final database timed at the file's corner with it,
                        worst setup and hold against sign-off's reports of the same layout
  phy_timing.rst, .csv  every PHY port at both corners, the window and the PHY row's arrival range
  trunk_report.txt      the regions and gate enables at SS and FF in both modes
  mstg.patterns         the gate-level pattern simulation (tests/atpg/pattern_sim.py) of a sample of the patterns,
                        the chain test among them, on the hand-off netlist, which the file must name by its SHA-256
  fault_summary.txt     every class counted once, the coverages and the pattern count as the counts and the pattern
                        file give them, of the hand-off netlist
  spares.csv            OpenROAD: every spare of the database listed and as listed, its inputs tied and its outputs
                        unloaded unless the list marks it as wired by a fix (then its inputs on logic and its output
                        loaded), each flop on its listed clock and region, the plan's count
                        (scripts/handoff_spares_check.tcl)

The summary (summary.txt in --out) has one PASS or FAIL line a view, and record.txt adds what each step
read and what it gave. The script exits 1 on any FAIL, including anything that it could not read.

With --cases FOLDER, each tests/cases/handoff_*.{py,tcl} case makes a bad copy of one view, or with the
header line "plant: database" a bad copy of the final database, the checks of that view run on a copy of
the views with it, and the case passes only when the view's line is FAIL with the FAIL text that the case
names.
"""
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
PHY_PORTS = 71
# The PHY row, six regional gates and three ungated branches: the multiplexer, the crossings and, since
# release 3.0, the streams' run copies below the gates' branch
REGIONS = 10
# The pattern simulation of the read-back: capture patterns simulated through the shift, beside the chain test
PATTERN_SAMPLES = 16
FAULT_CLASSES = ("DC", "DS", "UT", "UU", "UB", "UR", "NC", "NO", "ND", "AB")
UNTESTABLE = ("UT", "UU", "UB", "UR")
# Failures of the spare check shown in the summary and the record; the rest stay in its log
SPARE_FAILURES_SHOWN = 20

# The constraints check: sign-off's reports give slack in ns to four decimals, so two figures that the
# timer found equal can read 0.05 ps apart; the written file timed as sign-off times must agree to that
# rounding. Its budgets from a mean clock arrival must name the register that sign-off's at_mean_arrival picks at
# that corner, which the check session asks at_mean_arrival for.
REPORT_TOLERANCE_PS = 0.1
# The model check: each PHY port's setup and hold slack through the model must be the PHY table's within
# this tolerance either way. The models carry early and late arcs at the PHY ports, measured from the lclk pin
# as the table counts them, so what remains is the chip driver's share at the clock pin.
MODEL_TOLERANCE_PS = 2.0


def extremes(figures):
    return " and ".join(f"{value:+.1f} ps in {side} ({port})" for side, (value, port) in figures.items()
                        if value is not None) or "none"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Folders as the summary and the record name them: relative to the repository, or by the make variable of
# the folder where it lies elsewhere, so that a record copied into runs/ names no folder of the build machine
def folder_names(options):
    names = {}
    for path, variable in ((options.flow_out, "$(HANDOFF_FLOW)"), (options.signoff, "$(HANDOFF_SIGNOFF)")):
        absolute = os.path.abspath(path)
        inside = absolute.startswith(ROOT + os.sep)
        for form in (absolute, os.path.realpath(path)):
            names[form] = os.path.relpath(absolute, ROOT) if inside else variable
    tool = shlex.split(options.klayout)[0]
    if os.path.isabs(tool):
        names[tool] = os.path.basename(tool)
    names[ROOT + os.sep] = ""
    names[os.path.realpath(ROOT) + os.sep] = ""
    return sorted(names.items(), key=lambda item: -len(item[0]))


class Checker:
    def __init__(self, options, views, out):
        self.options = options
        self.views = views
        self.out = out
        self.lines = {}
        self.record = []
        self.folders = folder_names(options)
        os.makedirs(out, exist_ok=True)

    def shown(self, text):
        for folder, name in self.folders:
            text = text.replace(folder, name)
        return text

    # A view's verdict: one line, with the step's time
    def verdict(self, view, failures, detail, seconds):
        failures = [self.shown(failure) for failure in failures]
        detail = self.shown(detail)
        state = "FAIL" if failures else "PASS"
        self.lines[view] = (state, detail, seconds, failures)
        print(f"{state} {view}: {detail} ({seconds:.0f} s)", flush=True)
        for failure in failures:
            print(f"  FAIL: {failure}", flush=True)

    def note(self, title, text):
        self.record.append((title, self.shown(text)))

    def run(self, command, log, env=None, timeout=3600):
        """Runs a command, its output into log; returns (exit status, output, seconds)."""
        start = time.time()
        environment = dict(os.environ, **(env or {}))
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=timeout)
            output, status = result.stdout, result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output, status = f"{error}\n", 127
        with open(log, "w") as stream:
            stream.write(output)
        return status, output, time.time() - start

    def openroad(self, script, log, env):
        command = shlex.split(self.options.openroad) + ["-exit", "-no_init", "-threads", str(self.options.threads), script]
        return self.run(command, log, env)

    def view(self, name):
        return os.path.join(self.views, name)

    # MANIFEST
    def check_manifest(self):
        start = time.time()
        failures = []
        path = self.view("MANIFEST")
        listed = {}
        database = ""
        if not os.path.exists(path):
            failures.append("no MANIFEST")
        else:
            for line in open(path):
                words = line.split()
                if words[:1] == ["database"]:
                    database = words[1]
                elif len(words) >= 2 and re.fullmatch(r"[0-9a-f]{64}", words[1]):
                    listed[words[0]] = words[1]
            for name, digest in listed.items():
                if not os.path.exists(self.view(name)):
                    failures.append(f"{name} is listed and missing")
                elif sha256(self.view(name)) != digest:
                    failures.append(f"{name} is not the file that MANIFEST lists")
            if database and database != self.database:
                failures.append(f"MANIFEST names database {database[:12]}, {self.options.db} is {self.database[:12]}")
        self.verdict("MANIFEST", failures, f"{len(listed)} views as listed, database {self.database[:12]}",
                     time.time() - start)
        self.note("MANIFEST", f"read {path}; {len(listed)} views hashed; database {self.database}")

    # Layout: the database's reference, the abstract in OpenROAD, the GDS and the abstract in KLayout
    def check_layout(self, gds=True, lef=True):
        reference = os.path.join(self.out, "reference.txt")
        log = os.path.join(self.out, "abstract_openroad.log")
        status, output, seconds = self.openroad("scripts/handoff_abstract_check.tcl", log, {
            "CHECK_DB": self.options.db, "CHECK_LEF": self.view("mstg.lef"), "CHECK_REFERENCE": reference})
        openroad_lines = [line for line in output.splitlines() if line.startswith(("FAIL:", "lef openroad:"))]
        self.note("mstg.lef in OpenROAD", f"scripts/handoff_abstract_check.tcl read {self.options.db} and "
                  f"{self.view('mstg.lef')} ({seconds:.0f} s, log {log}):\n" + "\n".join(openroad_lines))
        if not os.path.exists(reference):
            for view in (["mstg.gds"] if gds else []) + (["mstg.lef"] if lef else []):
                self.verdict(view, [f"the OpenROAD session wrote no reference of the database ({log})"] +
                             [line for line in openroad_lines if line.startswith("FAIL")], "unread", seconds)
            return
        platform = self.options.platform
        log = os.path.join(self.out, "layout_klayout.log")
        env = {"CHECK_REFERENCE": reference, "CHECK_GDS": self.view("mstg.gds") if gds else "",
               "CHECK_LEF": self.view("mstg.lef") if lef else "",
               "CHECK_TECH_LEF": os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
               "CHECK_LYT": os.path.join(platform, "KLayout", "asap7.lyt")}
        klayout_status, klayout_output, klayout_seconds = self.run(
            shlex.split(self.options.klayout) + ["scripts/handoff_layout.py"], log, env)
        klayout_lines = [line for line in klayout_output.splitlines()
                         if line.startswith(("FAIL:", "gds klayout:", "lef klayout:"))]
        self.note("mstg.gds and mstg.lef in KLayout", f"scripts/handoff_layout.py ({self.options.klayout}) read "
                  f"{self.view('mstg.gds') if gds else '-'} and {self.view('mstg.lef') if lef else '-'} against the "
                  f"database's pins ({klayout_seconds:.0f} s, log {log}):\n" + "\n".join(klayout_lines))

        def summary(prefix, lines):
            found = [line for line in lines if line.startswith(prefix)]
            return found[0].split(": ", 1)[1] if found else ""

        if gds:
            gds_summary = summary("gds klayout:", klayout_lines)
            failures = [line[6:] for line in klayout_lines if line.startswith("FAIL: gds klayout")]
            if not gds_summary:
                failures.append(f"KLayout gave no verdict on the GDS ({log})")
            self.verdict("mstg.gds", failures, "KLayout: " + re.sub(r"^(PASS|FAIL[^,]*), ", "", gds_summary),
                         klayout_seconds)
        if lef:
            lef_summary = summary("lef klayout:", klayout_lines)
            openroad_summary = summary("lef openroad:", openroad_lines)
            failures = [line[6:] for line in klayout_lines if line.startswith("FAIL: lef klayout")]
            failures += ["OpenROAD: " + line[6:] for line in openroad_lines if line.startswith("FAIL:")]
            if not lef_summary:
                failures.append(f"KLayout gave no verdict on the abstract ({log})")
            if not openroad_summary or status not in (0, 1):
                failures.append("OpenROAD gave no verdict on the abstract")
            self.verdict("mstg.lef", failures, "OpenROAD: " + re.sub(r"^(PASS|FAIL[^,]*), ", "", openroad_summary)
                         + "; KLayout: " + re.sub(r"^(PASS|FAIL[^,]*), ", "", lef_summary),
                         seconds + klayout_seconds)

    # Scan: the simulation on the hand-off netlist, and the chain list against the netlist
    def check_scan_netlist(self):
        out = os.path.join(self.out, "scan_shift")
        command = shlex.split(self.options.make) + ["scan-shift", f"OWN_SCAN_NETLIST={os.path.abspath(self.view('mstg.v'))}",
                                                    f"OWN_OUT={os.path.abspath(out)}", f"FLOW_OUT={self.options.flow_out}"]
        log = os.path.join(self.out, "scan_shift.log")
        status, output, seconds = self.run(command, log)
        lines = [line for line in output.splitlines() if re.match(r"(scan|SCAN)", line)]
        self.note("mstg.v in the scan shift simulation", f"{' '.join(command)} ({seconds:.0f} s, log {log}):\n" + "\n".join(lines))
        failures = [line for line in lines if line.startswith("SCAN FAIL")]
        passed = [line for line in lines if line.startswith("SCAN PASS")]
        if status != 0 or not passed:
            failures.append(f"make scan-shift exited {status} without SCAN PASS ({log})")
        shifted = [line for line in lines if re.match(r"scan: chain \d+, \d+ flops: \d+ bits shifted through", line)]
        held = [line[len("scan: "):] for line in lines if re.match(r"scan: all \d+ PHY outputs at 0", line)]
        self.verdict("mstg.v", failures, f"make scan-shift on the hand-off netlist: {len(shifted)} chains shifted through, "
                     + (held[0] if held else "PHY outputs not seen held at 0"), seconds)

    def check_chain_list(self):
        log = os.path.join(self.out, "chain_list.log")
        status, output, seconds = self.run([sys.executable, "scripts/handoff_chains.py", "check",
                                            self.view("mstg.scan_chains.txt"), self.view("mstg.v")], log)
        lines = output.splitlines()
        self.note("mstg.scan_chains.txt against the netlist", f"scripts/handoff_chains.py check ({seconds:.0f} s):\n" + output)
        failures = [line[6:] for line in lines if line.startswith("FAIL:")]
        summary = [line for line in lines if line.startswith("chain list:")]
        if status != 0 and not failures:
            failures.append(f"the chain list check exited {status} ({log})")
        self.verdict("mstg.scan_chains.txt", failures, "traced from the hand-off netlist: " +
                     (re.sub(r"^chain list: (PASS|FAIL), ", "", summary[0]) if summary else "no result"), seconds)

    # Timing models against the PHY table
    def phy_rows(self):
        rows = {}
        path = self.view("phy_timing.csv")
        if os.path.exists(path):
            header = None
            for line in open(path):
                words = line.strip().split(",")
                if header is None:
                    header = words
                    continue
                row = dict(zip(header, words))
                rows[(row["corner"], row["port"])] = row
        return rows

    def check_models(self):
        table = self.phy_rows()
        for corner in CORNERS:
            view = f"mstg_{corner}.lib"
            log = os.path.join(self.out, f"model_{corner}.log")
            libs = os.environ.get(f"HANDOFF_LIBS_{corner.upper()}", "")
            cells = " ".join(lib for lib in libs.split() if "INVBUF" in os.path.basename(lib))
            command = shlex.split(self.options.sta) + ["-no_init", "-no_splash", "-threads", str(self.options.threads),
                                                        "-exit", "scripts/handoff_model_check.tcl"]
            status, output, seconds = self.run(command, log, {
                "CHECK_CORNER": corner, "CHECK_LIB": self.view(view), "CHECK_LIBS": cells,
                "CHECK_NETLIST": self.view("mstg.v"), "CHECK_SDC": self.view(f"mstg_{corner}.func.sdc"), "CHECK_OUT": self.out})
            failures = [line[6:] for line in output.splitlines() if line.startswith("FAIL:")]
            timed = {}
            for line in output.splitlines():
                words = line.split()
                if len(words) == 5 and words[0] == "model":
                    timed[words[1]] = (float(words[3]), float(words[4]))
            summary = [line for line in output.splitlines() if line.startswith(f"model {corner}:")]
            if not summary:
                failures.append(f"the model session gave no result ({log})")
            optimism = {"setup": (None, ""), "hold": (None, "")}
            pessimism = {"setup": (None, ""), "hold": (None, "")}
            figures = []
            for (row_corner, port), row in sorted(table.items()):
                if row_corner != corner or not summary:
                    continue
                if port not in timed:
                    failures.append(f"{port} of the PHY table is not timed through the model")
                    continue
                line = port
                for index, side in enumerate(("setup", "hold")):
                    expected = float(row[f"{side}_slack_ps"])
                    difference = timed[port][index] - expected
                    line += f" {side} {timed[port][index]:.1f} {expected:.1f} {difference:+.1f}"
                    if optimism[side][0] is None or difference > optimism[side][0]:
                        optimism[side] = (difference, port)
                    if pessimism[side][0] is None or difference < pessimism[side][0]:
                        pessimism[side] = (difference, port)
                    if abs(difference) > MODEL_TOLERANCE_PS:
                        failures.append(f"{port} {side} slack {timed[port][index]:.1f} ps through the model, {expected:.1f} ps "
                                        f"in the PHY table ({difference:+.1f} ps), outside {MODEL_TOLERANCE_PS:g} ps")
                figures.append(line)
            ports = len([key for key in table if key[0] == corner])
            if ports != PHY_PORTS:
                failures.append(f"the PHY table has {ports} ports at {corner.upper()}, not {PHY_PORTS}")
            extra = sorted(set(timed) - {port for (row_corner, port) in table if row_corner == corner})
            if extra:
                failures.append(f"{len(extra)} ports timed through the model are not in the PHY table, as {extra[0]}")
            self.note(f"{view} in OpenSTA", f"scripts/handoff_model_check.tcl: {view} instantiated in a top module, "
                      f"lclk and the PHY budgets from mstg_{corner}.func.sdc ({seconds:.0f} s, log {log}):\n" + "\n".join(summary)
                      + "\nslack through the model against the PHY table (ps): port, setup model table difference, "
                      "hold model table difference\n" + "\n".join(figures))
            self.verdict(view, failures, f"{len(timed)} PHY ports timed through the model in OpenSTA against the PHY table "
                         f"(allowed: {MODEL_TOLERANCE_PS:g} ps either way); most optimistic {extremes(optimism)}, most "
                         f"pessimistic {extremes(pessimism)}", seconds)

    # Constraints and parasitics against sign-off
    def signoff_state(self):
        """(usable, text): whether sign-off's output is of this layout."""
        report = os.path.join(self.options.signoff, "report.json")
        if not os.path.exists(report):
            return False, f"no sign-off report {report}"
        inputs = json.load(open(report)).get("inputs", {})
        # A fix's sign-off also reads the base's final.odb (its [frozen] start), so any final.odb of the inputs
        # may be the judged one
        odb = [digest for path, digest in inputs.items() if path.endswith("final.odb")]
        if not odb:
            return False, f"{report} names no final.odb"
        if self.database not in odb:
            return False, f"sign-off in {self.options.signoff} judged another layout (final.odb {odb[0][:12]}, this one {self.database[:12]})"
        return True, f"sign-off in {self.options.signoff} judged this layout (final.odb {self.database[:12]})"

    def signoff_slack(self, mode, corner):
        slacks = {}
        for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            path = os.path.join(self.options.signoff, "timing", mode, corner.upper(), name)
            if not os.path.exists(path):
                return None, path
            values = [float(value) * 1000 for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", open(path).read(), re.M)]
            if not values:
                return None, path
            slacks[side] = min(values)
        return slacks, ""

    def check_timing(self, modes=MODES, spef_check=True):
        usable, state = self.signoff_state()
        self.note("sign-off", state)
        report = os.path.join(self.options.signoff, "report.json")
        inputs = json.load(open(report)).get("inputs", {}) if os.path.exists(report) else {}
        results = {}
        for mode in modes:
            for corner in CORNERS:
                handoff_spef = self.view(f"mstg_{corner}.spef")
                signoff_spef = os.path.join(self.options.signoff, "parasitics", f"{corner.upper()}.spef")
                spefs = []
                if spef_check and mode == "func":
                    spefs.append(handoff_spef)
                spefs.append(signoff_spef if usable and os.path.exists(signoff_spef) else handoff_spef)
                spefs = list(dict.fromkeys(spefs))
                log = os.path.join(self.out, f"timing_{mode}_{corner}.log")
                status, output, seconds = self.openroad("scripts/handoff_timing_check.tcl", log, {
                    "CHECK_DB": self.options.db, "CHECK_MODE": mode, "CHECK_CORNER": corner,
                    "CHECK_SDC": self.view(f"mstg_{corner}.{mode}.sdc"), "CHECK_SPEFS": " ".join(spefs)})
                timed = {}
                for line in output.splitlines():
                    match = re.match(r"timing \S+ \S+ (\S+) setup (\S+) hold (\S+) unannotated (\d+)", line)
                    if match:
                        timed[match[1]] = (float(match[2]), float(match[3]), int(match[4]))
                errors = [line for line in output.splitlines() if line.startswith(("FAIL:", "Error", "[ERROR"))]
                references = [line.split()[1:] for line in output.splitlines() if line.startswith("reference ")]
                for clock, pin, picked, late, early in references:
                    if pin != picked:
                        errors.append(f"the budgets from the mean arrival of {clock} count from {pin}, sign-off's at_mean_arrival "
                                      f"picks {picked} at {corner.upper()} ({float(late):+.1f} ps late, {float(early):+.1f} ps early)")
                results[(mode, corner)] = (spefs, timed, errors, seconds, log, len(references))
                self.note(f"mstg_{corner}.{mode}.sdc", f"scripts/handoff_timing_check.tcl on {self.options.db} "
                          f"with {', '.join(spefs)} ({seconds:.0f} s, log {log}):\n" +
                          "\n".join(line for line in output.splitlines() if line.startswith(("timing", "clocks", "FAIL")))
                          + "\n" + "\n".join(line for line in output.splitlines() if line.startswith("reference ")))

        # One line a constraint file
        for mode in modes:
            source = os.path.join(ROOT, "flow", "sdc", f"mstg.{mode}.sdc")
            signed = [digest for path, digest in inputs.items() if path.endswith(f"flow/sdc/mstg.{mode}.sdc")]
            for corner in CORNERS:
                view = f"mstg_{corner}.{mode}.sdc"
                failures = []
                if not usable:
                    failures.append(state)
                elif not signed:
                    failures.append(f"sign-off's report names no flow/sdc/mstg.{mode}.sdc")
                elif signed[0] != sha256(source):
                    failures.append(f"flow/sdc/mstg.{mode}.sdc, from which the file was written, is not the file that "
                                    f"sign-off read ({sha256(source)[:12]} against {signed[0][:12]})")
                spefs, timed, errors, seconds, log, references = results[(mode, corner)]
                failures += errors
                if spefs[-1] not in timed:
                    self.verdict(view, failures + [f"no timing ({log})"], "unread", seconds)
                    continue
                setup, hold, _ = timed[spefs[-1]]
                expected, missing = self.signoff_slack(mode, corner)
                if expected is None:
                    failures.append(f"no sign-off slack in {missing}")
                    detail = f"setup {setup:+.1f} hold {hold:+.1f} ps"
                else:
                    for side, value in (("setup", setup), ("hold", hold)):
                        if abs(value - expected[side]) > REPORT_TOLERANCE_PS:
                            failures.append(f"worst {side} {value:+.2f} ps, sign-off {expected[side]:+.1f} ps")
                    detail = (f"setup {setup:+.1f} (sign-off {expected['setup']:+.1f}), hold {hold:+.1f} "
                              f"(sign-off {expected['hold']:+.1f}) ps")
                self.verdict(view, failures, f"final database timed at {corner.upper()} with {os.path.basename(spefs[-1])}: "
                             f"worst {detail}, tolerance {REPORT_TOLERANCE_PS:g} ps; reference pins as sign-off picks them: "
                             f"{references}", seconds)

        # One line a parasitics file, from the functional sessions
        if spef_check and "func" in modes:
            for corner in CORNERS:
                view = f"mstg_{corner}.spef"
                spefs, timed, errors, seconds, log, references = results[("func", corner)]
                handoff_spef = self.view(view)
                failures = []
                if handoff_spef not in timed:
                    self.verdict(view, [f"not read ({log})"] + errors, "unread", seconds)
                    continue
                setup, hold, unannotated = timed[handoff_spef]
                other = [spef for spef in spefs if spef != handoff_spef]
                if other and other[0] in timed:
                    reference = timed[other[0]]
                    if unannotated > reference[2]:
                        failures.append(f"{unannotated} drivers unannotated with {view}, {reference[2]} with sign-off's")
                    for side, value, against in (("setup", setup, reference[0]), ("hold", hold, reference[1])):
                        if abs(value - against) > 0.01:
                            failures.append(f"worst {side} {value:+.2f} ps with {view}, {against:+.2f} ps with sign-off's")
                    detail = (f"read on the final database, {unannotated} drivers unannotated as with sign-off's "
                              f"{os.path.basename(other[0])}, worst setup {setup:+.1f} and hold {hold:+.1f} ps as with it")
                else:
                    expected, missing = self.signoff_slack("func", corner)
                    if unannotated:
                        failures.append(f"{unannotated} drivers unannotated")
                    if expected is None:
                        failures.append(f"no sign-off parasitics or slack to compare with ({missing})")
                    else:
                        for side, value in (("setup", setup), ("hold", hold)):
                            if abs(value - expected[side]) > REPORT_TOLERANCE_PS:
                                failures.append(f"worst {side} {value:+.2f} ps, sign-off {expected[side]:+.1f} ps")
                    detail = f"read on the final database, {unannotated} drivers unannotated, worst setup {setup:+.1f} and hold {hold:+.1f} ps"
                if corner == "ff" and os.path.exists(self.view("mstg_ss.spef")):
                    detail += ", one extraction with mstg_ss.spef"
                self.verdict(view, failures, detail, seconds)

    # The generated tables
    def check_phy_table(self):
        start = time.time()
        failures = []
        rows = self.phy_rows()
        rst = self.view("phy_timing.rst")
        text = open(rst).read() if os.path.exists(rst) else ""
        if not text:
            failures.append("no phy_timing.rst")
        netlist_ports = set()
        header = open(self.view("mstg.v")).read(20000)
        for direction, width, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(phy_\w+)\s*;", header, re.M):
            netlist_ports |= {f"{name}[{bit}]" for bit in range(int(width) + 1)} if width else {name}
        for corner in CORNERS:
            ports = {port for (row_corner, port) in rows if row_corner == corner}
            if ports != netlist_ports:
                failures.append(f"{corner.upper()}: {len(ports)} ports in phy_timing.csv, the netlist has {len(netlist_ports)} PHY ports"
                                + (f" (missing {sorted(netlist_ports - ports)[0]})" if netlist_ports - ports else ""))
            if not re.search(rf"^{corner.upper()}, mode func:", text, re.M):
                failures.append(f"phy_timing.rst has no {corner.upper()} table")
            row = re.search(rf"^{corner.upper()}\s+(\d+)\s+(\S+).*?\s(\S+) to (\S+) \((\d+) registers\)", text, re.M)
            if not row:
                failures.append(f"phy_timing.rst has no summary row with the PHY row's arrival at {corner.upper()}")
        if "Required window" not in text:
            failures.append("phy_timing.rst gives no required window")
        budgets = {row["budget_ps"] for row in rows.values()}
        ranges = re.findall(r"^(SS|FF)\s+\d+\s.*?\s(\S+ to \S+) \(\d+ registers\)", text, re.M)
        self.verdict("phy_timing.rst", failures, f"{len(rows)} rows in phy_timing.csv ({PHY_PORTS} ports at SS and FF), "
                     f"budgets {', '.join(sorted(budgets))} ps, PHY row {'; '.join(f'{corner} {span}' for corner, span in ranges)} ps",
                     time.time() - start)

    def check_trunk_report(self):
        start = time.time()
        failures = []
        path = self.view("trunk_report.txt")
        text = open(path).read() if os.path.exists(path) else ""
        sessions = re.split(r"(?m)^(?=trunk report: )", text)[1:]
        seen = []
        misses = 0
        for section in sessions:
            head = re.match(r"trunk report: \S+, corner (\w+), mode (\w+)", section)
            summary = re.search(r"^trunk report (\w+) (\w+): (PASS|FAIL)", section, re.M)
            if not head or not summary:
                failures.append("a session without its heading or summary")
                continue
            corner, mode = head[1], head[2]
            seen.append(f"{corner}_{mode}")
            regions = re.findall(r"^(?:PHY row|gate \S+|ungated below \S+)\s+\d+\s", section, re.M)
            enables = re.findall(r"^\S+\.u_icg\s+-?[\d.]+\s+-?[\d.]+\s*$", section, re.M)
            if len(regions) != REGIONS:
                failures.append(f"{corner} {mode}: {len(regions)} regions, not {REGIONS}")
            if len(enables) != 6:
                failures.append(f"{corner} {mode}: {len(enables)} gate enables, not 6")
            misses += len(re.findall(r"^FAIL:", section, re.M))
        wanted = [f"{corner}_{mode}" for corner in CORNERS for mode in MODES]
        for session in wanted:
            if session not in seen:
                failures.append(f"no {session.replace('_', ' ')} session")
        self.verdict("trunk_report.txt", failures, f"{len(seen)} sessions ({', '.join(seen)}), {REGIONS} regions and 6 gate "
                     f"enables each, {misses} misses of the targets reported in it", time.time() - start)

    # Scan patterns: the header's netlist, then a sample through the gate-level simulation of the hand-off netlist
    def check_patterns(self):
        start = time.time()
        failures = []
        netlist = sha256(self.view("mstg.v"))
        header = open(self.view("mstg.patterns")).read(4096) if os.path.exists(self.view("mstg.patterns")) else ""
        named = re.search(r"^netlist \S+ sha256 ([0-9a-f]{64})$", header, re.M)
        if not named:
            failures.append("no netlist line with a SHA-256 in the pattern file's header")
        elif named[1] != netlist:
            failures.append(f"the patterns are of netlist {named[1][:16]}, not of mstg.v ({netlist[:16]})")
        out = os.path.join(self.out, "pattern_sim")
        shutil.rmtree(out, ignore_errors=True)
        command = [sys.executable, "tests/atpg/pattern_sim.py", "run", "--netlist", os.path.abspath(self.view("mstg.v")),
                   "--patterns", os.path.abspath(self.view("mstg.patterns")), "--samples", str(PATTERN_SAMPLES),
                   "--threads", str(self.options.threads), "--out", out, "--libs"] + os.environ.get("FLOW_LIBS", "").split()
        log = os.path.join(self.out, "pattern_sim.log")
        status, output, seconds = self.run(command, log)
        lines = [line for line in output.splitlines() if line.startswith(("pattern sim: PASS", "pattern sim: FAIL", "FAIL"))]
        self.note("mstg.patterns in the gate-level pattern simulation", f"{' '.join(command[:3])} on the hand-off netlist "
                  f"({seconds:.0f} s, log {log}):\n" + "\n".join(lines[:20]))
        verdict = [line for line in lines if line.startswith("pattern sim: ")]
        failures += [line[len("FAIL: "):] for line in lines if line.startswith("FAIL: ")][:10]
        if status != 0 or not verdict or not verdict[-1].startswith("pattern sim: PASS"):
            failures.append(f"the pattern simulation exited {status} without PASS ({log})")
        detail = re.sub(r"^pattern sim: (PASS|FAIL),? ?", "", verdict[-1]) if verdict else "no verdict"
        self.verdict("mstg.patterns", failures, f"gate-level simulation on the hand-off netlist: {detail}", time.time() - start)

    # Fault summary: the class table adds up and gives the coverages, of the hand-off netlist and its patterns
    def check_fault_summary(self):
        start = time.time()
        failures = []
        path = self.view("fault_summary.txt")
        text = open(path).read() if os.path.exists(path) else ""
        named = re.search(r"^netlist sha256 ([0-9a-f]{64})$", text, re.M)
        netlist = sha256(self.view("mstg.v"))
        if not named or named[1] != netlist:
            failures.append("the summary does not name the hand-off netlist by its SHA-256")
        counts = {}
        for name in FAULT_CLASSES + ("all",):
            row = re.search(rf"^\s+{name}\s+(\d+)\s+(\d+)\b", text, re.M)
            if row:
                counts[name] = int(row[1])
            else:
                failures.append(f"no row of class {name}")
        coverage = re.search(r"^\s+test coverage ([\d.]+)%, fault coverage ([\d.]+)%", text, re.M)
        patterns = re.search(r"^\s+(\d+) patterns: the chain test and (\d+) capture patterns", text, re.M)
        if not coverage:
            failures.append("no coverage line")
        if not patterns:
            failures.append("no pattern count")
        if len(counts) == len(FAULT_CLASSES) + 1:
            total = sum(counts[name] for name in FAULT_CLASSES)
            if total != counts["all"]:
                failures.append(f"the classes add up to {total}, not to the {counts['all']} faults of the list")
            detected = counts["DC"] + counts["DS"]
            untestable = sum(counts[name] for name in UNTESTABLE)
            if coverage and counts["all"] > untestable:
                test = 100.0 * detected / (counts["all"] - untestable)
                fault = 100.0 * detected / counts["all"]
                for label, stated, computed in (("test", float(coverage[1]), test), ("fault", float(coverage[2]), fault)):
                    if abs(stated - computed) > 0.006:
                        failures.append(f"{label} coverage {stated:.2f}% stated, {computed:.2f}% from the counts")
        if patterns and os.path.exists(self.view("mstg.patterns")):
            listed = re.search(r"^patterns (\d+)$", open(self.view("mstg.patterns")).read(1 << 20), re.M)
            if not listed or int(listed[1]) != int(patterns[1]):
                failures.append(f"{patterns[1]} patterns stated, the pattern file gives {listed[1] if listed else 'none'}")
        detail = (f"{counts.get('all', 0)} faults in {len(FAULT_CLASSES)} classes, test coverage {coverage[1]}%, "
                  f"fault coverage {coverage[2]}%, {patterns[1]} patterns" if coverage and patterns else "unread")
        self.verdict("fault_summary.txt", failures, detail, time.time() - start)

    # Spare cells against the final database
    def check_spares(self):
        log = os.path.join(self.out, "spares.log")
        status, output, seconds = self.openroad("scripts/handoff_spares_check.tcl", log, {
            "CHECK_DB": self.options.db, "CHECK_VIEW": self.view("spares.csv"),
            "CHECK_GROUPS": str(self.options.spare_groups)})
        lines = output.splitlines()
        failures = [line[6:] for line in lines if line.startswith("FAIL:")]
        summary = [line for line in lines if line.startswith("spares:")]
        if not summary:
            failures.append(f"the spare check exited {status} without a result ({log})")
        self.note("spares.csv against the database", f"scripts/handoff_spares_check.tcl read {self.options.db} and "
                  f"{self.view('spares.csv')} ({seconds:.0f} s, log {log}):\n" + "\n".join(summary))
        if len(failures) > SPARE_FAILURES_SHOWN:
            failures = failures[:SPARE_FAILURES_SHOWN] + [f"{len(failures) - SPARE_FAILURES_SHOWN} more in {log}"]
        self.verdict("spares.csv", failures, "OpenROAD: " + (re.sub(r"^spares: (PASS|FAIL), ", "", summary[0])
                                                             if summary else "no result"), seconds)

    def write(self, started):
        order = ["MANIFEST", "mstg.gds", "mstg.lef", "mstg.v", "mstg.scan_chains.txt", "mstg_ss.lib", "mstg_ff.lib",
                 "mstg_ss.spef", "mstg_ff.spef", "mstg_ss.func.sdc", "mstg_ff.func.sdc", "mstg_ss.shift.sdc", "mstg_ff.shift.sdc",
                 "phy_timing.rst", "trunk_report.txt", "spares.csv", "mstg.patterns", "fault_summary.txt"]
        failed = [view for view in self.lines if self.lines[view][0] == "FAIL"]
        head = [self.shown(f"mstg hand-off read-back of {os.path.abspath(self.views)} (make handoff-check, scripts/handoff_check.py)"),
                f"database {self.database}", self.shown(f"sign-off: {self.signoff_state()[1]}")]
        variables = [name for folder, name in self.folders if name.startswith("$(")]
        if variables:
            head.append(f"{' and '.join(sorted(set(variables)))}: the make variables' folders outside the repository")
        head.append("")
        body = []
        for view in order + [view for view in self.lines if view not in order]:
            if view in self.lines:
                state, detail, seconds, failures = self.lines[view]
                reasons = "; ".join(failures[:2]) + (f"; and {len(failures) - 2} more" if len(failures) > 2 else "")
                body.append(f"{state} {view}: " + (f"{reasons}. " if failures else "") + f"{detail} ({seconds:.0f} s)")
        total = time.time() - started
        tail = ["", f"handoff check: {len(self.lines) - len(failed)} passed, {len(failed)} failed ({total:.0f} s)"]
        with open(os.path.join(self.out, "summary.txt"), "w") as stream:
            stream.write("\n".join(head + body + tail) + "\n")
        record = head + body + tail + ["", "What was read and what it gave", "------------------------------"]
        for view in self.lines:
            for failure in self.lines[view][3]:
                record.append(f"FAIL {view}: {failure}")
        for title, text in self.record:
            record += ["", f"{title}:", text.rstrip()]
        with open(os.path.join(self.out, "record.txt"), "w") as stream:
            stream.write("\n".join(record) + "\n")
        print("\n".join(tail[1:]))
        return not failed


# The checks of each view: a method of Checker and its arguments. Views that one step judges together
# share it, and the step runs once.
CHECKS = {
    "MANIFEST": ("check_manifest", {}),
    "mstg.gds": ("check_layout", {"gds": True, "lef": False}),
    "mstg.lef": ("check_layout", {"gds": False, "lef": True}),
    "mstg.v": ("check_scan_netlist", {}),
    "mstg.scan_chains.txt": ("check_chain_list", {}),
    "mstg_ss.lib": ("check_models", {}),
    "mstg_ff.lib": ("check_models", {}),
    "mstg_ss.spef": ("check_timing", {"modes": ("func",)}),
    "mstg_ff.spef": ("check_timing", {"modes": ("func",)}),
    "mstg_ss.func.sdc": ("check_timing", {"modes": ("func",), "spef_check": False}),
    "mstg_ff.func.sdc": ("check_timing", {"modes": ("func",), "spef_check": False}),
    "mstg_ss.shift.sdc": ("check_timing", {"modes": ("shift",), "spef_check": False}),
    "mstg_ff.shift.sdc": ("check_timing", {"modes": ("shift",), "spef_check": False}),
    "phy_timing.rst": ("check_phy_table", {}),
    "phy_timing.csv": ("check_phy_table", {}),
    "trunk_report.txt": ("check_trunk_report", {}),
    "spares.csv": ("check_spares", {}),
    "mstg.patterns": ("check_patterns", {}),
    "fault_summary.txt": ("check_fault_summary", {}),
}


# Views judged on the line of another
LINE_OF = {"phy_timing.csv": "phy_timing.rst"}


def run_checks(checker, views):
    done = []
    for view in views:
        method, arguments = CHECKS[view]
        if (method, arguments) not in done:
            getattr(checker, method)(**arguments)
            done.append((method, arguments))


def check_all(options):
    started = time.time()
    checker = Checker(options, options.views, options.out)
    checker.database = sha256(options.db) if os.path.exists(options.db) else "missing"
    checker.check_manifest()
    checker.check_layout()
    checker.check_chain_list()
    checker.check_phy_table()
    checker.check_trunk_report()
    checker.check_spares()
    checker.check_models()
    checker.check_timing()
    checker.check_fault_summary()
    checker.check_scan_netlist()
    checker.check_patterns()
    return 0 if checker.write(started) else 1


def case_header(path):
    header = {}
    for line in open(path):
        match = re.match(r"#\s*(view|plant|runner|expect):\s*(.+?)\s*$", line)
        if match:
            header[match[1]] = match[2]
        elif line.strip() and not line.startswith("#"):
            break
    return header


def check_cases(options):
    folder = options.cases
    cases = sorted(name for name in os.listdir(folder) if name.startswith("handoff_") and name.endswith((".py", ".tcl"))
                   and (not options.only or any(part in name for part in options.only.split(","))))
    if not cases:
        print(f"handoff check cases: no handoff_* case in {folder}")
        return 1
    passed = 0
    lines = []
    for case in cases:
        started = time.time()
        path = os.path.join(folder, case)
        header = case_header(path)
        name = os.path.splitext(case)[0]
        work = os.path.join(options.out, name)
        shutil.rmtree(work, ignore_errors=True)
        views = os.path.join(work, "views")
        os.makedirs(views)
        for view in os.listdir(options.views):
            os.symlink(os.path.abspath(os.path.join(options.views, view)), os.path.join(views, view))
        view = header.get("view", "")
        plant = header.get("plant", "view")
        if view not in CHECKS or "expect" not in header or plant not in ("view", "database"):
            lines.append(f"case {name}: FAIL, its header names no known view, no expected FAIL text or an unknown plant")
            continue
        if plant == "database":
            source, bad = options.db, os.path.join(work, os.path.basename(options.db))
        else:
            source, bad = os.path.join(options.views, view), os.path.join(work, view)
        runner = {"python": [sys.executable], "klayout": shlex.split(options.klayout),
                  "openroad": shlex.split(options.openroad) + ["-exit", "-no_init", "-threads", str(options.threads)]
                  }.get(header.get("runner", "python"))
        status = subprocess.run(runner + [path], cwd=ROOT, env=dict(os.environ, CASE_IN=source, CASE_OUT=bad),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if status.returncode != 0 or not os.path.exists(bad):
            lines.append(f"case {name}: FAIL, the case could not make its bad {view if plant == 'view' else 'database'}: "
                         f"{status.stdout.strip()[-300:]}")
            print(lines[-1], flush=True)
            continue
        case_options = options
        if plant == "database":
            case_options = argparse.Namespace(**dict(vars(options), db=bad))
        else:
            os.remove(os.path.join(views, view))
            shutil.move(bad, os.path.join(views, view))
        checker = Checker(case_options, views, os.path.join(work, "check"))
        checker.database = sha256(case_options.db)
        run_checks(checker, [view])
        # A bad database is as large as the final one, so it goes once it has been read.
        if plant == "database":
            os.remove(bad)
        state, detail, seconds, failures = checker.lines.get(LINE_OF.get(view, view), ("none", "", 0, []))
        caught = [failure for failure in failures if re.search(header["expect"], failure)]
        if state == "FAIL" and caught:
            passed += 1
            lines.append(f"case {name}: caught, {view} FAIL: {caught[0]} ({time.time() - started:.0f} s)")
        else:
            lines.append(f"case {name}: MISSED, {view} {state} without '{header['expect']}' ({time.time() - started:.0f} s)")
        print(lines[-1], flush=True)
    summary = f"handoff check cases: {passed} passed, {len(cases) - passed} failed"
    with open(os.path.join(options.out, "cases.txt"), "w") as stream:
        stream.write("\n".join(lines + ["", summary]) + "\n")
    print(summary)
    return 0 if passed == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for name in ("views", "db", "signoff", "flow-out", "platform", "openroad", "sta", "klayout", "make", "out"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spare-groups", type=int, required=True)
    parser.add_argument("--cases")
    parser.add_argument("--only", help="comma-separated views to check, or with --cases parts of case names to run")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    if options.cases:
        sys.exit(check_cases(options))
    if options.only:
        started = time.time()
        checker = Checker(options, options.views, options.out)
        checker.database = sha256(options.db)
        run_checks(checker, options.only.split(","))
        sys.exit(0 if checker.write(started) else 1)
    sys.exit(check_all(options))


if __name__ == "__main__":
    main()
