# Hand-off check case: the spare list without the fix's mark on the NOR3x1 spare that the fix wired in group 43
# view: spares.csv
# runner: python
# expect: output Y of u_sideband\.spare_g43_NOR3x1_0 drives u_sideband\.nak_port3_n, which has 1 other pin
import os

lines = open(os.environ["CASE_IN"]).readlines()
row = next(line for line in lines if line.startswith("u_sideband.spare_g43_NOR3x1_0,"))
fields = row.rstrip("\n").split(",")
if not fields[-1]:
    raise SystemExit("case: the row of u_sideband.spare_g43_NOR3x1_0 has no fix mark")
fields[-1] = ""
open(os.environ["CASE_OUT"], "w").writelines(",".join(fields) + "\n" if line == row else line for line in lines)
print(f"case: fix mark removed from {fields[0]}")
