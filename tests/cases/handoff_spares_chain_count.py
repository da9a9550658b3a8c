# Hand-off check case: the chain list with one spare flop fewer off the chains than the netlist has
# view: mstg.scan_chains.txt
# runner: python
# expect: spare flops off the chains, the netlist has
import os
import re

text = open(os.environ["CASE_IN"]).read()
bad, count = re.subn(r"^spare flops off the chains: (\d+)$", lambda match: f"spare flops off the chains: {int(match[1]) - 1}",
                     text, flags=re.M)
assert count == 1, "no count of spare flops in the chain list"
open(os.environ["CASE_OUT"], "w").write(bad)
print("case: one spare flop fewer in the chain list")
