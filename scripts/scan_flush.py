# ----------------------------------------------------------------------
# scan_flush.py
# Trace scan chains in a netlist and flush them
# ----------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
# Only what the tracer needs is read: pin directions and functions,
# flip-flop and latch groups, and the clock gate attributes.
CELL_RE = re.compile(r'^cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^pin\s*\(\s*"?([\w$]+)"?\s*\)')
STORAGE_RE = re.compile(r'^(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
ATTRIBUTE_RE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    depth = 0
    cell = None
    group = None
    group_depth = 0
    with open_text(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith('"'):
                continue
            if depth == 1:
                match = CELL_RE.match(line)
                if match:
                    cell = {"pins": {}, "storage": [], "statetable": False, "icg": False}
                    cells[match.group(1)] = cell
            elif cell is not None and depth == 2:
                match = PIN_RE.match(line)
                storage = STORAGE_RE.match(line)
                if match:
                    group = cell["pins"].setdefault(match.group(1), {})
                    group_depth = depth
                elif storage:
                    group = {"kind": storage.group(1), "vars": (storage.group(2), storage.group(3))}
                    cell["storage"].append(group)
                    group_depth = depth
                elif line.startswith("statetable"):
                    cell["statetable"] = True
                elif line.startswith("clock_gating_integrated_cell"):
                    cell["icg"] = True
            elif group is not None and depth == group_depth + 1:
                match = ATTRIBUTE_RE.match(line)
                if match:
                    group[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                group = None
            if depth <= 1:
                cell = None


# ----------------------------------------------------------------------
# Liberty boolean functions
# ----------------------------------------------------------------------
FUNCTION_TOKEN_RE = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!()*&+|^'])")


def parse_function(text):
    tokens = FUNCTION_TOKEN_RE.findall(text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise CheckError(f"cannot read Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read Liberty function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# ----------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------
# Each cell gets the direction of its pins and one of these roles:
# buffer or inverter (one input to one output), scan flop (output pin,
# scan input and inversion), clock gate, plain (other logic), or async
# flop and storage (flops and latches without scan).
def classify(name, cell):
    directions = {pin: data.get("direction", "") for pin, data in cell["pins"].items()}
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    info = {"directions": directions, "role": "plain"}

    if cell["icg"]:
        clock = [pin for pin, data in cell["pins"].items() if data.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, data in cell["pins"].items() if data.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1:
            raise CheckError(f"clock gate {name} has no single clock and output pin")
        info.update(role="clock_gate", clock=clock[0], output=gated[0])
        return info

    if cell["storage"]:
        storage = cell["storage"][0]
        if storage["kind"] == "ff" and "SE" in inputs and "SI" in inputs:
            state, state_bar = storage["vars"]
            next_state = parse_function(storage["next_state"])
            through = set()
            for data_value in (0, 1):
                for scan_value in (0, 1):
                    result = evaluate(next_state, {"D": data_value, "SE": 1, "SI": scan_value})
                    through.add(result ^ scan_value)
            if len(through) != 1:
                raise CheckError(f"scan flop {name} does not take SI when SE is high")
            inversion = through.pop()
            for pin in outputs:
                function = cell["pins"][pin].get("function", "")
                if function in (state, state_bar):
                    clock = variables(parse_function(storage.get("clocked_on", "")))
                    if len(clock) != 1 or not clock <= set(inputs):
                        raise CheckError(f"scan flop {name} has clock {storage.get('clocked_on')!r}")
                    info.update(role="scan_flop", output=pin, scan_in="SI", clock=clock.pop(),
                                inversion=inversion ^ (function == state_bar))
                    return info
            raise CheckError(f"scan flop {name} has no output of its state")
        if storage["kind"] == "ff" and ("clear" in storage or "preset" in storage):
            info["role"] = "async_flop"
            return info
        info["role"] = "storage"
        return info
    if cell["statetable"]:
        info["role"] = "storage"
        return info

    if len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]].get("function")
        if function:
            tree = parse_function(function)
            if variables(tree) == {inputs[0]}:
                values = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
                if values == [0, 1]:
                    info.update(role="buffer", input=inputs[0], output=outputs[0], inversion=0)
                elif values == [1, 0]:
                    info.update(role="buffer", input=inputs[0], output=outputs[0], inversion=1)
    return info


# ----------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------
TOKEN_RE = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+)|(\d+)|(\S)")
DIRECTIONS = ("input", "output", "inout")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, constant, number, symbol in TOKEN_RE.findall(text + " "):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([\w?]+)", text)
    if not match:
        raise CheckError(f"cannot read constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xXzZ" else "0")
    return [f"const:{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._drivers = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_netlist(path, modules):
    with open(path) as stream:
        tokens = tokenize(stream.read())
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise CheckError(f"{path}: expected {value!r}, found {tokens[position][1]!r}")
        position += 1

    def range_at():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        msb = int(tokens[position + 1][1])
        if tokens[position + 2][1] == ":":
            lsb = int(tokens[position + 3][1])
            position += 5
        else:
            lsb = msb
            position += 3
        return msb, lsb

    def expression(module):
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "num":
            position += 1
            return constant_bits(f"32'd{value}")
        if kind != "id":
            raise CheckError(f"{path}: cannot read connection at {value!r} in {module.name}")
        position += 1
        selected = range_at()
        if selected is None:
            return module.bits(value)
        msb, lsb = selected
        step = -1 if msb >= lsb else 1
        return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]

    while position < len(tokens):
        if tokens[position][1] != "module":
            raise CheckError(f"{path}: expected a module, found {tokens[position][1]!r}")
        position += 1
        module = Module(tokens[position][1])
        position += 1
        expect("(")
        while tokens[position][1] != ")":
            if tokens[position][0] == "id":
                module.port_order.append(tokens[position][1])
            position += 1
        position += 1
        expect(";")

        while tokens[position][1] != "endmodule":
            word = tokens[position][1]
            if word in DIRECTIONS or word in ("wire", "reg"):
                position += 1
                while tokens[position][1] in ("wire", "reg", "signed"):
                    position += 1
                selected = range_at()
                while True:
                    name = tokens[position][1]
                    position += 1
                    if selected is not None:
                        module.ranges[name] = selected
                    if word in DIRECTIONS:
                        module.ports[name] = word
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assignment of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = word
                position += 1
                if tokens[position][1] == "#":
                    raise CheckError(f"{path}: parameterised instance of {cell} in {module.name}")
                name = tokens[position][1]
                position += 1
                expect("(")
                connections = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    if tokens[position][1] != ")":
                        connections[pin] = expression(module)
                    expect(")")
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances[name] = (cell, connections)
        position += 1
        modules[module.name] = module


MODEL_PORT_RE = re.compile(r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")


def read_model_ports(path, models):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", " ", stream.read())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, flags=re.S):
        ports = {}
        widths = {}
        for port in MODEL_PORT_RE.finditer(match.group(2)):
            ports[port.group(5)] = port.group(1)
            if port.group(2):
                widths[port.group(5)] = (int(port.group(3)), int(port.group(4)))
        if not ports:
            raise CheckError(f"{path}: module {match.group(1)} has no ANSI port list")
        models[match.group(1)] = {"directions": ports, "ranges": widths, "role": "macro"}


# ----------------------------------------------------------------------
# Design view
# ----------------------------------------------------------------------
class Design:
    def __init__(self, modules, cells, models):
        self.modules = modules
        self.cells = cells
        self.models = models

    def pin_bits(self, cell, pin):
        """Pin names of one instance pin, most significant first, with the direction"""
        if cell in self.modules:
            module = self.modules[cell]
            if pin not in module.ports:
                raise CheckError(f"{cell} has no port {pin}")
            return module.bits(pin), module.ports[pin]
        info = self.cells.get(cell) or self.models.get(cell)
        if info is None:
            raise CheckError(f"no Liberty cell, model or module for {cell}")
        if pin not in info["directions"]:
            raise CheckError(f"{cell} has no pin {pin}")
        if pin in info.get("ranges", {}):
            msb, lsb = info["ranges"][pin]
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)], info["directions"][pin]
        return [pin], info["directions"][pin]

    def drivers(self, module):
        """Net to driver: ('port', name), ('inst', instance, pin bit) or ('assign', source)"""
        if module._drivers is not None:
            return module._drivers
        drivers = {}

        def add(net, driver):
            if net.startswith("const:"):
                return
            if net in drivers:
                raise CheckError(f"{module.name}: net {net} has two drivers, {drivers[net]} and {driver}")
            drivers[net] = driver

        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    add(bit, ("port", bit))
        for name, (cell, connections) in module.instances.items():
            for pin, nets in connections.items():
                bits, direction = self.pin_bits(cell, pin)
                if len(bits) != len(nets):
                    raise CheckError(f"{module.name}/{name}: pin {pin} has {len(nets)} bits, not {len(bits)}")
                if direction == "output":
                    for bit, net in zip(bits, nets):
                        add(net, ("inst", name, bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        module._drivers = drivers
        return drivers

    def connection(self, module, instance, pin_bit):
        cell, connections = module.instances[instance]
        pin = pin_bit.split("[")[0]
        if pin not in connections:
            return None
        bits, _ = self.pin_bits(cell, pin)
        return connections[pin][bits.index(pin_bit)]

    def scan_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                yield from self.scan_flops(cell, f"{prefix}{name}/")
            elif self.cells.get(cell, {}).get("role") == "scan_flop":
                yield f"{prefix}{name}", cell

    def storage(self, module_name, prefix=""):
        module = self.modules[module_name]
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                yield from self.storage(cell, f"{prefix}{name}/")
            elif self.cells.get(cell, {}).get("role") in ("storage", "async_flop"):
                yield f"{prefix}{name}", cell, self.cells[cell]["role"]

    def unknown_cells(self, module_name, seen=None):
        seen = set() if seen is None else seen
        missing = set()
        for cell, _ in self.modules[module_name].instances.values():
            if cell in self.modules:
                if cell not in seen:
                    seen.add(cell)
                    missing |= self.unknown_cells(cell, seen)
            elif cell not in self.cells and cell not in self.models:
                missing.add(cell)
        return missing

    # A position is a stack of (module, instance) from the top and a net
    # in the innermost module. Stepping back moves to the net that drives
    # this one, through ports in either direction.
    def step_back(self, stack, net):
        module = self.modules[stack[-1][0]]
        driver = self.drivers(module).get(net)
        if driver is None:
            return ("open", stack, net)
        if driver[0] == "assign":
            if driver[1].startswith("const:"):
                return ("const", stack, driver[1])
            return ("net", stack, driver[1])
        if driver[0] == "port":
            if len(stack) == 1:
                return ("top_port", stack, net)
            parent_stack = stack[:-1]
            parent = self.modules[parent_stack[-1][0]]
            outer = self.connection(parent, stack[-1][1], net)
            if outer is None or outer.startswith("const:"):
                return ("const" if outer else "open", parent_stack, f"{stack[-1][1]}/{net}")
            return ("net", parent_stack, outer)
        _, instance, pin_bit = driver
        cell = module.instances[instance][0]
        if cell in self.modules:
            return ("net", stack + [(cell, instance)], pin_bit)
        return ("cell", stack, (instance, cell, pin_bit))

    def input_net(self, stack, instance, pin):
        module = self.modules[stack[-1][0]]
        net = self.connection(module, instance, pin)
        return net


def path_name(stack, instance):
    return "/".join([entry[1] for entry in stack[1:]] + [instance])


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------
def trace_chain(design, top, index):
    stack = [(top, None)]
    net = f"scan_out[{index}]"
    members = []
    inversion = 0
    buffers = 0
    seen = set()
    while True:
        kind, stack, where = design.step_back(stack, net)
        if kind == "net":
            net = where
            continue
        if kind == "top_port":
            if where != f"scan_in[{index}]":
                raise CheckError(f"chain {index} reaches port {where}, not scan_in[{index}]")
            break
        if kind in ("open", "const"):
            raise CheckError(f"chain {index} ends on an {'undriven' if kind == 'open' else 'tied'} net "
                             f"{where} in {stack[-1][0]}")
        instance, cell, pin = where
        info = design.cells.get(cell, {})
        key = (tuple(stack), instance)
        if key in seen:
            raise CheckError(f"chain {index} loops at {path_name(stack, instance)}")
        seen.add(key)
        if info.get("role") == "buffer" and pin == info["output"]:
            inversion ^= info["inversion"]
            buffers += 1
            net = design.input_net(stack, instance, info["input"])
        elif info.get("role") == "scan_flop" and pin == info["output"]:
            inversion ^= info["inversion"]
            members.append((stack, instance, cell))
            net = design.input_net(stack, instance, info["scan_in"])
        else:
            raise CheckError(f"chain {index} passes through {path_name(stack, instance)} ({cell}) "
                             f"at pin {pin}")
        if net is None:
            raise CheckError(f"chain {index}: {path_name(stack, instance)} has its input unconnected")
        if net.startswith("const:"):
            raise CheckError(f"chain {index}: {path_name(stack, instance)} has its input tied")
    members.reverse()
    return members, inversion, buffers


# Root of a clock pin: back through buffers, inverters and clock gates
def clock_root(design, stack, instance, pin, memo):
    net = design.input_net(stack, instance, pin)
    visited = []
    while True:
        key = (tuple(stack), net)
        if key in memo:
            root = memo[key]
            break
        visited.append(key)
        if net is None:
            root = "unconnected"
            break
        kind, stack, where = design.step_back(stack, net)
        if kind == "net":
            net = where
            continue
        if kind == "top_port":
            root = where
            break
        if kind != "cell":
            root = f"{kind} {where}"
            break
        driver, cell, driver_pin = where
        info = design.cells.get(cell, {})
        if info.get("role") == "buffer" and driver_pin == info["output"]:
            net = design.input_net(stack, driver, info["input"])
        elif info.get("role") == "clock_gate" and driver_pin == info["output"]:
            net = design.input_net(stack, driver, info["clock"])
        else:
            root = f"{path_name(stack, driver)}/{driver_pin} ({cell})"
            break
    for key in visited:
        memo[key] = root
    return root


# ----------------------------------------------------------------------
# Stimulus and comparison
# ----------------------------------------------------------------------
# Every chain gets 0011 repeated, then its inverse, then a random stream
# of its own, each as long as the longest chain and a few bits more. The
# random part tells a chain of the wrong length or another chain's
# output, which the periodic parts would miss.
def stimulus(chains, longest, seed):
    phase = longest + 8
    generator = random.Random(seed)
    streams = []
    for _ in range(chains):
        stream = [(cycle >> 1) & 1 for cycle in range(phase)]
        stream += [1 - bit for bit in stream]
        stream += [generator.randint(0, 1) for _ in range(phase)]
        stream += [0] * phase
        streams.append(stream)
    return streams


def compare(streams, records, chain_data):
    results = []
    for index, chain in enumerate(chain_data):
        length = chain["length"]
        parity = chain["inversions"]
        checked = 0
        mismatches = []
        for cycle in range(length, len(records)):
            expected = streams[index][cycle - length] ^ parity
            seen = records[cycle][-1 - index]
            checked += 1
            if seen != str(expected):
                mismatches.append((cycle, expected, seen))
        results.append({"chain": index, "checked": checked, "mismatches": len(mismatches),
                        "first": mismatches[:3]})
    return results


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------
def run(command, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            tail = stream.read()[-3000:]
        raise CheckError(f"{command[0]} failed with status {status}:\n{tail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", action="append", default=[],
                        help="Verilog of macros and cells that Liberty leaves out")
    parser.add_argument("--cell-models", required=True, help="cell models written from Liberty")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance paths (glob) of flops that stay out of the chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--config", action="append", default=[], help="Verilator configuration files")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    failures = []

    for path in args.netlist + args.liberty + args.models + args.config + [args.cell_models, args.bench]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")

    # Views
    raw_cells = {}
    for path in args.liberty:
        read_liberty(path, raw_cells)
    cells = {name: classify(name, cell) for name, cell in raw_cells.items()}
    models = {}
    for path in args.models:
        read_model_ports(path, models)
    for name in models:
        if name in cells and cells[name]["role"] != "clock_gate":
            raise CheckError(f"{name} has both a model and a Liberty function")
    modules = {}
    for path in args.netlist:
        parse_netlist(path, modules)
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {args.netlist}")
    design = Design(modules, cells, models)
    missing = design.unknown_cells(args.top)
    if missing:
        raise CheckError(f"cells with neither Liberty nor model: {sorted(missing)}")
    print(f"read {len(modules)} modules, {len(cells)} Liberty cells, {len(models)} models "
          f"in {time.time() - started:.1f} s")

    # Chains
    top = modules[args.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise CheckError(f"{args.top} has no scan_in and scan_out buses")
    count = len(top.bits("scan_out"))
    if len(top.bits("scan_in")) != count:
        raise CheckError("scan_in and scan_out differ in width")
    memo = {}
    chain_data = []
    on_chain = {}
    report = open(os.path.join(args.out, "chains.txt"), "w")
    for index in range(count):
        try:
            members, inversion, buffers = trace_chain(design, args.top, index)
        except CheckError as error:
            failures.append(str(error))
            chain_data.append(None)
            continue
        roots = set()
        for stack, instance, cell in members:
            name = path_name(stack, instance)
            if name in on_chain:
                failures.append(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
            roots.add(clock_root(design, stack, instance, design.cells[cell]["clock"], memo))
        if not members:
            failures.append(f"chain {index} holds no scan flop")
        if len(roots) > 1:
            failures.append(f"chain {index} has clocks {sorted(roots)}")
        chain = {"length": len(members), "inversions": inversion, "buffers": buffers,
                 "clocks": sorted(roots)}
        chain_data.append(chain)
        print(f"chain {index:2d}: {len(members)} flops, {buffers} buffers and inverters, "
              f"parity {inversion}, clock {','.join(sorted(roots))}")
        report.write(f"chain {index} clock {','.join(sorted(roots))} length {len(members)} "
                     f"inversions {inversion}\n")
        for stack, instance, _ in members:
            report.write(f"  {path_name(stack, instance)}\n")
    report.close()

    # Every scan flop on a chain, and no other storage but the named
    # instances (the reset synchronizers' stages)
    all_flops = dict(design.scan_flops(args.top))
    off_chain = sorted(set(all_flops) - set(on_chain))
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[:5]}")
    storage = list(design.storage(args.top))
    kept = [name for name, _, _ in storage if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unscanned)]
    unexpected = [f"{name} ({cell})" for name, cell, _ in storage if name not in kept]
    if unexpected:
        failures.append(f"{len(unexpected)} flops or latches without scan, first {unexpected[:5]}")
    print(f"{len(all_flops)} scan flops, {len(all_flops) - len(off_chain)} on chains; "
          f"{len(kept)} flops without scan where allowed: {' '.join(sorted(kept))}")

    # Flush, once the structure holds
    if failures:
        failures.append("no flush, since the chains' structure is wrong")
    else:
        longest = max(chain["length"] for chain in chain_data)
        streams = stimulus(count, longest, args.seed)
        cycles = len(streams[0])
        stimulus_file = os.path.join(args.out, "stimulus.mem")
        with open(stimulus_file, "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(str(streams[index][cycle]) for index in reversed(range(count))) + "\n")
        output_file = os.path.join(args.out, "scan_out.txt")
        if os.path.exists(output_file):
            os.remove(output_file)
        level = "FLUSH_TOP" if args.top == "dscd_top" else "FLUSH_SLICE"
        sources = [args.bench, args.cell_models] + args.models + args.netlist
        plusargs = [f"+stimulus={stimulus_file}", f"+cycles={cycles}", f"+out={output_file}"]
        compile_start = time.time()
        if args.simulator == "icarus":
            image = os.path.join(args.out, "flush.vvp")
            run(["iverilog", "-g2012", "-D", level, f"-Pscan_flush_tb.CHAINS={count}", "-o", image,
                 "-s", "scan_flush_tb"] + sources, os.path.join(args.out, "compile.log"))
            command = ["vvp", "-n", image]
        else:
            # Two-state, so an open chain shows as a constant, which the
            # random part of the stimulus tells from the data
            objects = os.path.join(args.out, "verilator")
            run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "scan_flush_tb", f"-D{level}", f"-GCHAINS={count}",
                 "-j", str(args.threads), "--build-jobs", str(args.threads), "-Mdir", objects,
                 "-CFLAGS", "-O1"] + args.config + sources, os.path.join(args.out, "compile.log"))
            command = [os.path.join(objects, "Vscan_flush_tb")]
        simulate_start = time.time()
        try:
            run(["timeout", str(args.timeout)] + command + plusargs, os.path.join(args.out, "simulate.log"))
        except CheckError as error:
            failures.append(str(error))
        with open(os.path.join(args.out, "simulate.log")) as stream:
            if f"FLUSH DONE {cycles} cycles" not in stream.read():
                failures.append("the bench did not report the end of the flush")
        print(f"{args.simulator}: built in {simulate_start - compile_start:.0f} s, "
              f"flushed {cycles} cycles in {time.time() - simulate_start:.0f} s")

        records = []
        if os.path.exists(output_file):
            with open(output_file) as stream:
                records = [line.strip() for line in stream]
        bad = [line for line in records if not re.fullmatch(r"[01xz]{%d}" % count, line)]
        if bad:
            failures.append(f"{len(bad)} unreadable lines in {output_file}, first {bad[0]!r}")
        elif len(records) != cycles + 1:
            failures.append(f"{len(records)} records of scan_out, not {cycles + 1}")
        else:
            results = compare(streams, records, chain_data)
            for result in results:
                chain = chain_data[result["chain"]]
                status = "ok" if result["mismatches"] == 0 else "FAIL"
                print(f"flush chain {result['chain']:2d}: {result['checked']} bits compared, "
                      f"{result['mismatches']} wrong  {status}")
                if result["mismatches"]:
                    first = ", ".join(f"cycle {cycle} expected {expected} got {seen}"
                                      for cycle, expected, seen in result["first"])
                    failures.append(f"chain {result['chain']} (length {chain['length']}, parity "
                                    f"{chain['inversions']}): {result['mismatches']} wrong bits, {first}")
                if result["checked"] < 3 * (longest + 8):
                    failures.append(f"chain {result['chain']}: only {result['checked']} bits compared")

    with open(os.path.join(args.out, "summary.json"), "w") as stream:
        json.dump({"chains": chain_data, "failures": failures,
                   "seconds": round(time.time() - started)}, stream, indent=1)
    for failure in failures:
        print(f"error: {failure}")
    print(f"elapsed {time.time() - started:.0f} s")
    print("SCAN FLUSH FAIL" if failures else "SCAN FLUSH PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
