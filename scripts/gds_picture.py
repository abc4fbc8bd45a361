# klayout -zz -r scripts/gds_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG -rd width=W -rd height=H
#   [-rd box=X0,Y0,X1,Y1] [-rd layers=LAYER/DATATYPE,...]
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
if "layers" in globals():
    shown = set(layers.split(","))
    item = view.begin_layers()
    while not item.at_end():
        node = item.current()
        node.visible = f"{node.source_layer}/{node.source_datatype}" in shown
        item.next()
if "box" in globals():
    x0, y0, x1, y1 = (float(value) for value in box.split(","))
    view.zoom_box(db.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(png, int(width), int(height))
