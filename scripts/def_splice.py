import argparse
import os
import re
import sys

WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")


def statements(path, section):
    inside = False
    lines = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            if not words:
                continue
            lines.append(line)
            if words[-1] == ";":
                yield "".join(lines)
                lines = []


def net_name(text):
    return text.split(None, 2)[1]


def connections(text):
    words = text.split()
    found = set()
    i = 2
    while i + 3 < len(words) and words[i] == "(":
        found.add((words[i + 1], words[i + 2]))
        i += 4
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="DEF with the new connectivity and the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="file of changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as net_list:
        changed = [line.strip() for line in net_list if line.strip() and not line.startswith("#")]
    if not changed:
        sys.exit(f"def splice: {arguments.nets} names no net")
    wanted = set(changed)

    routed = {}
    for text in statements(arguments.routed, "NETS"):
        name = net_name(text)
        if name in wanted:
            routed[name] = text
    patched = {}
    for text in statements(arguments.patched, "NETS"):
        name = net_name(text)
        if name in wanted:
            patched[name] = text

    # ROUTED ENTRIES
    faults = []
    for name in changed:
        if name not in patched:
            faults.append(f"{name} is not a net of {arguments.patched}")
        elif name not in routed:
            faults.append(f"{name} is not a routed net of {arguments.routed}")
        elif not WIRING.search(routed[name]):
            faults.append(f"{name} has no wiring in {arguments.routed}")
        elif connections(routed[name]) != connections(patched[name]):
            faults.append(f"{name} connects other pins in {arguments.routed}")

    # Vias that the routing session defined in its own DEF must be defined
    # alike in the patched DEF, which keeps its own VIAS section.
    routed_vias = {text.split()[1]: " ".join(text.split()) for text in statements(arguments.routed, "VIAS")}
    patched_vias = {text.split()[1]: " ".join(text.split()) for text in statements(arguments.patched, "VIAS")}
    for name in changed:
        for word in set(routed.get(name, "").split()) & set(routed_vias):
            if patched_vias.get(word) != routed_vias[word]:
                faults.append(f"{name} uses via {word}, which {arguments.patched} does not define alike")
    if faults:
        for fault in faults:
            print(f"def splice: {fault}", file=sys.stderr)
        sys.exit(f"def splice: {len(faults)} faults, nothing written")

    # SPLICE
    replaced = 0
    with open(arguments.patched) as source, open(arguments.output, "w") as output:
        inside = False
        skipping = False
        for line in source:
            words = line.split()
            if not inside:
                output.write(line)
                inside = bool(words) and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                inside = False
                output.write(line)
                continue
            if not skipping and len(words) >= 2 and words[0] == "-" and words[1] in wanted:
                output.write(routed[words[1]])
                replaced += 1
                skipping = True
            if skipping:
                if words and words[-1] == ";":
                    skipping = False
                continue
            output.write(line)
    if replaced != len(wanted):
        os.remove(arguments.output)
        sys.exit(f"def splice: replaced {replaced} of {len(wanted)} nets in {arguments.output}")
    print(f"def splice: {replaced} nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()
