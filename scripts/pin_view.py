#!/usr/bin/env python3
"""Joins to each pin of a block's LEF view the obstruction shapes that are its own metal.

The layout tool writes a block's view with the exact shapes near its edge. The
wire that leaves a pin stub into the block is then an obstruction that
overlaps the pin and runs past its end, and the top's checks read that as
another net's metal at the pin's line end. A shape on a pin's layer that
overlaps or touches the pin, or touches a shape already joined, and lies in
the band of exact shapes along the edge, is the pin's metal: it moves from the
obstructions into the pin's port. Shapes of the closed interior stay.

The view has no via cuts, so the top's router could drop a via on a pin stub
within a cut spacing of the block's own via beside it (two V4 faults in the
top's GDS). With the block's DEF and the technology LEF given, every via cut
of V2 to V4 in the band is added to the obstructions.

Usage: pin_view.py RAW_LEF LEF [--band MICRONS] [--def DEF --tech-lef LEF]
"""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class ViewError(Exception):
    pass


def touches(a, b):
    return a[0] <= b[2] + 1e-9 and b[0] <= a[2] + 1e-9 and a[1] <= b[3] + 1e-9 and b[1] <= a[3] + 1e-9


def parse(lines):
    """Returns the macro size, the pins' rectangles by layer with the line after
    each pin's last RECT, and the obstruction rectangles with their lines."""
    size = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            section, pin, layer = "pin", words[1], None
            pins[pin] = {"rects": [], "last": None}
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section in ("pin", "obs"):
            if layer is None:
                raise ViewError(f"line {number + 1}: RECT before any LAYER")
            box = tuple(float(value) for value in match.groups()[1:])
            if section == "pin":
                pins[pin]["rects"].append((layer, box))
                pins[pin]["last"] = number
            else:
                obstructions.append((number, layer, box))
    if size is None:
        raise ViewError("the view has no SIZE")
    if not pins:
        raise ViewError("the view has no PIN")
    return size, pins, obstructions


def in_band(box, size, band):
    width, height = size
    return (box[2] <= band or box[0] >= width - band or box[3] <= band or box[1] >= height - band)


def join(lines, band):
    size, pins, obstructions = parse(lines)
    moved = {}
    taken = set()
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        grown = list(pin["rects"])
        added = []
        changed = True
        while changed:
            changed = False
            for number, layer, box in obstructions:
                if number in taken or not in_band(box, size, band):
                    continue
                if any(layer == other_layer and touches(box, other) for other_layer, other in grown):
                    grown.append((layer, box))
                    added.append((layer, box))
                    taken.add(number)
                    changed = True
        if added:
            moved[name] = added
    if not moved:
        raise ViewError("no obstruction shape touches a pin, so the view needs no joining: check the input")
    out = []
    inserts = {pins[name]["last"]: shapes for name, shapes in moved.items()}
    for number, line in enumerate(lines):
        if number in taken:
            continue
        out.append(line)
        if number in inserts:
            indent = RECT.match(line).group(1)
            for layer, box in inserts[number]:
                out.append(f"{indent}LAYER {layer} ;\n")
                out.append(f"{indent}RECT {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n")
    return out, sum(len(shapes) for shapes in moved.values()), len(moved)


CUT_LAYERS = ("V2", "V3", "V4")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def tech_vias(path):
    """Cut rectangles, in microns, of each via that the technology LEF defines."""
    vias = {}
    name = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name, layer = words[1], None
                vias[name] = []
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name:
                match = LAYER.match(line)
                if match:
                    layer = match.group(1)
                match = RECT.match(line)
                if match and layer in CUT_LAYERS:
                    vias[name].append((layer, tuple(float(value) for value in match.groups()[1:])))
    if not vias:
        raise ViewError(f"no VIA in {path}")
    return vias


def def_vias(path, vias):
    """Via cuts of a DEF's routing, as (layer, box in microns)."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ViewError(f"no UNITS in {path}")
    scale = float(units.group(1))
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            cuts = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                if layer in CUT_LAYERS:
                    cuts.append((layer, tuple(float(value) / scale for value in (x1, y1, x2, y2))))
            vias[words[1]] = cuts
    cuts = []
    for name in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not block:
            raise ViewError(f"no {name} section in {path}")
        x = y = None
        for token in re.finditer(r"\([^)]*\)|[^\s()]+", block.group(1)):
            word = token.group(0)
            point = POINT.fullmatch(word)
            if point:
                x = x if point.group(1) == "*" else float(point.group(1)) / scale
                y = y if point.group(2) == "*" else float(point.group(2)) / scale
            elif word in vias and x is not None:
                for layer, box in vias[word]:
                    cuts.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            elif word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "-"):
                x = y = None
    return cuts


def add_cuts(lines, cuts, size, band):
    kept = [(layer, box) for layer, box in cuts if in_band(box, size, band)]
    for number, line in enumerate(lines):
        if line.split()[:1] == ["OBS"]:
            out = lines[:number + 1]
            for layer, box in kept:
                out.append(f"     LAYER {layer} ;\n")
                out.append(f"     RECT {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} ;\n")
            return out + lines[number + 1:], len(kept)
    raise ViewError("the view has no OBS section for the via cuts")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--band", type=float, default=1.0, help="width of the exact band along the edge, um")
    parser.add_argument("--def", dest="def_file", help="the block's routed DEF, for its via cuts")
    parser.add_argument("--tech-lef", help="the technology LEF that defines the vias")
    args = parser.parse_args()
    if bool(args.def_file) != bool(args.tech_lef):
        print("pin view: --def and --tech-lef go together", file=sys.stderr)
        return 1
    try:
        with open(args.raw) as file:
            lines = file.readlines()
        out, shapes, count = join(lines, args.band)
        added = 0
        if args.def_file:
            size = parse(lines)[0]
            cuts = def_vias(args.def_file, tech_vias(args.tech_lef))
            if not cuts:
                raise ViewError(f"no via cut found in {args.def_file}")
            out, added = add_cuts(out, cuts, size, args.band)
    except (OSError, ViewError) as error:
        print(f"pin view: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        file.writelines(out)
    print(f"pin view: {shapes} obstruction shapes joined to {count} pins, {added} via cuts in the band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
