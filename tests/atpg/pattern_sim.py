#!/usr/bin/env python3
"""Gate-level simulation of the scan patterns and of the fault sample, on the kit's cell models."""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
import psim_netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ["R", "L", "SL"]
DETECTED = {"DC", "DS"}
CLASSES = ["DC", "DS", "UT", "UU", "UB", "UR", "NC", "NO", "ND", "AB"]
SERIAL, PARALLEL = 0, 1
STOP_NEVER, STOP_DEFINITE, STOP_CHAINS = 0, 1, 2
START_UNKNOWN, START_ZEROS, START_ONES = 0, 1, 2


class Failure(Exception):
    pass


# Pattern and fault files

class Pattern:
    def __init__(self, index, kind, clock):
        self.index = index
        self.kind = kind
        self.clock = clock
        self.load = {}
        self.unload = {}
        self.inputs = ""
        self.resets = ""
        self.outputs = ""


class PatternFile:
    def __init__(self, path):
        self.path = path
        self.chains = []
        self.patterns = []
        lines = [line.rstrip("\n") for line in open(path)]
        body = [line for line in lines if line.strip() and not line.startswith("#")]
        if not body or body[0].split() != ["format", "mstg-patterns", "1"]:
            raise Failure(f"{path} is not an mstg-patterns 1 file")
        current = None
        for number, line in enumerate(body[1:], 2):
            words = line.split()
            key = words[0]
            if key == "netlist":
                self.netlist_sha = words[words.index("sha256") + 1] if "sha256" in words else None
            elif key == "scan_enable":
                self.scan_enable = words[1]
            elif key == "clocks":
                self.clocks = words[1:]
            elif key == "resets":
                if current is None:
                    self.resets = words[1:]
                else:
                    current.resets = words[1]
            elif key == "chain":
                self.chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                                    "clock": words[4], "length": int(words[5])})
            elif key == "inputs":
                if current is None:
                    self.inputs = words[2:]
                    if len(self.inputs) != int(words[1]):
                        raise Failure(f"{path}: inputs line gives {words[1]} names and lists {len(self.inputs)}")
                else:
                    current.inputs = words[1] if len(words) > 1 else ""
            elif key == "outputs":
                if current is None:
                    self.outputs = words[2:]
                    if len(self.outputs) != int(words[1]):
                        raise Failure(f"{path}: outputs line gives {words[1]} names and lists {len(self.outputs)}")
                else:
                    current.outputs = words[1] if len(words) > 1 else ""
            elif key == "patterns":
                self.count = int(words[1])
            elif key == "pattern":
                current = Pattern(int(words[1]), words[2], words[3] if len(words) > 3 else None)
                self.patterns.append(current)
            elif key in ("load", "unload"):
                getattr(current, key)[int(words[1])] = words[2] if len(words) > 2 else ""
            elif key == "end":
                break
            else:
                raise Failure(f"{path} line {number}: unknown key {key}")
        if len(self.patterns) != self.count:
            raise Failure(f"{path}: {len(self.patterns)} patterns where the header gives {self.count}")
        for pattern in self.patterns:
            for chain in self.chains:
                length = chain["length"]
                for key in ("load", "unload"):
                    text = getattr(pattern, key).get(chain["index"])
                    if text is None or len(text) != length:
                        raise Failure(f"{path}: pattern {pattern.index} has no {key} of {length} bits for chain "
                                      f"{chain['index']}")
            driven = "".join(pattern.load.values()) + pattern.inputs + pattern.resets
            if set(driven) - set("01"):
                raise Failure(f"{path}: pattern {pattern.index} drives a value other than 0 or 1")
            if set("".join(pattern.unload.values()) + pattern.outputs) - set("01X"):
                raise Failure(f"{path}: pattern {pattern.index} expects a value other than 0, 1 or X")
            if pattern.kind == "capture":
                if pattern.clock not in self.clocks:
                    raise Failure(f"{path}: pattern {pattern.index} captures on {pattern.clock}, not a clock port")
                if len(pattern.inputs) != len(self.inputs) or len(pattern.outputs) != len(self.outputs) \
                        or len(pattern.resets) != len(self.resets):
                    raise Failure(f"{path}: pattern {pattern.index} has inputs, resets or outputs of the wrong width")
        self.by_index = {pattern.index: pattern for pattern in self.patterns}


def read_faults(path):
    faults = []
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != ["format", "mstg-faults", "1"]:
        raise Failure(f"{path} is not an mstg-faults 1 file")
    for words in lines[1:]:
        if words[0] != "fault" or len(words) != 7:
            raise Failure(f"{path}: unreadable line: {' '.join(words)}")
        _, ident, instance, pin, stuck, fault_class, patterns = words
        if fault_class not in CLASSES or stuck not in ("0", "1"):
            raise Failure(f"{path}: fault {ident} has class {fault_class} and value {stuck}")
        indices = [] if patterns == "-" else [int(p) for p in patterns.split(",")]
        faults.append({"id": ident, "instance": instance, "pin": pin, "stuck": int(stuck), "class": fault_class,
                       "patterns": indices})
    return faults


# Cell models

def build_cells(out):
    """Run-time copies of the kit's models, one per threshold flavour. The functions are the kit's. The timing
    part (specify block and the gates that feed only its conditions) is dropped with its delayed_ nets, which
    Icarus ties to the pins anyway, except that a scan flop keeps delayed_CLK as a buffered copy of CLK, which
    the bench can hold low on a chain that a fault cannot disturb. Every flop output gets 10 ps."""
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in KIT_FILES:
        blocks = re.split(r"(?=^`timescale)", open(os.path.join(KIT_MODELS, name)).read(), flags=re.M)
        for index, block in enumerate(blocks):
            block = re.sub(r"\t// Timing\n.*?endspecify\n", "", block, flags=re.S)
            module = re.search(r"^module (\w+)", block, re.M)
            if module and module.group(1).startswith("SDF"):
                block = re.sub(r"\bdelayed_(?!CLK\b)(\w+)", r"\1", block)
                block = block.replace("\t// Function\n", "\t// Function\n\tbuf (delayed_CLK, CLK);\n", 1)
            else:
                block = re.sub(r"\bdelayed_(\w+)", r"\1", block)

            # Zero-delay gates put the clock tree's levels into delta cycles of one time step, so a flop on a
            # short branch would update before a flop on a long branch samples it, and the chains would skip
            # bits. The flop outputs therefore change 10 ps after the edge, when every delta cycle of the
            # clock tree is over, as in silicon, where clock-to-Q is larger than the tree's skew.
            if module and module.group(1).startswith(("SDF", "DFF")):
                block = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", block)
            blocks[index] = block
        text = "".join(blocks)
        for flavour in FLAVOURS:
            path = os.path.join(folder, name.replace("_RVT_", f"_{flavour}VT_"))
            open(path, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            paths.append(path)
    return paths


def sram_models():
    folder = os.path.join(ROOT, "rtl", "models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.startswith("fake"))


def cell_library(out):
    paths = build_cells(out)
    cells = psim_netlist.flavour_cells(psim_netlist.read_kit_cells(
        [os.path.join(KIT_MODELS, name) for name in KIT_FILES]))
    cells.update(psim_netlist.read_sram_models(sram_models()))
    return paths, cells


# Kit models against the Liberty functions

def check_cells(out, netlist, libs, cell_paths):
    """Compare the kit model of every cell type in the netlist with its Liberty function (read by Yosys, one
    corner of each library), combinational cells over every input value and flops over random sequences.
    The ICG's Liberty view is a state table that Yosys cannot read, so the project's ICG model stands in."""
    folder = os.path.join(out, "cell_check")
    os.makedirs(folder, exist_ok=True)
    chosen = {}
    for lib in libs:
        name = os.path.basename(lib)
        if not name.startswith("fake"):
            chosen.setdefault(re.sub(r"_(SS|FF|TT)_", "_", name), lib)
    libs = sorted(chosen.values())
    liberty = os.path.join(folder, "liberty.v")
    yosys = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libs)}; "
                            f"write_verilog -noattr {liberty}"], capture_output=True, text=True)
    if yosys.returncode != 0:
        raise Failure(f"yosys could not read the Liberty files: {yosys.stderr.strip()[-300:]}")
    text = re.sub(r"^module (\w+)", r"module liberty_\1", open(liberty).read(), flags=re.M)
    icg_model = open(os.path.join(ROOT, "tb", "models", "ICGx2_ASAP7_75t_L.sv")).read()
    masters = sorted({inst.master for inst in netlist.instances.values() if not inst.master.startswith("fake")})
    for master in masters:
        if master.startswith("ICG"):
            text += re.sub(r"\bICGx2_ASAP7_75t_L\b", f"liberty_{master}", icg_model)
    open(liberty, "w").write(text)
    defined = set(re.findall(r"^module liberty_(\w+)", text, re.M))

    lines = ["`timescale 1ns/10ps", "module cell_check_tb;", "  integer errors = 0;", "  integer step;"]
    checks = []
    missing = []
    for number, master in enumerate(masters):
        if master not in defined:
            missing.append(master)
            continue
        cell = netlist.cells[master]
        inputs, outputs = cell.inputs, cell.outputs
        lines.append(f"  reg [{max(1, len(inputs)) - 1}:0] in_{number};")
        for kind in ("kit", "lib"):
            for pin in outputs:
                lines.append(f"  wire {kind}_{number}_{pin};")
            ports = [f".{pin}(in_{number}[{k}])" for k, pin in enumerate(inputs)]
            ports += [f".{pin}({kind}_{number}_{pin})" for pin in outputs]
            module = master if kind == "kit" else f"liberty_{master}"
            lines.append(f"  {module} {kind}_{number} ({', '.join(ports)});")
        sequential = psim_netlist.is_sequential(master)
        compare = " || ".join(f"(lib_{number}_{pin} !== 1'bx && kit_{number}_{pin} !== lib_{number}_{pin})"
                              for pin in outputs)
        if not sequential:
            body = (f"    for (step = 0; step < {1 << len(inputs)}; step++) begin\n"
                    f"      in_{number} = step; #1;\n")
        else:
            # SETN is tied high in the netlist, and the kit and Liberty views differ with both asynchronous pins
            # low, so only RESETN is pulsed. The clock moves 1 ns after the other pins, as in the netlist,
            # where D changes 10 ps after an edge.
            held = sum(1 << k for k, pin in enumerate(inputs) if pin == "SETN")
            reset = sum(1 << k for k, pin in enumerate(inputs) if pin == "RESETN")
            clock = sum(1 << k for k, pin in enumerate(inputs) if pin == "CLK")
            body = (f"    in_{number} = {held | reset};\n"
                    f"    for (step = 0; step < 400; step++) begin\n"
                    f"      in_{number} = (in_{number} & {clock}) | ($random & ~{clock}) | {held};\n"
                    f"      if ($random % 8 != 0) in_{number} = in_{number} | {reset};\n"
                    f"      #1 in_{number} = in_{number} ^ ($random & {clock});\n"
                    f"      #1;\n")
        outputs_text = ", ".join(f"{kind}_{number}_{pin}" for pin in outputs for kind in ("kit", "lib"))
        body += (f"      if ({compare}) begin\n"
                 f"        errors++;\n"
                 f"        if (errors < 10) $display(\"cell check FAIL {master} inputs %b outputs (kit, Liberty) %b\", "
                 f"in_{number}, {{{outputs_text}}});\n"
                 f"      end\n"
                 f"    end")
        checks.append(body)
    lines.append("  initial begin")
    lines.extend(checks)
    lines.append(f"    $display(\"cell check: %0d differences in {len(masters) - len(missing)} cell types\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = os.path.join(folder, "cell_check_tb.v")
    open(bench, "w").write("\n".join(lines) + "\n")
    binary = os.path.join(folder, "cell_check.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "cell_check_tb", bench, liberty] + cell_paths,
                           capture_output=True, text=True)
    if build.returncode != 0:
        raise Failure(f"cell check build failed: {build.stderr.strip()[-500:]}")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True).stdout.splitlines()
    failures = [line for line in result if line.startswith("cell check FAIL")]
    summary = next((line for line in result if line.startswith("cell check:")), "cell check: no result")
    return failures, summary, missing


# Design include

def bench_names(patterns, netlist):
    names = {patterns.scan_enable: "scan_enable"}
    for index, name in enumerate(patterns.clocks):
        names[name] = f"clocks[{index}]"
    for index, name in enumerate(patterns.resets):
        names[name] = f"resets[{index}]"
    for chain in patterns.chains:
        names[chain["scan_in"]] = f"scan_in[{chain['index']}]"
        names[chain["scan_out"]] = f"scan_out[{chain['index']}]"
    for index, name in enumerate(patterns.inputs):
        names[name] = f"inputs[{index}]"
    for index, name in enumerate(patterns.outputs):
        names[name] = f"outputs[{index}]"
    return names


def write_design(path, patterns, netlist, chains, flops, faults):
    names = bench_names(patterns, netlist)
    missing = [port for port in netlist.ports if port not in names]
    if missing:
        raise Failure(f"{len(missing)} ports are in no line of the pattern file, first {missing[0]}")
    srams = [inst for inst in netlist.instances.values() if inst.master.startswith("fake")]
    stateful = [inst for inst in netlist.instances.values()
                if inst.master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))]
    lines = [
        f"localparam int INPUTS = {max(1, len(patterns.inputs))};",
        f"localparam int OUTPUTS = {max(1, len(patterns.outputs))};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SHIFT_EDGES = {max(len(chain['flops']) for chain in chains)};",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam int CLOCKS = {len(patterns.clocks)};",
        f"localparam int RESETS = {max(1, len(patterns.resets))};",
        "logic [CLOCKS-1:0] clocks;",
        "logic [RESETS-1:0] resets;",
        "logic scan_enable;",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        "logic [INPUTS-1:0] inputs;",
        "wire [OUTPUTS-1:0] outputs;",
        f"localparam int FAULTS = {faults};",
        "logic [FAULTS:0] fault_select;",
        "logic hold_loads;",
        "",
        f"{netlist.module} dut ("]
    connections = []
    for port in netlist.port_order:
        bits = [name for name in netlist.ports if name == port or name.startswith(port + "[")]
        if len(bits) == 1 and bits[0] == port:
            connections.append(f"  .{port}({names[port]})")
        else:
            bits.sort(key=lambda name: -int(name[len(port) + 1:-1]))
            connections.append(f"  .{port}({{{', '.join(names[bit] for bit in bits)}}})")
    connections.append("  .psim_fault(fault_select)")
    connections.append("  .psim_hold_loads(hold_loads)")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    def reference(instance, pin):
        return f"dut.{psim_netlist.escaped(instance)}.{pin}"

    lines.append("task force_sram_outputs;")
    for inst in srams:
        for pin in netlist.cells[inst.master].outputs:
            lines.append(f"  force {reference(inst.name, pin)} = 'x;")
    lines.append("endtask")
    lines.append("task scrub(input logic level);")
    for inst in stateful:
        lines.append(f"  {reference(inst.name, 'notifier')} = level;")
    lines.append("endtask")
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain["flops"]}
    lines.append("task force_flops(input logic [CHAINS-1:0] chosen, input logic [FLOPS-1:0] value);")
    for index, flop in enumerate(flops):
        target = reference(flop, "int_fwire_d")
        lines.append(f"  if (chosen[{chain_of[flop]}]) begin if (value[{index}]) force {target} = 1'b1; "
                     f"else force {target} = 1'b0; end")
    lines.append("endtask")
    lines.append("task release_flops;")
    for flop in flops:
        lines.append(f"  release {reference(flop, 'int_fwire_d')};")
    lines.append("endtask")

    # Clock pins of the chains that a run does not shift, held at the flop's own copy of CLK
    lines.append("task hold_clocks(input logic [CHAINS-1:0] held, input logic level);")
    for flop in flops:
        lines.append(f"  if (held[{chain_of[flop]}]) force {reference(flop, 'delayed_CLK')} = level;")
    lines.append("endtask")
    lines.append("task release_clocks;")
    for flop in flops:
        lines.append(f"  release {reference(flop, 'delayed_CLK')};")
    lines.append("endtask")

    # Clock nets that reach only chains a run does not shift, held so that their edges cost nothing
    nets = psim_netlist.clock_nets(netlist, chains, patterns.clocks)
    lines.append("task hold_clock_nets(input logic [CHAINS-1:0] shifting);")
    for net, mask in sorted(nets.items()):
        lines.append(f"  if ((shifting & {len(chains)}'h{mask:x}) == 0) force dut.{psim_netlist.escaped(net, netlist.buses)} = 1'b0;")
    lines.append("endtask")
    lines.append("task release_clock_nets;")
    for net in sorted(nets):
        lines.append(f"  release dut.{psim_netlist.escaped(net, netlist.buses)};")
    lines.append("endtask")
    lines.append("task read_flops(output logic [FLOPS-1:0] value);")
    for index, flop in enumerate(flops):
        lines.append(f"  value[{index}] = {reference(flop, 'QN')};")
    lines.append("endtask")
    open(path, "w").write("\n".join(lines) + "\n")


# Job file

def bits_hex(bits):
    """Hex of a bit list, bit 0 first in the list and least significant in the number."""
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return format(value, "x")


class Stimulus:
    """Per-pattern numbers for the bench, from the pattern file and the chain trace."""

    def __init__(self, patterns, chains):
        self.patterns = patterns
        self.chains = chains
        self.shift_edges = max(len(chain["flops"]) for chain in chains)
        self.clock_index = {name: index for index, name in enumerate(patterns.clocks)}

    def header(self, pattern):
        capture = self.clock_index[pattern.clock] if pattern.kind == "capture" else len(self.patterns.clocks)
        resets = [c == "1" for c in pattern.resets] if pattern.resets else [True] * len(self.patterns.resets)
        inputs = [c == "1" for c in pattern.inputs]
        expect = [c == "1" for c in pattern.outputs]
        care = [c in "01" for c in pattern.outputs]
        return (f"2 {pattern.index} {capture} {bits_hex(resets)} {bits_hex(inputs)} {bits_hex(expect)} "
                f"{bits_hex(care)}")

    def serial(self, pattern, shifting):
        lines = [self.header(pattern)]
        edges = self.shift_edges
        loads = [[0] * len(self.chains) for _ in range(edges)]
        expect = [[0] * len(self.chains) for _ in range(edges)]
        care = [[0] * len(self.chains) for _ in range(edges)]
        for index, chain in enumerate(self.chains):
            length = len(chain["flops"])
            load = pattern.load[index]
            unload = pattern.unload[index]
            for step in range(length):
                loads[edges - length + step][index] = load[step] == "1"
                expect[step][index] = unload[step] == "1"
                care[step][index] = unload[step] in "01" and bool(shifting >> index & 1)
        lines.extend(bits_hex(row) for row in loads)
        lines.extend(f"{bits_hex(e)} {bits_hex(c)}" for e, c in zip(expect, care))
        return "\n".join(lines)

    def parallel(self, pattern, chosen, header=True):
        load, expect, care = [], [], []
        for index, chain in enumerate(self.chains):
            length = len(chain["flops"])
            for position, flop in enumerate(chain["flops"]):
                character = length - 1 - position
                load.append((pattern.load[index][character] == "1") ^ chain["upstream"][flop])
                bit = pattern.unload[index][character]
                expect.append((bit == "1") ^ chain["downstream"][flop])
                care.append(bit in "01" and bool(chosen >> index & 1))
        data = f"{bits_hex(load)} {bits_hex(expect)} {bits_hex(care)}"
        return f"{self.header(pattern)}\n{data}" if header else data


class Job:
    def __init__(self, number, mode, patterns, stop=STOP_NEVER, stop_chains=0, faults=(), label="", shifting=None):
        self.number = number
        self.shifting = shifting
        self.selects = [fault["select"] for fault in faults]
        self.mode = mode
        self.patterns = patterns
        self.stop = stop
        self.stop_chains = stop_chains
        self.faults = list(faults)
        self.label = label
        self.start = START_UNKNOWN
        self.results = {}
        self.diffs = []
        self.firsts = []
        self.status = None
        self.definite_chains = 0

    def cost(self, shift_edges, chains):
        if self.mode == SERIAL:
            share = 1.0 if self.shifting is None else (1 + bin(self.shifting).count("1")) / (1 + chains)
            detected = self.stop == STOP_CHAINS or bool(self.faults) and self.faults[0]["class"] in DETECTED
            rounds = 1.1 if detected else len(self.patterns) + 1
            return int(rounds * shift_edges * share)
        return 12 * len(self.patterns)

    def text(self, stimulus):
        every = (1 << len(stimulus.chains)) - 1
        shifting = every if self.shifting is None else self.shifting
        lines = [f"1 {self.number} {self.mode} {self.stop} {self.stop_chains:x} {shifting:x} {self.start} "
                 f"{len(self.patterns)} {len(self.selects)} " + " ".join(str(select) for select in self.selects)]
        for pattern in self.patterns:
            if self.mode == SERIAL:
                lines.append(stimulus.serial(pattern, shifting))
                if shifting != every:
                    lines.append(stimulus.parallel(pattern, every & ~shifting, header=False))
            else:
                lines.append(stimulus.parallel(pattern, every))
        return "\n".join(lines) + "\n"


# Sampling

def sample_patterns(patterns, count):
    """Pattern 0 and count capture patterns, spread over the file and shared out over the capture clocks."""
    chain_tests = [p for p in patterns.patterns if p.kind == "chain"]
    captures = [p for p in patterns.patterns if p.kind == "capture"]
    by_clock = {clock: [p for p in captures if p.clock == clock] for clock in patterns.clocks}
    chosen = []
    share = {clock: 0 for clock in patterns.clocks}
    remaining = min(count, len(captures))
    while remaining:
        for clock in patterns.clocks:
            if remaining and share[clock] < len(by_clock[clock]):
                share[clock] += 1
                remaining -= 1
    for clock in patterns.clocks:
        group = by_clock[clock]
        taken = share[clock]
        for k in range(taken):
            chosen.append(group[(2 * k + 1) * len(group) // (2 * taken)])
    chosen.sort(key=lambda p: p.index)
    return chain_tests[:1] + chosen


def behind(patterns, pattern):
    """The next pattern of the file, to load during the unload of a faulty run's last pattern as the tester
    does, with none of its own bits compared."""
    following = patterns.by_index.get(pattern.index + 1)
    if following is None:
        return []
    blind = Pattern(following.index, following.kind, following.clock)
    blind.load = dict(following.load)
    blind.unload = {chain: "X" * len(bits) for chain, bits in following.unload.items()}
    blind.inputs = following.inputs
    blind.resets = following.resets
    blind.outputs = "X" * len(following.outputs)
    return [blind]


def split(items, parts):
    size = -(-len(items) // parts) if items else 0
    return [items[k:k + size] for k in range(0, len(items), size)] if size else []


# Reporting

def bit_name(kind, first, second, patterns, chains, flops):
    """A compared bit as the pattern file names it, and the flop behind it."""
    if kind == "unload":
        chain = chains[first]
        flop = chain["flops"][len(chain["flops"]) - 1 - second]
        return f"unload chain {first} bit {second}", f" (flop {flop})"
    if kind == "output":
        return f"output {patterns.outputs[first]}", ""
    chain, position = flops[first]
    length = len(chains[chain]["flops"])
    return (f"unload chain {chain} bit {length - 1 - position}",
            f" (flop {chains[chain]['flops'][position]}, parallel unload)")


def value_name(text):
    return {"0": "0", "1": "1"}.get(text, "X")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run")
    run.add_argument("--netlist", required=True)
    run.add_argument("--patterns", required=True)
    run.add_argument("--faults")
    run.add_argument("--out", required=True)
    run.add_argument("--samples", type=int, default=16, help="capture patterns simulated through the shift")
    run.add_argument("--parallel-samples", type=int, default=64,
                     help="capture patterns simulated by parallel load and unload")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--libs", nargs="*", default=[], help="Liberty files to check the kit models against")
    run.add_argument("--plan", action="store_true", help="list the runs and stop before simulating")
    run.add_argument("--no-hold", action="store_true",
                     help="let the functional loads of the scan paths follow them in shift too")
    run.add_argument("--shift-only", type=lambda text: int(text, 16),
                     help="chains (a hex mask) that the fault-free runs shift, the others loaded in parallel")
    args = parser.parse_args()
    try:
        return run_patterns(args)
    except (Failure, OSError) as failure:
        print(f"FAIL: {failure}")
        print("pattern sim: FAIL, the simulation did not run")
        return 1


def trace(netlist):
    chains = netlist.chains()
    for index, chain in enumerate(chains):
        if chain["start"] != f"scan_in[{index}]":
            raise Failure(f"chain {index} reaches {chain['start']}, not scan_in[{index}]")
    return chains


def run_patterns(args):
    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name.startswith(("worker", "jobs")):
            os.remove(os.path.join(out, name))

    patterns = PatternFile(args.patterns)
    digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()
    if patterns.netlist_sha and patterns.netlist_sha != digest:
        raise Failure(f"{args.patterns} was written for a netlist with sha256 {patterns.netlist_sha}, "
                      f"not {args.netlist} ({digest})")

    cell_paths, cells = cell_library(out)
    netlist = psim_netlist.Netlist(args.netlist, cells)
    if netlist.problems:
        for problem in netlist.problems[:10]:
            print(f"FAIL: {problem}")
        raise Failure(f"{len(netlist.problems)} problems reading {args.netlist}")
    chains = trace(netlist)
    cell_lines = []
    if args.libs:
        cell_failures, cell_summary, missing = check_cells(out, netlist, args.libs, cell_paths)
        cell_lines.append(f"pattern sim: {cell_summary}")
        if missing:
            cell_lines.append(f"pattern sim: no Liberty function for {' '.join(missing)}")
        if cell_failures:
            for line in cell_failures:
                print(line)
            raise Failure(f"{len(cell_failures)} kit models differ from their Liberty functions")
    args.cell_lines = cell_lines
    for chain in patterns.chains:
        traced = chains[chain["index"]]
        clock = netlist.clock_port(traced["flops"][0])
        if chain["length"] != len(traced["flops"]) or chain["scan_in"] != f"scan_in[{chain['index']}]" \
                or chain["scan_out"] != f"scan_out[{chain['index']}]" or chain["clock"] != clock:
            raise Failure(f"chain {chain['index']} of the pattern file ({chain['length']} flops on {chain['clock']}) "
                          f"is not the netlist's ({len(traced['flops'])} flops on {clock})")
    if len(patterns.chains) != len(chains):
        raise Failure(f"the pattern file has {len(patterns.chains)} chains and the netlist {len(chains)}")
    flops = []
    flop_place = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            flops.append(flop)
            flop_place.append((index, position))

    # Faults and their pins
    faults = read_faults(args.faults) if args.faults else []
    problems = []
    for select, fault in enumerate(faults, 1):
        fault["select"] = select
        inst = netlist.instances.get(fault["instance"])
        base = fault["pin"].split("[")[0]
        if inst is None:
            problems.append(f"fault {fault['id']}: no instance {fault['instance']}")
            continue
        fault["master"] = inst.master
        if netlist.cells[inst.master].direction(base) is None:
            problems.append(f"fault {fault['id']}: {inst.master} {fault['instance']} has no pin {fault['pin']}")
        for index in fault["patterns"]:
            if index not in patterns.by_index:
                problems.append(f"fault {fault['id']}: no pattern {index}")
        if fault["class"] in DETECTED and len(fault["patterns"]) != 1:
            problems.append(f"fault {fault['id']}: a {fault['class']} fault names {len(fault['patterns'])} patterns")
        if not fault["patterns"]:
            problems.append(f"fault {fault['id']}: a {fault['class']} fault names no pattern to apply")
    if problems:
        for problem in problems[:10]:
            print(f"FAIL: {problem}")
        raise Failure(f"{len(problems)} faults of {args.faults} cannot be placed")

    # Which faults can disturb the shift
    fixed = {patterns.scan_enable: 1}
    for name in patterns.resets:
        fixed[name] = 1
    for name in patterns.inputs:
        fixed[name] = 0
    constants = netlist.shift_constants(fixed)
    cone = psim_netlist.ShiftCone(netlist, chains, constants)
    _, path_nets = psim_netlist.scan_paths(netlist, chains)
    opens = {}
    for fault in faults:
        fault["chains"], se_cells = cone.reach(fault["instance"], fault["pin"], fault["stuck"])
        fault["se"] = bool(se_cells)
        starts = []
        for name in se_cells:
            inst = netlist.instances[name]
            pin = "ENA" if inst.master.startswith("ICG") else "D"
            starts.extend(net for _, net in netlist.pin_bits(inst, pin))
        if starts:
            opens[fault["select"]] = psim_netlist.fanin_path_nets(netlist, starts, path_nets)
        shifting = set(fault["chains"]) | {path_nets[net] for net in opens.get(fault["select"], ())}
        fault["shifting"] = sum(1 << chain for chain in shifting) if shifting else None

    # Netlist with the fault pins, design include and one compilation
    rewritten = os.path.join(out, "netlist_faults.v")
    held = psim_netlist.rewrite(netlist, chains, [(f["select"], f["instance"], f["pin"], f["stuck"]) for f in faults],
                                opens, patterns.scan_enable, rewritten)
    write_design(os.path.join(out, "psim_design.vh"), patterns, netlist, chains, flops, len(faults))
    vvp = os.path.join(out, "pattern_sim.vvp")
    command = ["iverilog", "-g2012", "-o", vvp, "-I", out, "-s", "pattern_sim_tb",
               os.path.join(HERE, "pattern_sim_tb.sv"), rewritten] + cell_paths + sram_models()
    build = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(out, "build.log"), "w").write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join(line for line in build.stderr.splitlines() if "sorry: ifnone" not in line)[-3000:])
        raise Failure("Icarus build failed")
    built = time.time()

    # Jobs
    stimulus = Stimulus(patterns, chains)
    sample = sample_patterns(patterns, args.samples)
    jobs = []
    for part in split(sample, args.threads):
        jobs.append(Job(len(jobs) + 1, SERIAL, part, label="fault-free", shifting=args.shift_only))
    # The parallel sample holds the serial one, so that both ways of loading meet on those patterns
    parallel_sample = sorted({p.index: p for p in sample + sample_patterns(patterns, args.parallel_samples)}.values(),
                             key=lambda p: p.index)
    jobs.append(Job(len(jobs) + 1, PARALLEL, parallel_sample, label="fault-free parallel"))

    # The chain test takes several chain faults at once when each disturbs chains of its own and none
    # reaches an SE pin, since a chain's scan_out then answers to one fault alone.
    groups = []
    for fault in faults:
        index = fault["patterns"][0] if fault["patterns"] else None
        if fault["class"] == "DS" and index == 0 and fault["chains"] and not fault["se"]:
            for group in groups:
                if all(not (fault["chains"] & other["chains"]) for other in group):
                    group.append(fault)
                    break
            else:
                groups.append([fault])
            continue
        chosen = [patterns.by_index[i] for i in fault["patterns"]]
        stop = STOP_DEFINITE
        mode = SERIAL if (fault["chains"] or fault["class"] == "DS") else PARALLEL
        # A fault that disturbs the shift also changes what the last unload shows with the next load behind it
        if mode == SERIAL:
            chosen += behind(patterns, chosen[-1])
        jobs.append(Job(len(jobs) + 1, mode, chosen, stop=stop, faults=[fault], label=fault["class"],
                        shifting=fault["shifting"]))
    for group in groups:
        if len(group) == 1:
            jobs.append(Job(len(jobs) + 1, SERIAL, [patterns.by_index[0]] + behind(patterns, patterns.by_index[0]),
                            stop=STOP_DEFINITE, faults=group, label="DS", shifting=group[0]["shifting"]))
            continue
        mask = 0
        for fault in group:
            for chain in fault["chains"]:
                mask |= 1 << chain
        jobs.append(Job(len(jobs) + 1, SERIAL, [patterns.by_index[0]] + behind(patterns, patterns.by_index[0]),
                        stop=STOP_CHAINS, stop_chains=mask, faults=group, label="DS group", shifting=mask))

    if args.plan:
        for job in jobs:
            faults_text = " ".join(f"{f['id']}:{f['class']}:{''.join(map(str, sorted(f['chains'])))}"
                                   + ("+se" if f["se"] else "") for f in job.faults)
            print(f"run {job.number} {job.label} {'serial' if job.mode == SERIAL else 'parallel'} "
                  f"{len(job.patterns)} patterns, cost {job.cost(stimulus.shift_edges, len(chains))}: {faults_text}")
        print(f"pattern sim: {held} scan-path nets hold their functional loads in shift")
        return 0

    closing = sample[:1] + [p for p in sample if p.kind == "capture"][:2]
    args.peak = run_jobs(jobs, stimulus, len(chains), vvp, out, args.threads, "", closing, args.no_hold)

    # A detected fault that the unknown start leaves unknown at every differing bit runs again from two known
    # start states, every chain flop's QN at 0 and then at 1, set before the fault acts. A stuck clock, for
    # example, leaves its flops at whatever they held, which a three-valued simulation cannot resolve.
    retries = []
    for job in [j for j in jobs if j.faults]:
        for fault in job.faults:
            if fault["class"] in DETECTED and not seen(job, fault) and job.status is not None:
                fault["first_job"] = job
                for start in (START_ZEROS, START_ONES):
                    retry = Job(len(jobs) + len(retries) + 1, SERIAL if fault["chains"] or fault["class"] == "DS"
                                else PARALLEL, job.patterns, stop=STOP_DEFINITE, faults=[fault],
                                label=fault["class"], shifting=fault["shifting"])
                    retry.start = start
                    retries.append(retry)
    if retries:
        retry_peak = run_jobs(retries, stimulus, len(chains), vvp, out, args.threads, "_retry", closing,
                              args.no_hold)
        args.peak = max(args.peak, retry_peak)
        jobs.extend(job for job in retries if not job.faults)
        retries[:] = [job for job in retries if job.faults]
    finished = time.time()
    return summarize(args, patterns, chains, flop_place, faults, jobs, retries, sample, parallel_sample, out, started,
                     built, finished)


def seen(job, fault):
    """Whether a run shows a definite difference that belongs to the fault."""
    if job.stop == STOP_CHAINS:
        return any(job.definite_chains & (1 << c) for c in fault["chains"])
    return any(d for d, _ in job.results.values())


def run_jobs(jobs, stimulus, chain_count, vvp, out, threads, tag, closing, no_hold):
    """Share the runs out over the simulations, longest first, and read back what each reported. Each
    simulation ends with a fault-free run of the closing patterns, which shows that no run left anything
    behind for the next (a held clock or a forced pin)."""
    loads = [0] * threads
    assignment = [[] for _ in range(threads)]
    for job in sorted(jobs, key=lambda j: -j.cost(stimulus.shift_edges, chain_count)):
        worker = loads.index(min(loads))
        loads[worker] += job.cost(stimulus.shift_edges, chain_count)
        assignment[worker].append(job)
    number = max(job.number for job in jobs)
    for worker_jobs in assignment:
        if worker_jobs:
            number += 1
            worker_jobs.append(Job(number, PARALLEL, closing, label="fault-free parallel at the end"))
            jobs.append(worker_jobs[-1])
    processes = []
    peak = 0
    for worker, worker_jobs in enumerate(assignment):
        if not worker_jobs:
            continue
        path = os.path.join(out, f"jobs{tag}_{worker}.txt")
        with open(path, "w") as handle:
            for job in worker_jobs:
                handle.write(job.text(stimulus))
            handle.write("0\n")
        log_path = os.path.join(out, f"worker{tag}_{worker}.log")
        log = open(log_path, "w")
        command = ["vvp", "-n", vvp, f"+jobs={path}"] + (["+no_hold"] if no_hold else [])
        processes.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, log_path))
    for process, log, _ in processes:
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
        log.close()
        peak = max(peak, usage.ru_maxrss // 1024)

    by_number = {job.number: job for job in jobs}
    for _, _, log_path in processes:
        for line in open(log_path):
            words = line.split()
            if len(words) < 3 or words[0] != "psim":
                continue
            if words[1] == "result":
                by_number[int(words[2])].results[int(words[3])] = (int(words[4]), int(words[5]))
            elif words[1] == "diff":
                by_number[int(words[2])].diffs.append((int(words[3]), words[4], int(words[5]), int(words[6]),
                                                       words[7], words[8]))
            elif words[1] == "first":
                by_number[int(words[2])].firsts.append((int(words[3]), words[4], int(words[5]), int(words[6]),
                                                        words[7], words[8]))
            elif words[1] == "job":
                job = by_number[int(words[2])]
                job.status = words[3]
                job.definite_chains = int(words[4], 16)
    return peak


def summarize(args, patterns, chains, flop_place, faults, jobs, retries, sample, parallel_sample, out, started, built,
              finished):
    lines = []
    failures = 0

    def describe(diff):
        pattern, kind, first, second, got, expected = diff
        if kind == "flop":
            chain, position = flop_place[first]
            if chains[chain]["downstream"][chains[chain]["flops"][position]]:
                got = {"0": "1", "1": "0"}.get(got, got)
                expected = {"0": "1", "1": "0"}[expected]
        where, detail = bit_name(kind, first, second, patterns, chains, flop_place)
        return f"pattern {pattern}: {where} is {value_name(got)}, expected {expected}{detail}"

    def first_diff(job, fault=None):
        """The first differing bit of a run, within the fault's own chains for a chain-test group."""
        if fault is not None and job.stop == STOP_CHAINS:
            own = [d for d in job.firsts if d[2] in fault["chains"]]
            own += [d for d in job.diffs if d[1] == "unload" and d[2] in fault["chains"]]
            return describe(own[0]) if own else "no bit of its chains differs"
        return describe(job.diffs[0]) if job.diffs else "no bit was compared"

    # Fault-free runs
    mismatches = 0
    for job in [j for j in jobs if not j.faults]:
        done = [p.index for p in job.patterns if p.index in job.results]
        if job.status is None or len(done) != len(job.patterns):
            lines.append(f"FAIL: {job.label} run {job.number} ended after {len(done)} of {len(job.patterns)} "
                         f"patterns")
            failures += 1
            continue
        bad = sum(d + u for d, u in job.results.values())
        if job.mode == SERIAL:
            mismatches += bad
        if bad:
            failures += 1
            lines.append(f"FAIL: {job.label} run {job.number}: {bad} unmasked bits differ, first at "
                         f"{first_diff(job)}")

    # Faults
    retried = {}
    for retry in retries:
        retried.setdefault(retry.faults[0]["select"], []).append(retry)
    table = {}
    seen_failing = 0
    known_starts = 0
    matching = 0
    possible = []
    for job in [j for j in jobs if j.faults]:
        for fault in job.faults:
            key = (fault["class"], fault["master"])
            row = table.setdefault(key, [0, 0])
            row[0] += 1
            name = (f"fault {fault['id']} {fault['instance']}/{fault['pin']} stuck-at-{fault['stuck']} "
                    f"({fault['class']})")
            done = [p.index for p in job.patterns if p.index in job.results]
            if job.status is None:
                lines.append(f"FAIL: {name}: the run ended early")
                failures += 1
                continue
            if fault["class"] in DETECTED:
                pattern = fault["patterns"][0]
                again = retried.get(fault["select"], [])
                if seen(job, fault):
                    seen_failing += 1
                    row[1] += 1
                elif again and all(r.status is not None and seen(r, fault) for r in again):
                    seen_failing += 1
                    known_starts += 1
                    row[1] += 1
                else:
                    failures += 1
                    unknown = sum(u for _, u in job.results.values())
                    if unknown:
                        starts = [r for r in again if r.status is not None and seen(r, fault)]
                        lines.append(f"FAIL: {name} on pattern {pattern}: only unknown bits differ from the unknown "
                                     f"start, first at {first_diff(job, fault)}, and {len(starts)} of {len(again)} "
                                     f"known starts differ")
                    else:
                        lines.append(f"FAIL: {name} on pattern {pattern}: no unmasked bit differs")
            else:
                # An unknown faulty bit is a possible detect, counted but not failed
                definite = sum(d for d, _ in job.results.values())
                unknown = sum(u for _, u in job.results.values())
                if definite:
                    first = job.firsts[0] if job.firsts else job.diffs[0]
                    lines.append(f"FAIL: {name}: an unmasked bit differs, first at {describe(first)}")
                    failures += 1
                elif len(done) != len(job.patterns):
                    lines.append(f"FAIL: {name}: {len(done)} of {len(job.patterns)} patterns ran")
                    failures += 1
                else:
                    matching += 1
                    row[1] += 1
                    if unknown:
                        possible.append(f"pattern sim: possible detect, {name}: {unknown} unmasked bits unknown, "
                                        f"first at {first_diff(job)}")
        if job.stop == STOP_CHAINS:
            union = 0
            for fault in job.faults:
                for chain in fault["chains"]:
                    union |= 1 << chain
            stray = job.definite_chains & ~union
            if stray:
                lines.append(f"FAIL: chain-test group run {job.number} differs on chains {stray:x} that none of "
                             f"its faults reaches")
                failures += 1

    peak = args.peak
    serial_faults = sum(1 for j in jobs if j.faults and j.mode == SERIAL for _ in j.faults)
    report = [f"pattern sim: netlist {args.netlist}", f"pattern sim: patterns {args.patterns}",
              f"pattern sim: {len(sample)} patterns simulated through the shift ("
              + ", ".join(f"{sum(1 for p in sample if p.clock == c)} on {c}" for c in patterns.clocks)
              + f", {sum(1 for p in sample if p.kind == 'chain')} chain test), {len(parallel_sample)} by parallel load "
              f"and unload",
              f"pattern sim: {len(faults)} faults, {serial_faults} through the shift and "
              f"{len(faults) - serial_faults} by parallel load and unload, {len(retries) // 2} again from known "
              f"starts",
              f"pattern sim: build {built - started:.0f} s, runs {finished - built:.0f} s on {args.threads} "
              f"threads, peak {peak} MB per simulation"]
    report.extend(getattr(args, "cell_lines", []))
    report.append("pattern sim: class  cell                           faults  as classed")
    for (fault_class, master), (count, good) in sorted(table.items()):
        report.append(f"pattern sim: {fault_class:5}  {master:30} {count:6}  {good:6}")
    report.extend(possible)
    report.extend(lines)
    verdict = "PASS" if failures == 0 else "FAIL"
    report.append(f"pattern sim: {verdict}, {len(sample)} patterns, {mismatches} mismatches; {len(faults)} faults, "
                  f"{seen_failing} detected seen failing ({known_starts} from known starts only), {matching} others "
                  f"matching ({len(possible)} with unknown bits)" + (f", {failures} failures" if failures else ""))
    open(os.path.join(out, "pattern_sim.txt"), "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
