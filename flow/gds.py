import os
import re

import pya

# Variables from klayout -rd: design, def_file, lyt, lefs, gds_files, allow_empty, out.
# Faults are raised as errors: a script that calls sys.exit here ends with status 0.
lef_list = [os.path.abspath(path) for path in lefs.split()]
gds_list = [os.path.abspath(path) for path in gds_files.split()]
empty_allowed = re.compile(allow_empty) if allow_empty else None

# LAYOUT FROM DEF
# The technology's LEF paths count from the DEF's folder, so every LEF is named here with its
# full path. A DEF streamed without the technology LEF loses its vias, with a warning alone.
# Regions and blockages would land on layers of their own, outside the layer map.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: no cell {design} in {def_file}")

# CELL LAYOUTS
# The LEF shapes of each cell are cleared and the cell's own layout is read into it, so that
# the cells stay instances of the library's and the blocks' layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_list:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.parent_cells() == 0:
        continue
    if empty_allowed and empty_allowed.fullmatch(cell.name):
        continue
    missing.append(cell.name)
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Top cells other than the design come from the cell libraries and are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so that the same layout gives the same file, as sign-off compares them by hash
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds: wrote {out}, {top.child_instances()} instances in {design}")
