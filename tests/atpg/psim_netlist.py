"""Flat scan netlist for the pattern simulation: reading, chain and shift-mode analysis, fault pin rewriting."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

STATEMENT = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
FLOATING = "1'bz"


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def escaped(name, buses=()):
    """Verilog spelling of an instance name, or of a net name given the netlist's bus names, since a bit of
    a declared bus is written plain and any other name with brackets is an escaped scalar."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]", name)
    if match and match.group(1) in buses:
        return name
    return "\\" + name + " "


def split_concatenation(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return [part.strip() for part in text[1:-1].split(",")]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.gates = []

    def direction(self, pin):
        base = pin.split("[")[0]
        if base in self.outputs:
            return "output"
        if base in self.inputs:
            return "input"
        return None


def read_kit_cells(paths):
    """Pin directions and the function primitives of each kit cell model."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            cell = Cell(match.group(1))
            body = match.group(3)
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                (cell.inputs if kind == "input" else cell.outputs).extend(n.strip() for n in names.split(","))
            function = body.split("// Timing")[0]
            for kind, args in re.findall(r"^\s*(and|or|nand|nor|xor|xnor|not|buf)\s*\(([^)]*)\)\s*;", function, re.M):
                cell.gates.append((kind, [a.strip() for a in args.split(",")]))
            cells[cell.name] = cell
    return cells


def read_sram_models(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
        cell = Cell(match.group(1))
        for kind, msb, name in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", match.group(2)):
            (cell.inputs if kind == "input" else cell.outputs).append(name)
            cell.widths[name] = int(msb) + 1 if msb else 1
        cells[cell.name] = cell
    return cells


def flavour_cells(cells):
    """The kit models carry RVT names, and the L and SL flavours have the same pins and functions."""
    result = dict(cells)
    for name, cell in cells.items():
        if name.endswith("_ASAP7_75t_R"):
            for suffix in ("L", "SL"):
                result[name[:-1] + suffix] = cell
    return result


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.text = open(path).read()
        self.cells = cells
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = {}
        self.drivers = {}
        self.loads = {}
        self.problems = []
        self.buses = set()
        self.read()

    def read(self):
        header_end = self.text.index(");", self.text.index("module ")) + 2
        self.module = re.search(r"module\s+(\S+)\s*\(", self.text).group(1)
        self.header_end = header_end
        position = header_end
        for raw in self.text[header_end:].split(";"):
            start = position
            position += len(raw) + 1
            statement = raw.strip()
            if not statement or statement.startswith("endmodule") or statement.startswith("wire"):
                continue
            words = statement.split()
            if words[0] in ("input", "output"):
                match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
                direction, msb, lsb, name = match.groups()
                self.port_order.append(name)
                if msb is not None:
                    self.buses.add(name)
                if msb is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(lsb), int(msb) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=")
                self.assigns[net_name(left)] = net_name(right)
                continue
            match = STATEMENT.match(statement)
            if not match:
                self.problems.append(f"unparsed statement: {statement[:80]}")
                continue
            master, name, connections = match.groups()
            name = net_name(name)
            pins = {}
            for pin_match in PIN.finditer(connections):
                depth = 1
                index = pin_match.end()
                while depth:
                    depth += {"(": 1, ")": -1}.get(connections[index], 0)
                    index += 1
                pins[pin_match.group(1)] = connections[pin_match.end():index - 1].strip()
            if master not in self.cells:
                self.problems.append(f"no model for cell {master} ({name})")
                continue
            self.instances[name] = Instance(master, name, pins, start, position - 1)

        # Drivers and loads, bit by bit
        for instance in self.instances.values():
            cell = self.cells[instance.master]
            for pin, text in instance.pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    self.problems.append(f"{instance.name}: {instance.master} has no pin {pin}")
                    continue
                for bit_pin, net in self.pin_bits(instance, pin):
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net] = (instance.name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, bit_pin))
        for left, right in self.assigns.items():
            self.loads.setdefault(right, []).append(("=", left))

    def pin_bits(self, instance, pin):
        """(pin bit name, net or None) for each bit of a pin, LSB first for a bus pin."""
        text = instance.pins.get(pin, "")
        width = self.cells[instance.master].widths.get(pin, 1)
        if width == 1:
            return [(pin, net_name(text) if text else None)]
        parts = split_concatenation(text)
        if len(parts) != width:
            self.problems.append(f"{instance.name}/{pin}: {len(parts)} nets for {width} bits")
            return []
        return [(f"{pin}[{bit}]", net_name(parts[width - 1 - bit])) for bit in range(width)]

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    # Chains, from the project's own tracer
    def chains(self):
        drivers = {net: driver for net, driver in self.drivers.items()}
        instances = {name: (inst.master, {pin: net_name(text) for pin, text in inst.pins.items() if text})
                     for name, inst in self.instances.items()}
        count = 1 + max(int(m.group(1)) for m in (re.match(r"scan_out\[(\d+)\]", p) for p in self.ports) if m)
        result = []
        for chain in range(count):
            downstream = {}
            flops, inversions, start = scan_chains.trace(drivers, self.assigns, instances, chain, downstream)
            result.append({"flops": flops, "inversions": inversions, "start": start,
                           "upstream": {flop: (inversions - downstream[flop]) % 2 for flop in flops},
                           "downstream": {flop: downstream[flop] % 2 for flop in flops}})
        return result

    def clock_port(self, flop):
        """The clock port behind a flop's CLK pin, through buffers, inverters and gates."""
        net = net_name(self.instances[flop].pins.get("CLK", ""))
        for _ in range(1000):
            net = self.resolve(net)
            if net in self.ports:
                return net
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            inst = self.instances[name]
            source = "CLK" if inst.master.startswith("ICG") else "A"
            if source not in inst.pins:
                return None
            net = net_name(inst.pins[source])
        return None

    # Shift-mode constants
    def shift_constants(self, fixed):
        """Net values that hold through every shift edge: the given port values and the tie cells,
        propagated through combinational cells only."""
        value = dict(fixed)
        value["1'b0"] = 0
        value["1'b1"] = 1
        for name, inst in self.instances.items():
            cell = self.cells[inst.master]
            if inst.master.startswith("TIEHI"):
                for _, net in self.pin_bits(inst, "H"):
                    value[net] = 1
            elif inst.master.startswith("TIELO"):
                for _, net in self.pin_bits(inst, "L"):
                    value[net] = 0
        pending = list(value)
        while pending:
            net = pending.pop()
            for load, pin in self.loads.get(net, []):
                if load == "=":
                    if pin not in value:
                        value[pin] = value[net]
                        pending.append(pin)
                    continue
                inst = self.instances[load]
                cell = self.cells[inst.master]
                if not cell.gates or is_sequential(inst.master):
                    continue
                local = {}
                for input_pin in cell.inputs:
                    text = inst.pins.get(input_pin)
                    local[input_pin] = value.get(net_name(text)) if text else None
                for output_pin, result in evaluate(cell, local).items():
                    text = inst.pins.get(output_pin)
                    if not text or result is None:
                        continue
                    target = net_name(text)
                    if target not in value:
                        value[target] = result
                        pending.append(target)
        return value


def is_sequential(master):
    return master.startswith(("SDFH", "SDFL", "DFF", "ICG", "DHL", "DLL", "fake"))


def evaluate(cell, inputs):
    """Three-valued evaluation of a combinational kit model (None is unknown)."""
    values = dict(inputs)
    for kind, args in cell.gates:
        operands = [values.get(a) for a in args[1:]]
        values[args[0]] = gate(kind, operands)
    return {pin: values.get(pin) for pin in cell.outputs}


def gate(kind, operands):
    if kind in ("buf", "not"):
        value = operands[0]
        return None if value is None else (value ^ (kind == "not"))
    if kind in ("and", "nand"):
        result = 0 if 0 in operands else (None if None in operands else 1)
    elif kind in ("or", "nor"):
        result = 1 if 1 in operands else (None if None in operands else 0)
    else:
        if None in operands:
            return None
        result = sum(operands) % 2
    if result is None:
        return None
    return result ^ (kind in ("nand", "nor", "xnor"))


class ShiftCone:
    """Which chains a fault can disturb while the chains shift. In shift every scan flop takes SI and every
    gate passes its clock through SE, so a fault that reaches only D or ENA pins leaves the shift alone."""

    def __init__(self, netlist, chains, constants):
        self.netlist = netlist
        self.constants = constants
        self.chain_of = {}
        for index, chain in enumerate(chains):
            for flop in chain["flops"]:
                self.chain_of[flop] = index
        self.scan_out = {}
        for port in netlist.ports:
            match = re.match(r"scan_out\[(\d+)\]", port)
            if match:
                self.scan_out[port] = int(match.group(1))

    def reach(self, instance_name, pin, stuck):
        """(chains disturbed, cells whose SE pin the fault reaches) for a stuck value at a pin."""
        netlist = self.netlist
        inst = netlist.instances[instance_name]
        direction = netlist.cells[inst.master].direction(pin)
        net = dict(netlist.pin_bits(inst, pin.split("[")[0])).get(pin)
        if net is not None and self.constants.get(net) == stuck:
            return set(), set()
        if direction == "output":
            nets = [net] if net is not None else []
            starts = []
        else:
            nets = []
            starts = [(instance_name, pin)]
        chains = set()
        se_cells = set()
        seen_nets = set()
        seen_pins = set()
        while nets or starts:
            loads = list(starts)
            starts = []
            for net in nets:
                if net in seen_nets:
                    continue
                seen_nets.add(net)
                if net in self.scan_out:
                    chains.add(self.scan_out[net])
                loads.extend(netlist.loads.get(net, []))
            nets = []
            for load, load_pin in loads:
                if load == "=":
                    nets.append(load_pin)
                    continue
                if (load, load_pin) in seen_pins:
                    continue
                seen_pins.add((load, load_pin))
                load_inst = netlist.instances[load]
                master = load_inst.master
                base = load_pin.split("[")[0]
                if master.startswith("fake"):
                    continue
                if master.startswith("SDFH"):
                    if base == "D":
                        continue
                    if base == "SE":
                        se_cells.add(load)
                    if load in self.chain_of:
                        chains.add(self.chain_of[load])
                elif master.startswith("ICG"):
                    if base == "ENA":
                        continue
                    if base == "SE":
                        se_cells.add(load)
                for output_pin in netlist.cells[master].outputs:
                    for _, out_net in netlist.pin_bits(load_inst, output_pin):
                        if out_net is not None:
                            nets.append(out_net)
        return chains, se_cells


def scan_paths(netlist, chains):
    """The loads that carry the chains (SI pins, the scan path's buffers and inverters, scan_out) and the
    nets that feed them, each with its chain."""
    path_loads = set()
    path_nets = {}
    for index, chain in enumerate(chains):
        net = f"scan_out[{index}]"
        path_loads.add(("=", net))
        for _ in range(10 * len(chain["flops"]) + 10):
            source = netlist.assigns.get(net)
            if source is not None:
                path_loads.add(("=", net))
                net = source
                path_nets[net] = index
                continue
            path_nets[net] = index
            if net not in netlist.drivers:
                break
            name, pin = netlist.drivers[net]
            inst = netlist.instances[name]
            if inst.master.startswith("SDFH") and pin == "QN":
                follow = "SI"
            elif inst.master.startswith(("BUF", "INV", "HB")):
                follow = "A"
            else:
                break
            path_loads.add((name, follow))
            net = net_name(inst.pins[follow])
    return path_loads, path_nets


def fanin_path_nets(netlist, starts, path_nets):
    """Scan-path nets in the combinational fanin of the given nets."""
    found = set()
    seen = set()
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        if net in path_nets:
            found.add(net)
            continue
        for left, right in netlist.assigns.items():
            if left == net:
                pending.append(right)
        if net not in netlist.drivers:
            continue
        name, _ = netlist.drivers[net]
        inst = netlist.instances[name]
        if is_sequential(inst.master):
            continue
        for pin in netlist.cells[inst.master].inputs:
            for _, source in netlist.pin_bits(inst, pin):
                pending.append(source)
    return found


def clock_nets(netlist, chains, ports):
    """Every net of the clock trees below the given ports, with the chains of the scan flops that it clocks
    and whether it also reaches anything else (an asynchronous flop, an off-chain flop, logic). A net that
    reaches only scan flops can be held low while their chains are loaded in parallel. SRAM clock pins do not
    count, since the SRAM outputs are unknown in every run anyway."""
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain["flops"]}
    children = {}
    sinks = {}
    order = []
    pending = list(ports)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        order.append(net)
        mask, other = 0, False
        for load, pin in netlist.loads.get(net, []):
            if load == "=":
                children.setdefault(net, []).append(pin)
                pending.append(pin)
                continue
            master = netlist.instances[load].master
            if master.startswith(("BUF", "INV")) or (master.startswith("ICG") and pin == "CLK"):
                for output in netlist.cells[master].outputs:
                    for _, child in netlist.pin_bits(netlist.instances[load], output):
                        if child:
                            children.setdefault(net, []).append(child)
                            pending.append(child)
            elif master.startswith("SDFH") and pin == "CLK" and load in chain_of:
                mask |= 1 << chain_of[load]
            elif not master.startswith("fake"):
                other = True
        sinks[net] = [mask, other]
    for net in reversed(order):
        for child in children.get(net, []):
            sinks[net][0] |= sinks[child][0]
            sinks[net][1] |= sinks[child][1]
    return {net: mask for net, (mask, other) in sinks.items() if not other and mask}


HOLD_PRIMITIVE = """
// Shift-mode hold of a scan-path net's functional loads
primitive psim_hold (q, d, live);
  output q;
  reg q;
  input d, live;
  table
    0 1 : ? : 0;
    1 1 : ? : 1;
    x 1 : ? : x;
    ? 0 : ? : -;
    0 x : 0 : -;
    1 x : 1 : -;
  endtable
endprimitive
"""


def rewrite(netlist, chains, faults, opens, scan_enable, output):
    """Write the netlist with two additions for the bench.

    Each faulted pin gets a multiplexer on psim_fault. An input pin gets a net of its own, so the other loads
    of the old net keep the good value; an output pin drives a new net, and the old net, with all its loads,
    takes the stuck value. faults: list of (select bit, instance, pin, stuck).

    Each scan-path net hands its functional loads a held copy, which follows the net except while scan_en
    and psim_hold_loads are both 1. In shift nothing reads those loads (every SE pin is 1), and holding them
    spares the simulator the functional logic's activity at every edge (a chain test took 137 s instead
    of 233 s).
    opens: select bit -> scan-path nets whose copy a fault keeps live, for faults that reach an SE pin and
    so make a D or ENA cone matter in shift."""
    path_loads, path_nets = scan_paths(netlist, chains)
    held = {}
    moved = {}
    for net in sorted(path_nets):
        loads = [load for load in netlist.loads.get(net, []) if load not in path_loads]
        if not loads or net.startswith("scan_in["):
            continue
        copy = f"psim_held_{len(held)}"
        held[net] = copy
        for load in loads:
            moved[load] = (net, copy)
    live_terms = {}
    for select, nets in opens.items():
        for net in nets:
            if net in held:
                live_terms.setdefault(net, []).append(select)

    by_instance = {}
    for select, instance, pin, stuck in faults:
        by_instance.setdefault(instance, {}).setdefault(pin, []).append((select, stuck))
    touched = set(by_instance) | {name for name, _ in moved if name != "="}

    text = netlist.text
    pieces = []
    extra = []
    header = text[:netlist.header_end]
    pieces.append(header[:header.rindex(")")] + ",\n    psim_fault,\n    psim_hold_loads);")
    declarations = [f"\n input [{len(faults)}:0] psim_fault;\n input psim_hold_loads;\n wire psim_loads_live;\n"]
    pieces.append(declarations)
    extra.append(f" assign psim_loads_live = ~{escaped(scan_enable, netlist.buses)} | ~psim_hold_loads;\n")
    for net, copy in held.items():
        live = "psim_loads_live" + "".join(f" | psim_fault[{select}]" for select in live_terms.get(net, []))
        declarations.append(f" wire {copy};\n")
        extra.append(f" psim_hold {copy}_hold ({copy}, {escaped(net, netlist.buses)}, {live});\n")

    counter = 0
    cursor = netlist.header_end
    statements = sorted(touched, key=lambda n: netlist.instances[n].start)
    for instance_name in statements:
        inst = netlist.instances[instance_name]
        cell = netlist.cells[inst.master]
        pieces.append(text[cursor:inst.start])
        connections = {}
        for base, value in inst.pins.items():
            width = cell.widths.get(base, 1)
            connections[base] = split_concatenation(value) if width > 1 else [value]
        for base in list(connections):
            width = cell.widths.get(base, 1)
            for bit in range(width):
                pin = f"{base}[{bit}]" if width > 1 else base
                if (instance_name, pin) in moved:
                    connections[base][width - 1 - bit] = moved[(instance_name, pin)][1]
        for pin, choices in by_instance.get(instance_name, {}).items():
            base = pin.split("[")[0]
            width = cell.widths.get(base, 1)
            bit = int(pin.split("[")[1][:-1]) if "[" in pin else 0
            if base not in connections:
                connections[base] = [""] * width
            slot = width - 1 - bit
            old = connections[base][slot]
            counter += 1
            new = f"psim_pin_{counter}"
            declarations.append(f" wire {new};\n")
            choice = "".join(f"psim_fault[{select}] ? 1'b{stuck} : " for select, stuck in choices)
            if old.startswith("\\"):
                old += " "
            if cell.direction(base) == "output":
                if old:
                    extra.append(f" assign {old} = {choice}{new};\n")
            else:
                extra.append(f" assign {new} = {choice}{old or FLOATING};\n")
            connections[base][slot] = new
        parts_text = {base: [part + " " if part.startswith("\\") else part for part in parts]
                      for base, parts in connections.items()}
        body = ",\n    ".join(
            f".{base}({{{', '.join(parts)}}})" if cell.widths.get(base, 1) > 1 else f".{base}({parts[0]})"
            for base, parts in parts_text.items())
        pieces.append(f"\n {inst.master} {escaped(instance_name)} ({body})")
        cursor = inst.end
    rest = text[cursor:]
    end = rest.rindex("endmodule")
    pieces.append(rest[:end])
    pieces.extend(extra)
    pieces.append(rest[end:])
    pieces.append(HOLD_PRIMITIVE)
    result = "".join("".join(piece) if isinstance(piece, list) else piece for piece in pieces)

    # Assign statements that read a held net
    for (name, left), (net, copy) in moved.items():
        if name == "=":
            pattern = (r"(assign\s+" + re.escape(escaped(left, netlist.buses).strip()) + r"\s*=\s*)"
                       + re.escape(escaped(net, netlist.buses).strip()) + r"(\s*;)")
            result = re.sub(pattern, lambda m: m.group(1) + copy + m.group(2), result)
    open(output, "w").write(result)
    return len(held)
