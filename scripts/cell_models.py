#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY READER
# The kit's files hold one statement a line, which this reader relies on. Only
# the groups and attributes that describe a cell's logic are kept.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    state = None
    with open_text(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, arguments = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": arguments, "pins": {}, "state": None, "gate": None, "unsupported": []}
                    cells[arguments] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    pin = {"direction": None, "function": None, "role": None}
                    cell["pins"][arguments] = pin
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    names = [name.strip() for name in arguments.split(",")]
                    state = {"kind": kind, "names": names}
                    cell["state"] = state
                elif cell is not None and kind in ("statetable", "bus", "bundle", "test_cell") and len(stack) == 3:
                    cell["unsupported"].append(kind)
                if "}" in line[group.end():]:
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                name, value = attribute.group(1), attribute.group(2).strip('"')
                where = stack[-1] if stack else ""
                if where == "cell" and name == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif where == "pin" and len(stack) == 3 and name.startswith("clock_gate_") and value == "true":
                    pin["role"] = name
                elif where == "pin" and len(stack) == 3 and name in ("direction", "function", "three_state"):
                    if name == "three_state":
                        cell["unsupported"].append("three_state")
                    else:
                        pin[name] = value
                elif where in ("ff", "latch") and len(stack) == 3:
                    state[name] = value
            depth_change = line.count("{") - line.count("}")
            if depth_change < 0:
                for _ in range(-depth_change):
                    if not stack:
                        raise ValueError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
                    elif kind in ("ff", "latch"):
                        state = None
    if stack:
        raise ValueError(f"{path}: file ends inside a group")
    return cells


# FUNCTIONS
# Liberty's operators, from the tightest: ! and ', then ^, then * & and
# juxtaposition, then + and |.
TOKEN = re.compile(r"\s*(?:(\w+)|([!'^*&+|()]))")


def tokens_of(text):
    position = 0
    found = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        found.append(match.group(1) or match.group(2))
        position = match.end()
    return found


def translate(text, names):
    tokens = tokens_of(text)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is not None and re.fullmatch(r"\w+", token):
            if token not in names:
                raise ValueError(f"function {text!r} names {token}, which is no pin or state")
            result = token
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if index != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return result


def edge_of(clock, names):
    clock = clock.strip()
    match = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'", clock)
    if match:
        return "negedge", match.group(1) or match.group(2)
    if clock in names:
        return "posedge", clock
    raise ValueError(f"cannot take a clock edge from {clock!r}")


# MODULES
# An integrated clock gate of the kit latches its enables while the clock is
# low and passes the clock while the latch holds 1.
def gate_module(cell, kind):
    if kind != "latch_posedge_precontrol":
        raise ValueError(f"clock gate of kind {kind}")
    roles = {pin["role"]: name for name, pin in cell["pins"].items() if pin["role"]}
    needed = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
    if any(role not in roles for role in needed):
        raise ValueError(f"clock gate pins {sorted(roles)}")
    clock, enable, test, output = (roles[role] for role in needed)
    return "\n".join([
        f"module {cell['name']} (input {clock}, input {enable}, input {test}, output {output});",
        "  reg enable_latched;",
        f"  always @* if (!{clock}) enable_latched = {enable} | {test};",
        f"  assign {output} = {clock} & enable_latched;",
        "endmodule", ""])


def cell_module(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
    others = sorted(name for name, pin in pins.items() if pin["direction"] not in ("input", "output"))
    if others:
        raise ValueError(f"pins {others} are neither inputs nor outputs")
    names = set(inputs)
    state = cell["state"]
    body = []
    if state:
        if set(state) - {"kind", "names", "clocked_on", "next_state", "enable", "data_in", "power_down_function"}:
            raise ValueError(f"{state['kind']} with set or clear")
        true_name = state["names"][0]
        false_name = state["names"][1] if len(state["names"]) > 1 else None
        names.add(true_name)
        body.append(f"  reg {true_name};")
        if false_name:
            names.add(false_name)
            body.append(f"  wire {false_name} = ~{true_name};")
        # A flop updates by non-blocking assignment, so that one behind a clock
        # gate or a clock buffer still takes the data from before the edge.
        if state["kind"] == "ff":
            edge, clock = edge_of(state["clocked_on"], names)
            next_state = translate(state["next_state"], names)
            body.append(f"  always @({edge} {clock}) {true_name} <= {next_state};")
        else:
            enable = translate(state["enable"], names)
            data = translate(state["data_in"], names)
            body.append(f"  always @* if ({enable}) {true_name} = {data};")
    for name in outputs:
        function = pins[name]["function"]
        if function is None:
            raise ValueError(f"output {name} has no function")
        body.append(f"  assign {name} = {translate(function, names)};")
    ports = [f"input {name}" for name in inputs] + [f"output {name}" for name in outputs]
    return "\n".join([f"module {cell['name']} ({', '.join(ports)});", *body, "endmodule", ""])


# Taps, fill and decap have supply pins alone, and get empty modules.
def physical_cells(lef_paths):
    found = []
    for path in lef_paths:
        macro = None
        signal = False
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, signal, pin = words[1], False, None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pin_use = None
                elif words[0] == "USE" and pin:
                    pin_use = words[1]
                    if pin_use not in ("POWER", "GROUND"):
                        signal = True
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if pin_use is None:
                            signal = True
                        pin = None
                    elif macro and words[1] == macro:
                        if not signal:
                            found.append(macro)
                        macro = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--skip", action="append", default=[], help="cells that another model covers")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    modules = {}
    left_out = []
    for path in arguments.lib:
        for name, cell in read_liberty(path).items():
            if name in modules or name in arguments.skip:
                continue
            try:
                if cell["gate"]:
                    modules[name] = gate_module(cell, cell["gate"])
                    continue
                if cell["unsupported"]:
                    raise ValueError(f"{', '.join(sorted(set(cell['unsupported'])))} not modelled")
                modules[name] = cell_module(cell)
            except ValueError as error:
                left_out.append(name)
                print(f"cell models: {name} left out, {error}", file=sys.stderr)
    if not modules:
        sys.exit("cell models: no cell read")
    for name in physical_cells(arguments.lef):
        if name not in modules and name not in arguments.skip:
            modules[name] = f"module {name} ();\nendmodule\n"

    with open(arguments.output, "w") as handle:
        for name in sorted(modules):
            handle.write(modules[name])
    print(f"cell models: {len(modules)} modules, {len(left_out)} cells left out ({' '.join(sorted(left_out)[:6])} ...)")


if __name__ == "__main__":
    main()
