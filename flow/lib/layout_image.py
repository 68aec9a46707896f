import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
lefs = [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 235/0"
lefdef.produce_obstructions = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_labels = False
lefdef.produce_via_geometry = False
lefdef.map_file = ""

# DISPLAY
# Cells and blocks as outlines, supply straps on M5 to M7, pins in red
styles = {
    "OUTLINE": ("#404040", "#c8d8f0", 0),
    "M5": ("#e0a030", "#e0a030", 1),
    "M6": ("#30a060", "#30a060", 1),
    "M7": ("#6040c0", "#6040c0", 1),
}

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name.split(".")[0]
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.visible = False
    if name.endswith("PIN"):
        node.visible = True
        node.frame_color = node.fill_color = 0xd02020
        node.dither_pattern = 0
    elif base in styles and (base == "OUTLINE" or "." not in name):
        frame, fill, pattern = styles[base]
        node.visible = True
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

bbox = layout.top_cell().bbox()
height = 1600
width = max(400, int(height * bbox.width() / bbox.height()))
if width > 2400:
    width, height = 2400, max(400, int(2400 * bbox.height() / bbox.width()))
view.save_image(png_path, width, height)
