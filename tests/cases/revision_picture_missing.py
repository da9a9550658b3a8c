# Revision picture case: a copy of the final DEF without the tie pair of bit 3
import os
import re
import sys

SOURCE = os.environ["CASE_DEF"]
TARGET = os.environ["CASE_OUT"]
CELL = re.compile(r"u_cfg\.g_revision\\?\[3\\?\]\.u_bit\.u_tie(hi|lo)$")
PIN = re.compile(r"\(\s*u_cfg\.g_revision\\?\[3\\?\]\.u_bit\.u_tie(hi|lo)\s+\S+\s*\)\s*")

# The pair's components go, then its pins on the nets, and a net left without pins goes too
output = []
section = None
statement = []
removed = []
pins = 0
dropped = 0
with open(SOURCE) as stream:
    for line in stream:
        words = line.split()
        if section is None:
            output.append(line)
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section, header, kept = words[0], len(output) - 1, 0
            continue
        if words[:1] == ["END"] and not statement:
            output[header] = "%s %d ;\n" % (section, kept)
            output.append(line)
            section = None
            continue
        statement.append(line)
        if not words or not words[-1].endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if section == "COMPONENTS" and CELL.match(text.split()[1]):
            removed.append(text.split()[1].replace("\\", ""))
            continue
        if section == "NETS" and PIN.search(text):
            text, count = PIN.subn("", text)
            pins += count
            if text.split()[2] != "(":
                dropped += 1
                continue
        output.append(text)
        kept += 1

if len(removed) != 2:
    sys.exit("case: expected the two cells of bit 3 in %s, found %s" % (SOURCE, ", ".join(removed) or "none"))
with open(TARGET, "w") as stream:
    stream.writelines(output)
print("case: %s without %s (%d net pins removed, %d nets dropped)" % (TARGET, " and ".join(removed), pins, dropped))
