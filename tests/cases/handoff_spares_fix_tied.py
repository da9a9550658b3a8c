# Hand-off check case: the spare list with a fix mark on the first INVx2 spare of the sideband responder,
# which the database still has tied, as no fix wired it
# view: spares.csv
# runner: python
# expect: input A of u_sideband\.spare_g\d+_INVx2_0 is on the tie net u_sideband\.spare_g\d+_low_\d+, though the list marks it wired by planted fix
import os

lines = open(os.environ["CASE_IN"]).readlines()
row = next(line for line in lines if line.startswith("u_sideband.spare_g") and "_INVx2_0," in line)
fields = row.rstrip("\n").split(",")
if fields[-1]:
    raise SystemExit(f"case: the row of {fields[0]} already has the fix mark {fields[-1]}")
fields[-1] = "planted fix"
open(os.environ["CASE_OUT"], "w").writelines(",".join(fields) + "\n" if line == row else line for line in lines)
print(f"case: fix mark put on {fields[0]}")
