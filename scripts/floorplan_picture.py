import os
import re
import sys
import pya

TILES = 16
OVERLAP_BANKS = 16
REORDER_BANKS = 4
TILE_MASTER = "msd_tile"
OVERLAP_MASTER = "fakeram_256x128"
REORDER_MASTER = "fakeram_256x64"
SECTIONS = ("REGIONS", "COMPONENTS", "PINS")

# Interfaces by the first word of the pin name
INTERFACES = {
    "smp": (["samples"], 0x2e7d32),
    "core": (["clock,", "reset"], 0x7b1fa2),
    "dec": (["decisions"], 0xc62828),
    "ring": (["ring"], 0xe65100),
    "scan": (["scan"], 0x00838f),
}
OTHER_PIN_COLOUR = 0x606060

REGION_UNITS = {
    "region_w": ["sample splitter", "ring station", "LMS update", "reset", "synchronizers"],
    "region_s": ["block", "scheduler", "reorder", "buffer"],
}

# Advance widths of the stick font's characters, in text sizes
CHARACTER_WIDTHS = {"ijlI": 0.43, "t,.": 0.52, "fr()": 0.67, "vy *": 0.76, "sJLT": 0.81, "cexzF": 0.86, "koEY": 0.9,
                    "CDGHKNOQU": 1.05, "wMW-": 1.24, "m": 1.48}
LINE_PITCH = 1.4
LABEL_PIXELS = 11
LANE_PITCH = 0.7


def fail(message):
    print(f"floorplan picture: {message}")
    sys.exit(1)


def points(text):
    return [pya.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


# DEF AND LEF
def read_def(path):
    design = None
    units = None
    die = None
    statements = {}
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            if section is None and words[0] in SECTIONS and not pending:
                section = words[0]
                statements[section] = []
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
                if units and die and len(statements) == len(SECTIONS):
                    break
                continue

            if section is None and not pending:
                if words[0] == "DESIGN":
                    design = words[1]
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                if words[0] != "DIEAREA":
                    continue
            pending.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue

            text = " ".join(pending)
            pending = []
            if section is None:
                die = points(text)
            else:
                statements[section].append(text)

    for section in SECTIONS:
        if section not in statements:
            fail(f"no {section} section in {path}")
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if not die:
        fail(f"no DIEAREA in {path}")
    return design, units, die, statements


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                    macro = None
    return sizes


design, units, die_points, statements = read_def(os.environ["DEF_FILE"])
sizes = read_sizes(os.environ["LEF_FILES"].split(), units)
width, height = (int(value) for value in os.environ.get("PICTURE_SIZE", "800 700").split())

if len(die_points) == 2:
    die = pya.Polygon(pya.Box(die_points[0], die_points[1]))
else:
    die = pya.Polygon(die_points)
die_box = die.bbox()

# INSTANCES
masters = {TILE_MASTER: {}, OVERLAP_MASTER: {}, REORDER_MASTER: {}}
for text in statements["COMPONENTS"]:
    words = text.split()
    if len(words) < 3 or words[2] not in masters:
        continue
    name = words[1].replace("\\", "")
    placement = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
    if not placement:
        fail(f"{name} is not placed")
    if words[2] not in sizes:
        fail(f"no size for {words[2]} in LEF_FILES")

    x, y = int(placement.group(1)), int(placement.group(2))
    size_x, size_y = sizes[words[2]]
    if placement.group(3) in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    masters[words[2]][name] = pya.Box(x, y, x + size_x, y + size_y)


def numbered(instances, pattern, count, kind):
    boxes = {}
    for name, box in instances.items():
        match = re.search(pattern, name)
        if match:
            boxes[int(match.group(1))] = box
    missing = [str(number) for number in range(count) if number not in boxes]
    if missing:
        fail(f"{kind} missing from the DEF: {' '.join(missing)}")
    return boxes


tiles = numbered(masters[TILE_MASTER], r"(\d+)$", TILES, "tiles")
overlap_srams = numbered(masters[OVERLAP_MASTER], r"g_feeder\[(\d+)\]", OVERLAP_BANKS, "overlap SRAMs")
reorder_srams = numbered(masters[REORDER_MASTER], r"g_bank\[(\d+)\]", REORDER_BANKS, "reorder SRAMs")

# REGIONS
regions = {}
for text in statements["REGIONS"]:
    corners = points(text)
    regions[text.split()[1]] = [pya.Box(corners[i], corners[i + 1]) for i in range(0, len(corners) - 1, 2)]
for name in REGION_UNITS:
    if not regions.get(name):
        fail(f"region {name} missing from the DEF")

# PINS
pins = {}
for text in statements["PINS"]:
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    name = text.split()[1].replace("\\", "")
    interface = re.split(r"[_\[]", name)[0]
    locations = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pins.setdefault(interface, []).extend(pya.Point(int(x), int(y)) for x, y in locations)

# Each pin belongs to the nearest edge of the outline. An interface's pins on
# one edge are drawn in a lane outside it, and interfaces whose spans overlap
# along the edge take separate lanes.
edges = list(die.each_edge())
edge_groups = {}
for interface, locations in pins.items():
    for location in locations:
        nearest = min(range(len(edges)), key=lambda index: edges[index].distance_abs(location))
        edge_groups.setdefault(nearest, {}).setdefault(interface, []).append(location)


def directions(edge):
    along = pya.Vector((edge.dx() > 0) - (edge.dx() < 0), (edge.dy() > 0) - (edge.dy() < 0))
    normal = pya.Vector(-along.y, along.x)
    if die.inside(edge.p1 + along * (edge.length() // 2) + normal):
        normal = -normal
    return along, normal


def position(point, along):
    return point.x * along.x + point.y * along.y


pin_groups = []
lane_counts = {}
for index, groups in edge_groups.items():
    along, normal = directions(edges[index])
    spans = []
    for interface, locations in groups.items():
        positions = [position(location, along) for location in locations]
        spans.append((min(positions), max(positions), interface))

    lane_ends = []
    for start, end, interface in sorted(spans):
        lane = next((lane for lane, last in enumerate(lane_ends) if last < start), len(lane_ends))
        if lane == len(lane_ends):
            lane_ends.append(end)
        lane_ends[lane] = end
        anchor = edges[index].p1 + along * ((start + end) // 2 - position(edges[index].p1, along))
        pin_groups.append((index, along, normal, lane, anchor, interface, groups[interface]))
    lane_counts[index] = len(lane_ends)


def pin_label(interface):
    return INTERFACES.get(interface, ([interface], OTHER_PIN_COLOUR))


def label_width(text):
    total = 0
    for character in text:
        total += next((value for characters, value in CHARACTER_WIDTHS.items() if character in characters), 0.95)
    return total


# SCALE
# Margins outside the outline are counted in text sizes, so that the scale
# follows from the picture size and the label height in pixels.
margins = {side: 0.5 for side in ("west", "east", "south", "north")}
for index, along, normal, lane, anchor, interface, locations in pin_groups:
    lines = pin_label(interface)[0]
    depth = lane_counts[index] * LANE_PITCH + 0.5
    if normal.x:
        depth += max(label_width(line) for line in lines) + 0.5
    else:
        depth += LINE_PITCH * (lane + len(lines)) + 0.5
    side = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}[(normal.x, normal.y)]
    margins[side] = max(margins[side], depth)

scale = min((width - (margins["west"] + margins["east"]) * LABEL_PIXELS) / die_box.width(),
            (height - (margins["south"] + margins["north"]) * LABEL_PIXELS) / die_box.height())
text_size = round(LABEL_PIXELS / scale)
picture_box = pya.Box(die_box.left - round(margins["west"] * text_size), die_box.bottom - round(margins["south"] * text_size),
                      die_box.right + round(margins["east"] * text_size), die_box.top + round(margins["north"] * text_size))

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")
styles = {}


def layer(number, fill, frame, line_width=0):
    styles[number] = (fill, frame, line_width)
    return top.shapes(layout.layer(number, 0))


# Layers are drawn in the order of their numbers, the last on top
die_shapes = layer(1, 0xfafafa, 0x424242, 2)
feeder_shapes = layer(2, 0xe8e8e8, 0xbdbdbd)
region_shapes = layer(3, 0xc8e6c9, 0x388e3c)
tile_shapes = layer(4, 0xbbdefb, 0x1565c0)
overlap_shapes = layer(5, 0xffcc80, 0xe65100)
reorder_shapes = layer(6, 0xf48fb1, 0xad1457)
labels = layer(100, 0xffffff, 0x000000)


def label(text, point, size, halign=pya.HAlign.HAlignCenter, shapes=labels):
    item = pya.Text(text, pya.Trans(point))
    item.size = size
    item.halign = halign
    item.valign = pya.VAlign.VAlignCenter
    shapes.insert(item)


def stacked(lines, point, size, halign=pya.HAlign.HAlignCenter, shapes=labels):
    pitch = round(LINE_PITCH * size)
    first = point.y + pitch * (len(lines) - 1) // 2
    for number, line in enumerate(lines):
        label(line, pya.Point(point.x, first - number * pitch), size, halign, shapes)


def fitted(lines, box):
    wide = max(label_width(line) for line in lines)
    return min(text_size, round(0.92 * box.width() / wide), round(0.85 * box.height() / (LINE_PITCH * len(lines))))


die_shapes.insert(die)

for name, boxes in regions.items():
    for box in boxes:
        (region_shapes if name in REGION_UNITS else feeder_shapes).insert(box)
for name, lines in REGION_UNITS.items():
    box = max(regions[name], key=lambda box: box.area())
    stacked(lines, box.center(), fitted(lines, box))

for number, box in tiles.items():
    tile_shapes.insert(box)
    text = f"tile {number}"
    label(text, box.center(), fitted([text], box))
for box in overlap_srams.values():
    overlap_shapes.insert(box)
for box in reorder_srams.values():
    reorder_shapes.insert(box)

# PIN LANES
tick = round(0.5 * text_size)
half_width = max(round(0.6 / scale), 1)
for number, (index, along, normal, lane, anchor, interface, locations) in enumerate(pin_groups):
    lines, colour = pin_label(interface)
    shapes = layer(20 + number, colour, colour)
    base = round((0.3 + lane * LANE_PITCH) * text_size)
    for location in locations:
        foot = location + normal * base
        shapes.insert(pya.Box(foot - along * half_width, foot + normal * tick + along * half_width))

    depth = round((lane_counts[index] * LANE_PITCH + 0.5) * text_size)
    if normal.x:
        halign = pya.HAlign.HAlignRight if normal.x < 0 else pya.HAlign.HAlignLeft
        stacked(lines, anchor + normal * depth, text_size, halign, shapes)
    else:
        middle = depth + round(LINE_PITCH * (lane + len(lines) / 2) * text_size)
        stacked(lines, anchor + normal * middle, text_size, shapes=shapes)

# LEGEND
notch = pya.Region(die_box) - pya.Region(die)
if not notch.is_empty():
    space = max(notch.each(), key=lambda polygon: polygon.area()).bbox()
    left = space.left + round(1.5 * text_size)
    row = space.top - round(1.5 * text_size)
    label(f"{design} floorplan", pya.Point(left, row), round(1.3 * text_size), pya.HAlign.HAlignLeft)

    entries = [(tile_shapes, "tile"), (overlap_shapes, "overlap SRAM 256x128"), (reorder_shapes, "reorder SRAM 256x64"),
               (region_shapes, "top logic region"), (feeder_shapes, "feeder region")]
    row -= round(0.5 * text_size)
    for shapes, text in entries:
        row -= round(1.8 * text_size)
        shapes.insert(pya.Box(left, row - text_size // 2, left + round(1.5 * text_size), row + text_size // 2))
        label(text, pya.Point(left + round(2.2 * text_size), row), text_size, pya.HAlign.HAlignLeft)

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")  # stick font, drawn at each text's size
view.set_config("apply-text-trans", "true")
view.max_hier()
view.add_missing_layers()

# A line width of zero leaves out the dot that marks each text's origin
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.fill_color, properties.frame_color, properties.width = styles[properties.source_layer]
    properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_box(picture_box.to_dtype(layout.dbu))
view.save_image(os.environ["PICTURE_FILE"], width, height)
print(f"picture: {os.environ['PICTURE_FILE']}, {len(tiles)} tiles, {len(overlap_srams) + len(reorder_srams)} SRAMs, "
      f"{sum(len(locations) for locations in pins.values())} pins")
