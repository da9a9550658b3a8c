# Layout comparison case: one cell moved by one site and one M7 wire removed from the final layout
import os
import subprocess
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BASE = os.path.abspath(os.environ["CASE_BASE"])
OUT = os.path.abspath(os.environ["CASE_OUT"])
OPENROAD = os.environ.get("OPENROAD", "openroad")
MOVED = os.path.join(OUT, "moved")
WIRE_LAYER = (70, 0)

MOVE_SCRIPT = """
read_db $::env(CASE_BASE)/final.odb
set block [ord::get_db_block]
set step [[[lindex [$block getRows] 0] getSite] getWidth]
set inst ""
foreach candidate [$block getInsts] {
  if {[string match SDF* [[$candidate getMaster] getName]] && [$candidate getPlacementStatus] == "PLACED"} {
    set inst $candidate
    break
  }
}
if {$inst eq ""} {
  error "case: no placed scan flop"
}
set master [$inst getMaster]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $step}] $y
puts "case: moved [$inst getName] [$master getName] $x $y [expr {$x + $step}] [$master getWidth] [$master getHeight] [$block getDbUnitsPerMicron]"
write_db $::env(CASE_MOVED)/final.odb
write_def $::env(CASE_MOVED)/final.def
"""


def fail(message):
    print(f"layout_compare_moved: FAIL, {message}")
    sys.exit(1)


# Scratch copy: every file but the final database and layout is the base run's own
os.makedirs(MOVED, exist_ok=True)
for name in sorted(os.listdir(BASE)):
    source = os.path.join(BASE, name)
    target = os.path.join(MOVED, name)
    if not os.path.isfile(source) or not name.endswith((".odb", ".spef", ".v")) or name == "final.odb":
        continue
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(source, target)

# Database: the first placed scan flop moves one site east
script = os.path.join(OUT, "move.tcl")
with open(script, "w") as stream:
    stream.write(MOVE_SCRIPT)
result = subprocess.run([OPENROAD, "-exit", "-no_init", "-threads", "1", script], capture_output=True, text=True,
                        env=dict(os.environ, CASE_MOVED=MOVED))
moves = [line.split() for line in result.stdout.splitlines() if line.startswith("case: moved")]
if result.returncode != 0 or len(moves) != 1:
    fail(f"OpenROAD could not move a cell (exit {result.returncode}): {result.stdout[-400:]}{result.stderr[-400:]}")
instance, master, x, y, moved_x, width, height, units = moves[0][2], moves[0][3], *map(int, moves[0][4:])
print(f"case: database {instance} ({master}) moved from {x / units} to {moved_x / units} um at y {y / units} um")

# Layout: the same instance moves, and the first signal wire on M7 goes
layout = db.Layout()
layout.read(os.path.join(BASE, "final.gds"))
top = layout.top_cells()[0]
# The GDS cells reach past their LEF outline, so the instance is the one whose transformation maps the
# outline onto the placed box of the DEF.
outline = db.DBox(0, 0, width / units, height / units)
placed = db.DBox(x / units, y / units, (x + width) / units, (y + height) / units)
matches = [inst for inst in top.each_inst()
           if inst.cell.name == master and (inst.dcplx_trans * outline).to_s() == placed.to_s()]
if len(matches) != 1:
    fail(f"{len(matches)} instances of {master} on {placed} in the GDS")
matches[0].transform(db.Trans(round((moved_x - x) / units / layout.dbu), 0))

layer = layout.find_layer(*WIRE_LAYER)
wires = [shape for shape in top.shapes(layer).each() if shape.property(1) not in (None, "VDD", "VSS")]
removed = wires[0]
net = removed.property(1)
wire = db.Region(removed.polygon)
removed.delete()
if (wire - db.Region(top.begin_shapes_rec(layer))).is_empty():
    fail(f"the wire of {net} on {WIRE_LAYER[0]}/{WIRE_LAYER[1]} is covered by other shapes")
layout.write(os.path.join(MOVED, "final.gds"))
print(f"case: layout {instance} moved one site, wire of {net} removed from layer {WIRE_LAYER[0]}/{WIRE_LAYER[1]}")

# Comparison of the base run with the scratch copy
command = [sys.executable, os.path.join(ROOT, "scripts", "layout_compare.py"), BASE, MOVED,
           "--work", os.path.join(OUT, "work"), "--report", os.path.join(OUT, "report.txt"), "--openroad", OPENROAD]
result = subprocess.run(command, capture_output=True, text=True)
print(result.stdout, end="")
lines = result.stdout.splitlines()
expected = {
    "exit status 1": result.returncode == 1,
    "DIFFER overall": lines[-1:] == ["DIFFER"],
    "database names the moved cell": any(line.startswith("database final.odb: DIFFER") and "components moved 1" in line
                                         for line in lines)
    and any(line.strip().startswith(f"components moved: {instance} ") for line in lines),
    "GDS names the wire layer": any(line.startswith("gds final.gds: DIFFER") for line in lines)
    and any(line.strip().startswith(f"layer {WIRE_LAYER[0]}/{WIRE_LAYER[1]}: ") for line in lines),
    "netlist equal": any(line.startswith("netlist final.v: equal") for line in lines),
    "first differing stage is the final one": "first differing stage: final (every stage output before it is equal)"
    in lines,
}
missed = [name for name, met in expected.items() if not met]
if missed:
    fail("the comparison missed: " + ", ".join(missed))
print(f"layout_compare_moved: PASS, {instance} and the M7 wire of {net} found")
