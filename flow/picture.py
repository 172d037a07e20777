import pya

colours = {"die": 0xffffff, "cell": 0x8fb0e0, "macro": 0xc03030, "blockage": 0xe0c000, "keepout": 0xe0c000, "pin": 0x109010}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}

with open(shapes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
for index, (kind, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if kind in ("die", "macro") else colour
    properties.dither_pattern = 2 if kind in ("blockage", "keepout") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
