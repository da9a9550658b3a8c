#!/usr/bin/env python3
"""Bit-parallel evaluation of gate netlists for a metal-only fix (used by scripts/fix_plan.py)."""
import json
import re

import numpy as np

WORDS = 128
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def zeros():
    return np.zeros(WORDS, np.uint64)


def ones():
    return np.full(WORDS, ONES)


# Liberty

def read_liberty(paths):
    """Cell name -> {"inputs", "outputs" {pin: function}, "state" (ff variables), "next" (next_state), "sequential"}."""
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
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            state = nxt = None
            if flop:
                state = (flop.group(1), flop.group(2))
                found = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
                nxt = found.group(1) if found else None
            sequential = bool(flop) or bool(re.search(r"\b(latch|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            cells[name] = {"inputs": inputs, "outputs": outputs, "state": state, "next": nxt, "sequential": sequential}
    return cells


COMPILED = {}


def evaluate_function(function, values):
    """A Liberty function over {name: array}; constants give whole arrays."""
    text = function.strip()
    if text in ("0", "1"):
        return ones() if text == "1" else zeros()
    code = COMPILED.get(text)
    if code is None:
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
        expression = re.sub(r"\b1\b", "ONES", expression)
        code = COMPILED[text] = compile(expression, "<liberty>", "eval")
    return np.asarray(eval(code, {"v": values, "ONES": ONES}), np.uint64) & ONES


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
    """A gate netlist evaluated from free values at primary inputs, flop states and macro outputs."""

    def __init__(self, path, cells, hold=None):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.hold = hold or {}
        self.driver = {}
        self.loads = {}
        self.index = {}
        for position, (cell, name, pins) in enumerate(self.instances):
            self.index[name] = position
            outputs = self.cells.get(cell, {"outputs": {}})["outputs"]
            for pin, net in pins.items():
                if pin in outputs or cell in MACRO_OUTPUTS and pin.split("[")[0] == MACRO_OUTPUTS[cell]:
                    self.driver[net] = (position, pin)
                else:
                    self.loads.setdefault(net, []).append((position, pin))
        self.alias = dict(self.assigns)

    def flops(self):
        """Instances of cells with an ff group: name -> (position, cell, pins)."""
        found = {}
        for position, (cell, name, pins) in enumerate(self.instances):
            if self.cells.get(cell, {}).get("state"):
                found[name] = (position, cell, pins)
        return found

    def inverted(self, cell):
        """True where the ff variable holds the complement of D, as on DFFHQN and SDFH."""
        library = self.cells[cell]
        names = set(re.findall(r"[A-Za-z_]\w*", library["next"]))
        probe = {name: (ones() if name == "D" else zeros()) for name in names}
        return not evaluate_function(library["next"], probe)[0]

    def evaluate(self, free, overrides=None, pin_overrides=None):
        """free(kind, key) gives a free point's values; overrides {net: values} replace a net's driver, and
        pin_overrides {(instance, pin): values} the net at one input pin."""
        overrides = overrides or {}
        pin_overrides = pin_overrides or {}
        values = {"1'b0": zeros(), "1'b1": ones()}
        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.hold:
                    values[port] = ones() if self.hold[port] else zeros()
                else:
                    values[port] = free("port", port)
        pending = []
        for position, (cell, name, pins) in enumerate(self.instances):
            if cell in MACRO_OUTPUTS:
                for pin, net in pins.items():
                    if pin.split("[")[0] == MACRO_OUTPUTS[cell]:
                        values[net] = free("cell", (name, pin, cell))
                continue
            library = self.cells.get(cell)
            if library is None:
                raise ValueError(f"no Liberty cell {cell} ({name})")
            if library["state"]:
                state, complement = library["state"]
                held = free("state", (name, cell))
                variables = {state: held, complement: ~held & ONES}
                for pin, function in library["outputs"].items():
                    if pin in pins:
                        values[pins[pin]] = evaluate_function(function, variables)
            elif library["sequential"] or not library["inputs"] and any(
                    function is None for function in library["outputs"].values()):
                for pin in library["outputs"]:
                    if pin in pins:
                        values[pins[pin]] = free("cell", (name, pin, cell))
            else:
                pending.append(position)
        for net, value in overrides.items():
            values[net] = value
        for position in self._order(pending, values):
            cell, name, pins = self.instances[position]
            library = self.cells[cell]
            inputs = {pin: values[pins[pin]] if pin in pins else zeros() for pin in library["inputs"]}
            for pin in library["inputs"]:
                if (name, pin) in pin_overrides:
                    inputs[pin] = pin_overrides[(name, pin)]
            for pin, function in library["outputs"].items():
                net = pins.get(pin)
                if net is None or net in overrides:
                    continue
                values[net] = free("cell", (name, pin, cell)) if function is None else evaluate_function(function, inputs)
        for left, right in self.alias.items():
            if right in values:
                values[left] = values[right]
        return values

    def next_state(self, name, values):
        """The ff variable's next value for the instance, with its inputs from values."""
        position = self.index[name]
        cell, _, pins = self.instances[position]
        library = self.cells[cell]
        inputs = {pin: values[pins[pin]] if pin in pins else zeros() for pin in library["inputs"]}
        return evaluate_function(library["next"], inputs)

    def _order(self, pending, known):
        ready = set(known)
        waiting = {}
        count = {}
        queue = []
        for position in pending:
            cell, name, pins = self.instances[position]
            needed = {pins[pin] for pin in self.cells[cell]["inputs"] if pin in pins and pins[pin] not in ready}
            count[position] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(position)
            if not needed:
                queue.append(position)
        order = []
        while queue:
            position = queue.pop()
            order.append(position)
            cell, name, pins = self.instances[position]
            for pin in self.cells[cell]["outputs"]:
                net = pins.get(pin)
                if net is None or net in ready:
                    continue
                ready.add(net)
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        queue.append(other)
        if len(order) != len(pending):
            stuck = [self.instances[position][1] for position in pending if count[position] > 0][:5]
            raise ValueError(f"combinational loop or undriven input at {stuck}")
        return order

    def cone(self, nets, stop):
        """Nets in the fan-in of nets, up to and including the nets of stop (flop and port nets)."""
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            net = self.alias.get(net, net)
            if net in seen:
                continue
            seen.add(net)
            if net in stop or net not in self.driver:
                continue
            position, _ = self.driver[net]
            cell, _, pins = self.instances[position]
            library = self.cells.get(cell, {"inputs": [], "state": None})
            if library.get("state") or cell in MACRO_OUTPUTS:
                continue
            work.extend(pins[pin] for pin in library["inputs"] if pin in pins)
        return seen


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
        return None
    sync, ce, enable, clock, rest = match.groups()
    data = p["D"]
    if not sync:
        # asynchronous reset flops: next state with the reset inactive
        if enable:
            e = p["E"] if rest[-1] == "P" else ~p["E"]
            return (data & e) | (q & ~e)
        return data
    reset_polarity, reset_value = rest[0], rest[1]
    r = p["R"] if reset_polarity == "P" else ~p["R"]
    value = ones() if reset_value == "1" else zeros()
    if enable:
        e = p["E"] if rest[2] == "P" else ~p["E"]
        held = (data & e) | (q & ~e)
        if ce:
            return (value & r & e) | (held & ~(r & e))
        return (value & r) | (held & ~r)
    return (value & r) | (data & ~r)


class YosysDesign:
    def __init__(self, path, cells=None):
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
        module = design["modules"][tops[0] if tops else "mstg"]
        self.cells = cells or {}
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
        probe = {"D": zeros(), "E": zeros(), "R": zeros()}
        unknown = sorted({kind for kind, _ in self.flops.values() if flop_next(kind, probe, zeros()) is None})
        if unknown:
            raise ValueError(f"RTL flop types that are not handled: {', '.join(unknown)}")

    def evaluate(self, free, hold=None):
        hold = hold or {}
        values = {"0": zeros(), "1": ones(), "x": zeros()}
        for label, (direction, bit) in self.ports.items():
            if direction == "input":
                if label in hold:
                    values[bit] = ones() if hold[label] else zeros()
                else:
                    values[bit] = free("port", label)
        for name, (kind, connections) in self.flops.items():
            values[connections["Q"][0]] = free("reg", name)
        for name, kind, cell in self.others:
            # kit cells in the RTL: the revision ties take their Liberty constant
            functions = self.cells.get(kind, {}).get("outputs", {})
            for pin, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for position, bit in enumerate(cell["connections"][pin]):
                    function = functions.get(pin)
                    if function in ("0", "1") and not self.cells[kind]["inputs"]:
                        values[bit] = evaluate_function(function, {})
                    else:
                        label = pin if len(cell["connections"][pin]) == 1 else f"{pin}[{position}]"
                        values[bit] = free("cell", (name, label, kind))
        waiting = {}
        count = {}
        queue = []
        for position, (name, kind, connections) in enumerate(self.gates):
            needed = {connections[pin][0] for pin in connections if pin != "Y" and connections[pin][0] not in values}
            count[position] = len(needed)
            for bit in needed:
                waiting.setdefault(bit, []).append(position)
            if not needed:
                queue.append(position)
        done = 0
        while queue:
            position = queue.pop()
            done += 1
            name, kind, connections = self.gates[position]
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

    def signal(self, values, label):
        """Values of a named RTL bit, or None where the RTL has no such name."""
        bit = self.names.get(label)
        if bit is None:
            return None
        return values.get(bit)

    def next_states(self, values):
        result = {}
        for name, (kind, connections) in self.flops.items():
            p = {pin: values[bits[0]] for pin, bits in connections.items() if pin not in ("Q", "C")}
            result[name] = flop_next(kind, p, values[connections["Q"][0]]) & ONES
        return result
