# Hand-off check case: the spare list without the row of the first NAND2x1 spare of the SDP inserter
# view: spares.csv
# runner: python
# expect: u_sdp\.spare_g\d+_NAND2x1_0 of the database is not in the list
import os

lines = open(os.environ["CASE_IN"]).readlines()
row = next(line for line in lines if line.startswith("u_sdp.spare_g") and "_NAND2x1_0," in line)
open(os.environ["CASE_OUT"], "w").writelines(line for line in lines if line != row)
print(f"case: row of {row.split(',')[0]} removed")
