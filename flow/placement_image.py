# Placement picture

import re

import klayout.db as db
import klayout.lay as lay

# boxes_path and png_path come from klayout -rd
groups = [
    ("register file", r"\.(memory|buffer)\.macro$", 0x203060),
    ("lane 0", r"^gen_lane\W*0", 0xd05040),
    ("lane 1", r"^gen_lane\W*1", 0x40a050),
    ("lane 2", r"^gen_lane\W*2", 0x4070d0),
    ("lane 3", r"^gen_lane\W*3", 0xe09030),
    ("management", r"^(axi_slave|regs|deskew_ctrl|axi_reset_sync|core_reset_sync)\.", 0x9050b0),
    ("other", r"", 0xb0b0b0),
]

# Read the cell boxes written by place.tcl
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rtmr")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
die_layer = layout.layer(100, 0)
with open(boxes_path) as boxes:
    for line in boxes:
        name, *corners = line.split()
        box = db.Box(*map(int, corners))
        if name == "die":
            top.shapes(die_layer).insert(box)
            continue
        for group, pattern, _ in groups:
            if re.search(pattern, name.replace("\\", "")):
                top.shapes(layers[group]).insert(box)
                break

# Draw each group in its own colour over the die outline
view = lay.LayoutView()
view.show_layout(layout, False)
properties = lay.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.fill_color = 0xffffff
view.insert_layer(view.end_layers(), properties)
for index, (group, _, colour) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 600)
print("placement image: wrote " + png_path)
