import os
import sys

import pya

# klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd map=MAP -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd def=D.def -rd out=O.gds
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = globals()["map"]
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
lefdef.lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
lefdef.read_lef_with_def = False
# every macro becomes an empty cell of its own name, which the cell layouts fill below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}

# cell layouts, each replacing the empty cell of its name
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in globals()["gds"].split():
    layout.read(path, cells)

# cells that the design does not place come in with the libraries and go again
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in placed
               if layout.cell(name) is None or layout.cell(name).is_empty())
if empty:
    print(f"gds: {len(empty)} placed cells have no layout: {' '.join(empty[:20])}")
    sys.exit(1)

# no time stamps in the headers, so that a rebuild writes the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(globals()["out"], options)
print(f"gds: {globals()['out']}, top cell {top.name}, {len(placed)} cell kinds")
