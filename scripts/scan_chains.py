#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
SPARE_FLOP = re.compile(r"^(spare_\d+)_sdfh\w*_\d+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# NETLIST READER
# Structural Verilog as the layout tool writes it: port and wire declarations,
# instances with named connections, and assigns.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []


def read_netlist(path):
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))
    modules = {}
    position = 0

    def expect(kind, value=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: file ends early")
        token = tokens[position]
        if token[0] != kind or (value is not None and token[1] != value):
            raise NetlistError(f"{path}: {value or kind} expected, found {token[1]!r}")
        position += 1
        return token[1]

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", None)

    def expression():
        """A net, a bit of a bus, a constant or a concatenation, as a list of bits."""
        nonlocal position
        kind, value = peek()
        if kind == "mark" and value == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if peek() == ("mark", ","):
                    position += 1
                    continue
                expect("mark", "}")
                return bits
        if kind == "number":
            position += 1
            return [None]
        name = expect("name")
        if peek() == ("mark", "["):
            position += 1
            index = expect("number")
            if peek() == ("mark", ":"):
                raise NetlistError(f"{path}: part select of {name} is not read")
            expect("mark", "]")
            name = f"{name}[{index}]"
        return [name]

    def skip_statement():
        nonlocal position
        while peek() != ("mark", ";"):
            if peek()[0] == "end":
                raise NetlistError(f"{path}: file ends inside a statement")
            position += 1
        position += 1

    module = None
    while position < len(tokens):
        kind, value = peek()
        if module is None:
            expect("name", "module")
            module = Module(expect("name"))
            modules[module.name] = module
            skip_statement()
            continue
        if kind != "name":
            raise NetlistError(f"{path}: unexpected {value!r} in {module.name}")
        if value == "endmodule":
            position += 1
            module = None
        elif value in ("input", "output", "inout"):
            position += 1
            width = None
            if peek() == ("mark", "["):
                position += 1
                high = int(expect("number"))
                expect("mark", ":")
                low = int(expect("number"))
                expect("mark", "]")
                width = (high, low)
            while True:
                name = expect("name")
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    for index in range(width[1], width[0] + step, step):
                        module.ports[f"{name}[{index}]"] = value
                else:
                    module.ports[name] = value
                if peek() == ("mark", ","):
                    position += 1
                    continue
                expect("mark", ";")
                break
        elif value in ("wire", "supply0", "supply1", "tri"):
            skip_statement()
        elif value == "assign":
            position += 1
            left = expression()
            expect("mark", "=")
            right = expression()
            expect("mark", ";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            module.aliases += list(zip(left, right))
        else:
            master = expect("name")
            if peek() == ("mark", "#"):
                raise NetlistError(f"{path}: parameters on {master} are not read")
            name = expect("name")
            expect("mark", "(")
            pins = {}
            while peek() != ("mark", ")"):
                expect("mark", ".")
                pin = expect("name")
                expect("mark", "(")
                bits = [None] if peek() == ("mark", ")") else expression()
                expect("mark", ")")
                pins[pin] = bits
                if peek() == ("mark", ","):
                    position += 1
            expect("mark", ")")
            expect("mark", ";")
            module.instances[name] = (master, pins)
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no end")
    return modules


def read_directions(paths):
    """Pin directions of the cell models, from their ANSI port lists."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, flags=re.S):
            pins = {}
            for port in filter(None, (entry.split() for entry in match.group(2).split(","))):
                if port[0] not in ("input", "output", "inout"):
                    raise NetlistError(f"{path}: cannot read the ports of {match.group(1)}")
                pins[port[-1]] = port[0]
            directions[match.group(1)] = pins
    return directions


# CONNECTIVITY
class Design:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            if left and right:
                parent[root(left)] = root(right)
        self.root = root
        for name, (master, pins) in module.instances.items():
            if master in blocks:
                pin_directions = blocks[master]
            elif master in directions:
                pin_directions = directions[master]
            else:
                raise NetlistError(f"{module.name}: no model for {master} ({name})")
            for pin, bits in pins.items():
                for offset, net in enumerate(reversed(bits)):
                    if net is None:
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{offset}]"
                    direction = pin_directions.get(pin_bit, pin_directions.get(pin))
                    if direction is None and master in blocks:
                        direction = next((value for key, value in pin_directions.items()
                                          if key.startswith(f"{pin}[")), None)
                    if direction is None:
                        raise NetlistError(f"{module.name}: {master} has no pin {pin_bit}")
                    target = self.drivers if direction == "output" else self.loads
                    target[root(net)].append((name, pin_bit))

    def next_stops(self, net):
        """Scan inputs, block scan inputs and output ports that a net reaches
        through buffers and inverters, each with the inversions on its way."""
        found = []
        waiting = [(self.root(net), 0)]
        seen = set()
        while waiting:
            net, inverted = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.ports.get(net) == "output":
                found.append(("port", net, inverted))
            for name, pin in self.loads[net]:
                master = self.module.instances[name][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif pin == "scan_in" and master in self.blocks:
                    found.append(("block", name, inverted))
                elif BUFFER.match(master):
                    waiting.append((self.output_net(name), inverted))
                elif INVERTER.match(master):
                    waiting.append((self.output_net(name), inverted ^ 1))
        return found

    def output_net(self, name):
        master, pins = self.module.instances[name]
        bits = pins.get("Y") or [None]
        if bits[0] is None:
            raise NetlistError(f"{self.module.name}: {name} drives nothing")
        return self.root(bits[0])


def trace(design, start_net, blocks_chains, end_port):
    """Follows a chain from a net, and returns its flops, its inversions and
    the scan flops that it passes."""
    length = 0
    inverted = 0
    flops = []
    net = start_net
    while True:
        stops = design.next_stops(net)
        scan_stops = [stop for stop in stops if stop[0] != "port" or stop[1] == end_port]
        if len(scan_stops) != 1:
            described = ", ".join(f"{kind} {name}" for kind, name, _ in scan_stops) or "nothing"
            raise NetlistError(f"chain to {end_port}: after {length} flops the chain reaches {described}")
        kind, name, stage_inverted = scan_stops[0]
        inverted ^= stage_inverted
        if kind == "port":
            return length, inverted, flops
        master, pins = design.module.instances[name]
        if kind == "flop":
            if name in flops:
                raise NetlistError(f"chain to {end_port}: loops at {name}")
            flops.append(name)
            length += 1
            inverted ^= 1          # the scan flop keeps the complement of SI on QN
            net = pins["QN"][0]
        else:
            block_length, block_inverted = blocks_chains[master]
            length += block_length
            inverted ^= block_inverted
            net = pins["scan_out"][0]
        if net is None:
            raise NetlistError(f"chain to {end_port}: {name} drives no net")


# A base's unused spare flops stay out of the chains, with data, scan data and
# scan enable on their cluster's tie net. Any other flop, a used spare too,
# must be on a chain.
def unused_spares(module, names):
    spares = []
    for name in sorted(names):
        match = SPARE_FLOP.match(name)
        if not match:
            continue
        tie = [f"{match.group(1)}_low"]
        connections = module.instances[name][1]
        if all(connections.get(pin) == tie for pin in ("D", "SI", "SE")):
            spares.append(name)
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", action="append", required=True, help="cell models, for pin directions")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block with one chain")
    parser.add_argument("--top", required=True, help="netlist to trace")
    parser.add_argument("--design", required=True, help="top module")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--plusargs", required=True, help="the chains as plusargs of the scan bench")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.models)
        if not directions:
            raise NetlistError(f"no model read from {arguments.models}")

        # BLOCKS
        # A hardened block holds one chain from scan_in to scan_out.
        blocks = {}
        block_chains = {}
        for path in arguments.block:
            for name, module in read_netlist(path).items():
                design = Design(module, directions, {})
                length, inverted, flops = trace(design, "scan_in", {}, "scan_out")
                all_flops = [instance for instance, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
                spares = unused_spares(module, set(all_flops) - set(flops))
                if len(all_flops) - len(spares) != length:
                    raise NetlistError(f"{name}: the chain holds {length} of {len(all_flops) - len(spares)} scan flops"
                                       f" ({len(spares)} unused spare flops apart)")
                blocks[name] = module.ports
                block_chains[name] = (length, inverted)
                print(f"scan chains: block {name}, one chain of {length} flops, {'inverting' if inverted else 'not inverting'}")

        # TOP
        modules = read_netlist(arguments.top)
        if arguments.design not in modules:
            raise NetlistError(f"{arguments.top} has no module {arguments.design}")
        module = modules[arguments.design]
        design = Design(module, directions, blocks)
        inputs = sorted((port for port, direction in module.ports.items() if re.fullmatch(r"scan_in(\[\d+\])?", port)
                         and direction == "input"), key=lambda port: int(re.sub(r"\D", "", port) or 0))
        if not inputs:
            raise NetlistError(f"{arguments.design} has no scan input")
        chains = []
        on_chains = set()
        for port in inputs:
            index = re.sub(r"\D", "", port)
            end_port = f"scan_out[{index}]" if index else "scan_out"
            if module.ports.get(end_port) != "output":
                raise NetlistError(f"{arguments.design} has no output {end_port}")
            length, inverted, flops = trace(design, port, block_chains, end_port)
            if on_chains & set(flops):
                raise NetlistError(f"chain {port} shares flops with another chain")
            on_chains |= set(flops)
            chains.append({"scan_in": port, "scan_out": end_port, "length": length, "inverted": inverted,
                           "own_flops": len(flops)})
            print(f"scan chains: {port} to {end_port}, {length} flops ({len(flops)} in {arguments.design} itself), "
                  f"{'inverting' if inverted else 'not inverting'}")
        own_flops = [name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
        missing = sorted(set(own_flops) - on_chains)
        spares = unused_spares(module, missing)
        missing = [name for name in missing if name not in spares]
        if spares:
            print(f"scan chains: {len(spares)} unused spare flops of {arguments.design} on no chain, tied to their clusters")
        if missing:
            raise NetlistError(f"{len(missing)} scan flops of {arguments.design} on no chain, the first {missing[0]}")
    except (NetlistError, OSError) as error:
        sys.exit(f"scan chains: {error}")

    with open(arguments.output, "w") as handle:
        json.dump({"design": arguments.design, "chains": chains}, handle, indent=1)
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for index, chain in enumerate(chains):
            handle.write(f"+length_{index}={chain['length']} +inverted_{index}={chain['inverted']}\n")


if __name__ == "__main__":
    main()
