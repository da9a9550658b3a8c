#!/usr/bin/env python3
"""Scan chain list of the hand-off netlist, and its check against a trace of a netlist.

  handoff_chains.py write NETLIST FLOW_LIST OUTPUT   the chain list view, traced from NETLIST
  handoff_chains.py check LIST NETLIST               every chain of LIST against a trace of NETLIST

Each chain is traced in the netlist from scan_out back through SI and QN to its scan_in port, with
tests/scan/scan_chains.py, the tracer of the scan shift test. The clock of a chain is found by tracing
each flop's clock pin back through the tree's buffers and clock gates to a clock port, and a chain
whose flops reach more than one clock port fails. FLOW_LIST is the list that scan stitching wrote
(scan/mstg.scan_chains.txt); the view is written only when the netlist agrees with it on every chain's
ports, clock, length and flop order, since the repair after stitching may add buffers to a chain but
must not change it. Spare flops are scan flops that stay off the chains: the view gives their count, and
one found on a chain fails both.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import scan_chains  # noqa: E402

CLOCK_PORTS = ("lclk", "hclk", "auxclk")
SPARE_FLOP = re.compile(r"(^|\.)spare_g\d+_SDF\w+_\d+$")
SPARE_LINE = re.compile(r"^spare flops off the chains: (\d+)$", re.M)
HEADER = "chain scan_in scan_out clock length inversions"


def clock_of(drivers, aliases, instances, flop):
    """The clock port that reaches a flop's CLK pin through buffers and clock gates, or a reason."""
    net = instances[flop][1].get("CLK")
    inverted = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        net = aliases.get(net, net)
        if net in CLOCK_PORTS:
            return net if inverted % 2 == 0 else f"{net} inverted"
        if net not in drivers:
            return f"undriven net {net}"
        name, pin = drivers[net]
        master, pins = instances[name]
        if re.match(r"(BUF|HB|CKBUF)", master):
            net = pins.get("A")
        elif master.startswith("INV"):
            inverted += 1
            net = pins.get("A")
        elif master.startswith("ICG") and pin == "GCLK":
            net = pins.get("CLK")
        else:
            return f"{master} {name}/{pin}"
    return f"no clock port from {flop}"


def trace_all(path):
    """{chain: (scan_in, scan_out, clock, flops, inversions, problems)} of a netlist, and its spare flops."""
    drivers, aliases, instances, count = scan_chains.read_netlist(path)
    spares = sorted(name for name, (master, _) in instances.items() if SPARE_FLOP.search(name) and master.startswith("SDF"))
    chains = {}
    for chain in range(count):
        downstream = {}
        flops, inversions, start = scan_chains.trace(drivers, aliases, instances, chain, downstream)
        problems = []
        if start != f"scan_in[{chain}]":
            problems.append(f"chain {chain} reaches {start}, not scan_in[{chain}]")
        clocks = sorted({clock_of(drivers, aliases, instances, flop) for flop in flops})
        if len(clocks) != 1 or clocks[0] not in CLOCK_PORTS:
            problems.append(f"chain {chain} is clocked by {', '.join(clocks) or 'nothing'}")
        on_chain = [flop for flop in flops if SPARE_FLOP.search(flop)]
        if on_chain:
            problems.append(f"chain {chain} holds {len(on_chain)} spare flops, as {on_chain[0]}")
        positions = [(flop, inversions - downstream[flop] - 1) for flop in flops]
        chains[chain] = (start, f"scan_out[{chain}]", clocks[0] if len(clocks) == 1 else "mixed", positions,
                         inversions, problems)
    return chains, spares


def read_flow_list(path):
    """{chain: (scan_in, scan_out, clock, [flop, ...])} of the list that scan stitching wrote."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = (words[2], words[3], words[4], [])
        elif current is not None:
            chains[current][3].append(words[1].replace("\\", ""))
    return chains


def read_view(path):
    """{chain: (scan_in, scan_out, clock, length, inversions)} of a chain list view."""
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0].isdigit():
            rows[int(words[0])] = (words[1], words[2], words[3], int(words[4]), int(words[5]))
    return rows


def write(netlist, flow_list, output):
    traced, spares = trace_all(netlist)
    planned = read_flow_list(flow_list)
    problems = [problem for entry in traced.values() for problem in entry[5]]
    if sorted(traced) != sorted(planned):
        problems.append(f"the netlist has chains {sorted(traced)}, the flow's list {sorted(planned)}")
    for chain in sorted(set(traced) & set(planned)):
        scan_in, scan_out, clock, positions, inversions, _ = traced[chain]
        listed = planned[chain]
        if (scan_in, scan_out, clock) != listed[:3]:
            problems.append(f"chain {chain} is {scan_in} to {scan_out} on {clock} in the netlist, "
                            f"{listed[0]} to {listed[1]} on {listed[2]} in the flow's list")
        if [flop for flop, _ in positions] != listed[3]:
            problems.append(f"chain {chain} holds {len(positions)} flops in the netlist and {len(listed[3])} in the "
                            f"flow's list, or the same flops in another order")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(f"scan chain list: {len(problems)} problems, no view written")

    lines = [
        "# mstg scan chains, traced from the hand-off netlist mstg.v by scripts/handoff_chains.py (make handoff)",
        "# and found equal to the chain list of scan stitching in ports, clock, length and flop order.",
        "# length: scan flops on the chain. inversions: inverting stages from scan_in to scan_out, that is each",
        "# flop (an SDFH drives the next SI from QN) and each inverter on the way. scan_out gives the bit shifted",
        "# in length cycles earlier, inverted when inversions is odd. Below the table each flop is listed with",
        "# its position (0 next to scan_in) and the inversions from scan_in to the value that it holds.",
        "# The spare flops (spare_gNN_SDFHx1_i) are scan flops with D, SE and SI tied low, on no chain.",
        "",
        HEADER,
    ]
    for chain in sorted(traced):
        scan_in, scan_out, clock, positions, inversions, _ = traced[chain]
        lines.append(f"{chain} {scan_in} {scan_out} {clock} {len(positions)} {inversions}")
    lines += ["", f"spare flops off the chains: {len(spares)}"]
    lines += ["", "chain position instance inversions"]
    for chain in sorted(traced):
        for position, (flop, held) in enumerate(traced[chain][3]):
            lines.append(f"{chain} {position} {flop} {held}")
    with open(output + ".partial", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(output + ".partial", output)
    total = sum(len(entry[3]) for entry in traced.values())
    print(f"scan chain list: {len(traced)} chains, {total} flops, {len(spares)} spare flops off the chains, written to {output}")


def check(view, netlist):
    """Each row of the view against the netlist's trace; prints FAIL lines and one summary line."""
    rows = read_view(view)
    traced, spares = trace_all(netlist)
    problems = [problem for entry in traced.values() for problem in entry[5]]
    if not rows:
        problems.append(f"no chain rows in {view}")
    listed_spares = SPARE_LINE.search(open(view).read())
    if not listed_spares:
        problems.append("the list gives no count of spare flops off the chains")
    elif int(listed_spares[1]) != len(spares):
        problems.append(f"the list gives {listed_spares[1]} spare flops off the chains, the netlist has {len(spares)}")
    for chain in sorted(set(rows) | set(traced)):
        if chain not in rows:
            problems.append(f"chain {chain} of the netlist is not in the list")
            continue
        if chain not in traced:
            problems.append(f"chain {chain} of the list is not in the netlist")
            continue
        scan_in, scan_out, clock, positions, inversions, _ = traced[chain]
        found = (scan_in, scan_out, clock, len(positions), inversions)
        if rows[chain] != found:
            problems.append(f"chain {chain} is {' '.join(map(str, rows[chain]))} in the list and "
                            f"{' '.join(map(str, found))} in the netlist")
    for problem in problems:
        print(f"FAIL: {problem}")
    summary = ", ".join(f"{chain}:{rows[chain][2]}/{rows[chain][3]}" for chain in sorted(rows))
    chained = {flop for entry in traced.values() for flop, _ in entry[3]}
    off = len([flop for flop in spares if flop not in chained])
    print(f"chain list: {'FAIL' if problems else 'PASS'}, {len(rows)} chains (chain:clock/length {summary}), "
          f"{off} of {len(spares)} spare flops off the chains")
    return 1 if problems else 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        write(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(check(*sys.argv[2:]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
