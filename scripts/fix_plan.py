#!/usr/bin/env python3
"""Logical difference and patch check of the metal-only fix.

    fix_plan.py diff   --old-rtl OLD.json --new-rtl NEW.json --netlist BASE.v --libs ... --report FILE
    fix_plan.py verify --new-rtl NEW.json --netlist FIXED.v --libs ... --report FILE

diff lists the registers whose next state differs between the two RTLs, and finds the base netlist's
nets that carry named RTL signals of the sideband. verify compares the next state of every register of
a netlist with the new RTL and fails on any difference inside the sideband, or on a register of the
sideband that it cannot pair. Both work on random register states, with blocks of states that hold the
sideband's message checks, reply start and reply byte conditions, since those are rare at random. This
finds the points and catches a wrong patch; the proof is sign-off's equiv and rtl.
"""
import argparse
import sys
import zlib

import numpy as np

import fix_logic as logic

UNIT = "u_sideband."


def register(name):
    return f"{UNIT}{name}_reg"


# Blocks of register states: random, then each with some registers held
MESSAGE = {register(name): value for name, value in [
    ("message_end", 1), ("crc4_done", 1), ("crc4_good", 1), ("crc8_done", 1), ("crc8_good", 1), ("overrun", 0),
    ("crc8_index[6]", 0), ("lct_one", 1), ("broadcast", 0), ("path", 0), ("rx_somt", 1), ("rx_eomt", 1),
    ("reply_pending", 0), ("reply_active", 0), ("aux_tx_valid", 0)]}
SHORT = dict(MESSAGE, **{register(f"body_length[{bit}]"): 0 for bit in range(2, 6)})
LENGTH = dict(SHORT, **{register("body_length[1]"): 1})
NAK_BYTE = {register(name): value for name, value in [
    ("reply_active", 1), ("aux_tx_valid", 0), ("msg_layout[0]", 1), ("msg_layout[1]", 1), ("tx_index[0]", 1),
    ("tx_index[1]", 1), ("tx_index[2]", 0), ("tx_index[3]", 0), ("tx_index[4]", 0)]}
BLOCKS = [{}, MESSAGE, SHORT, LENGTH,
          dict(LENGTH, **{register("request_link"): 1, register("request_enum"): 0}),
          dict(LENGTH, **{register("request_enum"): 1, register("request_link"): 0}),
          {register("reply_pending"): 1, register("topo_packet"): 0, register("reply_active"): 0},
          NAK_BYTE]

SIGNALS = ["known_request", "length_right", "accept", "reply_busy", "reply_start", "tx_load", "tx_final"] + \
    [f"tx_byte[{bit}]" for bit in range(8)]


class Values:
    def __init__(self):
        self.cache = {}
        self.per_block = logic.WORDS // len(BLOCKS)

    def value(self, key):
        found = self.cache.get(key)
        if found is None:
            generator = np.random.default_rng(zlib.crc32(key.encode()))
            found = generator.integers(0, 2**64, logic.WORDS, dtype=np.uint64)
            if key.startswith("reg:"):
                for index, block in enumerate(BLOCKS):
                    if key[4:] in block:
                        found[index * self.per_block:(index + 1) * self.per_block] = logic.ONES if block[key[4:]] else 0
            self.cache[key] = found
        return found


def netlist_values(values, netlist, registers):
    def free(kind, key):
        if kind == "port":
            return values.value("port:" + key)
        name, pin, cell = key
        if name in registers and pin == "QN":
            return ~values.value("reg:" + name)
        return values.value(f"cell:{name}:{pin}")
    return netlist.evaluate(free)


def rtl_values(values, design):
    def free(kind, key):
        if kind in ("port", "reg"):
            return values.value(f"{kind}:{key}")
        name, pin, cell = key
        return values.value(f"cell:{name}:{pin}")
    return design.evaluate(free, hold={"scan_en": 0})


def next_states(netlist, evaluated):
    found = {}
    for name, (index, cell, pins) in netlist.registers().items():
        if "D" in pins and pins["D"] in evaluated:
            found[name] = evaluated[pins["D"]]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["diff", "verify"])
    parser.add_argument("--old-rtl")
    parser.add_argument("--new-rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = logic.read_liberty(args.libs)
    new = logic.YosysDesign(args.new_rtl)
    registers = set(new.flops)
    netlist = logic.Netlist(args.netlist, cells, hold={"scan_en": 0})
    values = Values()
    evaluated = netlist_values(values, netlist, registers)
    new_values = rtl_values(values, new)
    new_next = new.next_states(new_values)
    lines = []

    if args.command == "diff":
        if not args.old_rtl:
            parser.error("diff needs --old-rtl")
        old = logic.YosysDesign(args.old_rtl)
        old_values = rtl_values(values, old)
        old_next = old.next_states(old_values)
        changed = sorted(name for name in new_next if name.startswith(UNIT) and name in old_next
                         and not np.array_equal(new_next[name], old_next[name]))
        netlist_next = next_states(netlist, evaluated)
        unpaired = sorted(name for name in old_next if name.startswith(UNIT) and name not in netlist_next)
        differ = sorted(name for name in old_next if name.startswith(UNIT) and name in netlist_next
                        and not np.array_equal(old_next[name], netlist_next[name]))
        lines.append(f"fix plan: {len(changed)} sideband registers change their next state from release 1.2's RTL")
        lines.extend(f"  changed {name}" for name in changed)
        sideband = [name for name in old_next if name.startswith(UNIT)]
        lines.append(f"fix plan: the base netlist pairs {len(sideband) - len(unpaired)} of {len(sideband)} sideband registers by name, "
                     f"{len(unpaired)} unpaired, {len(differ)} of them differ from release 1.2's RTL")
        signatures = {}
        for net, value in evaluated.items():
            signatures.setdefault(value.tobytes(), []).append("+" + net)
            signatures.setdefault((~value).tobytes(), []).append("-" + net)
        for signal in SIGNALS:
            bit = old.names.get(UNIT + signal)
            if bit is None:
                lines.append(f"  signal {signal}: not in the RTL")
                continue
            found = signatures.get(old_values[bit].tobytes(), [])
            lines.append(f"  signal {signal}: " + (" ".join(found[:6]) if found else "no net of the base netlist"))
        failed = bool(unpaired or differ)
    else:
        netlist_next = next_states(netlist, evaluated)
        compared = [name for name in new_next if name.startswith(UNIT)]
        unpaired = sorted(name for name in compared if name not in netlist_next)
        differ = sorted(name for name in compared if name in netlist_next and not np.array_equal(new_next[name], netlist_next[name]))
        lines.append(f"fix plan: {len(compared) - len(unpaired) - len(differ)} of {len(compared)} sideband registers have "
                     f"the new RTL's next state over {logic.WORDS * 64} register states, {len(differ)} differ, {len(unpaired)} unpaired")
        lines.extend(f"  differs {name}" for name in differ[:40])
        lines.extend(f"  unpaired {name}" for name in unpaired[:40])
        failed = bool(differ or unpaired)

    lines.append(f"fix plan: {'FAIL' if failed else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
