import pya

# picture of the signed-off layout: the GDS with the metal and via layers of the kit drawn over the cells,
# written as a PNG of the given width
layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
index = layout_view.load_layout(gds, True)
layout_view.max_hier()
box = layout_view.cellview(index).layout().top_cell().bbox()
height = round(int(width) * box.height() / box.width())
layout_view.resize(int(width), height)
layout_view.zoom_fit()
layout_view.save_image(image, int(width), height)
print(f"layout picture {image}: {width} x {height} pixels")
