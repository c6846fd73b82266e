import sys

import klayout.db as db

# Copies a level's GDS with one box added in its top cell, given in um:
#   break_edges.py IN OUT TOP LAYER/DATATYPE LEFT BOTTOM RIGHT TOP
source, target, top_name, layer = sys.argv[1:5]
left, bottom, right, top = (float(value) for value in sys.argv[5:9])

layout = db.Layout()
layout.read(source)
cell = layout.cell(top_name)
if cell is None:
    raise SystemExit(f"break_edges: no cell {top_name} in {source}")
number, datatype = (int(value) for value in layer.split("/"))
cell.shapes(layout.layer(number, datatype)).insert(db.DBox(left, bottom, right, top))
layout.write(target)
print(f"break_edges: {target} with a {layer} box at ({left}, {bottom}) to ({right}, {top}) in {top_name}")
