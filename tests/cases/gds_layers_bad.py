# two small layouts for the layer comparison's failing case: the changed one moves a Metal2 wire, which is
# allowed, and adds an Activ shape, which is not
#   klayout -zz -r tests/cases/gds_layers_bad.py -rd out=FOLDER
import os

import klayout.db as db

for name, changed in (("base", False), ("changed", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rcw_top")
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 200))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 200, 10000 if not changed else 12000))
    if changed:
        top.shapes(layout.layer(1, 0)).insert(db.Box(500, 500, 1500, 1500))
    layout.write(os.path.join(out, f"{name}.gds"))
