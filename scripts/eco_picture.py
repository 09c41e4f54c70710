import os
import re
import sys

import pya

# The revised top around the ECO's cells: the lower signal metals dimmed,
# the new cells filled in white and the swept cells' places outlined in
# orange. PATCH_FILE names both sets, DEF_FILE and START_DEF give their
# places, and LEF_FILES their sizes.
units = 1000


def sizes(paths):
    result = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            result[name] = (float(width), float(height))
    return result


def places(path, names):
    result = {}
    with open(path) as file:
        for line in file:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).replace("\\", "") in names:
                result[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return result


patch = open(os.environ["PATCH_FILE"]).read()
new_cells = set(re.findall(r"^\s+\{\{(\S+)\} \S+ [\d.]+ [\d.]+ ", patch[:patch.index("set eco_connects")], re.M))
dead = set(re.findall(r"^\s+\{(\S+)\}$", patch[patch.index("set eco_expected_dead"):], re.M))
if not new_cells:
    print("picture: the patch names no new cell")
    sys.exit(1)
cell_sizes = sizes(os.environ["LEF_FILES"].split())
shown = {"new": places(os.environ["DEF_FILE"], new_cells), "swept": places(os.environ["START_DEF"], dead)}
if len(shown["new"]) != len(new_cells):
    print(f"picture: {len(new_cells) - len(shown['new'])} new cells are not placed in {os.environ['DEF_FILE']}")
    sys.exit(1)

view = pya.LayoutView()
view.load_layout(os.environ["GDS_FILE"], True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
markers = {"new": layout.layer(1000, 0), "swept": layout.layer(1001, 0)}
box = pya.Box()
for kind, cells in shown.items():
    for name, (master, x, y) in cells.items():
        width, height = cell_sizes.get(master, (0.216, 0.27))
        shape = pya.Box(x, y, x + round(width * units), y + round(height * units))
        top.shapes(markers[kind]).insert(shape)
        box += shape

view.max_hier()
view.add_missing_layers()
colours = {20: 0x203080, 30: 0x186028, 40: 0x802020}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source[1] == 0 and (source[0] in colours or source[0] in (1000, 1001))
    if source[0] in colours:
        properties.fill_color = colours[source[0]]
        properties.frame_color = colours[source[0]]
        properties.dither_pattern = 1
    elif source[0] == 1000:
        properties.fill_color = 0xffffff
        properties.frame_color = 0xffffff
        properties.dither_pattern = 0
    elif source[0] == 1001:
        properties.fill_color = 0xff9020
        properties.frame_color = 0xff9020
        properties.dither_pattern = 1
        properties.width = 2
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#000000")
margin = 2 * units
view.zoom_box(pya.DBox(box.enlarged(margin, margin)) * layout.dbu)
width, height = (int(value) for value in os.environ.get("PICTURE_SIZE", "800 600").split())
view.save_image(os.environ["PICTURE_FILE"], width, height)
print(f"picture: {os.environ['PICTURE_FILE']}, {len(shown['new'])} new and {len(shown['swept'])} swept cells")
