# Hand-off check case: the layout with the label of host_tvalid moved from the north edge to the west edge
# view: mstg.gds
# runner: klayout
# expect: pin host_tvalid is labelled on M5 at 0\.100
import os

try:
    import klayout.db as db
except ImportError:
    import pya as db

layout = db.Layout()
layout.read(os.environ["CASE_IN"])
top = layout.top_cells()[0]
labels = layout.find_layer(50, 2)
moved = 0
for shape in list(top.shapes(labels).each()):
    if shape.is_text() and shape.text_string == "host_tvalid":
        shape.text = db.Text("host_tvalid", db.Trans(round(0.1 / layout.dbu), round(80.0 / layout.dbu)))
        moved += 1
assert moved == 1, f"{moved} labels host_tvalid on M5"
layout.write(os.environ["CASE_OUT"])
print("case: label host_tvalid moved to 0.1 80.0")
