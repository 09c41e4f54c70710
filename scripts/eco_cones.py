import argparse
import gzip
import hashlib
import re
import subprocess

import numpy

WIDTH = 65536
BLOCK = 4096
# Each block of patterns draws every free value with its own probability of
# a one, so that wide ANDs and ORs see both values.
BIASES = (0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.75, 0.25, 0.5, 0.5, 0.995, 0.005, 0.6, 0.4)
MASK = (1 << WIDTH) - 1

# Layout cells that reuse a net pay for each um of distance, and a delay or
# buffer cell's output counts as this much further away.
BUFFER_PENALTY_UM = 30.0


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as file:
            text = file.read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"pins": {}, "function": {}, "sequential": False}
            if re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M):
                cell["sequential"] = True
            pins = list(re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body, re.M))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                name = pin.group(2)
                cell["pins"][name] = direction.group(1)
                function = re.search(r'(?<![_a-z])function\s*:\s*"([^"]*)"', pin_body)
                if direction.group(1) == "output" and function:
                    cell["function"][name] = function.group(1)
            cells[match.group(1)] = cell
    return cells


class Expression:
    """A Liberty function, parsed into a callable on bit-parallel integers."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected token {token}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def inputs(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.inputs(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return self.evaluate(values, node[1]) ^ MASK
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def strip_escape(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                continue
            if head == "endmodule":
                statement = statement[1:]
                if not statement:
                    continue
                head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            else:
                self.instance(statement)
        self.build()

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = strip_escape(token)
            self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = kind

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", token):
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:], base)
                result.extend(f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1))
                position += 1
                continue
            name = strip_escape(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                result.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            else:
                result.extend(self.bits(name))
                position += 1
        return result

    def instance(self, statement):
        master = statement[0]
        name = strip_escape(statement[1])
        if statement[2] != "(":
            raise ValueError(f"cannot read instance statement {' '.join(statement[:6])}")
        connections = {}
        position = 3
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            pin = strip_escape(statement[position + 1])
            depth = 0
            start = position + 3
            end = start
            while True:
                token = statement[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            connections[pin] = self.expression(statement[start:end])
            position = end + 1
        self.instances[name] = (master, connections)

    def build(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, connections) in list(self.instances.items()):
            cell = self.cells.get(master)
            if cell is None and not connections:
                # fill, decoupling and tap cells have no signal pins
                del self.instances[name]
                continue
            if cell is None:
                raise ValueError(f"no Liberty view of cell {master} ({name})")
            for pin, nets in connections.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise ValueError(f"cell {master} has no pin {pin}")
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def pin_net(self, instance, pin_bit):
        master, connections = self.instances[instance]
        base = pin_bit.split("[")[0]
        nets = connections.get(base)
        if nets is None:
            return None
        if len(nets) == 1:
            return nets[0]
        bit = int(pin_bit.split("[")[1].rstrip("]"))
        return nets[len(nets) - 1 - bit]

    def is_register(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] and "D" in cell["pins"] and not cell["function"].get("GCLK")

    def combinational(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        return not cell["sequential"] and bool(outputs) and all(pin in cell["function"] for pin in outputs)


# SIMULATION
# Both netlists are simulated on the same random values of their registers,
# input ports and macro outputs, so that every net gets a signature. Equal
# signatures stand for equal functions. A change that the patterns miss
# leaves the ECO netlist unequal to the patched netlist, which sign-off's
# equivalence check reports.
# Synthesis adds the register's cell type to its name ($_SDFFE_PP0P_), which
# changes with its reset value, so registers are matched by the name before it.
def register_name(instance):
    return instance.split("$")[0]


def free_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    blocks = []
    for bias in BIASES:
        blocks.append(generator.random(BLOCK) < bias)
    bits = numpy.concatenate(blocks)
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def simulate(netlist):
    """Signature of every net: free values for inputs, register states and
    macro outputs; Liberty functions for the rest."""
    expressions = {}
    values = {}
    states = {}

    def state(instance):
        if instance not in states:
            states[instance] = free_value("state:" + register_name(instance))
        return states[instance]

    def value(net):
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            if driver is None:
                values[top] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                values[top] = free_value("port:" + pin)
                stack.pop()
                continue
            master, connections = netlist.instances[instance]
            cell = netlist.cells[master]
            function = cell["function"].get(pin)
            if cell["sequential"] and function is not None and "IQ" in function:
                raw = state(instance)
                values[top] = raw ^ MASK if ("IQN" in function) != function.strip().startswith("!") else raw
                stack.pop()
                continue
            if cell["sequential"] or function is None:
                values[top] = free_value(f"macro:{instance}/{pin}")
                stack.pop()
                continue
            key = (master, pin)
            if key not in expressions:
                expressions[key] = Expression(function)
            expression = expressions[key]
            missing = []
            inputs = {}
            for input_pin in expression.inputs():
                input_net = netlist.pin_net(instance, input_pin)
                if input_net is None:
                    inputs[input_pin] = 0
                elif input_net.startswith("1'b"):
                    inputs[input_pin] = MASK if input_net == "1'b1" else 0
                elif input_net in values:
                    inputs[input_pin] = values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if len(stack) > 200000:
                    raise ValueError("combinational loop")
                stack.extend(missing)
                continue
            values[top] = expression.evaluate(inputs)
            stack.pop()
        return values[net]

    nets = set(netlist.driver) | set(netlist.loads)
    for net in sorted(nets):
        value(net)
    return values, expressions


# COMPARISON
# Scan is stitched in the layout alone, so the tiles' scan inputs and the
# scan outputs differ by construction and are not compared.
SCAN_INPUT = "scan_in"
SCAN_OUTPUT = "scan_out"

def compared_points(netlist):
    """Register data inputs, clock gate enables, macro inputs and outputs."""
    points = {}
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.cells[master]
        if netlist.is_register(name):
            key = f"register {register_name(name)}"
            if key in points:
                raise SystemExit(f"two registers are named {register_name(name)}")
            points[key] = netlist.pin_net(name, "D")
        elif cell["sequential"] and "ENA" in cell["pins"]:
            points[f"clock gate {name}/ENA"] = netlist.pin_net(name, "ENA")
        elif not netlist.combinational(name) and not cell["sequential"]:
            for pin, nets in connections.items():
                if cell["pins"].get(pin) != "input":
                    continue
                if pin == SCAN_INPUT:
                    continue
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    points[f"macro {name}/{pin}[{bit}]"] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and port != SCAN_OUTPUT:
            for bit in netlist.bits(port):
                points[f"port {bit}"] = bit
    return points


def signature(values, net):
    if net is None:
        return 0
    if net.startswith("1'b"):
        return MASK if net == "1'b1" else 0
    return values.get(net, 0)


# PROOF OF REUSED NETS
# Equal signatures can hide a difference at a single value of a wide sum or
# compare, which random patterns never meet: at 950 MHz one such reuse left
# bit 0 of SAT_COUNT unequal to the patched netlist in sign-off's proof. Each
# net that a cone would reuse is therefore proved equal by the SMT solver, and
# a candidate that the solver does not prove within its time is not taken.
SOLVER = ["z3", "-in", "-T:120"]


def free_key(netlist, net):
    """The free value that drives a net, as (key, inverted), or None for a gate."""
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", False)
    instance, pin = driver
    if instance == "port":
        return ("port:" + pin, False)
    master = netlist.instances[instance][0]
    cell = netlist.cells[master]
    function = cell["function"].get(pin)
    if cell["sequential"] and function is not None and "IQ" in function:
        return ("state:" + register_name(instance), ("IQN" in function) != function.strip().startswith("!"))
    if cell["sequential"] or function is None:
        return (f"macro:{instance}/{pin}", False)
    return None


class Prover:
    def __init__(self, expressions):
        self.expressions = expressions
        self.calls = 0
        self.refused = 0

    def term(self, node, inputs):
        kind = node[0]
        if kind == "pin":
            return inputs[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self.term(node[1], inputs)})"
        return f"({kind} {self.term(node[1], inputs)} {self.term(node[2], inputs)})"

    def cone(self, netlist, net, prefix, lines, names, free):
        """Defines the net's function over free values and returns its term."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in names:
                stack.pop()
                continue
            if top.startswith("1'b"):
                names[top] = "true" if top == "1'b1" else "false"
                stack.pop()
                continue
            key = free_key(netlist, top)
            if key is not None:
                if key[0] == "undriven":
                    names[top] = "false"
                else:
                    variable = free.setdefault(key[0], f"v{len(free)}")
                    names[top] = f"(not {variable})" if key[1] else variable
                stack.pop()
                continue
            instance, pin = netlist.driver[top]
            master = netlist.instances[instance][0]
            expression = self.expressions.setdefault((master, pin),
                                                     Expression(netlist.cells[master]["function"][pin]))
            inputs = {}
            missing = []
            for input_pin in sorted(expression.inputs()):
                input_net = netlist.pin_net(instance, input_pin)
                if input_net is None:
                    inputs[input_pin] = "false"
                elif input_net in names:
                    inputs[input_pin] = names[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            name = f"{prefix}{len(names)}"
            lines.append(f"(define-fun {name} () Bool {self.term(expression.tree, inputs)})")
            names[top] = name
            stack.pop()
        return names[net]

    def equal(self, new, new_net, base, base_net, inverted):
        self.calls += 1
        lines = []
        free = {}
        left = self.cone(new, new_net, "a", lines, {}, free)
        right = self.cone(base, base_net, "b", lines, {}, free)
        text = [f"(declare-const {variable} Bool)" for variable in free.values()] + lines
        relation = f"(= {left} {right})" if inverted else f"(not (= {left} {right}))"
        text += [f"(assert {relation})", "(check-sat)"]
        result = subprocess.run(SOLVER, input="\n".join(text), capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if verdict == "unsat":
            return True
        self.refused += 1
        return False


# DEF PLACES
def read_places(path):
    places = {}
    units = 1000
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--inverter", required=True, help="cell for a reused net of the other polarity")
    parser.add_argument("--patch", required=True, help="Tcl data for the layout's ECO script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, cells)
    base = Netlist(arguments.base, cells)
    places = read_places(arguments.def_file)
    new_values, _ = simulate(new)
    base_values, _ = simulate(base)
    report = []

    # SYNTHESIS DIFF
    # A register whose data input has another signature in the new netlist is
    # a changed one. Its cone is copied from the new netlist gate by gate, back
    # to nets whose function the routed netlist already has, which are reused,
    # the nearest first.
    new_points = compared_points(new)
    base_points = compared_points(base)
    registers_new = {key for key in new_points if key.startswith("register ")}
    registers_base = {key for key in base_points if key.startswith("register ")}
    if registers_new != registers_base:
        raise SystemExit(f"the netlists differ in registers: {sorted(registers_new ^ registers_base)[:10]}")
    changed = []
    for key in sorted(new_points):
        if key not in base_points:
            raise SystemExit(f"{key} is in the new netlist only")
        if signature(new_values, new_points[key]) != signature(base_values, base_points[key]):
            changed.append(key)
    others = [key for key in changed if not key.startswith("register ")]
    if others:
        raise SystemExit("only register inputs may change, but these do: " + ", ".join(others[:20]))
    report.append(f"registers compared: {len(registers_new)}")
    report.append(f"registers whose next state changed: {len(changed)}")
    for key in changed:
        report.append(f"  {key[len('register '):]}")

    # REUSABLE NETS OF THE ROUTED NETLIST
    index = {}
    for net, value in base_values.items():
        if value in (0, MASK) or net not in base.driver:
            continue
        index.setdefault(value, []).append(net)

    def driver_place(net):
        instance = base.driver[net][0]
        if instance == "port":
            return None
        place = places.get(instance)
        if place is None:
            return None
        return place

    def cost(net, target):
        place = driver_place(net)
        if place is None:
            return 1e9
        distance = abs(place[0] - target[0]) + abs(place[1] - target[1])
        master = place[2]
        if re.match(r"(BUF|HB|DLY)", master):
            distance += BUFFER_PENALTY_UM
        return distance

    prover = Prover({})

    def proved(net, candidates, target, inverted):
        """The nearest candidate that the solver proves equal, if any."""
        for candidate in sorted(candidates, key=lambda other: (cost(other, target), other))[:4]:
            if prover.equal(new, net, base, candidate, inverted):
                return candidate
        return None

    new_cells = []
    new_cell_names = {}
    resolved = {}
    reused = {}
    inverters = {}

    def new_net_name(net):
        return f"{arguments.prefix}{net}"

    def resolve(net, target):
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            raise SystemExit(f"constant {net} in a cone")
        value = new_values[net]
        chosen = None
        if value not in (0, MASK) and value in index:
            chosen = proved(net, index[value], target, False)
        if chosen is not None:
            resolved[net] = chosen
            reused[chosen] = reused.get(chosen, 0) + 1
            return chosen
        if value not in (0, MASK) and value ^ MASK in index:
            chosen = proved(net, index[value ^ MASK], target, True)
        if chosen is not None:
            name = f"{arguments.prefix}inv_{len(inverters)}"
            output = f"{arguments.prefix}inv_{len(inverters)}_y"
            inverters[chosen] = name
            inverter = cells[arguments.inverter]
            in_pin = [pin for pin, direction in inverter["pins"].items() if direction == "input"][0]
            out_pin = [pin for pin, direction in inverter["pins"].items() if direction == "output"][0]
            new_cells.append({"name": name, "master": arguments.inverter,
                              "pins": {in_pin: chosen, out_pin: output}, "target": target})
            reused[chosen] = reused.get(chosen, 0) + 1
            resolved[net] = output
            return output
        instance, pin = new.driver.get(net, (None, None))
        if instance is None or instance == "port" or not new.combinational(instance):
            raise SystemExit(f"net {net} of the new netlist has no match and no gate to copy (driver {instance}/{pin})")
        master, connections = new.instances[instance]
        name = f"{arguments.prefix}{instance}"
        pins = {}
        entry = {"name": name, "master": master, "pins": pins, "target": target}
        new_cells.append(entry)
        new_cell_names[instance] = name
        for output_pin, direction in cells[master]["pins"].items():
            if direction == "output" and output_pin in connections:
                pins[output_pin] = new_net_name(connections[output_pin][0])
                resolved[connections[output_pin][0]] = new_net_name(connections[output_pin][0])
        for input_pin, nets in connections.items():
            if cells[master]["pins"].get(input_pin) != "input":
                continue
            input_net = nets[0]
            if input_net.startswith("1'b"):
                raise SystemExit(f"cell {instance} has a constant input, which the patch does not copy")
            pins[input_pin] = resolve(input_net, target)
        return resolved[net]

    new_registers = {register_name(name): name for name in new.instances if new.is_register(name)}
    base_registers = {register_name(name): name for name in base.instances if base.is_register(name)}
    connects = []
    for key in changed:
        register = base_registers[key[len("register "):]]
        target = places.get(register)
        if target is None:
            raise SystemExit(f"register {register} is not placed in the routed layout")
        root = resolve(new.pin_net(new_registers[key[len("register "):]], "D"), target)
        connects.append((register, "D", root, base.pin_net(register, "D")))

    # NEW CELLS' PLACES
    # Each new cell starts at the centre of its loads and of the drivers of
    # the nets it reuses; a few rounds settle the chains between them.
    location = {cell["name"]: cell["target"][:2] for cell in new_cells}
    drivers_of = {}
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if cells[cell["master"]]["pins"][pin] == "output":
                drivers_of[net] = cell["name"]
    loads_of = {}
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if cells[cell["master"]]["pins"][pin] == "input":
                loads_of.setdefault(net, []).append(cell["name"])
    for register, pin, root, old in connects:
        loads_of.setdefault(root, []).append(("register", register))
    for _ in range(20):
        for cell in new_cells:
            points = []
            for pin, net in cell["pins"].items():
                direction = cells[cell["master"]]["pins"][pin]
                if direction == "input":
                    if net in drivers_of:
                        points.append(location[drivers_of[net]])
                    else:
                        place = driver_place(net)
                        if place is not None:
                            points.append(place[:2])
                else:
                    for load in loads_of.get(net, []):
                        if isinstance(load, tuple):
                            points.append(places[load[1]][:2])
                        else:
                            points.append(location[load])
            if points:
                location[cell["name"]] = (sum(point[0] for point in points) / len(points),
                                          sum(point[1] for point in points) / len(points))

    # DEAD CELLS OF THE ROUTED NETLIST
    # What the old data inputs alone fed, once the registers take the new cones
    # and the new cones take the nets that they reuse.
    disconnected = {(register, pin) for register, pin, root, old in connects}
    dead = set()
    origin = {}
    work = [(old, re.sub(r"\[\d+\].*$", "", register)) for register, pin, root, old in connects]
    while work:
        net, group = work.pop()
        if net is None or net not in base.driver:
            continue
        loads = [load for load in base.loads.get(net, [])
                 if load not in disconnected and load[0] not in dead]
        if loads or net in base.ports or net in reused:
            continue
        instance = base.driver[net][0]
        if instance == "port" or instance in dead or not base.combinational(instance):
            continue
        master, connections = base.instances[instance]
        outputs = [nets[0] for pin, nets in connections.items() if cells[master]["pins"][pin] == "output"]
        if any(other != net and ([load for load in base.loads.get(other, []) if load[0] not in dead] or other in reused)
               for other in outputs):
            continue
        dead.add(instance)
        origin[instance] = group
        for pin, nets in connections.items():
            if cells[master]["pins"][pin] == "input":
                work.extend((input_net, group) for input_net in nets)

    # PATCH
    with open(arguments.patch, "w") as file:
        file.write("# Generated by scripts/eco_cones.py from\n")
        file.write(f"# {arguments.new} and {arguments.base}; not to be edited.\n")
        file.write("set eco_cells {\n")
        for cell in new_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            x, y = location[cell["name"]]
            file.write(f"    {{{{{cell['name']}}} {cell['master']} {x:.3f} {y:.3f} {{{pins}}}}}\n")
        file.write("}\n")
        file.write("set eco_connects {\n")
        for register, pin, root, old in connects:
            file.write(f"    {{{{{register}}} {pin} {{{root}}} {{{old}}}}}\n")
        file.write("}\n")
        file.write("set eco_expected_dead {\n")
        for instance in sorted(dead):
            file.write(f"    {{{instance}}}\n")
        file.write("}\n")

    masters = {}
    for cell in new_cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    report.append(f"cells copied from the new netlist: {len(new_cells) - len(inverters)}")
    report.append(f"inverters for reused nets of the other polarity: {len(inverters)}")
    report.append(f"cells added: {len(new_cells)}")
    for master in sorted(masters):
        report.append(f"  {masters[master]:4d} {master}")
    report.append(f"solver proofs of reused nets: {prover.calls}, of which {prover.refused} not proved and not taken")
    report.append(f"nets of the routed netlist reused: {len(reused)}")
    for net in sorted(reused):
        report.append(f"  {net} ({base.driver[net][0]}/{base.driver[net][1]})")
    report.append(f"cells of the routed netlist left without loads: {len(dead)}")
    for group in sorted(set(origin.values())):
        members = sorted(instance for instance in dead if origin[instance] == group)
        report.append(f"  {len(members)} fed only the old cone of {group}:")
        for instance in members:
            report.append(f"    {instance} {base.instances[instance][0]}")
    # Nets of the routed netlist that the ECO rewires: those that the new
    # cones reuse, the old data nets, and the inputs of swept cells gain or
    # lose pins; the outputs of swept cells go.
    new_nets = {net for cell in new_cells for pin, net in cell["pins"].items()
                if cells[cell["master"]]["pins"][pin] == "output"}
    removed_nets = {nets[0] for instance in dead
                    for pin, nets in base.instances[instance][1].items()
                    if cells[base.instances[instance][0]]["pins"][pin] == "output"}
    rewired = set(reused) | {old for register, pin, root, old in connects}
    for instance in dead:
        master, connections = base.instances[instance]
        for pin, nets in connections.items():
            if cells[master]["pins"][pin] == "input":
                rewired.update(net for net in nets if not net.startswith("1'b"))
    rewired -= removed_nets
    report.append(f"new nets: {len(new_nets)}")
    report.append(f"routed nets that gain or lose pins: {len(rewired)}")
    report.append(f"routed nets that go with the swept cells: {len(removed_nets)}")
    report.append(f"nets rerouted, the estimate: {len(new_nets) + len(rewired) + len(removed_nets)}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[:4 + len(changed)]))
    print(f"cells added {len(new_cells)}, dead {len(dead)}, reused nets {len(reused)}")


if __name__ == "__main__":
    main()
