#!/usr/bin/env python3
"""Pattern file with one expected bit flipped: the chain test and the first capture pattern with an unmasked
output, whose first unmasked output bit (or, without one, first unmasked unload bit) is inverted."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pattern_sim_flipped.py PATTERNS OUTPUT")
    lines = open(sys.argv[1]).read().splitlines()
    header = []
    patterns = []
    for line in lines:
        if line.startswith("pattern "):
            patterns.append([line])
        elif line == "end":
            break
        elif patterns:
            patterns[-1].append(line)
        elif not line.startswith("patterns "):
            header.append(line)
    outputs = next(line.split()[2:] for line in header if line.startswith("outputs "))

    chain_test = next(p for p in patterns if p[0].split()[2] == "chain")
    captures = [p for p in patterns if p[0].split()[2] == "capture"]
    if not captures:
        sys.exit("pattern_sim_flipped.py: no capture pattern")
    def unmasked_outputs(line):
        words = line.split()
        return words[0] == "outputs" and len(words) > 1 and set(words[1]) - {"X"}

    chosen = next((p for p in captures if any(unmasked_outputs(line) for line in p)), captures[0])
    index = chosen[0].split()[1]
    for number, line in enumerate(chosen):
        words = line.split()
        if unmasked_outputs(line):
            position = next(k for k, c in enumerate(words[1]) if c != "X")
            where = f"output {outputs[position]}"
            text = words[1]
            break
        if words[0] == "unload" and len(words) > 2 and set(words[2]) - {"X"}:
            position = next(k for k, c in enumerate(words[2]) if c != "X")
            where = f"unload chain {words[1]} bit {position}"
            text = words[2]
            break
    else:
        sys.exit(f"pattern_sim_flipped.py: pattern {index} has no unmasked bit")
    old = text[position]
    flipped = text[:position] + ("1" if old == "0" else "0") + text[position + 1:]
    chosen[number] = line.replace(text, flipped)

    body = header + ["patterns 2"] + chain_test + chosen + ["end"]
    open(sys.argv[2], "w").write("\n".join(body) + "\n")
    print(f"pattern sim case: pattern {index} {where} expected {old}, flipped to {flipped[position]}")


if __name__ == "__main__":
    main()
