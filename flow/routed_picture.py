# A picture of a routed level from its GDS: the routing layers M2 to M9
# klayout -zz -rd gds=FILE -rd out=PNG -rd width=W -rd height=H -r flow/routed_picture.py
import pya

# ASAP7 drawing layers, bottom up, with a colour each
layers = [(20, 0x9aa7c7), (30, 0x7fb2a0), (40, 0xd0b070), (50, 0xa080c0),
          (60, 0xd08080), (70, 0x60a0d0), (80, 0xb0b0b0), (90, 0x808080)]

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.clear_layers()
for number, colour in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
