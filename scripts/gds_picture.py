# klayout -zz -r scripts/gds_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG -rd width=W -rd height=H
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
