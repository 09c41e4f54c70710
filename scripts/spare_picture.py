#!/usr/bin/env python3
"""Routed layout of one level with its spare-cell clusters, or with the spares that an ECO used."""

import collections
import os
import re
import sys

import pya

# Sizes on the picture, in pixels
MARKER_PIXELS = 16
USED_PIXELS = 7
REGISTER_PIXELS = 5
TEXT_PIXELS = 13
TITLE_PIXELS = 17
LINE_PITCH = 1.6

# The stick font is of fixed pitch, so a line's width follows from its length.
CHARACTER_WIDTH = 0.75

# Colours and GDS layers of the drawing
METALS = {20: 0x1c2a5c, 30: 0x173f22, 40: 0x4a1c1c, 50: 0x4a3f12, 60: 0x3f1a3f, 70: 0x123c44}
SPARE_COLOUR = 0x00e5ff
USED_COLOUR = 0xffa000
FREE_COLOUR = 0x5c7088
REGISTER_COLOUR = 0x76ff03
TEXT_COLOUR = 0xffffff
PANEL_LAYER = 999
HALO_LAYER = 1000
FREE_LAYER = 1001
CLUSTER_LAYER = 1002
CELL_LAYER = 1003
WIRE_LAYER = 1004
REGISTER_LAYER = 1005
USED_LAYER = 1006
TEXT_LAYER = 1011
COUNT_LAYER = 1012

SPARE_NAME = re.compile(r"^(spare_\d+)_(?:tie|([a-z0-9]+)_\d+)$")
REGISTER_MASTER = re.compile(r"DFF|^SDF|^DHL|^DLL")


def fail(message):
    print(f"spare picture: {message}")
    sys.exit(1)


# LEF
def read_cells(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
                    pin = None
    return sizes, outputs


# DEF
def read_def(path):
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    pending = ""
    net = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [pya.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                if section == "NETS":
                    break
                section = None
                continue

            if section == "COMPONENTS":
                pending += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                 pending, re.S)
                pending = ""
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                continue

            # Only the connections before the first "+" are read, never the wiring.
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name, _, rest = stripped[2:].partition(" ")
                net = [name.replace("\\", ""), []]
                stripped = rest
            elif net is None:
                continue
            head = re.split(r"[+;]", stripped, maxsplit=1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                net[1].append((instance.replace("\\", ""), pin))
            if len(head) > 1:
                if any(instance.startswith("spare_") for instance, pin in net[1]):
                    nets[net[0]] = net[1]
                net = None
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, die, components, nets


def cell_box(component, sizes, units):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * units), y + round(height * units))


def tied_pins(nets):
    result = collections.defaultdict(set)
    for name, pins in nets.items():
        if re.match(r"^spare_\d+_low$", name):
            for instance, pin in pins:
                if instance.startswith(name[:-4]) and not instance.endswith("_tie"):
                    result[instance].add(pin)
    return result


mode = os.environ.get("MODE", "spares")
if mode not in ("spares", "used"):
    fail(f"MODE is {mode}, not spares or used")
width, height = (int(value) for value in os.environ.get("PICTURE_SIZE", "1000 850").split())
sizes, outputs = read_cells(os.environ["LEF_FILES"].split())
units, die_points, components, nets = read_def(os.environ["DEF_FILE"])

# CLUSTERS
clusters = collections.defaultdict(dict)
for name, component in components.items():
    match = SPARE_NAME.match(name)
    if match:
        if component[0] not in sizes:
            fail(f"no size for {component[0]} in LEF_FILES")
        clusters[match.group(1)][name] = (match.group(2), component)
if not clusters:
    fail(f"no spare cluster in {os.environ['DEF_FILE']}")
spare_count = sum(1 for cells in clusters.values() for kind, component in cells.values() if kind)
cluster_sizes = collections.Counter(sum(1 for kind, component in cells.values() if kind) for cells in clusters.values())
cluster_spares = cluster_sizes.most_common(1)[0][0]

# USED SPARES
# A spare is used once one of the inputs that the base ties low has left
# its cluster's tie net.
used = {}
registers = {}
if mode == "used":
    _, _, _, base_nets = read_def(os.environ["BASE_DEF"])
    base_tied = tied_pins(base_nets)
    if not base_tied:
        fail(f"no spare tie net in {os.environ['BASE_DEF']}")
    tied = tied_pins(nets)
    for name, pins in base_tied.items():
        if name in components and pins - tied.get(name, set()):
            used[name] = components[name]
    if not used:
        fail(f"no spare of {os.environ['BASE_DEF']} is used in {os.environ['DEF_FILE']}")

    # Registers on each used spare's output net
    for net_pins in nets.values():
        drivers = [instance for instance, pin in net_pins if instance in used and pin in outputs[used[instance][0]]]
        for driver in drivers:
            for instance, pin in net_pins:
                master = components[instance][0] if instance in components else ""
                if master in sizes and REGISTER_MASTER.search(master):
                    registers.setdefault(driver, set()).add(instance)

# LEGEND TEXT
def wrapped(items, characters):
    lines = []
    while items:
        line = items.pop(0)
        while items and len(line) + 2 + len(items[0]) <= characters:
            line += ", " + items.pop(0)
        lines.append(line)
    return lines


def legend_text(characters):
    title = os.environ.get("TITLE", "spare cells")
    if mode == "spares":
        entries = [(f"spare cluster ({cluster_spares} spares + tie)", CLUSTER_LAYER, CELL_LAYER)]
        figures = [f"{len(clusters)} clusters, {spare_count} spare cells"]
        if len(cluster_sizes) > 1:
            figures += wrapped([f"{count} of {size} spares" for size, count in sorted(cluster_sizes.items())], characters)
        return title, entries, figures

    driven = set().union(*registers.values()) if registers else set()
    kinds = collections.Counter(component[0].split("_")[0] for component in used.values())
    entries = [(f"used spare ({len(used)})", None, CELL_LAYER),
               (f"cluster with used spares ({len(used_clusters)})", USED_LAYER, None),
               (f"free cluster ({len(clusters) - len(used_clusters)})", FREE_LAYER, None)]
    if driven:
        entries.append((f"register driven by a spare ({len(driven)})", WIRE_LAYER, REGISTER_LAYER))
    figures = [f"{len(used)} of {spare_count} spares used"]
    by_cell = [f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0]))]
    figures += wrapped(["by cell: " + by_cell[0]] + by_cell[1:], characters)
    return title, entries, figures


used_clusters = collections.Counter(SPARE_NAME.match(name).group(1) for name in used)

# OUTLINE AND SCALE
# Non-rectangular outlines take the legend in their largest notch, others
# in a band below the outline.
die = pya.Polygon(pya.Box(die_points[0], die_points[1])) if len(die_points) == 2 else pya.Polygon(die_points)
die_box = die.bbox()
notches = sorted((pya.Region(die_box) - pya.Region(die)).each(), key=lambda polygon: -polygon.area())
legend_space = notches[0].bbox() if notches and notches[0].area() > die_box.area() // 10 else None
margin = MARKER_PIXELS // 2 + 6
band = 0
if not legend_space:
    title, entries, figures = legend_text(int((width - 2 * margin) / (CHARACTER_WIDTH * TEXT_PIXELS)) - 4)
    band = round((TITLE_PIXELS + (len(entries) + len(figures) + 1) * LINE_PITCH * TEXT_PIXELS) + 2 * margin)
scale = min((width - 2 * margin) / die_box.width(), (height - 2 * margin - band) / die_box.height())
pixel = 1 / scale
picture_box = pya.Box(die_box.left - round(margin * pixel), die_box.bottom - round((margin + band) * pixel),
                      die_box.right + round(margin * pixel), die_box.top + round(margin * pixel))
center = picture_box.center()
picture_box = pya.Box(center.x - round(width * pixel / 2), center.y - round(height * pixel / 2),
                      center.x + round(width * pixel / 2), center.y + round(height * pixel / 2))
if legend_space:
    title, entries, figures = legend_text(int(legend_space.width() * scale / (CHARACTER_WIDTH * TEXT_PIXELS)) - 4)
else:
    legend_space = pya.Box(picture_box.left + round(margin * pixel), picture_box.bottom + round(margin * pixel),
                           picture_box.right - round(margin * pixel), die_box.bottom - round(margin * pixel))

# LAYOUT
view = pya.LayoutView()
if os.environ.get("GDS_FILE"):
    view.load_layout(os.environ["GDS_FILE"], True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
else:
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    cells = top.shapes(layout.layer(20, 0))
    for component in components.values():
        if component[0] in sizes:
            cells.insert(cell_box(component, sizes, units))
    view.show_layout(layout, False)
to_layout = 1 / (units * layout.dbu)


def shapes(number):
    return top.shapes(layout.layer(number, 0))


def square(center, pixels):
    half = round(pixels * pixel / 2)
    return pya.Box(center.x - half, center.y - half, center.x + half, center.y + half)


def marker(box, pixels):
    half = round(pixels * pixel / 2)
    center = box.center()
    return box.enlarged(round(2 * pixel), round(2 * pixel)) + pya.Box(center.x - half, center.y - half,
                                                                       center.x + half, center.y + half)


def insert(number, shape):
    shapes(number).insert(shape.transformed(pya.ICplxTrans(to_layout)))


# CLUSTER MARKS
counts = []
for cluster, cells in clusters.items():
    box = pya.Box()
    for name, (kind, component) in cells.items():
        box += cell_box(component, sizes, units)
    frame = marker(box, MARKER_PIXELS)
    if mode == "spares":
        insert(HALO_LAYER, frame.enlarged(round(2 * pixel), round(2 * pixel)))
        insert(CLUSTER_LAYER, frame)
        for name, (kind, component) in cells.items():
            insert(CELL_LAYER, cell_box(component, sizes, units))
    elif cluster in used_clusters:
        insert(HALO_LAYER, frame.enlarged(round(2 * pixel), round(2 * pixel)))
        insert(USED_LAYER, frame)
        counts.append((frame, str(used_clusters[cluster])))
    else:
        insert(FREE_LAYER, frame)

# USED SPARES AND THEIR REGISTERS
wire_width = round(pixel)
for name, component in used.items():
    box = cell_box(component, sizes, units)
    insert(CELL_LAYER, box + square(box.center(), USED_PIXELS))
    for register in registers.get(name, ()):
        target = cell_box(components[register], sizes, units).center()
        insert(WIRE_LAYER, pya.Path([box.center(), target], wire_width))
        insert(REGISTER_LAYER, square(target, REGISTER_PIXELS))

# LEGEND
generator = pya.TextGenerator.default_generator()
text_size = TEXT_PIXELS * pixel


def write(text, x, y, number=TEXT_LAYER, size=text_size):
    glyphs = generator.text(text, layout.dbu, size / units / (generator.height() * generator.dbu()))
    shapes(number).insert(glyphs.moved(round(x * to_layout), round(y * to_layout)))


def text_width(text, size=text_size):
    return len(text) * size * CHARACTER_WIDTH


def swatch(x, y, number, solid=None):
    frame = pya.Box(round(x), round(y - 0.45 * text_size), round(x + 1.6 * text_size), round(y + 0.45 * text_size))
    insert(number, frame)
    if solid:
        insert(solid, pya.Box(frame.center().x - round(0.2 * text_size), frame.center().y - round(0.2 * text_size),
                              frame.center().x + round(0.2 * text_size), frame.center().y + round(0.2 * text_size)))


rows = [(title, TITLE_PIXELS * pixel)] + [(text, text_size) for text, frame, solid in entries] + \
       [(text, text_size) for text in figures]
panel_width = max(text_width(text, size) for text, size in rows) + 3 * text_size
panel_height = (len(rows) * LINE_PITCH + 0.8) * text_size
inset = text_size if band == 0 else 0
left = legend_space.left + inset
top_row = legend_space.top - inset
panel = pya.Box(round(left), round(top_row - panel_height), round(left + panel_width), round(top_row))
insert(PANEL_LAYER, panel)

x = left + text_size
y = top_row - LINE_PITCH * text_size
write(title, x, y - 0.4 * TITLE_PIXELS * pixel, size=TITLE_PIXELS * pixel)
for text, frame, solid in entries:
    y -= LINE_PITCH * text_size
    swatch(x, y, frame or HALO_LAYER, solid)
    write(text, x + 2.2 * text_size, y - 0.4 * text_size)
for text in figures:
    y -= LINE_PITCH * text_size
    write(text, x, y - 0.4 * text_size)

# Used spares per cluster
for frame, text in counts:
    write(text, frame.right + 0.4 * text_size, frame.top - 0.2 * text_size, COUNT_LAYER)

# PICTURE
styles = {HALO_LAYER: (0x000000, 0x000000, 0, 1), FREE_LAYER: (FREE_COLOUR, FREE_COLOUR, 1, 1),
          CLUSTER_LAYER: (SPARE_COLOUR, SPARE_COLOUR, 1, 2), CELL_LAYER: (SPARE_COLOUR, SPARE_COLOUR, 0, 1),
          WIRE_LAYER: (REGISTER_COLOUR, REGISTER_COLOUR, 0, 1), REGISTER_LAYER: (REGISTER_COLOUR, REGISTER_COLOUR, 0, 1),
          USED_LAYER: (USED_COLOUR, USED_COLOUR, 1, 2), PANEL_LAYER: (0x101010, 0x808080, 0, 1),
          TEXT_LAYER: (TEXT_COLOUR, TEXT_COLOUR, 0, 0), COUNT_LAYER: (USED_COLOUR, USED_COLOUR, 0, 0)}
if mode == "used":
    styles[CELL_LAYER] = (USED_COLOUR, USED_COLOUR, 0, 1)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source[1] == 0 and (source[0] in METALS or source[0] in styles)
    if source[0] in METALS:
        properties.fill_color = properties.frame_color = METALS[source[0]]
        properties.dither_pattern = 1
    elif source[0] in styles:
        properties.fill_color, properties.frame_color, properties.dither_pattern, properties.width = styles[source[0]]
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_box(pya.DBox(picture_box) * (1.0 / units))
view.save_image_with_options(os.environ["PICTURE_FILE"], width, height, 0, 2, 0, pya.DBox(), False)
if mode == "spares":
    print(f"picture: {os.environ['PICTURE_FILE']}, {len(clusters)} clusters, {spare_count} spare cells")
else:
    print(f"picture: {os.environ['PICTURE_FILE']}, {len(used)} spares used in {len(used_clusters)} clusters, "
          f"{len(set().union(*registers.values())) if registers else 0} registers driven")
