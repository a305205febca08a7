import pya

# LAYERS
# Kind of shape, fill colour, frame colour, dither pattern (0 solid, 1 hollow).
styles = [
    ("supply_pin", 0xc5cae9, 0x9fa8da, 0),
    ("strap_M9", 0xd0d0f0, 0xb0b0e0, 1),
    ("strap_M8", 0xd0e8f0, 0xb0d0e0, 1),
    ("strap_M7", 0xe0e0e0, 0xc8c8c8, 1),
    ("strap_M6", 0xe8eaf6, 0xc5cae9, 1),
    ("strap_M5", 0xeeeeee, 0xdddddd, 1),
    ("logic", 0xb8b8b8, 0xb8b8b8, 0),
    ("flop", 0x4caf50, 0x4caf50, 0),
    ("gate", 0xff9800, 0xff9800, 0),
    ("tap", 0x202020, 0x202020, 0),
    ("member", 0xe53935, 0xe53935, 0),
    ("macro", 0xbbdefb, 0x1565c0, 0),
    ("fence", 0xe53935, 0xe53935, 1),
    ("core", 0x000000, 0x808080, 1),
    ("die", 0x000000, 0x000000, 1),
    ("pin", 0x8e24aa, 0x8e24aa, 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for index, (kind, fill, frame, dither) in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0)

with open(shapes) as source:
    for line in source:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        top.shapes(layers[kind]).insert(box)

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, fill, frame, dither) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 2400
box = top.dbbox()
view.save_image(image, width, max(300, int(width * box.height() / box.width())))
