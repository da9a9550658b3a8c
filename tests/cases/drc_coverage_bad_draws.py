# DRC coverage case: a draw folder without windows, and one whose second window is cut short
import os
import shutil
import sys

DRAW = os.environ["CASE_DRAW"]
OUT = os.environ["CASE_OUT"]

source = os.path.join(DRAW, "drc")
if not os.path.isfile(os.path.join(source, "window1.gds")):
    sys.exit(f"case: {source} has no window1.gds to copy")

# Empty draw: the run's report and deck, no window
empty = os.path.join(OUT, "empty")
os.makedirs(os.path.join(empty, "drc"))
shutil.copy(os.path.join(DRAW, "report.json"), empty)
shutil.copy(os.path.join(source, "deck.drc"), os.path.join(empty, "drc"))

# Truncated draw: window0 whole, window1 cut to half its length, both with their logs
truncated = os.path.join(OUT, "truncated")
os.makedirs(os.path.join(truncated, "drc"))
shutil.copy(os.path.join(DRAW, "report.json"), truncated)
for name in ("window0.gds", "window0.log", "window1.log"):
    shutil.copy(os.path.join(source, name), os.path.join(truncated, "drc"))
with open(os.path.join(source, "window1.gds"), "rb") as stream:
    data = stream.read()
with open(os.path.join(truncated, "drc", "window1.gds"), "wb") as stream:
    stream.write(data[:len(data) // 2])
print(f"case: {empty} without windows, {truncated} with window1.gds cut to {len(data) // 2} of {len(data)} bytes")
