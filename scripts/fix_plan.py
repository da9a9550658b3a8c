#!/usr/bin/env python3
"""Logical check of a metal-only fix on random register states: what changes, where, and whether the fixed netlist has it."""
import argparse
import re
import sys
import zlib

import numpy as np

import fix_logic as logic

SIDEBAND = "u_sideband."
CONFIG = "u_cfg."
UNITS = (SIDEBAND, CONFIG)
REPLY = ["reply_pending", "reply_link", "reply_seqno"] + [f"reply_port[{bit}]" for bit in range(4)]


def register(name):
    return f"{SIDEBAND}{name}_reg"


def bits(name, width, value):
    return {register(f"{name}[{bit}]"): (value >> bit) & 1 for bit in range(width)}


# Blocks of register states
# Random states almost never meet every message check, so each block holds some registers and leaves the
# rest random. Reply registers are held idle in the message blocks, since a busy reply refuses every request.
FRAMED = {register(name): value for name, value in [
    ("message_end", 1), ("crc4_done", 1), ("crc4_good", 1), ("crc8_done", 1), ("overrun", 0),
    ("crc8_index[6]", 0), ("lct_one", 1), ("broadcast", 0), ("path", 0), ("rx_somt", 1), ("rx_eomt", 1),
    ("reply_pending", 0), ("reply_active", 0), ("aux_tx_valid", 0)]}
GOOD = dict(FRAMED, **{register("crc8_good"): 1})
BAD = dict(FRAMED, **{register("crc8_good"): 0})
LINK = {register("request_link"): 1, register("request_enum"): 0}
ENUM = {register("request_link"): 0, register("request_enum"): 1}
HIGH = {register("body_length[2]"): 1}
NAK_17 = dict(bits("msg_layout", 2, 3), **bits("tx_index", 5, 20))
SENDING = {register("reply_active"): 1, register("aux_tx_valid"): 0}
REVISION = dict({f"{CONFIG}{name}_reg": value for name, value in [
    ("read_active", 1), ("bus_hold[0]", 1), ("bus_hold[1]", 0), ("read_unmapped", 0)]},
    **{f"{CONFIG}reg_addr[{bit}]_reg": (0x009 >> bit) & 1 for bit in range(12)})
BLOCKS = [
    {},
    GOOD,
    dict(GOOD, **LINK, **bits("body_length", 6, 2)),
    dict(GOOD, **ENUM, **bits("body_length", 6, 3)),
    BAD,
    dict(BAD, **bits("body_length", 6, 1)),
    dict(BAD, **LINK, **bits("body_length", 6, 2)),
    dict(BAD, **ENUM, **bits("body_length", 6, 3)),
    dict(BAD, **HIGH),
    dict(BAD, **LINK, **HIGH),
    dict(BAD, **ENUM, **bits("body_length", 6, 1)),
    dict(BAD, **{register("reply_pending"): 1}),
    dict(BAD, **{register("reply_active"): 1}),
    {register("reply_pending"): 1, register("topo_packet"): 0, register("reply_active"): 0},
    NAK_17,
    dict(NAK_17, **SENDING),
    dict(SENDING, **bits("msg_layout", 2, 3), **bits("tx_index", 5, 3)),
    REVISION,
]


class Values:
    """Random values of every free point, the same for each netlist and RTL, with the blocks held."""

    def __init__(self):
        self.cache = {}
        self.per_block = logic.WORDS // len(BLOCKS)
        self.same = {}

    def value(self, key):
        found = self.cache.get(key)
        if found is None and key in self.same:
            other = self.same[key]
            found = self.cache[key] = logic.ones() if other == 1 else logic.zeros() if other == 0 else self.value(other)
        if found is None:
            generator = np.random.default_rng(zlib.crc32(key.encode()))
            found = generator.integers(0, 2**64, logic.WORDS, dtype=np.uint64)
            if key.startswith("reg:"):
                for position, block in enumerate(BLOCKS):
                    if key[4:] in block:
                        found[position * self.per_block:(position + 1) * self.per_block] = logic.ONES if block[key[4:]] else 0
            self.cache[key] = found
        return found


def rtl_values(values, design):
    def free(kind, key):
        if kind in ("port", "reg"):
            return values.value(f"{kind}:{key}")
        name, pin, cell = key
        return values.value(f"cell:{name}:{pin}")
    return design.evaluate(free, hold={"scan_en": 0})


def merge_registers(values, designs, pairs):
    """Give each RTL register that synthesis merged into another, or found constant, that register's value.

    The netlist has one flop for such a group, so the RTL must not hold its members apart."""
    merged = {}
    for design in designs:
        following = design.next_states(rtl_values(values, design))
        by_value = {}
        for name in sorted(following):
            if name in pairs:
                by_value.setdefault(following[name].tobytes(), name)
        for name in sorted(following):
            if name in pairs or name in merged:
                continue
            value = following[name]
            if not value.any():
                merged[name] = 0
            elif not (~value & logic.ONES).any():
                merged[name] = 1
            elif value.tobytes() in by_value:
                merged[name] = by_value[value.tobytes()]
    for name, other in merged.items():
        values.same["reg:" + name] = other if other in (0, 1) else "reg:" + other
    values.cache.clear()
    return merged


def pair_registers(netlist, rtl_flops):
    """RTL register -> (netlist flop, flip), by instance name or else by the name of the flop's output net.

    A flop paired by instance name holds the register that its D input loads, so flip is set where the ff
    variable holds the complement of D (QN cells). A flop paired by its output net carries the register on
    that net, as sign-off's register match takes it, so on a QN pin the register is the complement of what
    D loads."""
    flops = netlist.flops()
    by_net = {}
    for name, (position, cell, pins) in flops.items():
        for pin in netlist.cells[cell]["outputs"]:
            if pin in pins:
                by_net[pins[pin]] = (name, pin)
    pairs = {}
    for register_name in rtl_flops:
        net = register_name[:-len("_reg")] if register_name.endswith("_reg") else register_name
        if register_name in flops:
            flop = register_name
            pairs[register_name] = (flop, netlist.inverted(flops[flop][1]))
        elif net in by_net:
            flop, pin = by_net[net]
            pairs[register_name] = (flop, netlist.inverted(flops[flop][1]) != (pin == "QN"))
    return pairs


def netlist_values(values, netlist, pairs, overrides=None, pin_overrides=None):
    states = {flop: (register_name, flip) for register_name, (flop, flip) in pairs.items()}

    def free(kind, key):
        if kind == "port":
            return values.value("port:" + key)
        if kind == "state":
            name, cell = key
            if name in states:
                register_name, flip = states[name]
                value = values.value("reg:" + register_name)
                return ~value & logic.ONES if flip else value
            return values.value(f"state:{name}")
        name, pin, cell = key
        return values.value(f"cell:{name}:{pin}")
    return netlist.evaluate(free, overrides, pin_overrides)


def netlist_next(netlist, evaluated, pairs, names):
    found = {}
    for register_name in names:
        if register_name in pairs:
            flop, flip = pairs[register_name]
            state = netlist.next_state(flop, evaluated)
            found[register_name] = ~state & logic.ONES if flip else state
    return found


def in_units(name):
    return name.startswith(UNITS)


def short(name):
    name = name[:-len("_reg")] if name.endswith("_reg") else name
    return name[len(SIDEBAND):] if name.startswith(SIDEBAND) else name


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Queries:
    """Each net that a chain of unique connections reaches from the output of a named register.

    A step is the one gate of a cell type (any flavour) with a reached net on a given pin, or with two
    reached nets on two pins where one pin is not enough; the step reaches that gate's output."""

    def __init__(self, netlist, registers):
        self.netlist = netlist
        self.reached = {}
        work = []
        flops = netlist.flops()
        for name in sorted(registers):
            if name not in flops:
                continue
            position, cell, pins = flops[name]
            for pin in netlist.cells[cell]["outputs"]:
                net = pins.get(pin)
                if net is not None and net not in self.reached:
                    self.reached[net] = (f"{pin} of {short(name)}", None)
                    work.append(net)
        self.by_pin = {}
        for net, loads in netlist.loads.items():
            for position, pin in loads:
                cell = base_cell(netlist.instances[position][0])
                self.by_pin.setdefault((net, cell, pin), []).append(position)
        while work:
            following = []
            for net in work:
                for position, pin in netlist.loads.get(net, []):
                    self._step(position, pin, net, following)
            work = following

    def _step(self, position, pin, net, following):
        netlist = self.netlist
        cell, name, pins = netlist.instances[position]
        library = netlist.cells.get(cell)
        if library is None or library["sequential"] or cell in logic.MACRO_OUTPUTS:
            return
        outputs = [pins[output] for output in library["outputs"] if output in pins]
        if len(outputs) != 1 or outputs[0] in self.reached:
            return
        kind = base_cell(cell)
        candidates = self.by_pin[(net, kind, pin)]
        if len(candidates) == 1:
            self.reached[outputs[0]] = (f"{kind} with {net} on {pin}", (net,))
            following.append(outputs[0])
            return
        for other_pin, other in sorted(pins.items()):
            if other_pin == pin or other_pin not in library["inputs"] or other not in self.reached:
                continue
            both = [candidate for candidate in candidates if netlist.instances[candidate][2].get(other_pin) == other]
            if len(both) == 1:
                self.reached[outputs[0]] = (f"{kind} with {net} on {pin} and {other} on {other_pin}", (net, other))
                following.append(outputs[0])
                return

    def chain(self, net):
        """Steps from registers to net, the first step first, or None where no chain reaches it."""
        if net not in self.reached:
            return None
        steps = []
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            text, sources = self.reached[current]
            if sources is None:
                steps.append(f"{current} is {text}")
            else:
                steps.append(f"{current} is the output of the {text}")
                work.extend(sources)
        return list(reversed(steps))


def reached_registers(netlist, net):
    """Register pins (NAME/PIN) that net reaches through logic, grouped by bus."""
    found = reach(netlist, net)
    return ", ".join(f"{key} x{count}" if count > 1 else key for key, count in sorted(found.items())) or "no register"


def reach(netlist, net):
    seen = set()
    found = {}
    work = [net]
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        for position, pin in netlist.loads.get(current, []):
            cell, name, pins = netlist.instances[position]
            library = netlist.cells.get(cell)
            if library is None or cell in logic.MACRO_OUTPUTS:
                continue
            if library["state"]:
                key = re.sub(r"\[\d+\]", "[]", short(name)) + "/" + pin
                found[key] = found.get(key, 0) + 1
            elif not library["sequential"]:
                work.extend(pins[output] for output in library["outputs"] if output in pins)
    return found


def load_lines(netlist, net):
    lines = []
    for position, pin in sorted(netlist.loads.get(net, []), key=lambda load: netlist.instances[load[0]][1]):
        cell, name, pins = netlist.instances[position]
        library = netlist.cells.get(cell, {"outputs": {}, "state": None})
        outputs = [pins[output] for output in library["outputs"] if output in pins]
        if library["state"] or not outputs:
            target = f"{short(name)}/{pin}"
        else:
            target = f"{outputs[0]}, to {reached_registers(netlist, outputs[0])}"
        lines.append(f"{base_cell(cell)} `{name}` pin {pin}: {target}")
    return lines


def tree_lines(netlist, evaluated, names, net, depth, indent=""):
    """The fan-in of net as an indented list, down to register outputs or depth levels."""
    value = evaluated.get(net)
    label = names.get(value.tobytes(), "") if value is not None else ""
    driver = netlist.driver.get(net)
    if driver is None:
        return [f"{indent}- `{net}` " + (f"{label} " if label else "") + "(input)"]
    cell, name, pins = netlist.instances[driver[0]]
    library = netlist.cells[cell]
    lines = [f"{indent}- `{net}` " + (f"{label} " if label else "") + f"from {base_cell(cell)} `{name}`"]
    if library["state"] or depth == 0:
        return lines
    for pin in library["inputs"]:
        if pin in pins:
            lines += [line.replace("- ", f"- {pin}: ", 1) if number == 0 else line
                      for number, line in enumerate(tree_lines(netlist, evaluated, names, pins[pin], depth - 1, indent + "  "))]
    return lines


def signatures(evaluated):
    found = {}
    for net, value in evaluated.items():
        if net.startswith("1'b"):
            continue
        found.setdefault(value.tobytes(), []).append(("+", net))
        found.setdefault((~value & logic.ONES).tobytes(), []).append(("-", net))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["diff", "verify"])
    parser.add_argument("--old-rtl")
    parser.add_argument("--new-rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--points", help="diff: the point list in Markdown")
    parser.add_argument("--pair", action="append", default=[], metavar="REGISTER=FLOP",
                        help="verify: an RTL register held by a flop of another name, such as a wired spare")
    args = parser.parse_args()
    if args.command == "diff" and not args.old_rtl:
        parser.error("diff needs --old-rtl")

    try:
        cells = logic.read_liberty(args.libs)
        new = logic.YosysDesign(args.new_rtl, cells)
        netlist = logic.Netlist(args.netlist, cells, hold={"scan_en": 0})
        values = Values()
        old = logic.YosysDesign(args.old_rtl, cells) if args.command == "diff" else None
        pairs = pair_registers(netlist, set(new.flops) | set(old.flops if old else []))
        flops = netlist.flops()
        for item in args.pair:
            register_name, _, flop = item.partition("=")
            if register_name not in new.flops or flop not in flops:
                raise ValueError(f"--pair {item}: no register {register_name} in the RTL or no flop {flop} in the netlist")
            pairs[register_name] = (flop, netlist.inverted(flops[flop][1]))
        merged = merge_registers(values, [design for design in (new, old) if design], pairs)
        new_values = rtl_values(values, new)
        new_next = new.next_states(new_values)
        compared = sorted(name for name in new_next if in_units(name))
        evaluated = netlist_values(values, netlist, pairs)
        if args.command == "diff":
            old_values = rtl_values(values, old)
            old_next = old.next_states(old_values)
            lines, failed, points = diff(args, netlist, new, old, new_values, old_values, new_next, old_next,
                                         pairs, evaluated, values)
        else:
            lines, failed = verify(netlist, new_next, compared, pairs, evaluated)
            points = None
        lines.insert(0, f"fix plan: {len(merged)} RTL registers have no flop of their own in the netlist and take "
                        f"the value of the register that synthesis merged them into, or their constant: "
                        + ", ".join(sorted(merged)[:8]) + (" and others" if len(merged) > 8 else ""))
    except (OSError, ValueError, KeyError) as error:
        lines, failed, points = [f"fix plan: cannot run: {error}"], True, None

    lines.append(f"fix plan: {'FAIL' if failed else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if points is not None and args.points:
        with open(args.points, "w") as handle:
            handle.write("\n".join(points) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def verify(netlist, new_next, compared, pairs, evaluated):
    found = netlist_next(netlist, evaluated, pairs, compared)
    unpaired = [name for name in compared if name not in found]
    differ = [name for name in compared if name in found and not np.array_equal(new_next[name], found[name])]
    by_net = [name for name in compared if name in pairs and pairs[name][0] != name]
    lines = [f"fix plan: {len(compared) - len(unpaired) - len(differ)} of {len(compared)} registers of the sideband and "
             f"u_cfg have the patched RTL's next state over {logic.WORDS * 64} register states, {len(differ)} differ, "
             f"{len(unpaired)} unpaired"]
    lines += [f"  {short(name)} paired with flop {pairs[name][0]}" for name in by_net]
    for name in differ[:40]:
        states = int(sum(bin(int(word)).count("1") for word in new_next[name] ^ found[name]))
        lines.append(f"  differs {name} in {states} states")
    lines += [f"  unpaired {name}" for name in unpaired[:40]]
    return lines, bool(differ or unpaired)


def diff(args, netlist, new, old, new_values, old_values, new_next, old_next, pairs, evaluated, values):
    lines = []
    points = []
    compared = sorted(name for name in old_next if in_units(name))
    changed = sorted(name for name in new_next if in_units(name) and
                     (name not in old_next or not np.array_equal(new_next[name], old_next[name])))
    removed = sorted(name for name in old_next if in_units(name) and name not in new_next)
    lines.append(f"fix plan: {len(changed)} registers of the sideband and u_cfg change their next state "
                 f"from the tree's RTL, over {logic.WORDS * 64} register states")
    lines += [f"  changed {name}{'' if name in old_next else ' (new register)'}" for name in changed]
    lines += [f"  removed {name}" for name in removed]

    # The base netlist against the tree's RTL
    found = netlist_next(netlist, evaluated, pairs, compared)
    unpaired = [name for name in compared if name not in found]
    differ = [name for name in compared if name in found and not np.array_equal(old_next[name], found[name])]
    lines.append(f"fix plan: the base netlist pairs {len(compared) - len(unpaired)} of {len(compared)} registers "
                 f"by name, {len(unpaired)} unpaired, {len(differ)} differ from the tree's RTL")
    lines += [f"  unpaired {name}" for name in unpaired[:20]]
    lines += [f"  differs {name}" for name in differ[:20]]
    failed = bool(unpaired or differ)

    # Signals of the RTL, some of them built from registers where synthesis keeps no name
    def reg(name):
        return values.value("reg:" + register(name))

    def rtl(design_values, design, name):
        found_value = design.signal(design_values, SIDEBAND + name)
        if found_value is None:
            raise ValueError(f"the RTL has no signal {SIDEBAND}{name}")
        return found_value

    not_ = lambda value: ~value & logic.ONES
    body_length = [reg(f"body_length[{bit}]") for bit in range(6)]
    length_above_1 = body_length[1] | body_length[2] | body_length[3] | body_length[4] | body_length[5]
    high_zero = not_(body_length[2] | body_length[3] | body_length[4] | body_length[5])
    length_2 = high_zero & body_length[1] & not_(body_length[0])
    length_3 = high_zero & body_length[1] & body_length[0]
    length_right = (reg("request_link") & length_2) | (reg("request_enum") & length_3)
    port3_term = (reg("request_port[3]") & not_(reg("request_link"))) | not_(length_right)
    tx_index = [reg(f"tx_index[{bit}]") for bit in range(5)]
    index_20 = not_(tx_index[0]) & not_(tx_index[1]) & tx_index[2] & not_(tx_index[3]) & tx_index[4]
    nak_layout = reg("msg_layout[0]") & reg("msg_layout[1]")
    tx_final = rtl(old_values, old, "tx_final")
    accept_old = rtl(old_values, old, "accept")
    accept_new = rtl(new_values, new, "accept")
    signals = [
        ("accept", accept_old, "accept of the tree's RTL"),
        ("crc8_good", reg("crc8_good"), "register"),
        ("body_length > 1", length_above_1, "OR of body_length[5:1]"),
        ("framed", rtl(new_values, new, "framed"), "every check of a well-formed message but crc8_good"),
        ("known_request", reg("request_link") | reg("request_enum"), "request_link | request_enum"),
        ("reply_busy", rtl(old_values, old, "reply_busy"), "reply_pending | reply_active | aux_tx_valid"),
        ("message_end", reg("message_end"), "register"),
        ("length_right", length_right, "(request_link & body_length == 2) | (request_enum & body_length == 3)"),
        ("reply_port[3] term", port3_term, "request_port[3] & !request_link | !length_right, taken at accept"),
        ("reply_port[3] next", old_next[register("reply_port[3]")], "D of reply_port[3]: accept ? term : reply_port[3]"),
        ("tx_final", tx_final, "tx_index == msg_length + 2"),
        ("NAK layout", nak_layout, "msg_layout == 3"),
        ("tx_index == 20", index_20, "body index 17"),
        ("NAK layout and index 20", nak_layout & index_20, "msg_layout == 3 & tx_index == 20"),
        ("NAK byte 17", nak_layout & index_20 & not_(tx_final), "msg_layout == 3 & tx_index == 20 & !tx_final"),
    ] + [(f"tx_byte[{bit}]", rtl(old_values, old, f"tx_byte[{bit}]"), "reply byte") for bit in range(8)]

    registers = set(name for name, _ in pairs.values())
    queries = Queries(netlist, registers)
    table = signatures(evaluated)
    flops = netlist.flops()
    stop = set()
    for name, (position, cell, pins) in flops.items():
        stop.update(pins[pin] for pin in netlist.cells[cell]["outputs"] if pin in pins)
    stop.update(port for port, direction in netlist.ports.items() if direction == "input")

    def d_cone(names):
        nets = []
        for name in names:
            flop = pairs[name][0]
            pins = flops[flop][2]
            nets.extend(pins[pin] for pin in netlist.cells[flops[flop][1]]["inputs"] if pin in pins and pin != "CLK")
        return netlist.cone(nets, stop)

    cones = {
        "reply": d_cone([register(name) for name in REPLY]),
        "answered": d_cone([register(f"answered[{bit}]") for bit in range(8)]),
        "dropped": d_cone([register(f"dropped[{bit}]") for bit in range(8)]),
    }
    for bit in range(3):
        cones[f"aux_tx_data[{bit}]"] = d_cone([register(f"aux_tx_data[{bit}]")])
    cones["tx_crc8"] = d_cone([register(f"tx_crc8[{bit}]") for bit in range(8)])
    cones["tx_crc4"] = d_cone([register(f"tx_crc4[{bit}]") for bit in range(4)])

    lines.append("fix plan: nets of the base netlist that carry the RTL signals (+ the signal, - its complement)")
    carriers = {}
    for label, value, meaning in signals:
        found_nets = table.get(value.tobytes(), [])
        carriers[label] = found_nets
        listed = []
        for sign, net in found_nets[:12]:
            where = [name for name, nets in cones.items() if net in nets]
            query = "" if net in queries.reached else " (no query)"
            listed.append(f"{sign}{net}{query}" + (f" [in {', '.join(where)}]" if where else ""))
        lines.append(f"  signal {label}: " + (", ".join(listed) if listed else "no net of the base netlist"))

    # R14.6: does the accept of the reply registers also enable answered?
    accept_reply = [(sign, net) for sign, net in carriers["accept"] if net in cones["reply"]]
    accept_answered = [(sign, net) for sign, net in carriers["accept"] if net in cones["answered"]]
    shared = [item for item in accept_reply if item in accept_answered]
    placement = (f"fix plan: accept nets in the reply registers' fan-in: {' '.join(s + n for s, n in accept_reply) or 'none'}; "
                 f"in answered's: {' '.join(s + n for s, n in accept_answered) or 'none'}; "
                 f"in both: {' '.join(s + n for s, n in shared) or 'none'}")
    lines.append(placement)

    # Widening accept in place: each accept net of the reply registers driven with the patched RTL's accept
    widened = {}
    for sign, net in accept_reply:
        widened[net] = accept_new if sign == "+" else not_(accept_new)
    trial_lines = []
    watched = [register(name) for name in REPLY] + [register(f"{counter}[{bit}]")
                                                     for counter in ("answered", "dropped", "crc8_errors") for bit in range(8)]
    if widened:
        trial = netlist_values(values, netlist, pairs, overrides=widened)
        trial_next = netlist_next(netlist, trial, pairs, watched)
        matched = [name for name in watched if np.array_equal(trial_next[name], new_next[name])]
        missed = [name for name in watched if name not in matched]
        trial_lines.append(f"fix plan: with {', '.join(widened)} driven by the patched accept, {len(matched)} of "
                           f"{len(watched)} reply and counter registers have the patched RTL's next state")
        trial_lines += [f"  differs {short(name)}" for name in missed]
        answered_differs = any("answered" in name for name in missed)
    else:
        answered_differs = None

    # A separate accept: the loads of the shared net that reach reply registers alone take the patched accept
    split = {}
    for sign, net in shared:
        for position, pin in netlist.loads.get(net, []):
            cell, name, pins = netlist.instances[position]
            library = netlist.cells.get(cell, {"outputs": {}, "state": None})
            outputs = [pins[output] for output in library["outputs"] if output in pins]
            if library["state"] or not outputs:
                continue
            groups = {key.split("[")[0].split("/")[0] for key in reach(netlist, outputs[0])}
            if groups and groups <= set(REPLY) | {"reply_port"}:
                split[(name, pin)] = accept_new if sign == "+" else not_(accept_new)
    if split:
        trial = netlist_values(values, netlist, pairs, pin_overrides=split)
        trial_next = netlist_next(netlist, trial, pairs, watched)
        missed = [name for name in watched if not np.array_equal(trial_next[name], new_next[name])]
        trial_lines.append(f"fix plan: with the patched accept on {', '.join(f'{name}/{pin}' for name, pin in split)} alone, "
                           f"{len(watched) - len(missed)} of {len(watched)} reply and counter registers have "
                           "the patched RTL's next state")
        trial_lines += [f"  differs {short(name)}" for name in missed]

    # Every planned edit together: the separate accept, the reply_port[3] term with !crc8_good, the three
    # reply byte bits at their loads and revision bit 0 on its TIEHI
    planned = dict(split)
    port3_new = port3_term | not_(reg("crc8_good"))
    changes = {"reply_port[3] term": port3_new}
    changes.update({f"tx_byte[{bit}]": rtl(new_values, new, f"tx_byte[{bit}]") for bit in range(3)})
    for label, value in changes.items():
        for sign, net in carriers[label][:1]:
            for position, pin in netlist.loads.get(net, []):
                planned[(netlist.instances[position][1], pin)] = value if sign == "+" else not_(value)
    revision_net = f"{CONFIG}g_revision[0].u_bit.level"
    if split and all(carriers[label] for label in changes) and revision_net in netlist.driver:
        trial = netlist_values(values, netlist, pairs, overrides={revision_net: logic.ones()}, pin_overrides=planned)
        names_compared = [name for name in sorted(new_next) if in_units(name) and name in pairs]
        trial_next = netlist_next(netlist, trial, pairs, names_compared)
        missed = [name for name in names_compared if not np.array_equal(trial_next[name], new_next[name])]
        trial_lines.append(f"fix plan: with every planned edit ({len(planned)} pins and {revision_net}), "
                           f"{len(names_compared) - len(missed)} of {len(names_compared)} paired registers of the sideband "
                           f"and u_cfg have the patched RTL's next state (reply_crc has no flop in the base)")
        trial_lines += [f"  differs {short(name)}" for name in missed]
        failed = failed or bool(missed)
    else:
        trial_lines.append("fix plan: the planned edits cannot be tried, since a point is missing")
        failed = True
    lines += trial_lines
    if answered_differs is None:
        verdict = "R14.6: no accept net feeds the reply registers, so the question cannot be answered"
        failed = True
    elif shared or answered_differs:
        verdict = (f"R14.6: answered is enabled by the accept net itself ({' '.join(s + n for s, n in shared)}), "
                   "so widening accept in place would count the CRC NAK in SB_COUNT1, and the fix needs a separate accept")
    else:
        verdict = ("R14.6: answered is not enabled by the accept net of the reply registers, "
                   "and widening that net in place leaves answered, dropped and crc8_errors as the patched RTL has them")
    lines.append(f"fix plan: {verdict}")

    # Point list with the query of each net
    points += ["# Release 2.1 fix plan: points on release 2.0's netlist",
               "",
               f"Written by scripts/fix_plan.py diff from {args.netlist} against the tree's RTL and the patched RTL, "
               f"over {logic.WORDS * 64} register states ({len(BLOCKS)} blocks, the first random).",
               "",
               "## Registers whose next state changes",
               ""]
    points += [f"- `{name}`{'' if name in old_next else ' (new register)'}" for name in changed]
    points += ["", f"The base netlist pairs {len(compared) - len(unpaired)} of {len(compared)} registers of the sideband "
               f"and u_cfg by name, and {len(differ)} of them differ from the tree's RTL.", "", "## R14.6", "", verdict + ".", ""]
    points += [f"    {line}" for line in [placement] + trial_lines]
    points += ["", "## Nets of the signals", "",
               "A sign of + is the signal, - its complement. Cones name the register groups whose D, SE or SI "
               "fan-in holds the net. Each query starts at the output of a named register.", ""]
    for label, value, meaning in signals:
        points.append(f"### {label}")
        points.append("")
        points.append(f"{meaning}.")
        points.append("")
        if not carriers[label]:
            points.append("No net of the base netlist carries it.")
            points.append("")
            continue
        for sign, net in carriers[label][:12]:
            where = [name for name, nets in cones.items() if net in nets]
            driver = netlist.driver.get(net)
            cell = base_cell(netlist.instances[driver[0]][0]) + "/" + driver[1] if driver else "port"
            points.append(f"- {sign}`{net}` (driven by {cell}{'; in ' + ', '.join(where) if where else ''})")
            chain = queries.chain(net)
            if chain is None:
                points.append("  - no chain of unique connections reaches it from a register")
            else:
                points += [f"  - {step}" for step in chain]
        points.append("")

    # Fan-in of the terms that the fix edits, with the register or signal that each net carries
    names = {}
    for rtl_name in sorted(pairs):
        if rtl_name.startswith(SIDEBAND):
            value = values.value("reg:" + rtl_name)
            names.setdefault(value.tobytes(), "+" + short(rtl_name))
            names.setdefault((~value & logic.ONES).tobytes(), "-" + short(rtl_name))
    for label, value, meaning in signals:
        names.setdefault(value.tobytes(), "+" + label)
        names.setdefault((~value & logic.ONES).tobytes(), "-" + label)
    points += ["## Loads of the accept nets", ""]
    for sign, net in carriers["accept"]:
        points += [f"{sign}`{net}`:", ""] + [f"- {line}" for line in load_lines(netlist, net)] + [""]
    points += ["## Fan-in of the edited terms", "",
               "Each net is shown with the register or signal that it carries, where it carries one.", ""]
    edited = [("accept", 3), ("reply_port[3] term", 2), ("NAK layout and index 20", 2)] + \
        [(f"tx_byte[{bit}]", 2) for bit in range(3)]
    for label, depth in edited:
        for sign, net in carriers[label][:1]:
            points += [f"### {label}", ""] + tree_lines(netlist, evaluated, names, net, depth) + [""]
            points += ["Loads:", ""] + [f"- {line}" for line in load_lines(netlist, net)] + [""]

    # Metal revision bit 0
    ties = sorted((name, cell, pins) for cell, name, pins in netlist.instances
                  if name.startswith(f"{CONFIG}g_revision[0].") and cell.startswith("TIE"))
    points += ["## Metal revision bit 0", ""]
    if not ties:
        points += ["The netlist has no tie cell of bit 0's pair.", ""]
        failed = True
    for name, cell, pins in ties:
        for pin, net in pins.items():
            loads = load_lines(netlist, net)
            plural = "s" if len(loads) != 1 else ""
            points.append(f"- {base_cell(cell)} `{name}` pin {pin} drives `{net}` with {len(loads)} load{plural}")
            points += [f"  - {line}" for line in loads]
        if not pins:
            points.append(f"- {base_cell(cell)} `{name}` has no net")
    points.append("")
    return lines, failed, points


if __name__ == "__main__":
    sys.exit(main())
