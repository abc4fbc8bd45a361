# one transistor gate whose poly reaches a 50 x 50 um Metal1 plate with no diode on the net
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
shapes = {name: layout.layer(number, 0) for name, number in
          {"activ": 1, "gatpoly": 5, "cont": 6, "metal1": 8}.items()}

def box(layer, x0, y0, x1, y1):
    top.shapes(shapes[layer]).insert(db.DBox(x0, y0, x1, y1))

box("activ", 0.0, 0.0, 1.0, 1.0)
box("gatpoly", 0.435, -0.2, 0.565, 2.0)
box("gatpoly", 0.3, 1.5, 0.7, 2.0)
box("cont", 0.41, 1.66, 0.57, 1.82)
box("metal1", 0.3, 1.55, 50.3, 51.55)
layout.write(out)
