import collections
import sys

import klayout.db as db
import klayout.lay as lay

table_path, png_path = sys.argv[1:3]

# Units with the most flops get their own colour, the rest are grey
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x393b79, 0xad494a, 0x637939, 0x7b4173, 0x3182bd]
GREY = 0xc8c8c8

rows = []
with open(table_path) as table:
    for line in table:
        group, *box = line.rstrip("\n").split("\t")
        rows.append((group, [int(value) for value in box]))

counts = collections.Counter(group for group, _ in rows
                             if group not in ("die", "pin", "taps", "other") and not group.startswith("macro:"))
colours = {group: PALETTE[index] for index, (group, _) in enumerate(counts.most_common(len(PALETTE)))}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]


boxes = collections.defaultdict(list)
for group, (x1, y1, x2, y2) in rows:
    if group in ("die", "pin") or group.startswith("macro:"):
        key = group if group in ("die", "pin") else "macro"
    else:
        key = group if group in colours else "grey"
    top.shapes(layer_for(key)).insert(db.Box(x1, y1, x2, y2))
    boxes[group].append((x1, y1, x2, y2))

# Labels at each coloured unit's centre and on each macro
labels = layer_for("labels")
for group, members in boxes.items():
    if group in colours or group.startswith("macro:"):
        x = sorted((x1 + x2) // 2 for x1, _, x2, _ in members)[len(members) // 2]
        y = sorted((y1 + y2) // 2 for _, y1, _, y2 in members)[len(members) // 2]
        top.shapes(labels).insert(db.Text(group.replace("macro:", ""), x, y))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "layout"
view.clear_layers()
for key, layer in layers.items():
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.dither_pattern = 0
    node.width = 1
    if key == "die":
        node.frame_color = 0x000000
        node.dither_pattern = 1
    elif key == "macro":
        node.frame_color, node.fill_color, node.dither_pattern = 0x000000, 0xf0e0a0, 0
    elif key == "pin":
        node.frame_color = node.fill_color = 0xff0000
    elif key == "labels":
        node.frame_color = node.fill_color = 0x000000
    elif key == "grey":
        node.frame_color = node.fill_color = GREY
    else:
        node.frame_color = node.fill_color = colours[key]
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

die = top.bbox()
width = 2400
height = max(300, int(width * die.height() / die.width()))
if height > 2400:
    height = 2400
    width = max(300, int(height * die.width() / die.height()))
view.save_image(png_path, width, height)
