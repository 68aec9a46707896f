import pya

# klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS -r flow/lib/gds_image.py
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), max(height, 200))
