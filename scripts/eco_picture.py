# klayout -zz -r scripts/eco_picture.py -rd base=GDS -rd changed=GDS -rd lyp=LYP -rd png=PNG -rd box=X0,Y0,X1,Y1
#   -rd width=W -rd height=H
# The wires and vias that a metal-only change adds, over the outlines of the placed cells, in a window
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

ROUTING = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
OUTLINE = (189, 0)

x0, y0, x1, y1 = (float(value) for value in box.split(","))


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


base_layout, base_top = load(base)
changed_layout, changed_top = load(changed)
window = db.Box(db.DBox(x0, y0, x1, y1).to_itype(changed_layout.dbu))

picture = db.Layout()
picture.dbu = changed_layout.dbu
top = picture.create_cell("change")
added_count = 0
for layer, datatype in ROUTING:
    shapes = []
    for layout, cell in ((base_layout, base_top), (changed_layout, changed_top)):
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(cell.begin_shapes_rec_touching(index, window)) & db.Region(window)
        shapes.append(region.merged())
    added = shapes[1] - shapes[0]
    added_count += added.count()
    top.shapes(picture.layer(layer, datatype)).insert(added)

# cell outlines for the places
outlines = db.Region()
for instance in changed_top.each_overlapping_inst(window):
    outlines.insert(instance.bbox())
top.shapes(picture.layer(*OUTLINE)).insert((outlines & db.Region(window)).edges())

path = os.path.join(tempfile.mkdtemp(), "change.gds")
picture.write(path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(png, int(width), int(height))
print(f"eco picture: {added_count} added shapes in the window, {png}")
