# ==============================================================================
# top_picture.py : yuma_msch layout picture from placed outlines
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

outlines, picture = sys.argv[1], sys.argv[2]

# ------------------------------------------------------------------------------
# Outlines as shapes
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("yuma_msch")
kinds = ["die", "blockage", "tap", "cell", "sram", "partition", "clock", "pin"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, start=1)}

with open(outlines) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# ------------------------------------------------------------------------------
# Colours and image
# ------------------------------------------------------------------------------

colours = {
    "die": (0xFFFFFF, 0x000000, 0),
    "blockage": (0xF0D0D0, 0xC08080, 0),
    "tap": (0xB0B0B0, 0xB0B0B0, 0),
    "cell": (0x3070D0, 0x3070D0, 0),
    "sram": (0xE0A030, 0x805010, 0),
    "partition": (0x60B060, 0x206020, 0),
    "clock": (0xE02080, 0xE02080, 0),
    "pin": (0xD02020, 0xD02020, 0),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
for kind in kinds:
    fill, frame, _ = colours[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1400, 720)
print(f"top_picture: {picture}")
