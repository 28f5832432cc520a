#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"eco_patch: {message}")


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}       # output pin: function text
        self.buses = {}           # bus pin: (from, to)
        self.state = None         # flop: (state variable, inverse variable, clock, next state)
        self.gate_pins = {}       # clock gate: role (enable, clock, test, out) to pin
        self.evaluate = None
        self.next_state = None
        self.latch = False
        self.library = None

    @property
    def kind(self):
        if self.latch:
            return "latch"
        if self.gate_pins:
            return "gate"
        if self.state:
            return "flop"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "macro"

    def bits(self, pin):
        if pin not in self.buses:
            return [pin]
        first, last = self.buses[pin]
        step = -1 if first > last else 1
        return [f"{pin}[{i}]" for i in range(first, last + step, step)]


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
KEPT = {"direction", "function", "next_state", "clocked_on", "bus_type", "bit_from", "bit_to",
        "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_clock_pin",
        "clock_gate_test_pin", "clock_gate_out_pin", "state_function"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        stack = []
        known = set(cells)
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                match = GROUP.match(line)
                if match:
                    stack.append([match.group(1), match.group(2).replace('"', "").strip(), {}])
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        group, name, attributes = stack.pop()
                        close_group(group, name, attributes, stack, types, cells)
                    continue
                match = ATTRIBUTE.match(line)
                if match and stack and match.group(1) in KEPT:
                    stack[-1][2][match.group(1)] = match.group(2).strip()
        for name in set(cells) - known:
            cells[name].library = path
    for cell in cells.values():
        compile_cell(cell)
    return cells


def close_group(group, name, attributes, stack, types, cells):
    parent = stack[-1] if stack else None
    if group == "type":
        types[name] = (int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0)))
    elif group in ("pin", "bus") and parent and parent[0] in ("cell", "bus"):
        owner = parent[2].setdefault("_pins", [])
        owner.append((group, name, attributes))
    elif group == "ff" and parent and parent[0] == "cell":
        variables = [v.strip() for v in name.split(",")]
        parent[2]["_ff"] = (variables, attributes)
    elif group in ("latch", "statetable") and parent and parent[0] == "cell":
        parent[2]["_latch"] = True
    elif group == "cell":
        cell = Cell(name)
        for kind, pin, pin_attributes in attributes.get("_pins", []):
            direction = pin_attributes.get("direction")
            if kind == "bus":
                cell.buses[pin] = types.get(pin_attributes.get("bus_type"), (0, 0))
            if direction == "input":
                cell.inputs.append(pin)
            elif direction == "output":
                cell.outputs.append(pin)
                if "function" in pin_attributes:
                    cell.functions[pin] = pin_attributes["function"]
            for role in ("enable", "clock", "test", "out"):
                if pin_attributes.get(f"clock_gate_{role}_pin") == "true":
                    cell.gate_pins[role] = pin
        if "clock_gating_integrated_cell" not in attributes:
            cell.gate_pins = {}
            cell.latch = "_latch" in attributes
        if "_ff" in attributes:
            variables, ff = attributes["_ff"]
            cell.state = (variables[0], variables[1], ff.get("clocked_on", ""), ff.get("next_state", ""))
        cells[name] = cell


# Boolean functions become Python expressions on bit-parallel words; M is the
# all-ones word, so NOT is an XOR with M.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^])")


class FunctionParser:
    def __init__(self, text):
        self.tokens = FUNCTION_TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()}")
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_unary()])
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing )")
        elif token in ("0", "1"):
            tree = ("const", token)
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token}")
        else:
            tree = ("var", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree


def function_code(tree, names, one="M"):
    kind, value = tree
    if kind == "var":
        return names[value]
    if kind == "const":
        return one if value == "1" else "0"
    parts = [function_code(item, names, one) for item in value]
    if kind == "not":
        return f"({one} ^ {parts[0]})" if one == "M" else f"(~{parts[0]})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(parts) + ")"


def compile_cell(cell):
    if cell.kind == "logic":
        names = {pin: f"v[{i}]" for i, pin in enumerate(cell.inputs)}
        body = ", ".join(function_code(FunctionParser(cell.functions[pin]).parse(), names)
                         for pin in cell.outputs)
        cell.evaluate = eval(f"lambda v, M: ({body},)")
    elif cell.kind == "flop":
        state, inverse, _, next_state = cell.state
        names = {pin: f"v[{i}]" for i, pin in enumerate(cell.inputs)}
        cell.next_state = eval(f"lambda v, M: {function_code(FunctionParser(next_state).parse(), names)}")
        names = {state: "s", inverse: "(M ^ s)"}
        body = ", ".join(function_code(FunctionParser(cell.functions.get(pin, state)).parse(), names)
                         for pin in cell.outputs)
        cell.evaluate = eval(f"lambda s, M: ({body},)")


def default_liberty(flow_home):
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in ("LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*")))
    paths += sorted(glob.glob(os.path.join(directory, "fakeram*.lib")))
    return paths


# VERILOG NETLISTS

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
CONSTANT_ZERO = "1'b0"
CONSTANT_ONE = "1'b1"


class Netlist:
    def __init__(self):
        self.name = ""
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}       # name: [master, {pin bit: net}]
        self.aliases = {}
        self.escaped = set()      # escaped names that hold brackets

    # OpenDB keeps the brackets of an escaped name escaped, and those of a
    # bus bit plain.
    def database_name(self, name):
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def tokenize_verilog(text, escaped_names):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, word, constant, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
            if "[" in escaped:
                escaped_names.add(escaped)
        elif word:
            tokens.append(("id", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(c, 16), "04b") if c not in "xXzZ?" else "0000" for c in digits)
    elif base == "o":
        bits = "".join(format(int(c, 8), "03b") if c not in "xXzZ?" else "000" for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("x", "0").replace("X", "0").replace("z", "0").replace("Z", "0").replace("?", "0")
    bits = bits.rjust(width, "0")[-width:]
    return [CONSTANT_ONE if bit == "1" else CONSTANT_ZERO for bit in bits]


def read_verilog(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    netlist = Netlist()
    with opener(path, "rt") as handle:
        tokens = tokenize_verilog(handle.read(), netlist.escaped)
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def expect(symbol):
        token = take()
        if token[1] != symbol:
            fail(f"{path}: expected '{symbol}', found '{token[1]}'")

    def parse_range():
        expect("[")
        high = int(take()[1])
        low = high
        if tokens[position][1] == ":":
            take()
            low = int(take()[1])
        expect("]")
        return high, low

    def bus_bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def parse_expression():
        kind, text = take()
        if kind == "sym" and text == "{":
            bits = []
            while True:
                bits.extend(parse_expression())
                separator = take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"{path}: bad concatenation near '{separator}'")
        if kind == "const":
            return constant_bits(text)
        if kind == "num":
            return constant_bits(f"32'd{text}")
        if kind != "id":
            fail(f"{path}: unexpected '{text}' in a connection")
        if position < len(tokens) and tokens[position][1] == "[":
            high, low = parse_range()
            return bus_bits(text, high, low)
        if text in netlist.ranges:
            return bus_bits(text, *netlist.ranges[text])
        return [text]

    if take()[1] != "module":
        fail(f"{path}: no module")
    netlist.name = take()[1]
    while take()[1] != ";":
        pass
    while position < len(tokens):
        kind, word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "reg", "tri"):
            bounds = None
            names = []
            while True:
                kind, text = tokens[position]
                if text == ";":
                    take()
                    break
                if text == "[":
                    bounds = parse_range()
                elif text == ",":
                    take()
                elif kind == "id" and text in ("wire", "reg", "signed"):
                    take()
                else:
                    names.append(take()[1])
            for name in names:
                if bounds:
                    netlist.ranges[name] = bounds
                bits = bus_bits(name, *bounds) if bounds else [name]
                if word == "input":
                    netlist.inputs.extend(bits)
                elif word == "output":
                    netlist.outputs.extend(bits)
                elif word == "inout":
                    fail(f"{path}: inout port {name} is not supported")
            continue
        if word == "assign":
            left = parse_expression()
            expect("=")
            right = parse_expression()
            expect(";")
            right = ([CONSTANT_ZERO] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
            continue
        if kind != "id":
            fail(f"{path}: unexpected '{word}'")
        master = word
        if tokens[position][1] == "#":
            fail(f"{path}: parameterised instance of {master}")
        name = take()[1]
        expect("(")
        pins = {}
        cell = cells.get(master)
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                take()
                continue
            expect(".")
            pin = take()[1]
            expect("(")
            bits = [] if tokens[position][1] == ")" else parse_expression()
            expect(")")
            if not bits:
                continue
            names = cell.bits(pin) if cell else ([pin] if len(bits) == 1 else
                                                 [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)])
            if len(names) != len(bits):
                fail(f"{path}: {name}.{pin} has {len(bits)} bits, {master} wants {len(names)}")
            pins.update(zip(names, bits))
        expect(")")
        expect(";")
        netlist.instances[name] = [master, pins]

    # Assigned names stand for their sources everywhere
    if netlist.aliases:
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                pins[pin] = netlist.resolve(net)
    return netlist


# DESIGN MODEL
# Sources are shared by name between two netlists: input ports, register
# states (by register name), clock gate outputs and macro outputs.

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+_[A-Za-z0-9]*_?$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Design:
    def __init__(self, netlist, cells, holds, ignored_ports, spare_pattern, renamed=None):
        self.renamed = renamed or {}
        self.netlist = netlist
        self.cells = cells
        self.holds = holds
        self.spare_pattern = spare_pattern
        unknown = sorted({master for master, pins in netlist.instances.values()
                          if pins and master not in cells})
        if unknown:
            fail(f"{netlist.name}: no Liberty model for {', '.join(unknown[:8])}")
        latches = sorted({master for master, pins in netlist.instances.values()
                          if pins and cells[master].kind == "latch"})
        if latches:
            fail(f"{netlist.name}: latches are not supported ({', '.join(latches)})")
        self.ignored_ports = [port for port in netlist.outputs
                              if any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports)]
        self.build()

    def is_spare(self, name):
        return bool(self.spare_pattern.match(name)) and name not in self.renamed

    def build(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for port in netlist.outputs:
            net = netlist.resolve(port)
            self.loads.setdefault(net, []).append(("port", port))
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                    if net in self.driver and net not in (CONSTANT_ZERO, CONSTANT_ONE):
                        fail(f"{netlist.name}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # Registers, clock gates and macros
        self.registers = {}       # key: instance
        self.gates = {}
        self.macros = {}
        self.logic = []
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or not pins:
                continue
            kind = cell.kind
            if kind == "flop":
                key = self.renamed.get(name) or register_key(name)
                if key in self.registers:
                    fail(f"{netlist.name}: two registers named {key}")
                self.registers[key] = name
            elif kind == "gate":
                self.gates[name] = name
            elif kind == "macro":
                self.macros[name] = name
            else:
                self.logic.append(name)
        self.order_logic()
        self.find_constants()

    # Nets fixed by the held ports and tie cells, through any logic
    def find_constants(self):
        constants = {CONSTANT_ZERO: 0, CONSTANT_ONE: 1}
        for port, value in self.holds.items():
            if port in self.netlist.inputs:
                constants[port] = value
        for name in self.logic:
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = [pins.get(pin, CONSTANT_ZERO) for pin in cell.inputs]
            if all(net in constants for net in inputs):
                outputs = cell.evaluate([constants[net] for net in inputs], 1)
                for pin, value in zip(cell.outputs, outputs):
                    if pin in pins:
                        constants[pins[pin]] = value & 1
        self.constants = constants

    def order_logic(self):
        instances = self.netlist.instances
        waiting = {}
        users = {}
        ready = []
        for name in self.logic:
            master, pins = instances[name]
            cell = self.cells[master]
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                driver = self.driver.get(net)
                if driver and driver[0] != "port" and driver[0] in instances and \
                        self.cells[instances[driver[0]][0]].kind == "logic":
                    users.setdefault(driver[0], []).append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            fail(f"{self.netlist.name}: combinational loop through {', '.join(looped[:6])}")
        self.logic = order

    # Flop data pins under the held inputs: the one input that the next
    # state follows, and whether it is stored true or inverted.
    def data_pin(self, name, free_nets=()):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        clock = cell.state[2]
        fixed = {}
        for pin in cell.inputs:
            net = pins.get(pin)
            if pin == clock:
                fixed[pin] = 0
            elif net in free_nets:
                continue
            elif net is None:
                fixed[pin] = 0
            elif net in self.constants:
                fixed[pin] = self.constants[net]
        key = (master, tuple(sorted(fixed.items())))
        if key not in DATA_PINS:
            DATA_PINS[key] = find_data_pin(cell, fixed)
        return DATA_PINS[key]

    # SIMULATION
    def simulate(self, sources, width):
        ones = (1 << width) - 1
        netlist = self.netlist
        values = {CONSTANT_ZERO: 0, CONSTANT_ONE: ones}
        for port in netlist.inputs:
            if port in self.holds:
                values[port] = ones if self.holds[port] else 0
            else:
                values[port] = sources(("port", port))
        for key, name in self.registers.items():
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            stored = sources(("reg", key))
            outputs = cell.evaluate(stored ^ (0 if self.flop_polarity(name) else ones), ones)
            for pin, value in zip(cell.outputs, outputs):
                if pin in pins:
                    values[pins[pin]] = value
        for name in self.gates:
            master, pins = netlist.instances[name]
            out = self.cells[master].gate_pins.get("out")
            if out in pins:
                values[pins[out]] = sources(("clock", name))
        for name in self.macros:
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            for pin in cell.outputs:
                for bit in cell.bits(pin):
                    if bit in pins:
                        values[pins[bit]] = sources(("macro", name, bit))
        for name in self.logic:
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            outputs = cell.evaluate([values.get(pins.get(pin), 0) for pin in cell.inputs], ones)
            for pin, value in zip(cell.outputs, outputs):
                if pin in pins:
                    values[pins[pin]] = value
        self.values = values
        self.ones = ones
        return values

    def flop_polarity(self, name):
        free = ()
        if self.is_spare(name):
            free = {net for net in self.netlist.instances[name][1].values() if self.tie_net(net)}
        found = self.data_pin(name, free)
        if found is None:
            fail(f"{self.netlist.name}: register {name} has no single data input")
        return found[1]

    def tie_net(self, net):
        driver = self.driver.get(net)
        if not driver or driver[0] == "port":
            return False
        master = self.netlist.instances[driver[0]][0]
        return self.cells[master].functions.get(driver[1]) == "0"

    # Every compared endpoint and the nets and pins that feed it
    def endpoints(self):
        netlist = self.netlist
        found = {}
        for key, name in self.registers.items():
            if self.is_spare(name):
                continue
            master, pins = netlist.instances[name]
            pin = self.data_pin(name)[0]
            found[("reg", key)] = (name, pin, pins.get(pin, CONSTANT_ZERO))
        for name in self.gates:
            master, pins = netlist.instances[name]
            pin = self.cells[master].gate_pins["enable"]
            found[("gate", name)] = (name, pin, pins.get(pin, CONSTANT_ZERO))
        for name in self.macros:
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            for pin in cell.inputs:
                for bit in cell.bits(pin):
                    found[("macro", name, bit)] = (name, bit, pins.get(bit, CONSTANT_ZERO))
        for port in netlist.outputs:
            if port not in self.ignored_ports:
                found[("port", port)] = ("port", port, netlist.resolve(port))
        return found

    def endpoint_value(self, endpoint):
        return self.values.get(endpoint[2], 0)

    def clock_root(self, name):
        master, pins = self.netlist.instances[name]
        net = pins.get(self.cells[master].state[2])
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return ("net", net)
            if driver[0] == "port":
                return ("port", driver[1])
            inst = driver[0]
            if inst in self.gates:
                return ("gate", inst)
            master, pins = self.netlist.instances[inst]
            cell = self.cells[master]
            if cell.kind != "logic" or len(cell.inputs) != 1:
                return ("net", net)
            net = pins.get(cell.inputs[0])
        return ("net", net)

    # Clock nets are never tapped
    def clock_nets(self):
        nets = set()
        for master, pins in self.netlist.instances.values():
            cell = self.cells.get(master)
            if cell is None:
                continue
            clocks = []
            if cell.kind == "flop":
                clocks = [cell.state[2]]
            elif cell.kind == "gate":
                clocks = [cell.gate_pins.get("clock"), cell.gate_pins.get("out")]
            for pin in clocks:
                net = pins.get(pin)
                while net and net not in nets:
                    nets.add(net)
                    driver = self.driver.get(net)
                    if not driver or driver[0] == "port":
                        break
                    master_up, pins_up = self.netlist.instances[driver[0]]
                    cell_up = self.cells[master_up]
                    if cell_up.kind != "logic" or len(cell_up.inputs) != 1:
                        break
                    net = pins_up.get(cell_up.inputs[0])
        return nets


DATA_PINS = {}


def find_data_pin(cell, fixed):
    free = [pin for pin in cell.inputs if pin not in fixed]
    order = cell.inputs

    def next_state(assignment):
        values = [assignment.get(pin, fixed.get(pin, 0)) for pin in order]
        return cell.next_state(values, 1) & 1

    used = []
    for pin in free:
        for pattern in range(1 << len(free)):
            assignment = {p: (pattern >> i) & 1 for i, p in enumerate(free)}
            flipped = dict(assignment)
            flipped[pin] ^= 1
            if next_state(assignment) != next_state(flipped):
                used.append(pin)
                break
    if len(used) != 1:
        return None
    pin = used[0]
    polarity = next_state({p: 0 for p in free} | {pin: 1}) == 1
    return pin, polarity


class Sources:
    def __init__(self, seed, width, patterns=()):
        self.seed = seed
        self.width = width
        self.patterns = list(patterns)
        self.cache = {}
        self.blocks = 32
        self.block = width // self.blocks

    # Each block of patterns draws a source with its own bias (1/2 in half
    # of the blocks, else 1/8, 7/8, 1/32 or 31/32), so that wide AND and OR
    # terms are exercised. The lowest bits carry counterexamples from
    # earlier proofs.
    def __call__(self, key):
        if key in self.cache:
            return self.cache[key]
        generator = random.Random(f"{self.seed}:{key!r}")
        draw = generator.getrandbits
        width = self.width
        uniform = draw(width)
        sparse = draw(width) & draw(width) & draw(width)
        dense = draw(width) | draw(width) | draw(width)
        words = [uniform, sparse, dense, sparse & draw(width) & draw(width), dense | draw(width) | draw(width)]
        value = 0
        block_mask = (1 << self.block) - 1
        for block in range(self.blocks):
            mask = block_mask << (block * self.block)
            value |= words[max(0, generator.randrange(len(words) + 3) - 3)] & mask
        for bit, pattern in enumerate(self.patterns):
            if key in pattern:
                value = (value & ~(1 << bit)) | (pattern[key] << bit)
        self.cache[key] = value
        return value


# PLACEMENT

def read_def(path):
    positions = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    if section:
        for statement in section.group(0).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement, re.S)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale,
                                                               int(match.group(4)) / scale)
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    if section:
        for statement in section.group(0).split(";"):
            match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement, re.S)
            if match:
                positions[("port", match.group(1).replace("\\", ""))] = (int(match.group(2)) / scale,
                                                                         int(match.group(3)) / scale)
    return positions


def read_spare_cells(config):
    with open(config) as handle:
        text = handle.read().replace("\\\n", " ")
    match = re.search(r"^\s*export\s+SPARE_CELLS\s*[:?]?=\s*(.*)$", text, re.M)
    if not match:
        fail(f"{config}: no SPARE_CELLS")
    words = match.group(1).split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def footprint(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def key_text(key):
    if key[0] == "reg":
        return f"register {key[1]}"
    if key[0] == "gate":
        return f"clock gate {key[1]} enable"
    if key[0] == "macro":
        return f"macro pin {key[1]}/{key[2]}"
    return f"port {key[1]}"


def output_polarity(cell, pin, data_polarity):
    state = 1 if data_polarity else 0
    value = cell.evaluate(state, 1)[cell.outputs.index(pin)] & 1
    return value == 1


# ENDPOINT COMPARISON

def compare(base, patched, sources, width):
    base.simulate(sources, width)
    patched.simulate(sources, width)
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    changed = []
    for key, endpoint in patched_ends.items():
        if key not in base_ends:
            if key[0] != "reg":
                fail(f"{key_text(key)} exists only in the patched netlist and would need a new cell")
            changed.append(key)
        elif patched.endpoint_value(endpoint) != base.endpoint_value(base_ends[key]):
            changed.append(key)
    removed = sorted(key for key in base_ends if key not in patched_ends)
    return sorted(changed), removed, base_ends, patched_ends


def check_clocks(base, patched):
    for key, name in sorted(patched.registers.items()):
        if key in base.registers:
            old = base.clock_root(base.registers[key])
            new = patched.clock_root(name)
            if old != new:
                fail(f"register {key} moves from clock {old[1]} to {new[1]}, which metal edits cannot do")


# PATCH CONE
# Walk back from each changed endpoint through the patched netlist and stop
# at every net whose signature equals a base net, or its complement.

class Patch:
    def __init__(self):
        self.cells = set()
        self.taps = {}            # patched net: (base net, inverted, candidates)
        self.registers = {}       # patched net: (register key, output pin)
        self.constants = {}
        self.silent = set()
        self.users = {}


def find_patch(base, patched, changed, patched_ends, positions, reference):
    ones = base.ones
    clock = base.clock_nets()
    index = {}
    for net, value in base.values.items():
        if net in clock or net in base.constants:
            continue
        driver = base.driver.get(net)
        if driver is None or (driver[0] != "port" and base.is_spare(driver[0])):
            continue
        index.setdefault(value, []).append(net)

    patch = Patch()
    candidates = set()
    for key in changed:
        origin = reference[key]
        stack = [patched_ends[key][2]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            patch.users.setdefault(net, []).append(origin)
            if net in patched.constants:
                patch.constants[net] = patched.constants[net]
                continue
            value = patched.values.get(net, 0)
            if value in index or (value ^ ones) in index:
                candidates.add(net)
                continue
            driver = patched.driver.get(net)
            if driver is None:
                fail(f"patched net {net} has no driver")
            if driver[0] == "port":
                fail(f"patched input {driver[1]} matches no base net")
            master, pins = patched.netlist.instances[driver[0]]
            kind = patched.cells[master].kind
            if kind == "flop":
                register = register_key(driver[0])
                if register in base.registers:
                    fail(f"output of register {register} matches no base net")
                patch.registers[net] = (register, driver[1])
                continue
            if kind != "logic":
                fail(f"{driver[0]} ({master}) output {net} matches no base net")
            if value in (0, ones):
                patch.silent.add(net)
            patch.cells.add(driver[0])
            cell = patched.cells[master]
            stack.extend(pins.get(pin, CONSTANT_ZERO) for pin in cell.inputs)

    # Nearest driver to the endpoints that use the net; an inverted tap
    # counts 10 um farther, since it costs a spare inverter.
    def driver_position(net):
        driver = base.driver[net]
        where = positions.get(("port", driver[1]) if driver[0] == "port" else driver[0])
        return where
    for net in sorted(candidates):
        value = patched.values[net]
        origin = centroid(patch.users[net])
        options = [(net_base, False) for net_base in index.get(value, [])] + \
                  [(net_base, True) for net_base in index.get(value ^ ones, [])]
        scored = []
        for net_base, inverted in options:
            where = driver_position(net_base)
            span = distance(where, origin) if where and origin else 1e6
            scored.append((span + (10.0 if inverted else 0.0), net_base, inverted))
        scored.sort()
        patch.taps[net] = (scored[0][1], scored[0][2], len(options))
    return patch


# PATCH MODULE

def verilog_name(index, prefix):
    return f"{prefix}_{index}"


def write_patch_module(path, patched, patch, changed, patched_ends, spare_flop):
    net_names = {}
    inputs = []
    tap_names = {}
    register_names = {}
    for base_net in sorted({tap[0] for tap in patch.taps.values()}):
        tap_names[base_net] = verilog_name(len(tap_names), "t")
        inputs.append(tap_names[base_net])
    spare_polarity = spare_flop.data_polarity
    spare_output = spare_flop.output
    for net in sorted(patch.registers):
        register, pin = patch.registers[net]
        if register not in register_names:
            register_names[register] = verilog_name(len(register_names), "r")
            inputs.append(register_names[register])
    ones = "1'b1"

    def reference(net):
        if net in patch.constants:
            return ones if patch.constants[net] else "1'b0"
        if net in patch.taps:
            base_net, inverted, _ = patch.taps[net]
            return f"(~{tap_names[base_net]})" if inverted else tap_names[base_net]
        if net in patch.registers:
            register, pin = patch.registers[net]
            name = patched.registers[register]
            master = patched.netlist.instances[name][0]
            cell = patched.cells[master]
            wanted = output_polarity(cell, pin, patched.flop_polarity(name))
            given = output_polarity(spare_flop.cell, spare_output, spare_polarity)
            return register_names[register] if wanted == given else f"(~{register_names[register]})"
        if net not in net_names:
            net_names[net] = verilog_name(len(net_names), "w")
        return net_names[net]

    lines = []
    for name in sorted(patch.cells):
        master, pins = patched.netlist.instances[name]
        cell = patched.cells[master]
        names = {pin: reference(pins.get(pin, CONSTANT_ZERO)) for pin in cell.inputs}
        for pin in cell.outputs:
            if pin in pins:
                code = function_code(FunctionParser(cell.functions[pin]).parse(), names, one=ones)
                lines.append(f"  assign {reference(pins[pin])} = {code};")
    outputs = []
    for number, key in enumerate(changed):
        outputs.append(verilog_name(number, "o"))
        lines.append(f"  assign {outputs[-1]} = {reference(patched_ends[key][2])};")

    with open(path, "w") as handle:
        handle.write(f"module eco_patch ({', '.join(inputs + outputs)});\n")
        for name in inputs:
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for name in sorted(net_names.values()):
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")
    return {name: net for net, name in tap_names.items()}, {name: key for key, name in register_names.items()}, outputs


# The spare types from their own Liberty files, as one library for ABC
def write_spare_liberty(path, cells, allowed):
    header = None
    groups = []
    for library in sorted({cells[name].library for name in allowed}):
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            lines = handle.readlines()
        first = next(i for i, line in enumerate(lines) if re.match(r"^\s*cell\s*\(", line))
        if header is None:
            header = lines[:first]
        index = first
        while index < len(lines):
            match = re.match(r"^\s*cell\s*\(\s*\"?([^\")]+)", lines[index])
            if not match:
                index += 1
                continue
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
                if depth <= 0:
                    break
            if match.group(1) in allowed:
                groups.append("".join(lines[index:end]))
            index = end
    with open(path, "w") as handle:
        handle.write("".join(header))
        handle.write("".join(groups))
        handle.write("}\n")


def map_patch(work, module_path, cells, allowed):
    library = os.path.join(work, "spare_cells.lib")
    write_spare_liberty(library, cells, allowed)
    mapped = os.path.join(work, "patch_mapped.v")
    script = os.path.join(work, "patch_map.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {module_path}\n")
        handle.write("hierarchy -top eco_patch\n")
        handle.write("proc\nflatten\nopt\ntechmap\nopt\n")
        handle.write(f"abc -liberty {library}\n")
        handle.write("opt_clean -purge\nstat\n")
        handle.write(f"write_verilog -noattr -noexpr {mapped}\n")
    log = os.path.join(work, "patch_map.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys could not map the patch (see {log})")
    netlist = read_verilog(mapped, cells)
    strays = sorted({master for master, _ in netlist.instances.values() if master not in allowed})
    if strays:
        fail(f"the mapped patch uses {', '.join(strays)}, which no spare provides")
    return netlist


# SPARES

class Spare:
    def __init__(self, name, master, kind, root=None):
        self.name = name
        self.master = master
        self.kind = kind
        self.root = root


class SpareFlop:
    def __init__(self, cell, data_polarity):
        self.cell = cell
        self.data_polarity = data_polarity
        self.output = cell.outputs[0]


def spare_inventory(base, spare_masters):
    wanted = {footprint(master) for master in spare_masters}
    free = []
    flop_types = set()
    for name in sorted(base.netlist.instances):
        match = base.spare_pattern.match(name)
        if not match:
            continue
        master, pins = base.netlist.instances[name]
        if footprint(master) not in wanted:
            continue
        cell = base.cells[master]
        if cell.kind == "flop":
            tie = {net for net in pins.values() if base.tie_net(net)}
            found = base.data_pin(name, tie)
            if found and base.tie_net(pins.get(found[0])):
                free.append(Spare(name, master, "flop", base.clock_root(name)))
                flop_types.add((master, found[1]))
        elif cell.kind == "logic":
            inputs_free = all(base.tie_net(pins.get(pin)) for pin in cell.inputs)
            outputs_free = all(not base.loads.get(pins.get(pin)) for pin in cell.outputs)
            if inputs_free and outputs_free:
                free.append(Spare(name, master, "logic"))
    if len(flop_types) > 1:
        fail(f"spare flops differ in cell or polarity: {sorted(flop_types)}")
    spare_flop = None
    if flop_types:
        master, polarity = flop_types.pop()
        spare_flop = SpareFlop(base.cells[master], polarity)
    return free, spare_flop


# Positions of unassigned cells relax to the mean of the pins they connect,
# and each cell then takes the nearest free spare of its type.
def assign_spares(mapped, nets, anchors, registers, free, positions, patched):
    nodes = sorted(list(mapped.instances) + [("reg", register) for register in registers], key=str)
    links = {node: [] for node in nodes}
    for net, pins in nets.items():
        for pin in pins:
            if pin in links:
                links[pin].append(net)
    start = centroid([point for points in anchors.values() for point in points]) or (0.0, 0.0)
    estimate = {node: start for node in nodes}
    fixed = {}

    def relax(rounds):
        for _ in range(rounds):
            for node in nodes:
                if node in fixed:
                    estimate[node] = fixed[node]
                    continue
                points = []
                for net in links[node]:
                    points.extend(anchors.get(net, []))
                    points.extend(fixed.get(other, estimate[other]) for other in nets[net] if other != node)
                if points:
                    estimate[node] = centroid(points)

    relax(40)
    pool = {}
    for spare in free:
        kind = footprint(spare.master) if spare.kind == "logic" else spare.root
        pool.setdefault((spare.kind, kind), []).append(spare)
    chosen = {}
    sequence = [("reg", register) for register in sorted(registers)] + topological(mapped, patched.cells)
    for node in sequence:
        if isinstance(node, tuple):
            register = node[1]
            root = patched.clock_root(patched.registers[register])
            options = pool.get(("flop", root), [])
            if not options:
                fail(f"register {register}: no free spare flop on clock {root[1]}")
        else:
            master = mapped.instances[node][0]
            options = pool.get(("logic", footprint(master)), [])
            if not options:
                fail(f"no free spare {footprint(master)} left")
        where = estimate[node]
        best = min(options, key=lambda spare: (distance(positions.get(spare.name, (1e6, 1e6)), where), spare.name))
        options.remove(best)
        chosen[node] = best
        fixed[node] = positions.get(best.name, where)
        relax(10)
    return chosen, pool


def topological(netlist, cells):
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in cells[master].outputs:
            if pin in pins:
                driver[pins[pin]] = name
    order = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        master, pins = netlist.instances[name]
        for pin in cells[master].inputs:
            source = driver.get(pins.get(pin))
            if source:
                visit(source)
        order.append(name)

    for name in sorted(netlist.instances):
        visit(name)
    return order


# EDITS

class Plan:
    def __init__(self):
        self.new_nets = []
        self.edits = []           # (kind, instance or port, pin, old net, new net)
        self.renamed = {}         # spare flop: register key
        self.used = {}            # spare: what it implements
        self.endpoint_nets = {}   # endpoint key: net that now drives it


def make_plan(base, patched, mapped, taps, register_inputs, outputs, changed, base_ends, free, positions,
              prefix):
    cells = patched.cells
    plan = Plan()
    new_registers = sorted(key[1] for key in changed if key not in base_ends)
    output_of = dict(zip(outputs, changed))

    def physical(net):
        net = mapped.resolve(net)
        if net in (CONSTANT_ZERO, CONSTANT_ONE):
            return ("const", 1 if net == CONSTANT_ONE else 0)
        if net in taps:
            return ("base", taps[net])
        if net in register_inputs:
            return ("reg", register_inputs[net])
        return ("new", net)

    # Relaxation graph: pins of mapped cells and new registers, anchors at
    # tapped drivers and at the endpoints
    def endpoint_anchor(key):
        name = base_ends[key][0] if key in base_ends else None
        if key[0] == "port":
            return positions.get(("port", key[1]))
        return positions.get(name)
    graph = {}
    anchors = {}
    for name in sorted(mapped.instances):
        master, pins = mapped.instances[name]
        for pin, net in sorted(pins.items()):
            where = physical(net)
            if where[0] == "const":
                continue
            graph.setdefault(where, []).append(name)
    for where in graph:
        if where[0] == "base":
            driver = base.driver.get(where[1])
            point = positions.get(("port", driver[1]) if driver[0] == "port" else driver[0]) if driver else None
            if point:
                anchors.setdefault(where, []).append(point)
        elif where[0] == "reg":
            graph[where].append(("reg", where[1]))
    for output, key in output_of.items():
        where = physical(output)
        if where[0] == "const":
            continue
        if key[0] == "reg" and key not in base_ends:
            graph.setdefault(where, []).append(("reg", key[1]))
        else:
            point = endpoint_anchor(key)
            if point:
                anchors.setdefault(where, []).append(point)
    chosen, pool = assign_spares(mapped, graph, anchors, new_registers, free, positions, patched)

    # Net names: tapped base nets keep theirs, a used spare flop's output net
    # is its own, and every other mapped net gets a new name
    names = {}
    for register in new_registers:
        spare = chosen[("reg", register)]
        plan.renamed[spare.name] = register
        plan.used[spare.name] = f"register {register} on {spare.root[1]}"
        master, pins = base.netlist.instances[spare.name]
        output = base.cells[master].outputs[0]
        if output in pins:
            names[("reg", register)] = pins[output]
        else:
            names[("reg", register)] = f"{prefix}_{len(plan.new_nets)}"
            plan.new_nets.append(names[("reg", register)])
            plan.edits.append(("iterm", spare.name, output, None, names[("reg", register)]))

    def net_name(where, near):
        if where[0] == "base":
            return where[1]
        if where[0] == "const":
            return constant_net(where[1], near)
        if where not in names:
            names[where] = f"{prefix}_{len(plan.new_nets)}"
            plan.new_nets.append(names[where])
        return names[where]

    # Constant 0 is the nearest cluster's tie net, constant 1 a spare TIEHI
    def constant_net(value, near):
        if value == 0:
            ties = [(distance(positions.get(driver, (1e6, 1e6)), near), net) for net, driver in tie_nets(base)]
            if not ties:
                fail("no spare tie net for a constant 0")
            return min(ties)[1]
        options = pool.get(("logic", "TIEHIx1"), [])
        if not options:
            fail("no free spare TIEHIx1 left for a constant 1")
        best = min(options, key=lambda spare: (distance(positions.get(spare.name, (1e6, 1e6)), near), spare.name))
        options.remove(best)
        name = f"{prefix}_{len(plan.new_nets)}"
        plan.new_nets.append(name)
        output = base.cells[best.master].outputs[0]
        plan.edits.append(("iterm", best.name, output, None, name))
        plan.used[best.name] = "constant 1"
        return name

    for name in topological(mapped, cells):
        spare = chosen[name]
        master, pins = mapped.instances[name]
        spare_pins = base.netlist.instances[spare.name][1]
        near = positions.get(spare.name, (0.0, 0.0))
        plan.used[spare.name] = footprint(master)
        for pin in cells[master].outputs:
            net = net_name(physical(pins[pin]), near)
            plan.edits.append(("iterm", spare.name, pin, spare_pins.get(pin), net))
        for pin in cells[master].inputs:
            where = physical(pins.get(pin, CONSTANT_ZERO))
            if where == ("const", 0):
                continue
            plan.edits.append(("iterm", spare.name, pin, spare_pins.get(pin), net_name(where, near)))

    for output, key in output_of.items():
        where = physical(output)
        if key[0] == "reg" and key not in base_ends:
            spare = chosen[("reg", key[1])]
            master, pins = base.netlist.instances[spare.name]
            tie = {net for net in pins.values() if base.tie_net(net)}
            pin = base.data_pin(spare.name, tie)[0]
            near = positions.get(spare.name, (0.0, 0.0))
            net = net_name(where, near)
            plan.edits.append(("iterm", spare.name, pin, pins.get(pin), net))
        else:
            name, pin, old = base_ends[key]
            net = net_name(where, endpoint_anchor(key) or (0.0, 0.0))
            if key[0] == "port":
                plan.edits.append(("bterm", pin, None, old, net))
            else:
                plan.edits.append(("iterm", name, pin, old, net))
        plan.endpoint_nets[key] = net
    return plan


def tie_nets(base):
    found = []
    for name, (master, pins) in base.netlist.instances.items():
        if base.is_spare(name) and base.cells[master].functions.get(base.cells[master].outputs[0] if
                                                                     base.cells[master].outputs else "") == "0":
            for pin in base.cells[master].outputs:
                if pin in pins:
                    found.append((pins[pin], name))
    return sorted(found)


def apply_plan(netlist, plan):
    edited = Netlist()
    edited.name = netlist.name
    edited.inputs = list(netlist.inputs)
    edited.outputs = list(netlist.outputs)
    edited.ranges = dict(netlist.ranges)
    edited.aliases = dict(netlist.aliases)
    edited.escaped = netlist.escaped
    edited.instances = {name: [master, dict(pins)] for name, (master, pins) in netlist.instances.items()}
    for kind, owner, pin, old, new in plan.edits:
        if kind == "bterm":
            edited.aliases[owner] = new
            continue
        pins = edited.instances[owner][1]
        if pins.get(pin) != old:
            fail(f"{owner}/{pin} is on {pins.get(pin)}, not {old}")
        pins[pin] = new
    return edited


def live_logic(design):
    nets = []
    for endpoint in design.endpoints().values():
        nets.append(endpoint[2])
    for master, pins in design.netlist.instances.values():
        cell = design.cells.get(master)
        if cell and cell.kind in ("flop", "gate", "macro"):
            nets.extend(pins.get(bit) for pin in cell.inputs for bit in cell.bits(pin))
    live = set()
    while nets:
        net = nets.pop()
        driver = design.driver.get(net)
        if not driver or driver[0] == "port" or driver[0] in live:
            continue
        master, pins = design.netlist.instances[driver[0]]
        if design.cells[master].kind != "logic":
            continue
        live.add(driver[0])
        nets.extend(pins.get(pin) for pin in design.cells[master].inputs)
    return live


# CONFIRMATION
# Every endpoint of the edited netlist against the patched synthesis: a
# random simulation, then a proof by ABC on both netlists cut at the
# registers, clock gates and macros.

def simulate_against(edited, patched, sources, width):
    edited.simulate(sources, width)
    patched.simulate(sources, width)
    edited_ends = edited.endpoints()
    patched_ends = patched.endpoints()
    missing = sorted(key for key in patched_ends if key not in edited_ends)
    differing = sorted(key for key in patched_ends if key in edited_ends and
                       patched.endpoint_value(patched_ends[key]) != edited.endpoint_value(edited_ends[key]))
    return missing, differing, len(patched_ends)


# The source values of the first failing pattern of each differing endpoint
def failing_patterns(edited, patched, sources, differing):
    keys = set(source_keys(edited)) | set(source_keys(patched))
    edited_ends = edited.endpoints()
    patched_ends = patched.endpoints()
    patterns = []
    for key in differing[:16]:
        difference = patched.endpoint_value(patched_ends[key]) ^ edited.endpoint_value(edited_ends[key])
        bit = (difference & -difference).bit_length() - 1
        patterns.append({source: (sources(source) >> bit) & 1 for source in keys})
    return patterns


def source_keys(design):
    keys = [("port", port) for port in design.netlist.inputs if port not in design.holds]
    keys += [("reg", key) for key in design.registers]
    keys += [("clock", name) for name in design.gates]
    for name in design.macros:
        cell = design.cells[design.netlist.instances[name][0]]
        keys += [("macro", name, bit) for pin in cell.outputs for bit in cell.bits(pin)]
    return keys


def write_cut(design, path, module, inputs, outputs):
    netlist = design.netlist
    numbers = {}

    def wire(net):
        if net in (None, CONSTANT_ZERO):
            return "1'b0"
        if net == CONSTANT_ONE:
            return "1'b1"
        if net not in numbers:
            numbers[net] = f"n_{len(numbers)}"
        return numbers[net]

    position = {key: number for number, key in enumerate(inputs)}
    body = []
    for port in netlist.inputs:
        if port in design.holds:
            body.append(f"  assign {wire(port)} = 1'b{design.holds[port]};")
        else:
            body.append(f"  assign {wire(port)} = i_{position[('port', port)]};")
    for key, name in design.registers.items():
        master, pins = netlist.instances[name]
        cell = design.cells[master]
        polarity = design.flop_polarity(name)
        for pin in cell.outputs:
            if pin in pins:
                source = f"i_{position[('reg', key)]}"
                if not output_polarity(cell, pin, polarity):
                    source = "~" + source
                body.append(f"  assign {wire(pins[pin])} = {source};")
    for name in design.gates:
        master, pins = netlist.instances[name]
        out = design.cells[master].gate_pins.get("out")
        if out in pins:
            body.append(f"  assign {wire(pins[out])} = i_{position[('clock', name)]};")
    for name in design.macros:
        master, pins = netlist.instances[name]
        cell = design.cells[master]
        for pin in cell.outputs:
            for bit in cell.bits(pin):
                if bit in pins:
                    body.append(f"  assign {wire(pins[bit])} = i_{position[('macro', name, bit)]};")
    for number, name in enumerate(design.logic):
        master, pins = netlist.instances[name]
        cell = design.cells[master]
        connections = [f".{pin}({wire(pins.get(pin))})" for pin in cell.inputs]
        connections += [f".{pin}({wire(pins[pin])})" for pin in cell.outputs if pin in pins]
        body.append(f"  {master} c_{number} ({', '.join(connections)});")
    ends = design.endpoints()
    for number, key in enumerate(outputs):
        body.append(f"  assign o_{number} = {wire(ends[key][2])};")
    driven = set(design.driver) | {port for port in netlist.inputs}
    undriven = [net for net in numbers if net not in driven]
    with open(path, "w") as handle:
        ports = [f"i_{number}" for number in range(len(inputs))] + [f"o_{number}" for number in range(len(outputs))]
        handle.write(f"module {module} ({', '.join(ports)});\n")
        handle.writelines(f"  input i_{number};\n" for number in range(len(inputs)))
        handle.writelines(f"  output o_{number};\n" for number in range(len(outputs)))
        handle.writelines(f"  wire {name};\n" for name in numbers.values())
        handle.writelines(f"  assign {numbers[net]} = 1'b0;\n" for net in undriven)
        handle.write("\n".join(body) + "\nendmodule\n")


def prove(edited, patched, work, timeout):
    inputs = sorted(set(source_keys(edited)) | set(source_keys(patched)), key=repr)
    outputs = sorted(patched.endpoints(), key=repr)
    edited_ends = edited.endpoints()
    missing = [key for key in outputs if key not in edited_ends]
    if missing:
        return False, [key_text(key) for key in missing], None, inputs, outputs
    blifs = []
    for design, module in ((patched, "gold"), (edited, "gate")):
        verilog = os.path.join(work, f"cut_{module}.v")
        blif = os.path.join(work, f"cut_{module}.blif")
        write_cut(design, verilog, module, inputs, outputs)
        used = sorted({design.cells[design.netlist.instances[name][0]].library for name in design.logic})
        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in used)
        script += f"read_verilog {verilog}\nhierarchy -top {module}\nflatten\nopt_clean\ntechmap\nopt_clean\n"
        script += f"write_blif {blif}\n"
        script_path = os.path.join(work, f"cut_{module}.ys")
        with open(script_path, "w") as handle:
            handle.write(script)
        with open(os.path.join(work, f"cut_{module}.log"), "w") as handle:
            if subprocess.run(["yosys", "-q", "-s", script_path], stdout=handle,
                              stderr=subprocess.STDOUT).returncode != 0:
                fail(f"yosys could not build {blif}")
        blifs.append(blif)
    command = f"cec -T {timeout} -C 1000000 {blifs[0]} {blifs[1]}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(work, "cec.log"), "w") as handle:
        handle.write(text)
    if "Networks are equivalent" in text:
        return True, [], None, inputs, outputs
    if "NOT EQUIVALENT" not in text:
        return False, ["undecided: " + text.strip().splitlines()[-1] if text.strip() else "no answer"], None, \
            inputs, outputs
    failing = []
    match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
    if match:
        failing = [key_text(outputs[int(name[2:])]) for name in match.group(1).split() if name.startswith("o_")]
    # The counterexample, and the same with each input of the failing cone
    # flipped, so that the rare condition it found also toggles
    pattern = {}
    match = re.search(r"^INPUT:\s*(.*?)\.\s+OUTPUT:", text, re.M | re.S)
    if match:
        for name, value in re.findall(r"(i_\d+)\s*=\s*\d+'h([0-9a-fA-F]+)", match.group(1)):
            pattern[inputs[int(name[2:])]] = int(value, 16) & 1
    patterns = [pattern] if pattern else []
    match = re.search(r"Input pattern:\s*(.*)", text)
    if match and pattern:
        for name in re.findall(r"(i_\d+)=", match.group(1))[:63]:
            key = inputs[int(name[2:])]
            patterns.append(dict(pattern))
            patterns[-1][key] ^= 1
    return False, failing or ["outputs differ"], patterns, inputs, outputs


# OUTPUT

def write_tcl(path, plan, netlist):
    name_of = netlist.database_name
    with open(path, "w") as handle:
        handle.write("set block [ord::get_db_block]\n\n")
        handle.write(
            "# Each pin must be on the net that the base had, so the edits apply only to\n"
            "# the database that they were derived from. Spares and their tie nets are\n"
            "# dont_touch, which is lifted for the one connection and then restored.\n"
            "proc eco_move_pin { inst_name pin_name from to } {\n"
            "  set block [ord::get_db_block]\n"
            "  set inst [$block findInst $inst_name]\n"
            "  if { $inst eq \"NULL\" } {\n"
            "    error \"ECO: no instance $inst_name\"\n"
            "  }\n"
            "  set iterm [$inst findITerm $pin_name]\n"
            "  if { $iterm eq \"NULL\" } {\n"
            "    error \"ECO: no pin $inst_name/$pin_name\"\n"
            "  }\n"
            "  set net [$iterm getNet]\n"
            "  set current [expr { $net eq \"NULL\" ? \"\" : [$net getName] }]\n"
            "  if { $current ne $from } {\n"
            "    error \"ECO: $inst_name/$pin_name is on '$current', not '$from'\"\n"
            "  }\n"
            "  set target [$block findNet $to]\n"
            "  if { $target eq \"NULL\" } {\n"
            "    error \"ECO: no net $to\"\n"
            "  }\n"
            "  set held [list $inst [$inst isDoNotTouch]]\n"
            "  $inst setDoNotTouch 0\n"
            "  if { $net ne \"NULL\" } {\n"
            "    lappend held $net [$net isDoNotTouch]\n"
            "    $net setDoNotTouch 0\n"
            "    $iterm disconnect\n"
            "  }\n"
            "  $iterm connect $target\n"
            "  foreach { object flag } $held {\n"
            "    $object setDoNotTouch $flag\n"
            "  }\n"
            "}\n\n")
        handle.write("# NEW NETS\n")
        handle.write("foreach name {\n")
        for name in plan.new_nets:
            handle.write(f"  {{{name}}}\n")
        handle.write("} {\n"
                     "  if { [$block findNet $name] ne \"NULL\" } {\n"
                     "    error \"ECO: net $name exists already\"\n"
                     "  }\n"
                     "  odb::dbNet_create $block $name\n"
                     "}\n")
        for title, wanted in (("SPARE CELLS", "spare"), ("ENDPOINTS", "endpoint")):
            handle.write(f"\n# {title}\n")
            for kind, owner, pin, old, new in plan.edits:
                is_spare = owner in plan.used
                if (wanted == "spare") != is_spare:
                    continue
                owner, old, new = name_of(owner), name_of(old) if old else "", name_of(new)
                if kind == "iterm":
                    handle.write(f"eco_move_pin {{{owner}}} {{{pin}}} {{{old}}} {{{new}}}\n")
                else:
                    handle.write(f"set bterm [$block findBTerm {{{owner}}}]\n"
                                 f"if {{ [[$bterm getNet] getName] ne {{{old}}} }} {{\n"
                                 f"  error \"ECO: port {owner} is not on {old}\"\n}}\n"
                                 f"$bterm disconnect\n"
                                 f"$bterm connect [$block findNet {{{new}}}]\n")
        handle.write(f"\nputs \"ECO: {len(plan.new_nets)} nets created, {len(plan.edits)} pins connected, "
                     f"{len(plan.used)} spares used\"\n")


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines += ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def write_report(path, context):
    base, plan = context["base"], context["plan"]
    lines = [f"Base netlist     {context['base_path']}", f"Patched netlist  {context['patched_path']}",
             f"Patterns         {context['patterns']} random, {context['counterexamples']} from proofs", ""]

    # Spare gates in the fan-in of each endpoint, within the patch
    mapped = context["mapped"]
    drivers = {}
    for name, (master, pins) in mapped.instances.items():
        for pin in base.cells[master].outputs:
            if pin in pins:
                drivers[pins[pin]] = name
    lines.append(f"CHANGED ENDPOINTS ({len(context['changed'])})")
    rows = []
    for number, key in enumerate(context["changed"]):
        old = context["base_ends"].get(key)
        pin = f"{old[0]}/{old[1]}" if old and old[0] != "port" else (key[1] if old else "new register")
        gates = set()
        stack = [mapped.resolve(context["outputs"][number])]
        while stack:
            name = drivers.get(stack.pop())
            if name and name not in gates:
                gates.add(name)
                stack.extend(mapped.instances[name][1][pin] for pin in base.cells[mapped.instances[name][0]].inputs)
        rows.append((key_text(key), pin, old[2] if old else "-", plan.endpoint_nets[key], len(gates)))
    lines += table(rows, ("Endpoint", "Pin", "Old net", "New net", "Gates in cone")) + [""]

    patch = context["patch"]
    lines.append(f"TAPPED NETS ({len({value[0] for value in patch.taps.values()})})")
    rows = [(patched_net, base_net, "inverted" if inverted else "true", count)
            for patched_net, (base_net, inverted, count) in sorted(patch.taps.items())]
    lines += table(rows, ("Patched net", "Base net", "Polarity", "Candidates")) + [""]

    lines.append(f"PATCH LOGIC: {len(patch.cells)} cells of the patched netlist, "
                 f"{len(context['mapped'].instances)} spare gates after mapping")
    lines.append("")

    lines.append("SPARES USED")
    by_type = {}
    by_cluster = {}
    rows = []
    for name, role in sorted(plan.used.items()):
        master = base.netlist.instances[name][0]
        cluster = base.spare_pattern.match(name).group(1)
        by_type[footprint(master)] = by_type.get(footprint(master), 0) + 1
        by_cluster[cluster] = by_cluster.get(cluster, 0) + 1
        where = context["positions"].get(name)
        rows.append((name, footprint(master), cluster, f"{where[0]:.2f} {where[1]:.2f}" if where else "-", role))
    lines += table(rows, ("Spare", "Type", "Cluster", "Origin (um)", "Use")) + [""]
    free_left = {}
    for spare in context["free"]:
        if spare.name not in plan.used:
            kind = footprint(spare.master)
            free_left[kind] = free_left.get(kind, 0) + 1
    rows = [(kind, count, free_left.get(kind, 0)) for kind, count in sorted(by_type.items())]
    lines += table(rows, ("Type", "Used", "Free after")) + [""]
    rows = [(cluster, count) for cluster, count in sorted(by_cluster.items(), key=lambda item: int(
        re.sub(r"\D", "", item[0]) or 0))]
    lines += table(rows, ("Cluster", "Spares used")) + [""]

    # Span of every net that gains pins, for a first look at the new wires
    positions = context["positions"]
    members = {}
    for kind, owner, pin, old, net in plan.edits:
        members.setdefault(net, []).append(positions.get(("port", owner) if kind == "bterm" else owner))
    rows = []
    for net, points in members.items():
        driver = base.driver.get(net)
        if driver:
            points = points + [positions.get(("port", driver[1]) if driver[0] == "port" else driver[0])]
        points = [point for point in points if point]
        span = (max(p[0] for p in points) - min(p[0] for p in points) +
                max(p[1] for p in points) - min(p[1] for p in points)) if points else 0.0
        rows.append((net, "new" if net in plan.new_nets else "tapped", len(members[net]), f"{span:.1f}"))
    rows.sort(key=lambda row: (-float(row[3]), row[0]))
    lines.append(f"NETS WITH NEW PINS ({len(plan.new_nets)} new, {len(rows) - len(plan.new_nets)} tapped)")
    lines += table(rows, ("Net", "Kind", "New pins", "Half perimeter (um)")) + [""]
    lines.append("CELLS: 0 added, 0 removed, 0 moved, 0 resized")
    lines.append("")

    dead = context["dead"]
    lines.append(f"DEAD GATES ({len(dead)})")
    rows = [(name, footprint(base.netlist.instances[name][0])) for name in dead]
    lines += table(rows, ("Gate", "Type")) if rows else []
    lines.append("")
    if context["removed"]:
        lines.append(f"REGISTERS NOT IN THE PATCHED NETLIST ({len(context['removed'])})")
        lines += ["  " + key_text(key) for key in context["removed"]]
        lines.append("")
    if patch.silent:
        lines.append("NETS THAT NEVER TOGGLED IN SIMULATION")
        lines += ["  " + net for net in sorted(patch.silent)]
        lines.append("")

    lines.append("CONFIRMATION")
    lines += [f"  {line}" for line in context["confirmation"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMMANDS

def load(arguments, paths, renamed=None):
    libraries = []
    for pattern in arguments.liberty or []:
        libraries += sorted(glob.glob(pattern))
    if not libraries:
        libraries = default_liberty(arguments.flow_home)
    cells = read_liberty(libraries)
    holds = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        holds[name] = int(value or 0)
    spare_pattern = re.compile(arguments.spare_pattern)
    designs = []
    for path in paths:
        netlist = read_verilog(path, cells)
        designs.append(Design(netlist, cells, holds, arguments.ignore_port, spare_pattern,
                              renamed if path == paths[0] else None))
    return cells, designs


def run_map(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cells, (base, patched) = load(arguments, [arguments.base, arguments.patched])
    positions = read_def(arguments.def_file)
    spare_masters = read_spare_cells(arguments.config)
    check_clocks(base, patched)
    width = arguments.patterns
    missing = sorted(master for master in spare_masters if master not in cells)
    if missing:
        fail(f"no Liberty model for the spare cells {', '.join(missing)}")
    free, spare_flop = spare_inventory(base, spare_masters)
    if spare_flop is None:
        fail("the base netlist has no free spare flop")
    gate_types = sorted(master for master in spare_masters if cells[master].kind == "logic" and cells[master].inputs)

    counterexamples = []
    for attempt in range(arguments.rounds):
        sources = Sources(arguments.seed, width, counterexamples)
        changed, removed, base_ends, patched_ends = compare(base, patched, sources, width)
        if not changed:
            fail("no endpoint of the patched netlist differs from the base")

        # Endpoints sit at their base cells; a new register at the mean of the
        # base registers on its clock
        reference = {}
        unit_points = {}
        for key in changed:
            if key in base_ends:
                name = base_ends[key][0]
                reference[key] = positions.get(("port", key[1]) if key[0] == "port" else name)
            else:
                root = patched.clock_root(patched.registers[key[1]])
                if root not in unit_points:
                    unit_points[root] = centroid([positions.get(name) for name in base.registers.values()
                                                  if base.clock_root(name) == root])
                reference[key] = unit_points[root]

        patch = find_patch(base, patched, changed, patched_ends, positions, reference)
        module = os.path.join(arguments.out, "patch.v")
        taps, register_inputs, outputs = write_patch_module(module, patched, patch, changed, patched_ends,
                                                            spare_flop)
        mapped = map_patch(arguments.out, module, cells, gate_types)
        plan = make_plan(base, patched, mapped, taps, register_inputs, outputs, changed, base_ends, free,
                         positions, arguments.prefix)

        edited = Design(apply_plan(base.netlist, plan), cells, base.holds, arguments.ignore_port,
                        base.spare_pattern, plan.renamed)
        check = Sources(arguments.seed + 1, width, counterexamples)
        missing, differing, total = simulate_against(edited, patched, check, width)
        confirmation = [f"Random simulation: {total} endpoints, {len(missing)} missing, {len(differing)} differ "
                        f"({width} patterns)"]
        if missing:
            fail("the edited netlist lacks " + ", ".join(key_text(key) for key in missing[:6]))
        if differing:
            print(f"eco_patch: round {attempt + 1}: simulation differs at "
                  f"{', '.join(key_text(key) for key in differing[:4])}; those patterns join the next round")
            counterexamples.extend(failing_patterns(edited, patched, check, differing))
            continue
        if arguments.no_prove:
            confirmation.append("Proof: not run")
            break
        proved, failing, patterns, _, _ = prove(edited, patched, arguments.out, arguments.timeout)
        if proved:
            confirmation.append(f"Proof (ABC cec, netlists cut at registers, clock gates and macros): "
                                f"equivalent, {total} endpoints")
            break
        if not patterns:
            fail("proof failed: " + ", ".join(failing))
        print(f"eco_patch: round {attempt + 1}: proof found a difference at {', '.join(failing[:4])}; "
              f"its counterexample joins the patterns")
        counterexamples.extend(patterns)
    else:
        fail(f"no proven patch after {arguments.rounds} rounds")

    dead = sorted(name for name in live_logic(base) - live_logic(edited) if not base.is_spare(name))
    write_tcl(os.path.join(arguments.out, "eco_edits.tcl"), plan, base.netlist)
    write_report(os.path.join(arguments.out, "eco_patch.rpt"), {
        "base": base, "plan": plan, "patch": patch, "mapped": mapped, "outputs": outputs,
        "changed": changed, "removed": removed, "base_ends": base_ends, "positions": positions,
        "free": free, "dead": dead, "confirmation": confirmation, "base_path": arguments.base,
        "patched_path": arguments.patched, "patterns": width, "counterexamples": len(counterexamples)})
    with open(os.path.join(arguments.out, "eco_patch.json"), "w") as handle:
        json.dump({"registers": plan.renamed, "used": plan.used, "hold": arguments.hold,
                   "ignore_port": arguments.ignore_port,
                   "spare_pattern": arguments.spare_pattern, "new_nets": plan.new_nets,
                   "edits": plan.edits}, handle, indent=1)
    print(f"eco_patch: {len(changed)} endpoints changed, {len(plan.used)} spares used, "
          f"{len(plan.new_nets)} new nets, {len(dead)} gates dead; {confirmation[-1]}")


def run_check(arguments):
    with open(arguments.map) as handle:
        settings = json.load(handle)
    arguments.hold = settings["hold"]
    arguments.ignore_port = settings["ignore_port"]
    arguments.spare_pattern = settings["spare_pattern"]
    os.makedirs(arguments.out, exist_ok=True)
    _, (edited, patched) = load(arguments, [arguments.edited, arguments.patched], settings["registers"])
    check_clocks(edited, patched)
    width = arguments.patterns
    missing, differing, total = simulate_against(edited, patched, Sources(arguments.seed, width), width)
    print(f"Random simulation: {total} endpoints, {len(missing)} missing, {len(differing)} differ "
          f"({width} patterns)")
    for key in (missing + differing)[:20]:
        print(f"  differs: {key_text(key)}")
    proved, failing, patterns, _, _ = prove(edited, patched, arguments.out, arguments.timeout)
    if proved:
        print(f"Proof (ABC cec): equivalent, {total} endpoints")
    else:
        print("Proof (ABC cec): " + ("not equivalent at " if patterns is not None else "") + ", ".join(failing))
    if missing or differing or not proved:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    commands = parser.add_subparsers(dest="command", required=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for name in ("map", "check"):
        command = commands.add_parser(name)
        command.add_argument("--patched", required=True, help="synthesis of the patched RTL")
        command.add_argument("--out", required=True, help="folder for the results")
        command.add_argument("--liberty", action="append", help="Liberty files (globs); default ASAP7 SS LVT and SLVT")
        command.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        command.add_argument("--patterns", type=int, default=8192, help="random patterns per simulation")
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
        if name == "map":
            command.add_argument("--base", required=True, help="netlist written from the base database")
            command.add_argument("--def", dest="def_file", required=True, help="DEF of the base database")
            command.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
            command.add_argument("--prefix", default="eco", help="prefix of new net names")
            command.add_argument("--hold", action="append", default=None, help="PORT=VALUE held in the comparison")
            command.add_argument("--ignore-port", action="append", default=None, help="output ports left out (globs)")
            command.add_argument("--spare-pattern", default=r"^(spare\d+)_")
            command.add_argument("--rounds", type=int, default=10, help="proof rounds with counterexamples")
            command.add_argument("--no-prove", action="store_true")
        else:
            command.add_argument("--edited", required=True, help="netlist written after the edits")
            command.add_argument("--map", required=True, help="eco_patch.json of the map step")
    arguments = parser.parse_args()
    if arguments.command == "map":
        arguments.hold = arguments.hold or ["scan_en=0", "scan_mode=0"]
        arguments.ignore_port = arguments.ignore_port or ["scan_out*"]
        run_map(arguments)
    else:
        run_check(arguments)


if __name__ == "__main__":
    main()
