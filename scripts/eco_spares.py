#!/usr/bin/env python3
"""Map a synthesized rectification patch onto free spare cells of a routed netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import MASK, Expression, Netlist, Prover, compared_points, read_liberty, read_places, signature, simulate  # noqa: E402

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


def read_net_layers(path):
    """Metals of each routed signal net of a DEF."""
    found = {}
    with open(path) as file:
        text = file.read()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        found[match.group(1).replace("\\", "")] = set(re.findall(r"\b(M\d)\b", match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch-netlist", required=True, help="the patch, synthesized onto the spare mix")
    parser.add_argument("--binding", required=True, help="the patch's ports on the routed netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the new RTL, for the check by simulation")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--top-layer", required=True, help="highest metal that a changed net may use, as M5")
    parser.add_argument("--inverter", required=True, help="spare cell for a reused net of the other polarity")
    parser.add_argument("--buffer", required=True, help="spare cell for a reused net's new fanout")
    parser.add_argument("--fanout", type=int, default=6, help="patch pins on one reused net that get a buffer")
    parser.add_argument("--slack", help="setup slack of the bound registers in the base, in ps, a register a line")
    parser.add_argument("--patch", required=True, help="Tcl data for the layout's ECO script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    places = read_places(arguments.def_file)
    layers = read_net_layers(arguments.def_file)
    top_level = int(arguments.top_layer.lstrip("M"))

    def held_above(net):
        """Metals above the top layer that a routed net of the base uses."""
        return sorted(layer for layer in layers.get(net, ()) if int(layer[1:]) > top_level)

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

    # NETS THAT THE BASE ALREADY HAS
    # A net inside the patch whose function a routed net of the base already
    # has, on the top layer or below, is taken from the base, and the gates
    # that only it needed are left out. Candidates come from equal signatures
    # on random states and each is proved equal by the SMT solver.
    probe = Netlist.__new__(Netlist)
    probe.cells = cells
    probe.ports = dict(base.ports)
    probe.widths = dict(base.widths)
    probe.instances = dict(base.instances)

    def probe_net(net):
        return inputs[net]["net"] if net in inputs else "eco_patch:" + net

    for gate, (master, connections) in patch.instances.items():
        probe.instances["eco_patch:" + gate] = (master, {pin: [probe_net(net) for net in nets] for pin, nets in connections.items()})
    probe.build()
    probe_values, _ = simulate(probe)
    index = {}
    for net, value in probe_values.items():
        if net.startswith("eco_patch:") or value in (0, MASK) or net not in base.driver or held_above(net):
            continue
        index.setdefault(value, []).append(net)
    prover = Prover({})
    reused_inside = {}
    needed = set()
    work = [net for net in patch.driver if net in outputs]
    while work:
        net = work.pop()
        gate = patch.driver[net][0]
        if gate in needed:
            continue
        needed.add(gate)
        master, connections = patch.instances[gate]
        for pin, nets in connections.items():
            if cells[master]["pins"].get(pin) != "input":
                continue
            for inner in nets:
                if inner in inputs or inner in reused_inside:
                    continue
                value = probe_values.get("eco_patch:" + inner)
                found = None
                for candidate in sorted(index.get(value, []))[:4]:
                    if prover.equal(probe, "eco_patch:" + inner, base, candidate, False):
                        found = candidate
                        break
                if found:
                    reused_inside[inner] = found
                else:
                    work.append(inner)
    for inner, net in sorted(reused_inside.items()):
        inputs[inner] = {"net": net, "instance": None, "pin": "net"}
        report.append(f"patch net {inner} is the base's {net}")
    dropped = sorted(set(patch.instances) - needed)
    if dropped:
        report.append(f"patch gates left out, their nets taken from the base: {len(dropped)}")
    unused = [port for port, entry in inputs.items() if not any(port in nets for gate in needed for nets in patch.instances[gate][1].values())]
    for port in unused:
        del inputs[port]

    # RECTIFICATION POINTS BELOW THE HELD LAYERS
    # A data net that runs above the top layer cannot be routed again, so a
    # rectification at a register's data pin moves back through the buffer or
    # inverter that drives it, to a net that stays low. An inverter there turns
    # the patch's old value and new value round, which a spare inverter on
    # each side undoes.
    gates = {gate: patch.instances[gate] for gate in needed}
    adapters = []
    alias = {}

    def one_input_driver(net):
        driver = base.driver.get(net)
        if not driver or driver[0] == "port":
            return None
        master = base.instances[driver[0]][0]
        if not re.match(r"^(BUF|HB|INV|CKINV)", master):
            return None
        pins = [pin for pin, direction in cells[master]["pins"].items() if direction == "input"]
        return driver[0], pins[0], master.startswith(("INV", "CKINV"))

    moved = []
    for port, entry in list(outputs.items()):
        if not held_above(entry["old"]):
            continue
        pairs_in = [name for name, other in inputs.items()
                    if other["instance"] == entry["instance"] and other["pin"] == entry["pin"]]
        driver = one_input_driver(entry["old"])
        if len(pairs_in) != 1 or driver is None:
            raise SystemExit(f"{entry['instance']}/{entry['pin']}: net {entry['old']} runs on {held_above(entry['old'])} "
                             "and no buffer or inverter before it can take the rectification")
        instance, pin, inverting = driver
        low = base.pin_net(instance, pin)
        if held_above(low):
            raise SystemExit(f"{entry['instance']}/{entry['pin']}: {entry['old']} and {low} both run above {arguments.top_layer}")
        in_port = pairs_in[0]
        moved.append(f"{entry['instance']}/{entry['pin']} on {entry['old']} ({', '.join(held_above(entry['old']))}) "
                     f"moves to {instance}/{pin} on {low}")
        if inverting:
            raw_in = in_port + "_inverted"
            raw_out = port + "_inverted"
            inputs[raw_in] = {"net": low, "instance": instance, "pin": pin}
            del inputs[in_port]
            outputs[raw_out] = {"instance": instance, "pin": pin, "old": low}
            del outputs[port]
            gates[f"adapt_{in_port}"] = (arguments.inverter, {"A": [raw_in], "Y": [in_port]})
            gates[f"adapt_{port}"] = (arguments.inverter, {"A": [port], "Y": [raw_out]})
            adapters += [f"adapt_{in_port}", f"adapt_{port}"]
        else:
            inputs[in_port] = {"net": low, "instance": instance, "pin": pin}
            outputs[port] = {"instance": instance, "pin": pin, "old": low}
    for line in moved:
        report.append("rectification moved: " + line)

    # CLEARS AT A SHARED CONTROLLING INPUT
    # Where the patch only ANDs a register's old next state with one signal,
    # and the gate that drives the register's data pin has an input on a
    # buffered net (a reset or enable tree) whose 0 or 1 forces its output to
    # 0, the clear moves onto that input: an AND for a 0, an OR with the
    # signal inverted for a 1. Registers whose gates share the net then share
    # one gate, and the data path keeps its own gates and wires.
    def and_gate(gate):
        master, connections = gates[gate]
        function = cells[master]["function"]
        outputs_of = [pin for pin, direction in cells[master]["pins"].items() if direction == "output"]
        if len(outputs_of) != 1 or len(connections) != 3:
            return None
        expression = Expression(function[outputs_of[0]])
        names = sorted(expression.inputs())
        if len(names) != 2:
            return None
        table = [expression.evaluate({names[0]: a, names[1]: b}) & 1 for a in (0, MASK) for b in (0, MASK)]
        if table != [0, 0, 0, 1]:
            return None
        return {pin: connections[pin][0] for pin in names}, connections[outputs_of[0]][0]

    def controlling(instance, level):
        """Inputs of a gate whose value level forces its output to 0."""
        master, connections = base.instances[instance]
        outputs_of = [pin for pin, direction in cells[master]["pins"].items() if direction == "output"]
        if len(outputs_of) != 1 or outputs_of[0] not in cells[master]["function"]:
            return []
        expression = Expression(cells[master]["function"][outputs_of[0]])
        names = sorted(expression.inputs())
        found = []
        for pin in names:
            others = [name for name in names if name != pin]
            values = {pin: MASK if level else 0}
            for position, name in enumerate(others):
                values[name] = sum(1 << trial for trial in range(1 << len(others)) if (trial >> position) & 1)
            if expression.evaluate(values) & ((1 << (1 << len(others))) - 1) == 0:
                found.append((pin, level))
        return found

    def buffered(net):
        driver = base.driver.get(net)
        return bool(driver) and driver[0] != "port" and bool(re.match(r"^(BUF|HB)", base.instances[driver[0]][0]))

    shared = {}
    options = []
    for port, entry in list(outputs.items()):
        driver = patch.driver.get(port)
        if not driver or driver[0] not in gates or entry["pin"] != "D":
            continue
        gate = driver[0]
        found = and_gate(gate)
        if not found:
            continue
        pins, _ = found
        old_ports = [net for net in pins.values() if net in inputs and inputs[net]["instance"] == entry["instance"]]
        others = [net for net in pins.values() if net not in old_ports]
        if len(old_ports) != 1 or len(others) != 1:
            continue
        base_driver = base.driver.get(entry["old"])
        if not base_driver or base_driver[0] == "port":
            continue
        candidates = [(pin, level) for pin, level in controlling(base_driver[0], 0) + controlling(base_driver[0], 1)
                      if not held_above(base.pin_net(base_driver[0], pin)) and buffered(base.pin_net(base_driver[0], pin))]
        if candidates:
            options.append((port, old_ports[0], gate, base_driver[0], candidates, others[0]))
    # Each register takes the candidate net that the most registers share.
    counts = {}
    for _, _, _, instance, candidates, signal in options:
        for pin, level in candidates:
            key = (base.pin_net(instance, pin), level, signal)
            counts[key] = counts.get(key, 0) + 1
    for port, old_port, gate, instance, candidates, signal in options:
        pin, level = max(candidates, key=lambda item: (counts[(base.pin_net(instance, item[0]), item[1], signal)], item))
        net = base.pin_net(instance, pin)
        shared.setdefault((net, level, signal), []).append((port, old_port, gate, instance, pin))
    for index, ((net, level, signal), members) in enumerate(sorted(shared.items())):
        for port, old_port, gate, instance, pin in members:
            del gates[gate]
            del outputs[port]
            del inputs[old_port]
        name = f"clear_{index}"
        in_port = f"clear_{index}_old"
        out_port = f"clear_{index}_new"
        inputs[in_port] = {"net": net, "instance": members[0][3], "pin": members[0][4]}
        for count, (port, old_port, gate, instance, pin) in enumerate(members):
            outputs[f"{out_port}__{count}"] = {"instance": instance, "pin": pin, "old": net}
        if level:
            # A 1 clears here, so the freeze itself is ORed in.
            gates[name + "_inverted"] = (arguments.inverter, {"A": [signal], "Y": [name + "_signal"]})
            gates[name] = ("OR2x2_ASAP7_75t_L", {"A": [in_port], "B": [name + "_signal"], "Y": [out_port]})
        else:
            gates[name] = ("AND2x2_ASAP7_75t_L", {"A": [in_port], "B": [signal], "Y": [out_port]})
        for count in range(len(members)):
            alias[f"{out_port}__{count}"] = out_port
        report.append(f"clear moved onto {net}: {len(members)} registers ({', '.join(member[3] + '/' + member[4] for member in members)})")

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
    def input_place(entry):
        if entry["instance"] is None:
            return place(base.driver[entry["net"]][0])
        return place(entry["instance"])

    ends = {}
    for gate, (master, connections) in gates.items():
        points = []
        for pin, nets in connections.items():
            for net in nets:
                if net in inputs and not inputs[net]["pin"].startswith("Q"):
                    points.append(input_place(inputs[net]))
                if net in outputs:
                    points.append(place(outputs[net]["instance"]))
        if not points:
            for pin, nets in connections.items():
                for net in nets:
                    if net in inputs:
                        points.append(input_place(inputs[net]))
        ends[gate] = points
    neighbours = {gate: set() for gate in gates}
    on_net = {}
    for gate, (master, connections) in gates.items():
        for pin, nets in connections.items():
            for net in nets:
                on_net.setdefault(net, set()).add(gate)
    for net, members in on_net.items():
        for gate in members:
            neighbours[gate] |= members - {gate}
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
    # The gates that drive a register's data pin go first, the register with
    # the least setup slack in the base first, each to the nearest free spare
    # of its cell. Of the gates left, the one nearest a free spare of its own
    # cell takes that spare, until every gate has one.
    assigned = {}
    order = []
    left = set(gates)
    slack = {}
    if arguments.slack:
        for line in Path(arguments.slack).read_text().splitlines():
            name, value = line.split()
            slack[name.replace("\\", "")] = float(value)
    data_side = []
    for port, entry in outputs.items():
        driver = [gate for gate, (_, connections) in gates.items() if any(port in nets for pin, nets in connections.items()
                  if cells[gates[gate][0]]["pins"].get(pin) == "output")]
        if driver and entry["pin"] == "D" and entry["instance"] in slack:
            data_side.append((slack[entry["instance"]], driver[0]))
    for value, gate in sorted(data_side):
        master = gates[gate][0]
        candidates = free.get(master, [])
        if not candidates:
            raise SystemExit(f"no free spare {master} is left for patch gate {gate}")
        x, y = targets[gate]
        name = min(candidates, key=lambda name: (abs(places[name][0] - x) + abs(places[name][1] - y), name))
        candidates.remove(name)
        assigned[gate] = name
        order.append(gate)
        left.remove(gate)
        report.append(f"data-side gate {gate} first, at {value:.1f} ps of slack in the base")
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
    # A register output may be taken from any buffer or inverter of its tree,
    # but only from a net that stays on the top layer or below, since a net
    # that gains a pin is routed again whole. Of those, the one nearest the
    # gates that read it is taken. A net of the other polarity gets a spare
    # inverter beside those gates, and a reused net with many patch pins a
    # spare buffer there.
    def tree(net, parity=0, depth=0):
        found = [(net, parity)]
        if depth > 8:
            return found
        for load, pin in base.loads.get(net, []):
            if load == "port":
                continue
            master = base.instances[load][0]
            if re.match(r"^(BUF|HB|INV|CKINV)", master):
                output = [p for p, d in cells[master]["pins"].items() if d == "output"][0]
                flip = 1 if master.startswith(("INV", "CKINV")) else 0
                found.extend(tree(base.pin_net(load, output), parity ^ flip, depth + 1))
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

    def readers_of(port):
        return [(gate, pin) for gate, (_, connections) in gates.items() for pin, nets in connections.items() if port in nets]

    def centroid(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def take_spare(master, target):
        candidates = free.get(master, [])
        if not candidates:
            raise SystemExit(f"no free spare {master} is left")
        x, y = target
        best = min(candidates, key=lambda name: (abs(places[name][0] - x) + abs(places[name][1] - y), name))
        candidates.remove(best)
        return best

    taps = {}
    for port, entry in list(inputs.items()):
        readers = [spare_place(gate) for gate, _ in readers_of(port)]
        if not entry["pin"].startswith("Q"):
            if held_above(entry["net"]):
                raise SystemExit(f"input {port}: {entry['net']} runs on {held_above(entry['net'])}")
            taps[port] = entry["net"]
            continue
        best = None
        for candidate, parity in tree(entry["net"]):
            if held_above(candidate):
                continue
            cost = sum(min(abs(px - rx) + abs(py - ry) for px, py in net_places(candidate)) for rx, ry in readers)
            if best is None or (cost, parity, candidate) < best:
                best = (cost, parity, candidate)
        if best is None:
            raise SystemExit(f"input {port}: every net of the tree of {entry['net']} runs above {arguments.top_layer}")
        _, parity, candidate = best
        taps[port] = candidate
        stages = ([arguments.inverter] if parity else []) + ([arguments.buffer] if len(readers) >= arguments.fanout else [])
        if not stages:
            continue
        target = centroid(readers)
        source = port + "_tap"
        taps[source] = candidate
        inputs[source] = entry
        del taps[port]
        loads = readers_of(port)
        previous = source
        for index, master in enumerate(stages):
            name = f"adapt_{port}_{index}"
            output = port if index == len(stages) - 1 else f"{port}_stage{index}"
            pins = [p for p, d in cells[master]["pins"].items() if d == "input"]
            outs = [p for p, d in cells[master]["pins"].items() if d == "output"]
            gates[name] = (master, {pins[0]: [previous], outs[0]: [output]})
            assigned[name] = take_spare(master, target)
            order.append(name)
            adapters.append(name)
            previous = output
        del inputs[port]

    # Adapters on the data side take the spare nearest the cell they serve.
    for name in adapters:
        if name not in assigned:
            assigned[name] = take_spare(gates[name][0], targets[name])
            order.append(name)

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
        moves.append((entry["instance"], entry["pin"], base_net(alias.get(port, port)), entry["old"]))
        touched.add(entry["old"])

    high = sorted(net for net in touched if held_above(net))
    if high:
        raise SystemExit(f"nets that would be routed again run above {arguments.top_layer}: {high}")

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
    report.append("assignment (patch gate, cell, spare, distance from its target in um):")
    for gate in order:
        px, py = spare_place(gate)
        if gate in targets:
            x, y = targets[gate]
            report.append(f"  {gate} {gates[gate][0]} {assigned[gate]} {abs(px - x) + abs(py - y):.1f}")
        else:
            report.append(f"  {gate} {gates[gate][0]} {assigned[gate]} (beside its readers)")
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
