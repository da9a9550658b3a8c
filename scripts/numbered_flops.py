"""Flops of a gate-level netlist that carry a generated name instead of their RTL register name."""
import argparse
import gzip
import re
import sys

# A register bit as synthesis names it: the RTL name, its bit indices, then _reg
REGISTER = re.compile(r"^[A-Za-z][A-Za-z0-9_$]*(\[\d+\])*_reg$")

# Flops that the flow adds itself and that no RTL register stands behind
FLOW_FLOPS = {
    "spare": re.compile(r"^spare_g\d+_\w+$"),
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b")
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Sequential cells of the kit: those with a ff, latch or statetable group. Integrated clock gates are kept
# apart, since they are instances of the RTL's clock-gate wrapper and hold no register.
def read_sequential(paths):
    flops = set()
    gates = set()
    for path in paths:
        cell = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    gates.add(cell)
                elif re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    flops.add(cell)
    if not flops:
        raise ValueError("no sequential cell in " + " ".join(paths))
    return flops - gates, gates


# Instances of every module: a list of (module, master, name). Anything that is not a declaration, an
# assign or an instance stops the parse.
def read_instances(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    instances = []
    modules = 0
    body = re.split(r"\bendmodule\b", text)
    if body[-1].strip():
        raise ValueError(f"text after the last endmodule: {body[-1].strip()[:80]}")
    for chunk in body[:-1]:
        statements = [statement.strip() for statement in chunk.split(";")]
        header = statements[0]
        match = re.match(rf"^module\s+({IDENTIFIER})", header)
        if not match:
            raise ValueError(f"no module header in: {header[:80]}")
        module = match.group(1)
        modules += 1
        for statement in statements[1:]:
            if not statement or DECLARATION.match(statement) or re.match(r"^assign\b", statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement in module {module}: {statement[:120]}")
            instances.append((module, match.group(1), match.group(2).lstrip("\\")))
    if modules == 0:
        raise ValueError("no module")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's sequential libraries")
    args = parser.parse_args()

    try:
        flops, gates = read_sequential(args.liberty)
        instances = read_instances(args.netlist)
    except (OSError, ValueError) as error:
        print(f"numbered flops: cannot read: {error}")
        return 1

    counted = 0
    skipped = {}
    clock_gates = 0
    offenders = []
    for module, master, name in instances:
        if master in gates:
            clock_gates += 1
            continue
        if master not in flops:
            if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)", master):
                print(f"numbered flops: {master} ({name}) looks sequential but is in none of the libraries")
                return 1
            continue
        leaf = name.split(".")[-1]
        kind = next((kind for kind, pattern in FLOW_FLOPS.items() if pattern.match(leaf)), None)
        if kind:
            skipped[kind] = skipped.get(kind, 0) + 1
            continue
        counted += 1
        if not REGISTER.match(leaf):
            offenders.append((module, master, name))

    if counted == 0:
        print(f"numbered flops: no functional flop found in {args.netlist}")
        return 1
    for module, master, name in offenders:
        print(f"numbered flop: {name} ({master}) in module {module}")
    others = ", ".join(f"{count} {kind} flops" for kind, count in sorted(skipped.items())) or "no flow flops"
    print(f"numbered flops: {len(offenders)} of {counted} functional flops have no register name "
          f"({others} and {clock_gates} clock gates not counted) in {args.netlist}")
    return 1 if offenders else 0


if __name__ == "__main__":
    sys.exit(main())
