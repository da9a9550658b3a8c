"""Planted case of make fix-plan-case: metal revision bit 0 moved to the other cell of its tie pair."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = {"H": r"(TIEHIx1_ASAP7_75t_\w+\s+\\u_cfg\.g_revision\[0\]\.u_bit\.u_tiehi\s*\(\.H\()([^)]*)(\)\))",
           "L": r"(TIELOx1_ASAP7_75t_\w+\s+\\u_cfg\.g_revision\[0\]\.u_bit\.u_tielo\s*\(\.L\()([^)]*)(\)\))"}
found = {pin: re.findall(expression, text) for pin, expression in pattern.items()}
if any(len(matches) != 1 for matches in found.values()):
    sys.exit(f"{source}: no single tie pair of metal revision bit 0 with both outputs connected")
nets = {pin: matches[0][1] for pin, matches in found.items()}
text = re.sub(pattern["H"], lambda match: match.group(1) + nets["L"] + match.group(3), text)
text = re.sub(pattern["L"], lambda match: match.group(1) + nets["H"] + match.group(3), text)
open(target, "w").write(text)
print(f"revision bit 0: {nets['L'].strip()} now on the TIEHI, {nets['H'].strip()} on the TIELO")
