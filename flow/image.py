import pya

# layout picture from the shape list that the report writes: one "kind x1 y1 x2 y2" line each, in um
colours = {
    "core": 0xf4f4f4,
    "keepout": 0xffd8a8,
    "fence": 0xb8e0b8,
    "macro": 0x707070,
    "logic": 0x8ab4f8,
    "dclk": 0x1a57c4,
    "rxclk0": 0x2e9e44,
    "rxclk1": 0x8fbf3f,
    "rclk": 0xc43a1a,
    "pin": 0xd01010,
}
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0)

with open(shapes) as file:
    for line in file:
        kind, *box = line.split()
        x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in box)
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
index = view.show_layout(layout, False)
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(int(width) * 2 / 3))
