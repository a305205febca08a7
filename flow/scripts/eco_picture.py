import pya

# LAYERS
# Kind of shape, fill colour, frame colour, dither pattern (0 solid, 1 hollow),
# frame width in pixels, legend text.
styles = [
    ("macro", 0xe3f2fd, 0x1565c0, 0, 1, "macro"),
    ("spare", 0xd6d6d6, 0x9e9e9e, 0, 1, "free spare"),
    ("rewired", 0xff9800, 0xff9800, 0, 3, "rerouted net"),
    ("new_wire", 0xd81b60, 0xd81b60, 0, 3, "new net"),
    ("used", 0x00c853, 0x1b5e20, 0, 2, "used spare"),
    ("die", 0x000000, 0x000000, 1, 1, None),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco2")
layers = {kind: layout.layer(index + 1, 0) for index, (kind, *_) in enumerate(styles)}
labels = layout.layer(len(styles) + 1, 0)

with open(shapes) as source:
    for line in source:
        words = line.split()
        if words[0] == "label":
            top.shapes(labels).insert(pya.DText(words[3], float(words[1]), float(words[2])))
        else:
            kind, x1, y1, x2, y2 = words
            box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
            # Used spares and wires are drawn a little larger, so that they
            # show at the picture's scale.
            if kind in ("used", "new_wire", "rewired"):
                box = box.enlarged(0.4, 0.4)
            top.shapes(layers[kind]).insert(box)

# LEGEND
die = top.dbbox_per_layer(layers["die"])
step = die.width() / 6
size = min(step / 8, die.height() / 12)
for index, (kind, fill, frame, dither, width, text) in enumerate(item for item in styles if item[5]):
    x = die.left + index * step
    y = die.bottom - 3 * size
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + size, y + size))
    top.shapes(labels).insert(pya.DText(text, x + 1.5 * size, y))

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, fill, frame, dither, width, text) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "%d/0" % (len(styles) + 1)
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.max_hier()
view.zoom_fit()
width = 2400
box = top.dbbox()
view.save_image(image, width, max(300, int(width * box.height() / box.width())))
