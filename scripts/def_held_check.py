import argparse
import collections
import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


# LAYERS AND VIAS
def read_tech_lef(path):
    layers = []
    cuts = set()
    via_layers = {}
    block = None
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
                    block = words[0]
                    name = words[1] if len(words) > 1 and block != "PROPERTYDEFINITIONS" else block
                    if block == "LAYER":
                        layers.append(name)
                    elif block == "VIA":
                        via_layers[name] = []
                continue
            if words[0] == "END" and words[1:2] == [name]:
                block = None
            elif block == "LAYER" and words[0] == "TYPE" and words[1] == "CUT":
                cuts.add(name)
            elif block == "VIA" and words[0] == "LAYER":
                via_layers[name].append(words[1])
    return layers, cuts, via_layers


# DEF STATEMENTS
def sections(path, wanted):
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if words[-1] == ";":
                yield section, "".join(statement)
                statement = []


def tokens(text):
    return re.findall(r'\S+', text)


def via_definitions(path, via_layers):
    definitions = {}
    layers = dict(via_layers)
    for _, text in sections(path, {"VIAS"}):
        words = tokens(text)
        name = words[1]
        definitions[name] = " ".join(words)
        found = []
        for i, word in enumerate(words):
            if word == "RECT" and i + 1 < len(words):
                found.append(words[i + 1])
            if word == "LAYERS":
                found.extend(words[i + 1:i + 4])
        layers[name] = list(dict.fromkeys(found))
    return definitions, layers


# NET SHAPES
# Each shape is kept as written, with its end extensions and width rule, so a
# segment that is moved, widened or split counts as one removed and one added.
def points(words, i):
    end = words.index(")", i)
    return tuple(words[i + 1:end]), end + 1


def net_shapes(words, start, special, default_layer_of, via_metals):
    shapes = []
    rule = None
    i = start
    while i < len(words):
        if words[i] == "+" and i + 1 < len(words) and words[i + 1] == "NONDEFAULTRULE":
            rule = words[i + 2]
            i += 3
            continue
        if words[i] == "+" and i + 1 < len(words) and words[i + 1] in ROUTING_KEYWORDS:
            i += 2
            if words[i - 1] == "SHIELD":
                i += 1
            i = wiring(words, i, special, rule, shapes, default_layer_of, via_metals)
            continue
        if words[i] == "+" and i + 1 < len(words) and words[i + 1] in ("RECT", "POLYGON", "VIA") and special:
            kind = words[i + 1]
            i += 2
            head = words[i]
            i += 1
            body = []
            while i < len(words) and words[i] not in ("+", ";"):
                body.append(words[i])
                i += 1
            layer = default_layer_of(head) if kind == "VIA" else head
            shapes.append((layer, (kind.lower(), head, " ".join(body))))
            continue
        i += 1
    return shapes


def wiring(words, i, special, rule, shapes, default_layer_of, via_metals):
    while True:
        layer = words[i]
        i += 1
        width = None
        shape_type = None
        mask = None
        taper = None
        if special:
            width = words[i]
            i += 1
        while words[i] == "+" or words[i] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if words[i] == "+":
                if words[i + 1] == "SHAPE":
                    shape_type = words[i + 2]
                elif words[i + 1] == "MASK":
                    mask = words[i + 2]
                elif words[i + 1] == "STYLE":
                    taper = "STYLE " + words[i + 2]
                else:
                    return i
                i += 3
            elif words[i] == "TAPER":
                taper = "TAPER"
                i += 1
            else:
                taper = words[i] + " " + words[i + 1]
                i += 2
        width_key = (rule if taper is None else taper, width, shape_type)
        last = None
        last_x = last_y = None
        while i < len(words) and words[i] not in ("NEW", "+", ";"):
            word = words[i]
            if word == "(":
                point, i = points(words, i)
                x = last_x if point[0] == "*" else point[0]
                y = last_y if point[1] == "*" else point[1]
                here = (x, y) + tuple(point[2:])
                if last is not None:
                    ends = tuple(sorted([last, here]))
                    shapes.append((layer, ("wire", width_key, mask) + ends))
                last = here
                last_x, last_y = x, y
            elif word == "MASK":
                mask = words[i + 1]
                i += 2
            elif word == "RECT":
                _, after = points(words, i + 1)
                offsets = words[i + 2:after - 1]
                box = (int(last_x) + int(offsets[0]), int(last_y) + int(offsets[1]),
                       int(last_x) + int(offsets[2]), int(last_y) + int(offsets[3]))
                shapes.append((layer, ("rect", mask) + box))
                i = after
            elif word == "VIRTUAL":
                point, i = points(words, i + 1)
                last = None
                last_x, last_y = point[0], point[1]
            elif word == "DO":
                array = " ".join(words[i:i + 7])
                name, position = shapes[-1][1][1], shapes[-1][1][2]
                shapes[-1] = (shapes[-1][0], ("via", name, position, array))
                i += 7
            else:
                orient = ""
                if i + 1 < len(words) and words[i + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[i + 1]
                shapes.append((default_layer_of(word), ("via", word, (last_x, last_y, orient), "")))
                i += 2 if orient else 1
                # A path may go on from a via on the via's other metal layer.
                metals = [name for name in via_metals(word) if name != layer]
                if metals:
                    layer = metals[0]
                last = (last_x, last_y)
        if i >= len(words) or words[i] != "NEW":
            return i
        i += 1


def read_shapes(path, via_layer, via_metals):
    nets = {}
    for section, text in sections(path, {"NETS", "SPECIALNETS", "FILLS"}):
        words = tokens(text)
        if section == "FILLS":
            name = "FILL"
            if words[1] == "LAYER":
                layer = words[2]
                shape = (layer, ("fill", " ".join(words[3:-1])))
            else:
                shape = (via_layer(words[2]), ("fill", " ".join(words[1:-1])))
            nets.setdefault(name, collections.Counter())[shape] += 1
            continue
        counter = nets.setdefault(words[1], collections.Counter())
        for shape in net_shapes(words, 2, section == "SPECIALNETS", via_layer, via_metals):
            counter[shape] += 1
    return nets


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="DEF the shapes are held to")
    parser.add_argument("candidate", help="DEF to check")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", help="file of changed nets, one a line")
    parser.add_argument("--from-layer", required=True, help="every shape from this layer up is held, on every net")
    parser.add_argument("--examples", type=int, default=5)
    arguments = parser.parse_args()

    layers, cuts, lef_via_layers = read_tech_lef(arguments.tech_lef)
    order = {name: index for index, name in enumerate(layers)}
    if arguments.from_layer not in order:
        sys.exit(f"held check: layer {arguments.from_layer} is not in {arguments.tech_lef}")
    lowest_held = order[arguments.from_layer]

    changed = set()
    if arguments.nets:
        with open(arguments.nets) as net_list:
            changed = {line.strip() for line in net_list if line.strip() and not line.startswith("#")}

    shapes = []
    via_texts = []
    for path in (arguments.reference, arguments.candidate):
        definitions, via_layers = via_definitions(path, lef_via_layers)
        unknown = set()

        def via_layer(name):
            if name not in via_layers:
                unknown.add(name)
                return "?"
            found = [layer for layer in via_layers[name] if layer in cuts]
            return found[0] if found else "?"

        def via_metals(name):
            return [layer for layer in via_layers.get(name, []) if layer in order and layer not in cuts]

        shapes.append(read_shapes(path, via_layer, via_metals))
        via_texts.append(definitions)
        if unknown:
            sys.exit(f"held check: vias {' '.join(sorted(unknown))} of {path} have no definition")
        if not shapes[-1]:
            sys.exit(f"held check: no net in {path}")

    missing = sorted(changed - set(shapes[0]) - set(shapes[1]))
    if missing:
        sys.exit(f"held check: listed nets in neither DEF: {' '.join(missing[:10])}")

    added = collections.defaultdict(list)
    removed = collections.defaultdict(list)
    for net in sorted(set(shapes[0]) | set(shapes[1])):
        before = shapes[0].get(net, collections.Counter())
        after = shapes[1].get(net, collections.Counter())
        if before == after:
            continue
        for (layer, shape), count in (after - before).items():
            if net not in changed or order.get(layer, len(order)) >= lowest_held:
                added[layer].extend([(net, shape)] * count)
        for (layer, shape), count in (before - after).items():
            if net not in changed or order.get(layer, len(order)) >= lowest_held:
                removed[layer].extend([(net, shape)] * count)

    # Vias of the same name must keep their definition.
    changed_vias = sorted(name for name in via_texts[0] if via_texts[1].get(name, via_texts[0][name]) != via_texts[0][name])

    held_nets = sum(1 for net in shapes[0] if net not in changed)
    print(f"held check: {arguments.candidate} against {arguments.reference}")
    print(f"held check: {held_nets} held nets, {len(changed)} changed nets held from {arguments.from_layer} up")
    seen = {layer for nets in shapes for counter in nets.values() for layer, _ in counter}
    differences = 0
    for layer in sorted(seen | set(added) | set(removed), key=lambda name: order.get(name, len(order))):
        differences += len(added[layer]) + len(removed[layer])
        print(f"  {layer}: {len(added[layer])} added, {len(removed[layer])} removed")
        for sign, found in (("+", added[layer]), ("-", removed[layer])):
            for net, shape in found[:arguments.examples]:
                print(f"    {sign} {net} {shape}")
    for name in changed_vias:
        differences += 1
        print(f"  via {name} has a new definition")
    if differences:
        print(f"HELD CHECK FAIL: {differences} differences")
        return 1
    print("HELD CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
