import os
import pya

# The picture shows the signal metals, one colour each: M2 to M5 for a tile,
# and M2 to M7 for a level that routes higher (TOP_LAYER gives the highest).
# PICTURE_SIZE gives the width and height in pixels.
colours = {20: 0x4060ff, 30: 0x30c050, 40: 0xff4040, 50: 0xffd020, 60: 0xff60ff, 70: 0x40e0ff}
top_layer = int(os.environ.get("TOP_LAYER", "5"))
shown = {layer: colour for layer, colour in colours.items() if layer <= 10 * top_layer}
width, height = (int(value) for value in os.environ.get("PICTURE_SIZE", "500 1000").split())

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
view.save_image(os.environ["PICTURE_FILE"], width, height)
print(f"picture: {os.environ['PICTURE_FILE']}")
