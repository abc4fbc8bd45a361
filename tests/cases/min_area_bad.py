# A bad case for scripts/min_area_markers.py: a lone Metal5 pad of 0.29 x 0.2 um (0.058 um2, under the
# least 0.144 um2) under an M5.d marker, and a Metal3 wire of 2 x 0.2 um under an M3.d marker, which stands.
# klayout -b -r tests/cases/min_area_bad.py -rd out=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("min_area_bad")
cell.shapes(layout.layer(67, 0)).insert(db.DBox(10.0, 10.0, 10.29, 10.2))
cell.shapes(layout.layer(30, 0)).insert(db.DBox(20.0, 10.0, 22.0, 10.2))
layout.write(globals()["out"])
