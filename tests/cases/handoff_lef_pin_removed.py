# Hand-off check case: the abstract without the pin phy_tx_valid
# view: mstg.lef
# runner: python
# expect: pin phy_tx_valid of the database is missing from the abstract
import os
import re

text = open(os.environ["CASE_IN"]).read()
bad, count = re.subn(r"\n  PIN phy_tx_valid\n.*?\n  END phy_tx_valid\n", "\n", text, flags=re.S)
assert count == 1, "no pin phy_tx_valid in the abstract"
open(os.environ["CASE_OUT"], "w").write(bad)
print("case: PIN phy_tx_valid removed from the abstract")
