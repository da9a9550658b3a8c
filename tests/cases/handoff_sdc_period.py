# Hand-off check case: the functional constraints at SS with an lclk period of 800 ps in place of 825
# view: mstg_ss.func.sdc
# runner: python
# expect: worst setup
import os
import re

text = open(os.environ["CASE_IN"]).read()
bad, count = re.subn(r"create_clock -name lclk -period 825\.0+ ", "create_clock -name lclk -period 800.0000 ", text)
assert count == 1, "no lclk clock of 825 ps"
open(os.environ["CASE_OUT"], "w").write(bad)
print("case: lclk period 800 ps")
