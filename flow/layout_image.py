import pya

# picture of the signed-off layout: the routing layers of the GDS, written as a PNG of the given width
layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
index = layout_view.load_layout(gds, True)
layout_view.max_hier()
# routing layers only (GDS numbers of the kit's Metal2 to Metal5), each in a colour of its own, so that the
# cells' own layers and the fill do not hide the wiring
shown = {10: 0x4060ff, 30: 0x20a040, 50: 0xe08020, 67: 0xc02040}
layer = layout_view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    properties.visible = number in shown
    if number in shown:
        properties.fill_color = shown[number]
        properties.frame_color = shown[number]
    layout_view.set_layer_properties(layer, properties)
    layer.next()
box = layout_view.cellview(index).layout().top_cell().bbox()
height = round(int(width) * box.height() / box.width())
layout_view.resize(int(width), height)
layout_view.zoom_fit()
layout_view.save_image(image, int(width), height)
print(f"layout picture {image}: {width} x {height} pixels")
