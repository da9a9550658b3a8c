# Hand-off check case: the chain test's first unmasked unload bit of chain 0 inverted in the pattern file
# view: mstg.patterns
# runner: python
# expect: pattern 0: unload chain 0 bit
import os

flipped = 0
with open(os.environ["CASE_IN"]) as source, open(os.environ["CASE_OUT"], "w") as bad:
    pattern = None
    for line in source:
        words = line.split()
        if words and words[0] == "pattern":
            pattern = words[1]
        if not flipped and pattern == "0" and words[:2] == ["unload", "0"]:
            bits = words[2]
            position = next(k for k, bit in enumerate(bits) if bit in "01")
            bits = bits[:position] + ("1" if bits[position] == "0" else "0") + bits[position + 1:]
            line = f"unload 0 {bits}\n"
            flipped = 1
        bad.write(line)
assert flipped, "no unload of chain 0 in pattern 0"
