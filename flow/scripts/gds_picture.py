import pya

# VIEW
# The merged GDS with the kit's layer colours, the cells shown as their
# drawn layers down to the bottom of the hierarchy.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# LAYERS
# Wells, implants, vias, the cells' own M1 and the M8 and M9 power mesh hide
# the routing, so only the routing metals M2 to M7 are shown, each in a solid
# colour of its own.
colours = {20: 0x4f7fd0, 30: 0x4caf50, 40: 0xff9800, 50: 0xe53935, 60: 0x8e24aa, 70: 0x00acc1}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
cell = view.cellview(index).layout().top_cell()
box = cell.dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
