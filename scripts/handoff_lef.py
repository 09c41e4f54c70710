import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
EPSILON = 1e-6


class ViewError(Exception):
    pass


# OUTLINE
def outline_rectangles(points):
    """Cuts a rectilinear outline, given as its corner points in order, into
    rectangles by vertical slabs, and joins slabs that cover the same rows."""
    corners = list(zip(points[0::2], points[1::2]))
    if len(corners) < 4:
        raise ViewError(f"the outline has {len(corners)} corners")
    edges = list(zip(corners, corners[1:] + corners[:1]))
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        raise ViewError("the outline is not rectilinear")
    horizontal = [(min(a[0], b[0]), max(a[0], b[0]), a[1]) for a, b in edges if a[1] == b[1]]
    columns = sorted({x for x, _ in corners})
    slabs = []
    for left, right in zip(columns, columns[1:]):
        middle = (left + right) / 2
        rows = sorted(y for x1, x2, y in horizontal if x1 < middle < x2)
        if len(rows) % 2:
            raise ViewError("the outline does not close")
        spans = tuple(zip(rows[0::2], rows[1::2]))
        if slabs and slabs[-1][2] == spans and abs(slabs[-1][1] - left) < EPSILON:
            slabs[-1] = (slabs[-1][0], right, spans)
        else:
            slabs.append((left, right, spans))
    return [(left, bottom, right, top) for left, right, spans in slabs for bottom, top in spans]


def clip(box, regions):
    pieces = []
    for region in regions:
        piece = (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
        if piece[2] - piece[0] > EPSILON and piece[3] - piece[1] > EPSILON:
            pieces.append(piece)
    return pieces


def inside(box, regions):
    covered = sum((piece[2] - piece[0]) * (piece[3] - piece[1]) for piece in clip(box, regions))
    return covered >= (box[2] - box[0]) * (box[3] - box[1]) - EPSILON


# RAW VIEW
def parse(lines):
    """Splits the view into the lines before the macro's first pin, each pin's
    lines, the obstructions by layer and the lines after them."""
    head, pins, obstructions, tail = [], [], [], []
    section = "head"
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if section == "head" and words[:1] == ["PIN"]:
            section = "pins"
        if section == "pins" and words[:1] == ["OBS"]:
            section = "obs"
            continue
        if section == "head":
            head.append(line)
        elif section == "pins":
            if words[:1] == ["PIN"]:
                pins.append({"name": words[1], "lines": [], "use": "SIGNAL", "rects": []})
            if not pins:
                raise ViewError(f"line {number + 1}: text between pins")
            pins[-1]["lines"].append(line)
            if words[:1] == ["USE"]:
                pins[-1]["use"] = words[1]
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
            match = RECT.match(line)
            if match:
                pins[-1]["rects"].append((layer, tuple(float(value) for value in match.groups())))
        elif section == "obs":
            if words == ["END"]:
                section = "tail"
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if not match:
                raise ViewError(f"line {number + 1}: unread obstruction line: {line.strip()}")
            obstructions.append((layer, tuple(float(value) for value in match.groups())))
        else:
            tail.append(line)
    if section != "tail":
        raise ViewError("the view has no complete OBS section")
    if not any(pin["use"] == "SIGNAL" for pin in pins):
        raise ViewError("the view has no signal pin")
    return head, pins, obstructions, tail


def read_shapes(path):
    outline = None
    supplies = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words[:1] == ["outline"]:
                outline = [float(value) for value in words[1:]]
            elif len(words) == 7 and words[1] in ("POWER", "GROUND"):
                net = supplies.setdefault(words[0], {"use": words[1], "rects": []})
                net["rects"].append((words[2], tuple(float(value) for value in words[3:])))
            else:
                raise ViewError(f"{path}:{number}: unread line")
    if outline is None:
        raise ViewError(f"{path} gives no outline")
    if not supplies:
        raise ViewError(f"{path} gives no supply shape")
    return outline, supplies


# VIEW
def write_view(head, pins, obstructions, tail, outline, supplies, layers):
    regions = outline_rectangles(outline)
    width = max(outline[0::2])
    height = max(outline[1::2])
    out = []
    for line in head:
        if line.split()[:1] == ["MACRO"]:
            out.append(f"# The outline is not a rectangle: it covers {', '.join(f'({r[0]:g} {r[1]:g}) to ({r[2]:g} {r[3]:g})' for r in regions)}.\n")
            out.append(f"# The rest of the {width:g} x {height:g} um box holds no pin, obstruction or supply shape.\n")
        out.append(line)
    signals = 0
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["rects"]:
            if not inside(box, regions):
                raise ViewError(f"pin {pin['name']} has a shape on {layer} outside the outline")
        out.extend(pin["lines"])
        signals += 1
    for name, net in sorted(supplies.items()):
        out.append(f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {net['use']} ;\n    PORT\n")
        for layer in sorted({layer for layer, _ in net["rects"]}):
            out.append(f"      LAYER {layer} ;\n")
            for shape_layer, box in net["rects"]:
                if shape_layer != layer:
                    continue
                if not inside(box, regions):
                    raise ViewError(f"{name} has a shape on {layer} outside the outline")
                out.append(f"        RECT {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n")
        out.append(f"    END\n  END {name}\n")
    out.append("  OBS\n")
    kept = 0
    for layer in layers:
        boxes = [piece for shape_layer, box in obstructions if shape_layer == layer for piece in clip(box, regions)]
        if not boxes:
            continue
        out.append(f"    LAYER {layer} ;\n")
        out.extend(f"      RECT {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n" for box in boxes)
        kept += len(boxes)
    out.append("  END\n")
    out.extend(tail)
    missing = [layer for layer in layers if layer.startswith("M") and not any(shape_layer == layer for shape_layer, _ in obstructions)]
    if missing:
        raise ViewError(f"the raw view has no obstruction on {' '.join(missing)}")
    return out, signals, kept


def main():
    parser = argparse.ArgumentParser(description="LEF view of a level with its own outline and supply pins")
    parser.add_argument("raw", help="the view as the layout tool wrote it, pins joined")
    parser.add_argument("shapes", help="the outline's corners and the supply shapes, in microns")
    parser.add_argument("out")
    parser.add_argument("--layers", required=True, help="layers whose obstructions the view keeps")
    args = parser.parse_args()
    try:
        with open(args.raw) as file:
            head, pins, obstructions, tail = parse(file.readlines())
        outline, supplies = read_shapes(args.shapes)
        out, signals, kept = write_view(head, pins, obstructions, tail, outline, supplies, args.layers.split())
    except (OSError, ValueError, ViewError) as error:
        print(f"lef view: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        file.writelines(out)
    shapes = sum(len(net["rects"]) for net in supplies.values())
    print(f"lef view: {signals} signal pins, {len(supplies)} supply pins with {shapes} shapes, {kept} obstruction shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
