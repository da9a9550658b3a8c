# Hand-off check case: the PHY-interface table's CSV without phy_tx_data[5] at FF
# view: phy_timing.csv
# runner: python
# expect: FF: 70 ports in phy_timing\.csv
import os

lines = open(os.environ["CASE_IN"]).readlines()
bad = [line for line in lines if not line.startswith("ff,phy_tx_data[5],")]
assert len(bad) == len(lines) - 1, "no FF row of phy_tx_data[5]"
open(os.environ["CASE_OUT"], "w").writelines(bad)
print("case: FF row of phy_tx_data[5] removed")
