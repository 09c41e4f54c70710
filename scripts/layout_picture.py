import os
import pya

# The picture shows the routing metals, M2 to M5, one colour each.
shown = {20: 0x4060ff, 30: 0x30c050, 40: 0xff4040, 50: 0xffd020}

view = pya.LayoutView()
view.load_layout(os.environ["GDS_FILE"], True)
view.load_layer_props(os.environ["COLOUR_FILE"])
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = shown[properties.source_layer]
        properties.frame_color = shown[properties.source_layer]
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], 500, 1000)
print(f"picture: {os.environ['PICTURE_FILE']}")
