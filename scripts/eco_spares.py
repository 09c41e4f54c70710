#!/usr/bin/env python3
"""Map a synthesized rectification patch onto free spare cells of a routed netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist, compared_points, read_liberty, read_places, signature, simulate  # noqa: E402

SPARE = re.compile(r"^(spare_\d+)_[a-z0-9]+_\d+$")
BUFFER = re.compile(r"^(BUF|HB)")


def expand(name):
    """'a[3:0]' gives a[3], a[2], a[1], a[0]; a plain name gives itself."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\](.*)$", name)
    if not match:
        return [name]
    head, msb, lsb, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    step = -1 if msb >= lsb else 1
    return [f"{head}[{index}]{tail}" for index in range(msb, lsb + step, step)]


def pairs(binding):
    result = []
    for port, target in binding.items():
        ports = expand(port)
        register, pin = target.rsplit("/", 1)
        registers = expand(register)
        if len(ports) != len(registers):
            raise SystemExit(f"binding {port} = {target}: widths differ")
        result.extend(zip(ports, registers, [pin] * len(ports)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch-netlist", required=True, help="the patch, synthesized onto the spare mix")
    parser.add_argument("--binding", required=True, help="the patch's ports on the routed netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the new RTL, for the check by simulation")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True, help="Tcl data for the layout's ECO script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    places = read_places(arguments.def_file)
    patch = Netlist(arguments.patch_netlist, cells)
    binding = json.loads(Path(arguments.binding).read_text())
    report = []

    # REGISTERS OF THE BINDING
    registers = {}
    for name in base.instances:
        if base.is_register(name):
            registers.setdefault(name.split("$")[0], []).append(name)

    def register(name):
        found = registers.get(name, [])
        if len(found) != 1:
            raise SystemExit(f"binding: {len(found)} registers named {name} in the routed netlist")
        return found[0]

    def place(instance):
        if instance not in places:
            raise SystemExit(f"no place for {instance} in the DEF")
        return places[instance][:2]

    inputs = {}
    for port, name, pin in pairs(binding["inputs"]):
        instance = register(name)
        net = base.pin_net(instance, pin)
        if net is None:
            raise SystemExit(f"{instance}/{pin} is unconnected")
        inputs[port] = {"net": net, "instance": instance, "pin": pin}
    outputs = {}
    for port, name, pin in pairs(binding["outputs"]):
        instance = register(name)
        outputs[port] = {"instance": instance, "pin": pin, "old": base.pin_net(instance, pin)}
    for port, direction in patch.ports.items():
        for bit in patch.bits(port):
            if (bit in inputs) != (direction == "input") or (bit in outputs) != (direction == "output"):
                raise SystemExit(f"patch port {bit} ({direction}) has no binding of its kind")

    # FREE SPARES
    # A spare is free while each of its inputs is on its cluster's tie net.
    free = {}
    for name, (master, connections) in base.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        tie = f"{match.group(1)}_low"
        pins = cells[master]["pins"]
        tied = all(nets == [tie] for pin, nets in connections.items() if pins.get(pin) == "input")
        if tied:
            free.setdefault(master, []).append(name)
    report.append("free spares: " + ", ".join(f"{master} {len(names)}" for master, names in sorted(free.items())))

    # TARGETS
    # A patch gate aims at the registers whose data inputs its bound ports
    # reach, or else at the registers that it reads. Gates behind other patch
    # gates take the mean of their neighbours.
    gates = dict(patch.instances)
    ends = {}
    for gate, (master, connections) in gates.items():
        points = []
        for pin, nets in connections.items():
            for net in nets:
                if net in inputs and not inputs[net]["pin"].startswith("Q"):
                    points.append(place(inputs[net]["instance"]))
                if net in outputs:
                    points.append(place(outputs[net]["instance"]))
        if not points:
            for pin, nets in connections.items():
                for net in nets:
                    if net in inputs:
                        points.append(place(inputs[net]["instance"]))
        ends[gate] = points
    neighbours = {gate: set() for gate in gates}
    for net, (gate, _) in patch.driver.items():
        if gate == "port":
            continue
        for load, _ in patch.loads.get(net, []):
            if load != "port":
                neighbours[gate].add(load)
                neighbours[load].add(gate)
    targets = {gate: None for gate in gates}
    for gate, points in ends.items():
        if points:
            targets[gate] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for _ in range(len(gates)):
        for gate in gates:
            if ends[gate]:
                continue
            known = [targets[other] for other in neighbours[gate] if targets[other] is not None]
            if known:
                targets[gate] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
    for gate, target in targets.items():
        if target is None:
            raise SystemExit(f"patch gate {gate} reaches no bound register")

    # ASSIGNMENT
    # Of the gates left, the one nearest a free spare of its own cell takes
    # that spare, until every gate has one.
    assigned = {}
    order = []
    left = set(gates)
    while left:
        best = None
        for gate in sorted(left):
            master = gates[gate][0]
            candidates = free.get(master, [])
            if not candidates:
                raise SystemExit(f"no free spare {master} is left for patch gate {gate}")
            x, y = targets[gate]
            for name in candidates:
                distance = abs(places[name][0] - x) + abs(places[name][1] - y)
                if best is None or (distance, gate, name) < best:
                    best = (distance, gate, name)
        _, gate, name = best
        free[gates[gate][0]].remove(name)
        assigned[gate] = name
        order.append(gate)
        left.remove(gate)

    def spare_place(gate):
        return places[assigned[gate]][:2]

    # REUSED NETS
    # A register output may be taken from any buffer of its tree; the one
    # nearest the gates that read it is taken.
    def tree(net):
        found = [net]
        for load, pin in base.loads.get(net, []):
            if load == "port":
                continue
            master = base.instances[load][0]
            if BUFFER.match(master):
                output = [p for p, d in cells[master]["pins"].items() if d == "output"][0]
                found.extend(tree(base.pin_net(load, output)))
        return found

    def net_places(net):
        points = []
        driver = base.driver.get(net)
        if driver and driver[0] != "port":
            points.append(places[driver[0]][:2])
        for load, _ in base.loads.get(net, []):
            if load != "port" and load in places:
                points.append(places[load][:2])
        return points

    taps = {}
    for port, entry in inputs.items():
        readers = [spare_place(gate) for gate, (_, connections) in gates.items()
                   if any(port in nets for nets in connections.values())]
        if not entry["pin"].startswith("Q"):
            taps[port] = entry["net"]
            continue
        best = None
        for candidate in tree(entry["net"]):
            cost = sum(min(abs(px - rx) + abs(py - ry) for px, py in net_places(candidate)) for rx, ry in readers)
            if best is None or cost < best[0]:
                best = (cost, candidate)
        taps[port] = best[1]

    # NETS
    def base_net(net):
        if net in taps:
            return taps[net]
        if net in outputs:
            return arguments.prefix + net.replace("[", "_").replace("]", "")
        return arguments.prefix + net.replace("[", "_").replace("]", "")

    uses = []
    touched = set()
    for gate in order:
        master, connections = gates[gate]
        spare = assigned[gate]
        spare_master, spare_connections = base.instances[spare]
        if spare_master != master:
            raise SystemExit(f"{spare} is a {spare_master}, not a {master}")
        pins = []
        for pin, nets in connections.items():
            if len(nets) != 1 or nets[0].startswith("1'b"):
                raise SystemExit(f"patch gate {gate}/{pin} is on {nets}")
            net = base_net(nets[0])
            pins.append((pin, net))
            touched.add(net)
        for pin, nets in spare_connections.items():
            if cells[master]["pins"].get(pin) == "input":
                touched.update(nets)
        uses.append((spare, master, pins))
    moves = []
    for port, entry in outputs.items():
        moves.append((entry["instance"], entry["pin"], base_net(port), entry["old"]))
        touched.add(entry["old"])

    # CHECK BY SIMULATION
    # The patched netlist must give every register the next state of the new
    # netlist, from the same random states. Sign-off's equivalence check is
    # the proof.
    new = Netlist(arguments.new, cells)
    patched = Netlist.__new__(Netlist)
    patched.cells = cells
    patched.ports = dict(base.ports)
    patched.widths = dict(base.widths)
    patched.instances = {name: (master, {pin: list(nets) for pin, nets in connections.items()})
                         for name, (master, connections) in base.instances.items()}
    for spare, master, pins in uses:
        connections = patched.instances[spare][1]
        for pin, net in pins:
            connections[pin] = [net]
    for instance, pin, net, _ in moves:
        patched.instances[instance][1][pin] = [net]
    patched.build()
    new_values, _ = simulate(new)
    patched_values, _ = simulate(patched)
    new_points = compared_points(new)
    patched_points = {key: net for key, net in compared_points(patched).items() if not key.startswith("register spare_")}
    if set(new_points) != set(patched_points):
        difference = sorted(set(new_points) ^ set(patched_points))
        raise SystemExit(f"the patched and new netlists differ in compared points: {difference[:10]}")
    unequal = [key for key in sorted(new_points)
               if signature(new_values, new_points[key]) != signature(patched_values, patched_points[key])]
    report.append(f"points compared by simulation: {len(new_points)}, unequal: {len(unequal)}")
    for key in unequal[:20]:
        report.append(f"  unequal: {key}")

    # REPORT
    report.append(f"patch gates: {len(gates)}")
    counts = {}
    for gate in gates:
        counts[gates[gate][0]] = counts.get(gates[gate][0], 0) + 1
    for master, count in sorted(counts.items()):
        report.append(f"  {master} {count}")
    report.append("assignment (patch gate, spare, distance from its target in um):")
    for gate in order:
        x, y = targets[gate]
        px, py = spare_place(gate)
        report.append(f"  {gate} {assigned[gate]} {abs(px - x) + abs(py - y):.1f}")
    report.append("reused nets:")
    for port in sorted(taps):
        report.append(f"  {port} {taps[port]}" + (f" (tree of {inputs[port]['net']})" if taps[port] != inputs[port]["net"] else ""))
    report.append(f"nets touched (estimate of nets rerouted): {len(touched)}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[-3:]))
    if unequal:
        raise SystemExit(f"{len(unequal)} points differ from the new netlist")

    # PATCH DATA
    lines = [f"# Generated by scripts/eco_spares.py from {arguments.patch_netlist} and {arguments.base}; not to be edited."]
    lines.append("set eco_uses {")
    for spare, master, pins in uses:
        lines.append("    {{%s} %s {%s}}" % (spare, master, " ".join(f"{pin} {{{net}}}" for pin, net in pins)))
    lines.append("}")
    lines.append("set eco_moves {")
    for instance, pin, net, old in moves:
        lines.append("    {{%s} %s {%s} {%s}}" % (instance, pin, net, old))
    lines.append("}")
    lines.append("set eco_touched {")
    for net in sorted(touched):
        lines.append("    {%s}" % net)
    lines.append("}")
    Path(arguments.patch).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
