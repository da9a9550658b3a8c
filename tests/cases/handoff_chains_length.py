# Hand-off check case: the chain list with chain 3 one flop shorter than the netlist's
# view: mstg.scan_chains.txt
# runner: python
# expect: chain 3 is
import os
import re

text = open(os.environ["CASE_IN"]).read()
bad, count = re.subn(r"^3 (scan_in\[3\] scan_out\[3\] \w+) (\d+) ", lambda match: f"3 {match[1]} {int(match[2]) - 1} ", text, flags=re.M)
assert count == 1, "no row of chain 3"
open(os.environ["CASE_OUT"], "w").write(bad)
print("case: chain 3 one flop shorter in the list")
