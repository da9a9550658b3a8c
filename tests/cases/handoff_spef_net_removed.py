# Hand-off check case: the SS parasitics without the net of phy_tx_valid
# view: mstg_ss.spef
# runner: python
# expect: drivers unannotated with mstg_ss\.spef
import os
import re

text = open(os.environ["CASE_IN"]).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
index = next(number for number, name in names.items() if name == "phy_tx_valid")
start = text.index(f"\n*D_NET *{index} ") + 1
end = text.index("*END\n", start) + len("*END\n")
open(os.environ["CASE_OUT"], "w").write(text[:start] + text[end:])
print(f"case: *D_NET *{index} (phy_tx_valid) removed")
