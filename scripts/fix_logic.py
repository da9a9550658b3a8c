#!/usr/bin/env python3
"""Bit-parallel evaluation of gate netlists for the metal-only fix.

A netlist's combinational logic is evaluated over random states of its registers and inputs, so that
every net gets a signature. Nets of two netlists (or an RTL read by Yosys) that compute the same
function of the registers have equal signatures. Used by scripts/fix_plan.py.
"""
import json
import re

import numpy as np

WORDS = 64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# Liberty

def read_liberty(paths):
    """Cell name -> (inputs, {output: function}, sequential)."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction and direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction and direction.group(1) == "output":
                    outputs[pin_name] = function.group(1) if function else None
            cells[name] = (inputs, outputs, sequential)
    return cells


def liberty_to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression, "<liberty>", "eval")


# Gate-level Verilog as OpenROAD and Yosys write it

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path):
    """Returns ports {name: direction}, instances [(cell, name, {pin: net})], assigns [(left, right)]."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    statements = module.split(";")
    ports = {}
    instances = []
    assigns = []
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{clean(name)}[{bit}]"] = head
            else:
                for name in rest.split(","):
                    ports[clean(name)] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NAME + r"|1'b[01])?\s*\)", body):
            value = pin.group(2)
            if value is None:
                continue
            if value.startswith("{"):
                bits = [clean(bit) for bit in value[1:-1].split(",")]
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{position}]"] = bit
            else:
                pins[pin.group(1)] = clean(value)
        instances.append((cell, name, pins))
    return ports, instances, assigns


MACRO_OUTPUTS = {"fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out", "fakeram7_64x256": "rd_out"}


class Netlist:
    """Evaluates a gate netlist: free values at primary inputs and at sequential and macro outputs."""

    def __init__(self, path, cells, hold=None):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.hold = hold or {}
        self.compiled = {}
        self.driver = {}
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            outputs = self.cells.get(cell, ([], {}, True))[1]
            for pin, net in pins.items():
                if pin in outputs or cell in MACRO_OUTPUTS and pin.split("[")[0] == MACRO_OUTPUTS[cell]:
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def registers(self):
        """Sequential instances: name -> (index, cell, pins)."""
        found = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            if cell in self.cells and self.cells[cell][2]:
                found[name] = (index, cell, pins)
        return found

    def evaluate(self, free):
        """free(kind, key) gives the value array of a free point. Returns {net: value}."""
        values = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ONES)}
        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.hold:
                    values[port] = np.full(WORDS, ONES) if self.hold[port] else np.zeros(WORDS, np.uint64)
                else:
                    values[port] = free("port", port)
        alias = {}
        for left, right in self.assigns:
            alias[left] = right
        pending = []
        for index, (cell, name, pins) in enumerate(self.instances):
            if cell in MACRO_OUTPUTS:
                for pin, net in pins.items():
                    if pin.split("[")[0] == MACRO_OUTPUTS[cell]:
                        values[net] = free("cell", (name, pin, cell))
                continue
            if cell not in self.cells:
                raise ValueError(f"no Liberty function for {cell} ({name})")
            inputs, outputs, sequential = self.cells[cell]
            if sequential:
                for pin, net in pins.items():
                    if pin in outputs:
                        values[net] = free("cell", (name, pin, cell))
            else:
                pending.append(index)
        order = self._order(pending, values)
        for index in order:
            cell, name, pins = self.instances[index]
            inputs, outputs, _ = self.cells[cell]
            v = {pin: values[pins[pin]] if pin in pins else np.zeros(WORDS, np.uint64) for pin in inputs}
            for pin, function in outputs.items():
                if pin in pins:
                    if function is None:
                        values[pins[pin]] = free("cell", (name, pin, cell))
                        continue
                    code = self.compiled.get(function)
                    if code is None:
                        code = self.compiled[function] = liberty_to_python(function)
                    values[pins[pin]] = eval(code, {"v": v}) & ONES
        for left, right in alias.items():
            if right in values:
                values[left] = values[right]
        return values

    def _order(self, pending, known):
        ready = set(known)
        waiting = {}
        count = {}
        queue = []
        for index in pending:
            cell, name, pins = self.instances[index]
            inputs = self.cells[cell][0]
            needed = {pins[pin] for pin in inputs if pin in pins and pins[pin] not in ready}
            count[index] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(index)
            if not needed:
                queue.append(index)
        order = []
        while queue:
            index = queue.pop()
            order.append(index)
            cell, name, pins = self.instances[index]
            for pin in self.cells[cell][1]:
                net = pins.get(pin)
                if net is None or net in ready:
                    continue
                ready.add(net)
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        queue.append(other)
        if len(order) != len(pending):
            stuck = [self.instances[i][1] for i in pending if count[i] > 0][:5]
            raise ValueError(f"combinational loop or undriven input at {stuck}")
        return order


# Yosys JSON of fine-grained cells

YOSYS_GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: ~p["A"],
    "$_AND_": lambda p: p["A"] & p["B"],
    "$_NAND_": lambda p: ~(p["A"] & p["B"]),
    "$_OR_": lambda p: p["A"] | p["B"],
    "$_NOR_": lambda p: ~(p["A"] | p["B"]),
    "$_XOR_": lambda p: p["A"] ^ p["B"],
    "$_XNOR_": lambda p: ~(p["A"] ^ p["B"]),
    "$_ANDNOT_": lambda p: p["A"] & ~p["B"],
    "$_ORNOT_": lambda p: p["A"] | ~p["B"],
    "$_MUX_": lambda p: (p["A"] & ~p["S"]) | (p["B"] & p["S"]),
    "$_NMUX_": lambda p: ~((p["A"] & ~p["S"]) | (p["B"] & p["S"])),
    "$_AOI3_": lambda p: ~((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_": lambda p: ~((p["A"] | p["B"]) & p["C"]),
    "$_AOI4_": lambda p: ~((p["A"] & p["B"]) | (p["C"] & p["D"])),
    "$_OAI4_": lambda p: ~((p["A"] | p["B"]) & (p["C"] | p["D"])),
}


def flop_next(kind, p, q):
    """Next state of a Yosys fine-grained flop, or None for a type that is not handled."""
    match = re.fullmatch(r"\$_(S?)DFF(C?)(E?)_([PN])([PN01]*)_", kind)
    if not match:
        match = re.fullmatch(r"\$_DFF_([PN])_", kind)
        if match:
            return p["D"]
        return None
    sync, ce, enable, clock, rest = match.groups()
    data = p["D"]
    if not sync and not enable and not rest:
        return data
    if not sync:
        # asynchronous reset flops: next state with the reset inactive
        if enable:
            polarity = rest[-1]
            e = p["E"] if polarity == "P" else ~p["E"]
            return (data & e) | (q & ~e)
        return data
    reset_polarity, reset_value = rest[0], rest[1]
    r = p["R"] if reset_polarity == "P" else ~p["R"]
    value = np.full(WORDS, ONES) if reset_value == "1" else np.zeros(WORDS, np.uint64)
    if enable:
        e = p["E"] if rest[2] == "P" else ~p["E"]
        if ce:
            held = (data & e) | (q & ~e)
            return (value & r & e) | (held & ~(r & e))
        held = (data & e) | (q & ~e)
        return (value & r) | (held & ~r)
    return (value & r) | (data & ~r)


class YosysDesign:
    def __init__(self, path):
        design = json.load(open(path))
        module = design["modules"][[m for m in design["modules"] if design["modules"][m].get("attributes", {}).get("top")][0]] \
            if any(design["modules"][m].get("attributes", {}).get("top") for m in design["modules"]) else design["modules"]["mstg"]
        self.module = module
        self.names = {}
        for name, net in module["netnames"].items():
            for position, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{position + net.get('offset', 0)}]"
                self.names.setdefault(label, bit)
        self.ports = {}
        for name, port in module["ports"].items():
            for position, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                self.ports[label] = (port["direction"], bit)
        self.flops = {}
        self.gates = []
        self.others = []
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in YOSYS_GATES:
                self.gates.append((name, kind, cell["connections"]))
            elif "DFF" in kind:
                self.flops[name] = (kind, cell["connections"])
            else:
                self.others.append((name, kind, cell))

    def evaluate(self, free, hold=None):
        hold = hold or {}
        values = {"0": np.zeros(WORDS, np.uint64), "1": np.full(WORDS, ONES), "x": np.zeros(WORDS, np.uint64)}
        for label, (direction, bit) in self.ports.items():
            if direction == "input":
                if label in hold:
                    values[bit] = np.full(WORDS, ONES) if hold[label] else np.zeros(WORDS, np.uint64)
                else:
                    values[bit] = free("port", label)
        for name, (kind, connections) in self.flops.items():
            values[connections["Q"][0]] = free("reg", name)
        for name, kind, cell in self.others:
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][pin]):
                        values[bit] = free("cell", (name, pin if len(cell["connections"][pin]) == 1 else f"{pin}[{position}]", kind))
        waiting = {}
        count = {}
        queue = []
        for index, (name, kind, connections) in enumerate(self.gates):
            needed = {connections[pin][0] for pin in connections if pin != "Y" and connections[pin][0] not in values}
            count[index] = len(needed)
            for bit in needed:
                waiting.setdefault(bit, []).append(index)
            if not needed:
                queue.append(index)
        done = 0
        while queue:
            index = queue.pop()
            done += 1
            name, kind, connections = self.gates[index]
            p = {pin: values[bits[0]] for pin, bits in connections.items() if pin != "Y"}
            bit = connections["Y"][0]
            values[bit] = YOSYS_GATES[kind](p) & ONES
            for other in waiting.pop(bit, []):
                count[other] -= 1
                if count[other] == 0:
                    queue.append(other)
        if done != len(self.gates):
            raise ValueError("RTL gates: loop or undriven input")
        return values

    def next_states(self, values):
        result = {}
        for name, (kind, connections) in self.flops.items():
            p = {pin: values[bits[0]] for pin, bits in connections.items() if pin not in ("Q", "C")}
            nxt = flop_next(kind, p, values[connections["Q"][0]])
            if nxt is not None:
                result[name] = nxt & ONES
        return result
