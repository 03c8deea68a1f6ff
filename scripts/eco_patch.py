#!/usr/bin/env python3
"""Metal-only ECO patch: rewire spare cells so that the base netlist computes the new one"""
import argparse
import fnmatch
import gzip
import itertools
import random
import re
import sys
import time
from collections import defaultdict


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol:
            tokens.append((symbol, symbol))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(kind):
        nonlocal position
        if peek() != kind:
            raise ValueError(f"expected {kind}")
        position += 1
        return tokens[position - 1][1]

    def expression():
        terms = [term()]
        while peek() in ("+", "|"):
            advance()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def term():
        factors = [factor()]
        while peek() in ("*", "&", "var", "const", "(", "!"):
            if peek() in ("*", "&"):
                advance()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        left = unary()
        while peek() == "^":
            advance()
            left = ("xor", [left, unary()])
        return left

    def unary():
        if peek() == "!":
            advance()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            advance()
            node = ("not", node)
        return node

    def primary():
        if peek() == "(":
            advance()
            node = expression()
            take(")")
            return node
        if peek() == "var":
            return ("var", take("var"))
        if peek() == "const":
            return ("const", take("const"))
        raise ValueError("expected a name, a constant or (")

    def advance():
        nonlocal position
        position += 1

    try:
        node = expression()
        if position != len(tokens):
            raise ValueError("text after the end")
    except (ValueError, IndexError) as error:
        raise ValueError(f'"{text}": {error}') from None
    return node


def function_variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] == "not":
        function_variables(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for child in node[1]:
            function_variables(child, found)
    return found


def python_code(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(node[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_code(child, names) for child in node[1]) + ")"


def compile_function(node, variables):
    names = {variable: f"v{k}" for k, variable in enumerate(variables)}
    arguments = ", ".join(["M"] + list(names.values()))
    return eval(f"lambda {arguments}: {python_code(node, names)}")


def row_patterns(count):
    size = 1 << count
    patterns = []
    for k in range(count):
        pattern = 0
        for row in range(size):
            if row >> k & 1:
                pattern |= 1 << row
        patterns.append(pattern)
    return (1 << size) - 1, patterns


def truth_table(function, count):
    mask, patterns = row_patterns(count)
    return function(mask, *patterns) & mask


def factor(node):
    """Factored form of a cell function, by disjoint-support decomposition"""
    variables = function_variables(node)
    count = len(variables)
    mask, patterns = row_patterns(count)

    def low(table, group):
        for k in group:
            negative = table & ~patterns[k] & mask
            table = negative | negative << (1 << k)
        return table & mask

    def exists(table, group):
        for k in group:
            positive = table & patterns[k]
            negative = table & ~patterns[k] & mask
            table = (table | positive >> (1 << k) | negative << (1 << k)) & mask
        return table

    def support(table, group):
        return [k for k in group if low(table, [k]) != table]

    def build(table, group):
        group = support(table, group)
        if not group:
            return ("const", 1 if table else 0)
        if len(group) == 1:
            k = group[0]
            return ("var", variables[k]) if table & patterns[k] else ("not", ("var", variables[k]))
        first, rest = group[0], group[1:]
        for width in range(0, len(rest)):
            for chosen in itertools.combinations(rest, width):
                left = [first, *chosen]
                right = [k for k in rest if k not in chosen]
                left_part, right_part = exists(table, right), exists(table, left)
                if left_part & right_part == table:
                    return ("and", [build(left_part, left), build(right_part, right)])
                left_part, right_part = mask ^ exists(mask ^ table, right), mask ^ exists(mask ^ table, left)
                if left_part | right_part == table:
                    return ("or", [build(left_part, left), build(right_part, right)])
                left_part, right_part = low(table, right), low(table, left)
                constant = mask if table & 1 else 0
                if left_part ^ right_part ^ constant == table:
                    tree = ("xor", [build(left_part, left), build(right_part, right)])
                    return ("not", tree) if constant else tree
        positive = table & patterns[first]
        high = (positive | positive >> (1 << first)) & mask
        negative = low(table, [first])
        return ("or", [("and", [("var", variables[first]), build(high, rest)]),
                       ("and", [("not", ("var", variables[first])), build(negative, rest)])])

    table = truth_table(compile_function(node, variables), count)
    return build(table, list(range(count)))


FACTOR_CACHE = {}


def factored(cell, pin, node):
    key = (cell.name, pin)
    if key not in FACTOR_CACHE:
        FACTOR_CACHE[key] = factor(node) if len(function_variables(node)) <= 8 else node
    return FACTOR_CACHE[key]


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "comb"
        self.sequential = None
        self.outputs = {}
        self.inputs = []
        self.clock_pins = []
        self.test_pins = []


LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read Liberty file {path}: {error}")
        stack = []
        cell = None
        for line in text.splitlines():
            if "{" in line:
                match = LIBERTY_GROUP.match(line)
                group = (match.group(1), match.group(2).strip()) if match else ("", "")
                stack.append(group)
                if len(stack) == 2 and group[0] == "cell":
                    cell = {"name": group[1], "attributes": {}, "pins": {}, "groups": {}}
                    cells[group[1]] = cell
                elif len(stack) == 3 and cell is not None:
                    if group[0] == "pin":
                        cell["pins"][group[1]] = {}
                    elif group[0] in ("ff", "latch", "statetable"):
                        cell["groups"][group[0]] = {"variables": group[1]}
            elif len(stack) <= 3 and cell is not None and ":" in line:
                match = LIBERTY_ATTRIBUTE.match(line)
                if match:
                    name, value = match.groups()
                    if len(stack) == 2:
                        cell["attributes"][name] = value
                    elif stack[-1][0] == "pin":
                        cell["pins"][stack[-1][1]][name] = value
                    elif stack[-1][0] in cell["groups"]:
                        cell["groups"][stack[-1][0]][name] = value
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
        if stack:
            fail(f"Liberty file {path} ends inside a group")
    return {name: build_cell(data) for name, data in cells.items()}


def build_cell(data):
    cell = Cell(data["name"])

    def parse(text, where):
        try:
            return parse_function(text)
        except ValueError as error:
            fail(f"Liberty cell {cell.name} {where}: cannot parse function {error}")

    for pin, attributes in data["pins"].items():
        direction = attributes.get("direction")
        cell.pins[pin] = direction
        if direction == "input":
            cell.inputs.append(pin)
            if attributes.get("clock") == "true":
                cell.clock_pins.append(pin)
            if attributes.get("clock_gate_test_pin") == "true":
                cell.test_pins.append(pin)
        elif direction == "output":
            text = attributes.get("function") or attributes.get("state_function")
            if text:
                cell.outputs[pin] = parse(text, f"pin {pin}")
    groups = data["groups"]
    if "clock_gating_integrated_cell" in data["attributes"] or cell.name.startswith("ICG"):
        cell.kind = "gate"
        if not cell.clock_pins:
            fail(f"Liberty cell {cell.name}: clock gate without a clock pin")
        return cell
    if "ff" in groups or "latch" in groups:
        cell.kind = "register"
        group = groups.get("ff") or groups.get("latch")
        variables = [name.strip() for name in group["variables"].split(",")]
        if "ff" in groups:
            next_text, clock_text = group.get("next_state"), group.get("clocked_on")
        else:
            next_text, clock_text = group.get("data_in"), group.get("enable")
        if not next_text or not clock_text:
            fail(f"Liberty cell {cell.name}: register without next state or clock")
        sequential = {"variables": variables, "next": parse(next_text, "next state")}
        sequential["clock"] = function_variables(parse(clock_text, "clock"))
        sequential["clear"] = parse(group["clear"], "clear") if "clear" in group else None
        sequential["preset"] = parse(group["preset"], "preset") if "preset" in group else None
        cell.sequential = sequential
        cell.clock_pins = sequential["clock"]
        return cell
    if "statetable" in groups:
        fail(f"Liberty cell {cell.name}: a state table outside a clock gate is not supported")
    if not cell.outputs:
        cell.kind = "physical"
    elif not cell.inputs and all(node[0] == "const" for node in cell.outputs.values()):
        cell.kind = "tie"
    for pin in cell.pins:
        if cell.pins[pin] == "output" and pin not in cell.outputs:
            fail(f"Liberty cell {cell.name}: output {pin} has no function")
    return cell


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def odb_name(raw):
    return raw.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.ranges = {}
        self.aliases = []

    def copy(self):
        other = Netlist(self.path)
        other.ports = dict(self.ports)
        other.port_order = list(self.port_order)
        other.port_nets = dict(self.port_nets)
        other.instances = {name: [cell, dict(pins)] for name, (cell, pins) in self.instances.items()}
        return other


def read_verilog(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, width, base, digits, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", odb_name(escaped)))
        elif name is not None:
            tokens.append(("id", name))
        elif width is not None:
            tokens.append(("const", (int(width), base.lower(), digits)))
        elif number is not None:
            tokens.append(("num", int(number)))
        else:
            tokens.append(("sym", symbol))
    netlist = Netlist(path)
    position = 0
    count = len(tokens)

    def error(message):
        fail(f"{path}: {message} near token {position}: {tokens[position][1] if position < count else 'end'}")

    def take_symbol(symbol):
        nonlocal position
        if position >= count or tokens[position] != ("sym", symbol):
            error(f"expected '{symbol}'")
        position += 1

    def at_symbol(symbol):
        return position < count and tokens[position] == ("sym", symbol)

    def take_identifier():
        nonlocal position
        if position >= count or tokens[position][0] != "id":
            error("expected a name")
        position += 1
        return tokens[position - 1][1]

    def take_number():
        nonlocal position
        if position >= count or tokens[position][0] != "num":
            error("expected a number")
        position += 1
        return tokens[position - 1][1]

    def take_range():
        take_symbol("[")
        high = take_number()
        low = high
        if at_symbol(":"):
            take_symbol(":")
            low = take_number()
        take_symbol("]")
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def bits():
        nonlocal position
        if at_symbol("{"):
            take_symbol("{")
            result = bits()
            while at_symbol(","):
                take_symbol(",")
                result += bits()
            take_symbol("}")
            return result
        if position < count and tokens[position][0] == "const":
            width, base, digits = tokens[position][1]
            position += 1
            digits = digits.replace("_", "")
            if base == "b":
                value = digits
            elif base == "h":
                value = "".join(format(int(digit, 16), "04b") for digit in digits)
            elif base == "o":
                value = "".join(format(int(digit, 8), "03b") for digit in digits)
            else:
                value = format(int(digits), "b")
            if any(digit not in "01" for digit in value):
                error("an unknown or floating constant is not supported")
            value = value.rjust(width, "0")[-width:]
            return ["<1>" if digit == "1" else "<0>" for digit in value]
        name = take_identifier()
        if at_symbol("["):
            high, low = take_range()
            return [f"{name}[{k}]" for k in span(high, low)]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            return [f"{name}[{k}]" for k in span(high, low)]
        return [name]

    modules = 0
    while position < count:
        kind, value = tokens[position]
        if value == "module":
            modules += 1
            if modules > 1:
                error("a flat netlist of one module is expected")
            position += 1
            take_identifier()
            while not at_symbol(";"):
                position += 1
            take_symbol(";")
        elif value in ("input", "output", "inout", "wire", "tri", "reg"):
            position += 1
            declared = None
            if at_symbol("["):
                declared = take_range()
            while True:
                name = take_identifier()
                if declared:
                    netlist.ranges[name] = declared
                if value in ("input", "output", "inout"):
                    if value == "inout":
                        fail(f"{path}: inout port {name} is not supported")
                    names = [f"{name}[{k}]" for k in span(*declared)] if declared else [name]
                    for bit in names:
                        netlist.ports[bit] = value
                        netlist.port_order.append(bit)
                if at_symbol(","):
                    take_symbol(",")
                    continue
                take_symbol(";")
                break
        elif value == "assign":
            position += 1
            left = bits()
            take_symbol("=")
            right = bits()
            take_symbol(";")
            if len(left) != len(right):
                error("assign of unequal widths")
            netlist.aliases.extend(zip(left, right))
        elif value == "endmodule":
            position += 1
        elif kind == "id":
            cell = take_identifier()
            if at_symbol("#"):
                error("parameters on an instance are not supported")
            name = take_identifier()
            take_symbol("(")
            pins = {}
            while not at_symbol(")"):
                take_symbol(".")
                pin = take_identifier()
                take_symbol("(")
                connected = [] if at_symbol(")") else bits()
                take_symbol(")")
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for k, net in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - k}]"] = net
                if at_symbol(","):
                    take_symbol(",")
            take_symbol(")")
            take_symbol(";")
            if name in netlist.instances:
                fail(f"{path}: instance {name} appears twice")
            netlist.instances[name] = [cell, pins]
        else:
            error("unexpected text")
    resolve_aliases(netlist)
    return netlist


def resolve_aliases(netlist):
    parent = {}

    def find(net):
        while net in parent:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        left, right = find(left), find(right)
        if left == right:
            continue
        if left.startswith("<") and right.startswith("<"):
            fail(f"{netlist.path}: assign joins two constants")
        keep, drop = right, left
        if left.startswith("<") or (right in netlist.ports and left not in netlist.ports):
            keep, drop = left, right
        parent[drop] = keep
    netlist.port_nets = {port: find(port) for port in netlist.ports}
    for cell, pins in netlist.instances.values():
        for pin, net in pins.items():
            pins[pin] = find(net)
    netlist.aliases = []


# Netlist model and simulation

def bus_name(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, netlist, cells, options):
        self.netlist = netlist
        self.cells = cells
        self.options = options
        self.register_key = {}
        self.register_phase = {}
        self.build()

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def build(self):
        netlist = self.netlist
        self.kind = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.port_nets[port]
            (self.drivers if direction == "input" else self.loads)[net].append(("", port))
        macro_pins = defaultdict(list)
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                if not any(fnmatch.fnmatchcase(cell_name, pattern) for pattern in self.options.macros):
                    fail(f"{netlist.path}: cell {cell_name} of {name} is in no Liberty file and is no macro")
                self.kind[name] = "macro"
                for pin, net in pins.items():
                    macro_pins[net].append((name, pin))
                continue
            self.kind[name] = cell.kind
            for pin, net in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"{netlist.path}: {name} connects pin {pin}, which {cell_name} does not have")
                if direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))

        # Macro pins take their direction from what else is on the net, and
        # from other bits of the same bus where the net alone cannot tell
        learned = {}
        for net, pins in macro_pins.items():
            if net.startswith("<") or self.drivers.get(net):
                for name, pin in pins:
                    learned[(netlist.instances[name][0], bus_name(pin))] = "input"
        for net, pins in macro_pins.items():
            if not (net.startswith("<") or self.drivers.get(net)) and len(pins) == 1 and self.loads.get(net):
                name, pin = pins[0]
                key = (netlist.instances[name][0], bus_name(pin))
                if learned.get(key) == "input":
                    fail(f"{netlist.path}: macro pin {name}/{pin} drives {net}, but {key[1]} is an input elsewhere")
                learned[key] = "output"
        for net, pins in macro_pins.items():
            if net.startswith("<") or self.drivers.get(net):
                self.loads[net].extend(pins)
                continue
            if len(pins) == 1:
                self.drivers[net].append(pins[0])
                continue
            outputs = [(name, pin) for name, pin in pins
                       if learned.get((netlist.instances[name][0], bus_name(pin))) == "output"]
            if len(outputs) != 1:
                fail(f"{netlist.path}: cannot tell which macro pin drives {net}")
            self.drivers[net].append(outputs[0])
            self.loads[net].extend(pin for pin in pins if pin != outputs[0])
        for net, drivers in self.drivers.items():
            if len(drivers) > 1 and not net.startswith("<"):
                fail(f"{netlist.path}: net {net} has several drivers: {drivers[:3]}")

        self.build_clocks()
        self.build_program()

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    def build_program(self):
        self.program = {}
        self.registers = {}
        self.points = []
        comb = []
        for name, kind in self.kind.items():
            pins = self.pins(name)
            if kind == "macro":
                for pin, net in pins.items():
                    if (name, pin) in self.loads.get(net, ()) and not self.is_scan_pin(pin) and net not in self.clock_nets:
                        self.points.append((("pin", name, pin), identity, (net,), 0))
                continue
            cell = self.cell(name)
            if kind == "comb":
                program = []
                for pin, node in cell.outputs.items():
                    if pin in pins:
                        function, variables = compiled(cell, pin, node)
                        program.append((function, tuple(pins.get(variable, "<0>") for variable in variables), pins[pin]))
                self.program[name] = program
                comb.append(name)
            elif kind == "register":
                self.registers[name] = register_model(cell)
            elif kind == "gate":
                for pin in cell.inputs:
                    if pin not in cell.clock_pins and pin not in cell.test_pins and pin in pins and not self.is_scan_pin(pin):
                        self.points.append((("pin", name, pin), identity, (pins[pin],), 0))
        self.order = topological_order(self, comb)
        self.level = {}
        for name in self.order:
            level = 1 + max([self.level.get(self.driver(net)[0], 0) if self.driver(net) else 0
                             for function, arguments, output in self.program[name] for net in arguments] or [0])
            self.level[name] = level
        for port in self.netlist.port_order:
            scan = any(fnmatch.fnmatchcase(port, pattern) for pattern in self.options.scan_outputs)
            if self.netlist.ports[port] == "output" and not scan:
                self.points.append((("out", port), identity, (self.netlist.port_nets[port],), 0))

    def is_scan_pin(self, pin):
        return any(fnmatch.fnmatchcase(bus_name(pin), pattern) for pattern in self.options.scan_pins)

    def build_clocks(self):
        self.clock_ports = set()
        self.clock_nets = set()
        for name, kind in self.kind.items():
            if kind in ("register", "gate"):
                for pin in self.cell(name).clock_pins:
                    net = self.pins(name).get(pin)
                    if net:
                        source = self.clock_source(net, self.clock_nets)
                        if source[0] == "port":
                            self.clock_ports.add(source[1])
        for name, kind in self.kind.items():
            if kind == "macro":
                for pin, net in self.pins(name).items():
                    if (name, pin) in self.loads.get(net, ()):
                        source = self.clock_source(net)
                        if source[0] == "port" and source[1] in self.clock_ports:
                            self.clock_source(net, self.clock_nets)

    def clock_source(self, net, collect=None):
        parity = 0
        gates = []
        for _ in range(256):
            if collect is not None:
                collect.add(net)
            driver = self.driver(net)
            if driver is None:
                return ("undriven", net)
            instance, pin = driver
            if instance == "":
                return ("port", pin, parity, tuple(gates))
            kind = self.kind[instance]
            cell = self.cell(instance)
            if kind == "comb":
                single = single_input(cell, pin)
                if single is None:
                    return ("logic", instance)
                variable, inverting = single
                parity ^= inverting
                net = self.pins(instance).get(variable, "<0>")
            elif kind == "gate":
                gates.append(instance)
                net = self.pins(instance).get(cell.clock_pins[0], "<0>")
            else:
                return ("logic", instance)
        fail(f"{self.netlist.path}: clock path through {net} does not end")

    def register_clock(self, name):
        model = self.registers[name]
        sources = []
        for pin in model["clock"]:
            net = self.pins(name).get(pin)
            sources.append(self.clock_source(net) if net else ("undriven", pin))
        return tuple(sources)

    def key(self, name):
        return self.register_key.get(name, name)

    # Simulation

    def simulate(self, vectors, overrides=None):
        mask = vectors.mask
        value = {"<0>": 0, "<1>": mask}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                held = self.options.hold.get(port)
                value[self.netlist.port_nets[port]] = (mask if held else 0) if held is not None else vectors.get(("port", port))
        for name, kind in self.kind.items():
            pins = self.pins(name)
            if kind == "register":
                model = self.registers[name]
                state = vectors.get(("register", self.key(name)))
                if self.register_phase.get(name):
                    state ^= mask
                first = state ^ mask if model["polarity"] else state
                for pin, function in model["outputs"].items():
                    if pin in pins:
                        value[pins[pin]] = function(mask, first, first ^ mask)
            elif kind == "macro":
                for pin, net in pins.items():
                    if self.driver(net) == (name, pin):
                        value[net] = vectors.get(("macro", name, pin))
            elif kind == "gate":
                for pin in self.cell(name).outputs:
                    if pin in pins:
                        value[pins[pin]] = vectors.get(("gate", name, pin))
            elif kind == "tie":
                for pin, node in self.cell(name).outputs.items():
                    if pin in pins:
                        value[pins[pin]] = mask if node[1] else 0
        if overrides:
            value.update(overrides)
        program = self.program
        for name in self.order:
            for function, arguments, output in program[name]:
                if overrides and output in overrides:
                    continue
                value[output] = function(mask, *[value.get(net, 0) for net in arguments])
        return value

    def point_list(self):
        points = list(self.points)
        for name, model in self.registers.items():
            pins = self.pins(name)
            key = self.key(name)
            flip = model["polarity"] ^ self.register_phase.get(name, 0)
            arguments = tuple(pins.get(pin, "<0>") for pin in model["next_pins"])
            points.append((("next", key), model["next"], arguments, flip))
            for kind in ("clear", "preset"):
                if model[kind]:
                    function, variables = model[kind]
                    points.append(((kind, key), function, tuple(pins.get(pin, "<0>") for pin in variables), 0))
        return points

    def evaluate_points(self, value, mask, points=None):
        result = {}
        for key, function, arguments, flip in points or self.point_list():
            result[key] = function(mask, *[value.get(net, 0) for net in arguments]) ^ (mask if flip else 0)
        return result


def identity(mask, value):
    return value


SINGLE_CACHE = {}


def single_input(cell, pin):
    key = (cell.name, pin)
    if key not in SINGLE_CACHE:
        node = cell.outputs[pin]
        variables = function_variables(node)
        SINGLE_CACHE[key] = None
        if len(variables) == 1:
            table = truth_table(compile_function(node, variables), 1)
            if table in (1, 2):
                SINGLE_CACHE[key] = (variables[0], table == 1)
    return SINGLE_CACHE[key]


FUNCTION_CACHE = {}


def compiled(cell, pin, node):
    key = (cell.name, pin)
    if key not in FUNCTION_CACHE:
        variables = function_variables(node)
        FUNCTION_CACHE[key] = (compile_function(node, variables), variables)
    return FUNCTION_CACHE[key]


REGISTER_CACHE = {}


def register_model(cell):
    if cell.name in REGISTER_CACHE:
        return REGISTER_CACHE[cell.name]
    sequential = cell.sequential
    variables = sequential["variables"]
    next_pins = function_variables(sequential["next"])
    next_function = compile_function(sequential["next"], next_pins)
    scan = [pin for pin in next_pins if pin in ("SE", "SI")]
    data = [pin for pin in next_pins if pin not in scan and pin not in sequential["clock"]]
    if "D" in data:
        data = ["D"]
    if len(data) != 1:
        fail(f"Liberty cell {cell.name}: cannot tell the data pin of the register")
    ones = next_function(1, *[1 if pin == data[0] else 0 for pin in next_pins])
    zeros = next_function(1, *[0 for pin in next_pins])
    if ones == zeros:
        fail(f"Liberty cell {cell.name}: the next state does not follow the data pin")
    outputs = {}
    for pin, node in cell.outputs.items():
        names = function_variables(node)
        if any(name not in variables for name in names):
            fail(f"Liberty cell {cell.name}: output {pin} reads more than the state")
        function = compile_function(node, variables[:2] if len(variables) > 1 else variables + ["_unused"])
        outputs[pin] = function
    model = {
        "polarity": 1 if ones == 0 else 0,
        "data": data[0],
        "scan": scan,
        "clock": sequential["clock"],
        "next": next_function,
        "next_pins": next_pins,
        "outputs": outputs,
    }
    for kind in ("clear", "preset"):
        node = sequential[kind]
        model[kind] = (compile_function(node, function_variables(node)), function_variables(node)) if node else None
    REGISTER_CACHE[cell.name] = model
    return model


def topological_order(design, names):
    waiting = {}
    users = defaultdict(list)
    for name in names:
        count = 0
        for function, arguments, output in design.program[name]:
            for net in set(arguments):
                driver = design.driver(net)
                if driver and driver[0] and design.kind.get(driver[0]) == "comb":
                    users[driver[0]].append(name)
                    count += 1
        waiting[name] = count
    ready = [name for name in names if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(names):
        stuck = sorted(name for name in names if waiting[name] > 0)
        fail(f"{design.netlist.path}: combinational loop through {', '.join(stuck[:5])}")
    return order


class Vectors:
    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.cache = {}
        self.groups = {}
        self.flipped = set()

    def get(self, key):
        if key not in self.cache:
            self.cache[key] = self.draw(key)
        return self.cache[key] ^ (self.mask if key in self.flipped else 0)

    def group(self, key):
        if key[0] == "port":
            return ("port", bus_name(key[1]))
        if key[0] == "register":
            return ("register", bus_of(key[1]))
        if key[0] == "macro":
            return ("macro", key[1], bus_name(key[2]))
        return key

    def biases(self, group):
        # A quarter of the 64-bit blocks are uniform. In the others every bus
        # or register group is held mostly high or mostly low as one, so that
        # wide compares (a full count, an address of zero) are met as well.
        if group not in self.groups:
            generator = random.Random(f"{self.seed}/group/{group!r}")
            high = low = 0
            blocks = self.width // 64
            block_mask = (1 << 64) - 1
            for block in range(blocks // 4, blocks):
                choice = generator.random()
                if choice < 0.4:
                    high |= block_mask << (64 * block)
                elif choice < 0.8:
                    low |= block_mask << (64 * block)
            self.groups[group] = (high, low)
        return self.groups[group]

    def draw(self, key):
        generator = random.Random(f"{self.seed}/{key!r}")
        high, low = self.biases(self.group(key))
        draws = [generator.getrandbits(self.width) for _ in range(4)]
        uniform = draws[0]
        mostly_high = draws[0] | draws[1] | draws[2] | draws[3]
        mostly_low = draws[0] & draws[1] & draws[2] & draws[3]
        return (uniform & ~(high | low) | mostly_high & high | mostly_low & low) & self.mask


# Placement and spares

def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    places = {}
    for section in ("COMPONENTS", "PINS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not body:
            fail(f"{path}: no {section} section")
        for entry in body.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and place:
                key = name.group(1) if section == "COMPONENTS" else ("", name.group(1))
                places[key] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    return places


SPARE_NAME = re.compile(r"^spare_.*_(flop|sync|[a-z]+\d*x\d+)_\d+$")


def read_spares(path, base):
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read spare table {path}: {error}")
    header = lines[0].split("\t") if lines else []
    columns = ["instance", "master", "x_um", "y_um", "clock"]
    if header[:5] != columns:
        fail(f"{path}: the header must read {' '.join(columns)}")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 5:
            fail(f"{path} line {number}: five columns expected")
        name, master, x, y, clock = fields[:5]
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{path} line {number}: {name} is not a spare name")
        if name not in base.netlist.instances:
            fail(f"{path} line {number}: spare {name} is not in the base netlist")
        if base.netlist.instances[name][0] != master:
            fail(f"{path} line {number}: spare {name} is a {base.netlist.instances[name][0]} in the base netlist, not a {master}")
        try:
            place = (float(x), float(y))
        except ValueError:
            fail(f"{path} line {number}: bad place {x} {y}")
        spares[name] = {"name": name, "master": master, "kind": match.group(1), "place": place,
                        "clock": None if clock == "-" else clock}
    return spares


# Patch logic graph

class Logic:
    def __init__(self, mask, expand_xor=False, leaf_value=None, lookup=None):
        self.mask = mask
        self.nodes = []
        self.values = []
        self.index = {}
        self.by_value = {}
        self.expand_xor = expand_xor
        self.leaf_value = leaf_value
        self.lookup = lookup
        self.raw = False
        self.anchor = None
        self.zero = self.intern(("const", 0))
        self.one = self.intern(("const", 1))

    def intern(self, key):
        node = self.index.get(key)
        if node is not None:
            return node
        kind = key[0]
        if kind == "const":
            value = self.mask if key[1] else 0
        elif kind == "leaf":
            value = self.leaf_value(key[1]) if self.leaf_value else 0
        elif kind == "not":
            value = self.mask ^ self.values[key[1]]
        else:
            first, second = self.values[key[1]], self.values[key[2]]
            value = first & second if kind == "and" else first | second if kind == "or" else first ^ second

        # Equal function already built
        if kind in ("and", "or", "xor") and self.lookup and not self.raw:
            self.raw = True
            try:
                replacement = self.lookup(value)
            finally:
                self.raw = False
            if replacement is None and value in self.by_value:
                replacement = self.by_value[value]
            if replacement is None and self.mask ^ value in self.by_value:
                replacement = self.negate(self.by_value[self.mask ^ value])
            if replacement is not None:
                self.index[key] = replacement
                return replacement
        node = self.index[key] = len(self.nodes)
        self.nodes.append(key)
        self.values.append(value)
        self.by_value.setdefault(value, node)
        return node

    def leaf(self, name):
        return self.intern(("leaf", name))

    def negate(self, a):
        key = self.nodes[a]
        if key[0] == "const":
            return self.one if key[1] == 0 else self.zero
        if key[0] == "not":
            return key[1]
        return self.intern(("not", a))

    def opposite(self, a, b):
        return self.nodes[a] == ("not", b) or self.nodes[b] == ("not", a)

    def both(self, a, b):
        if self.zero in (a, b) or self.opposite(a, b):
            return self.zero
        if a == self.one or a == b:
            return b
        if b == self.one:
            return a
        return self.intern(("and", min(a, b), max(a, b)))

    def either(self, a, b):
        if self.one in (a, b) or self.opposite(a, b):
            return self.one
        if a == self.zero or a == b:
            return b
        if b == self.zero:
            return a
        return self.intern(("or", min(a, b), max(a, b)))

    def differ(self, a, b):
        if a == b:
            return self.zero
        if self.opposite(a, b):
            return self.one
        flip = False
        for side in (0, 1):
            operand = (a, b)[side]
            if self.nodes[operand][0] == "const":
                other = (b, a)[side]
                return self.negate(other) if self.nodes[operand][1] else other
        if self.nodes[a][0] == "not":
            a, flip = self.nodes[a][1], not flip
        if self.nodes[b][0] == "not":
            b, flip = self.nodes[b][1], not flip
        if self.expand_xor:
            node = self.either(self.both(a, self.negate(b)), self.both(self.negate(a), b))
        else:
            node = self.intern(("xor", min(a, b), max(a, b)))
        return self.negate(node) if flip else node

    def from_function(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.one if tree[1] else self.zero
        if kind == "not":
            return self.negate(self.from_function(tree[1], inputs))
        combine = {"and": self.both, "or": self.either, "xor": self.differ}[kind]
        children = [self.from_function(child, inputs) for child in tree[1]]

        def balanced(items):
            if len(items) == 1:
                return items[0]
            middle = len(items) // 2
            return combine(balanced(items[:middle]), balanced(items[middle:]))
        return balanced(children)


TEMPLATES = {
    "inv": (1, lambda M, a: M ^ a, "!A"),
    "buf": (1, lambda M, a: a, "A"),
    "and2": (2, lambda M, a, b: a & b, "A & B"),
    "nand2": (2, lambda M, a, b: M ^ (a & b), "!(A & B)"),
    "or2": (2, lambda M, a, b: a | b, "A | B"),
    "nor2": (2, lambda M, a, b: M ^ (a | b), "!(A | B)"),
    "xor2": (2, lambda M, a, b: a ^ b, "A ^ B"),
    "xnor2": (2, lambda M, a, b: M ^ a ^ b, "!(A ^ B)"),
    "aoi21": (3, lambda M, a, b, c: M ^ ((a & b) | c), "!((A1 & A2) | B)"),
    "oai21": (3, lambda M, a, b, c: M ^ ((a | b) & c), "!((A1 | A2) & B)"),
}
INFINITE = float("inf")


def realizations(cell):
    """Templates that a spare master computes, each with the pins for every template input"""
    found = {}
    if len(cell.outputs) != 1:
        return found
    output, node = next(iter(cell.outputs.items()))
    inputs = function_variables(node)
    for name, (arity, function, text) in TEMPLATES.items():
        target = truth_table(function, arity)
        if arity == len(inputs):
            for order in itertools.permutations(inputs):
                if truth_table(compile_function(node, list(order)), arity) == target:
                    found[name] = (output, [[pin] for pin in order])
                    break
        elif arity == 1 and len(inputs) > 1:
            shared = compile_function(node, inputs)
            if truth_table(lambda M, a: shared(M, *[a] * len(inputs)), 1) == target:
                found[name] = (output, [list(inputs)])
    return found


class Mapper:
    def __init__(self, logic, available, templates, weights=None):
        self.logic = logic
        self.available = available
        self.templates = templates
        self.weights = weights or {}
        self.memo = {}
        self.realized = {}
        self.gates = []
        self.gate_index = {}

    def split(self, node, kind):
        key = self.logic.nodes[node]
        inner = {"or": "and", "and": "or"}[kind]
        if key[0] == kind:
            return (key[1], 0), (key[2], 0)
        if key[0] == "not" and self.logic.nodes[key[1]][0] == inner:
            other = self.logic.nodes[key[1]]
            return (other[1], 1), (other[2], 1)
        return None

    def options(self, node, polarity):
        key = self.logic.nodes[node]
        kind = key[0]
        found = []
        if kind == "and":
            a, b = key[1], key[2]
            if polarity == 0:
                found += [("and2", [(a, 0), (b, 0)]), ("nor2", [(a, 1), (b, 1)])]
            else:
                found += [("nand2", [(a, 0), (b, 0)]), ("or2", [(a, 1), (b, 1)])]
            for x, y in ((a, b), (b, a)):
                split = self.split(x, "or")
                if split:
                    (c, cp), (d, dp) = split
                    if polarity == 1:
                        found.append(("oai21", [(c, cp), (d, dp), (y, 0)]))
                    else:
                        found.append(("aoi21", [(c, 1 - cp), (d, 1 - dp), (y, 1)]))
        elif kind == "or":
            a, b = key[1], key[2]
            if polarity == 0:
                found += [("or2", [(a, 0), (b, 0)]), ("nand2", [(a, 1), (b, 1)])]
            else:
                found += [("nor2", [(a, 0), (b, 0)]), ("and2", [(a, 1), (b, 1)])]
            for x, y in ((a, b), (b, a)):
                split = self.split(x, "and")
                if split:
                    (c, cp), (d, dp) = split
                    if polarity == 1:
                        found.append(("aoi21", [(c, cp), (d, dp), (y, 0)]))
                    else:
                        found.append(("oai21", [(c, 1 - cp), (d, 1 - dp), (y, 1)]))
        elif kind == "xor":
            a, b = key[1], key[2]
            if polarity == 0:
                found += [("xor2", [(a, 0), (b, 0)]), ("xor2", [(a, 1), (b, 1)]),
                          ("xnor2", [(a, 0), (b, 1)]), ("xnor2", [(a, 1), (b, 0)])]
            else:
                found += [("xor2", [(a, 0), (b, 1)]), ("xor2", [(a, 1), (b, 0)]),
                          ("xnor2", [(a, 0), (b, 0)]), ("xnor2", [(a, 1), (b, 1)])]
        return [option for option in found if option[0] in self.templates]

    def direct_cost(self, node, polarity):
        key = self.logic.nodes[node]
        if key[0] == "leaf":
            return 0 if self.available(key[1]) == polarity else INFINITE
        if key[0] == "const":
            return 0 if key[1] ^ polarity == 0 else INFINITE
        if key[0] == "not":
            return self.cost(key[1], 1 - polarity)
        return min([self.weights.get(template, 1) + sum(self.cost(child, child_polarity) for child, child_polarity in children)
                    for template, children in self.options(node, polarity)] or [INFINITE])

    def cost(self, node, polarity):
        key = (node, polarity)
        if key in self.realized:
            return 0
        if (node, 1 - polarity) in self.realized and "inv" in self.templates:
            return 1
        if key not in self.memo:
            direct = self.direct_cost(node, polarity)
            inverted = self.direct_cost(node, 1 - polarity) + 1 if "inv" in self.templates else INFINITE
            self.memo[key] = min(direct, inverted)
        return self.memo[key]

    def gate(self, template, inputs):
        key = (template, tuple(inputs))
        if key not in self.gate_index:
            self.gate_index[key] = len(self.gates)
            self.gates.append({"id": len(self.gates), "template": template, "inputs": list(inputs)})
        return ("gate", self.gate_index[key])

    def realize(self, node, polarity):
        key = (node, polarity)
        if key in self.realized:
            return self.realized[key]
        inverter = "inv" in self.templates
        choices = []
        direct = self.direct_cost(node, polarity)
        if direct < INFINITE:
            choices.append((direct, 0))
        if (node, 1 - polarity) in self.realized and inverter:
            choices.append((1, 1))
        opposite = self.direct_cost(node, 1 - polarity)
        if opposite < INFINITE and inverter:
            choices.append((opposite + 1, 2))
        if not choices:
            raise PatchError(f"spares ran out: the free spare gates ({', '.join(sorted(self.templates)) or 'none'}) "
                             "cannot build the patch logic")
        choice = min(choices)[1]
        if choice == 0:
            signal = self.realize_direct(node, polarity)
        elif choice == 1:
            signal = self.gate("inv", [self.realized[(node, 1 - polarity)]])
        else:
            signal = self.gate("inv", [self.realize_direct(node, 1 - polarity)])
        self.realized[key] = signal
        return signal

    def realize_direct(self, node, polarity):
        key = self.logic.nodes[node]
        if key[0] == "leaf":
            return ("leaf", key[1])
        if key[0] == "const":
            return ("tie",)
        if key[0] == "not":
            return self.realize(key[1], 1 - polarity)
        best = min(self.options(node, polarity),
                   key=lambda option: self.weights.get(option[0], 1)
                   + sum(self.cost(child, child_polarity) for child, child_polarity in option[1]))
        inputs = [self.realize(child, child_polarity) for child, child_polarity in best[1]]
        return self.gate(best[0], inputs)


def output_polarity(cell):
    """The output pin of a spare flip-flop, and whether it gives the stored data inverted"""
    model = register_model(cell)
    for pin, function in sorted(model["outputs"].items()):
        low = function(1, model["polarity"], 1 - model["polarity"])
        high = function(1, 1 - model["polarity"], model["polarity"])
        if low != high:
            return pin, int(high == 0)
    fail(f"Liberty cell {cell.name}: no output follows the stored data")


def describe_clock(sources):
    parts = []
    for source in sources:
        if source[0] == "port":
            text = ("inverted " if source[2] else "") + source[1]
            if source[3]:
                text += " through " + ", ".join(source[3])
            parts.append(text)
        else:
            parts.append(f"{source[0]} {source[1]}")
    return " and ".join(parts) or "no clock"


def describe_point(key):
    if key[0] == "next":
        return f"next state of {rtl_name(key[1])}"
    if key[0] == "pin":
        return f"pin {key[1]}/{key[2]}"
    if key[0] == "out":
        return f"output {key[1]}"
    return f"{key[0]} of {rtl_name(key[1])}"


def describe_points(keys, count=8):
    text = ", ".join(describe_point(key) for key in keys[:count])
    return text + (f" and {len(keys) - count} more" if len(keys) > count else "")


class SparesExhausted(Exception):
    def __init__(self, template):
        super().__init__(template)
        self.template = template


def manhattan(first, second):
    if second is None:
        return 0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The change and its patch

def bus_of(instance):
    return re.sub(r"\[\d+\]", "", rtl_name(instance))


def rtl_name(instance):
    return instance.split("$")[0].replace("\\", "")


class EcoPatch:
    def __init__(self, options):
        self.options = options
        self.cells = read_liberty(options.liberty)
        self.base = Design(read_verilog(options.base), self.cells, options)
        self.new = Design(read_verilog(options.new), self.cells, options)
        self.places = read_def(options.base_def)
        self.spares = read_spares(options.spares, self.base)
        self.vectors = Vectors(options.seed, options.vectors)
        self.mask = self.vectors.mask

    # Registers and compare points

    def match_registers(self):
        base_registers = [name for name in self.base.registers if name not in self.spares]
        matches = {name: name for name in self.new.registers if name in self.base.registers and name not in self.spares}
        left_base = defaultdict(list)
        left_new = defaultdict(list)
        for name in base_registers:
            if name not in matches:
                left_base[rtl_name(name)].append(name)
        for name in self.new.registers:
            if name not in matches:
                left_new[rtl_name(name)].append(name)
        for key, names in left_new.items():
            if len(names) == 1 and len(left_base.get(key, ())) == 1:
                matches[names[0]] = left_base[key][0]
        self.matches = matches
        for new_name, base_name in matches.items():
            self.base.register_key[base_name] = new_name
        matched_base = set(matches.values())
        self.removed = sorted(name for name in base_registers if name not in matched_base)
        self.added = sorted(name for name in self.new.registers if name not in matches)

    def check_clocks(self):
        for new_name, base_name in self.matches.items():
            before = self.base.register_clock(base_name)
            after = self.new.register_clock(new_name)
            if before != after:
                fail(f"register {rtl_name(new_name)} changed its clock from {describe_clock(before)} to "
                     f"{describe_clock(after)}, which a metal-only patch cannot serve")
        for name, kind in self.new.kind.items():
            if kind == "gate":
                if name not in self.base.kind:
                    fail(f"the new netlist adds clock gate {name}, which a metal-only patch cannot serve")
                pin = self.new.cell(name).clock_pins[0]
                before = self.base.clock_source(self.base.pins(name)[pin])
                after = self.new.clock_source(self.new.pins(name)[pin])
                if before != after:
                    fail(f"clock gate {name} changed its clock from {describe_clock([before])} to {describe_clock([after])}")
        for name, kind in self.new.kind.items():
            if kind == "macro":
                for pin, net in self.new.pins(name).items():
                    if net in self.new.clock_nets and (name, pin) in self.new.loads.get(net, ()):
                        before = self.base.clock_source(self.base.pins(name).get(pin, "<0>"))
                        after = self.new.clock_source(net)
                        if before != after:
                            fail(f"macro pin {name}/{pin} changed its clock from {describe_clock([before])} "
                                 f"to {describe_clock([after])}")
        self.domains = {}
        for name in self.added:
            model = self.new.registers[name]
            if model["clear"] or model["preset"]:
                fail(f"new register {rtl_name(name)} has an asynchronous clear or preset, which no spare flip-flop has")
            source = self.new.register_clock(name)
            if len(source) != 1 or source[0][0] != "port" or source[0][2] or source[0][3]:
                fail(f"new register {rtl_name(name)} is clocked by {describe_clock(source)}, but spare flip-flops "
                     "sit on an ungated clock port")
            self.domains[name] = source[0][1]

    def check_spares(self):
        self.realizations = {}
        for name, spare in self.spares.items():
            cell = self.cells.get(spare["master"])
            if cell is None:
                fail(f"spare {name}: master {spare['master']} is in no Liberty file")
            if spare["kind"] in ("flop", "sync"):
                if cell.kind != "register":
                    fail(f"spare {name}: {spare['master']} is no flip-flop")
                source = self.base.register_clock(name)
                if source != (("port", spare["clock"], 0, ()),):
                    fail(f"spare {name}: the table gives clock {spare['clock']}, the netlist {describe_clock(source)}")
            else:
                if cell.kind != "comb":
                    fail(f"spare {name}: {spare['master']} is no logic gate")
                if spare["master"] not in self.realizations:
                    self.realizations[spare["master"]] = realizations(cell)
            if name not in self.places:
                fail(f"spare {name} is not in the DEF")

    def compare(self, design, vectors):
        value = design.simulate(vectors)
        return value, design.evaluate_points(value, vectors.mask)

    def find_changes(self):
        self.base_value, self.base_points = self.compare(self.base, self.vectors)
        self.new_value, self.new_points = self.compare(self.new, self.vectors)
        self.changed = sorted(key for key in self.new_points
                              if key in self.base_points and self.base_points[key] != self.new_points[key])
        self.unserved = sorted(key for key in self.new_points if key not in self.base_points
                               and not (key[0] == "next" and key[1] in self.added))
        if self.unserved:
            fail(f"compare points of the new netlist that the base lacks: {describe_points(self.unserved)}")
        for name in self.added:
            self.vectors.flipped = {("register", name)}
            flipped = self.new.evaluate_points(self.new.simulate(self.vectors), self.mask)
            self.vectors.flipped = set()
            if all(flipped[key] == self.new_points[key] for key in self.new_points if key != ("next", name)):
                fail(f"the simulation never sees new register {rtl_name(name)} at a compare point, "
                     "so its patch cannot be checked; give more --vectors")
        for key in self.changed:
            if key[0] == "out":
                fail(f"output port {key[1]} changed; the patch drives no port, only cell pins")
            if key[0] in ("clear", "preset"):
                fail(f"the asynchronous {key[0]} of register {rtl_name(key[1])} changed, which the patch cannot serve")

    # Places

    def place(self, instance):
        if instance not in self.places:
            fail(f"instance {instance} is not in the DEF")
        return self.places[instance]

    def net_place(self, net):
        driver = self.base.driver(net)
        if driver is None:
            return None
        return self.places.get(driver) if driver[0] == "" else self.place(driver[0])

    # Spare flip-flops

    def prepare_registers(self):
        self.register_pool = {}
        self.flop_polarity = {}
        self.register_kind = {}
        needed = defaultdict(list)
        for name in self.added:
            kind = "sync" if "_sync." in name else "flop"
            self.register_kind[name] = kind
            needed[(kind, self.domains[name])].append(name)
        for (kind, domain), names in needed.items():
            pool = [spare for spare in self.spares.values() if spare["kind"] == kind and spare["clock"] == domain]
            polarities = defaultdict(list)
            for spare in pool:
                polarities[output_polarity(self.cells[spare["master"]])].append(spare)
            pool = max(polarities.values(), key=len) if polarities else []
            if len(pool) < len(names):
                fail(f"too few spare {kind} flip-flops in clock domain {domain}: {len(names)} needed "
                     f"({', '.join(rtl_name(name) for name in names)}), {len(pool)} free")
            for name in names:
                self.register_pool[name] = pool
                self.flop_polarity[name] = output_polarity(self.cells[pool[0]["master"]])[1]
        self.meta_stages = set()
        for name in self.added:
            if self.register_kind[name] != "sync":
                continue
            loads = [load for pin, net in self.new.pins(name).items() if self.new.cell(name).pins.get(pin) == "output"
                     for load in self.new.loads.get(net, ())]
            if loads and all(instance in self.added and self.register_kind[instance] == "sync"
                             and pin == self.new.registers[instance]["data"] for instance, pin in loads):
                self.meta_stages.add(name)

    # Base nets by function

    def index_base(self, design, value):
        index = defaultdict(list)
        for net, drivers in design.drivers.items():
            if net.startswith("<") or net in design.clock_nets:
                continue
            instance = drivers[0][0]
            if instance and (design.kind[instance] in ("tie", "gate") or instance in self.spares):
                continue
            signature = value.get(net)
            if signature is None or signature in (0, self.mask):
                continue
            index[signature].append(net)
        self.base_index = index
        self.work_value = value
        self.resub_cache = {}
        self.pool_signatures = sorted({value[net] for net in self.pool_nets if value.get(net) in index})
        self.base_level = {}
        for nets in index.values():
            for net in nets:
                driver = design.driver(net)
                self.base_level[net] = design.level.get(driver[0], 0) if driver[0] else 0

    def distance(self, net, anchor):
        if anchor is None:
            return 0
        place = self.net_place(net)
        if place is None:
            return INFINITE
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    # One-gate decompositions

    def prepare_pool(self):
        new_points = {point[0]: point[2] for point in self.new.point_list()}
        base_points = {point[0]: point[2] for point in self.base.point_list()}
        starts = [net for key in self.changed for net in new_points[key]]
        for name in self.added:
            starts.extend(new_points[("next", name)])
        registers = set()
        for net in self.fanin_nets(self.new, starts):
            driver = self.new.driver(net)
            if driver and driver[0] in self.matches:
                registers.add(self.matches[driver[0]])
        base_starts = [net for key in self.changed for net in base_points[key]]

        # Bits of a changed register are usually built alike, so their cones
        # are searched as well
        buses = {bus_of(key[1]) for key in self.changed if key[0] == "next"}
        registers |= {self.matches[name] for name in self.matches if bus_of(name) in buses}
        for name in registers:
            base_starts.extend(base_points[("next", self.base.key(name))])
            base_starts.extend(net for pin, net in self.base.pins(name).items() if self.base.cell(name).pins.get(pin) == "output")
        self.pool_nets = self.fanin_nets(self.base, base_starts, 50000)

    def resubstitutions(self, signature):
        if signature in self.resub_cache:
            return self.resub_cache[signature]
        mask = self.mask
        found = []
        ones = bin(signature).count("1")
        if min(ones, self.options.vectors - ones) >= self.options.vectors // 256:
            pool = self.pool_signatures
            for other in pool:
                rest = signature ^ other
                for invert in (0, 1):
                    if rest ^ (mask if invert else 0) in self.base_index:
                        found.append(("xor", other, 0, rest ^ (mask if invert else 0), invert))
            for operation in ("and", "or"):
                near = []
                for other in pool:
                    for invert in (0, 1):
                        value = other ^ (mask if invert else 0)
                        if (operation == "and" and signature & ~value & mask == 0) or \
                                (operation == "or" and value & ~signature & mask == 0):
                            near.append((value, other, invert))
                if len(near) > self.options.resub_limit:
                    continue
                for (first, first_net, first_invert), (second, second_net, second_invert) in itertools.combinations(near, 2):
                    if (first & second if operation == "and" else first | second) == signature:
                        found.append((operation, first_net, first_invert, second_net, second_invert))
        self.resub_cache[signature] = found
        return found

    # Patch plan

    def plan(self, substitutions, direct, phases, templates):
        exclude = set(self.pseudo_nets)
        for substitution in substitutions:
            exclude |= substitution["cone"]
        memo = {}
        cells_used = set()
        new = self.new

        def base_leaf(signature, anchor):
            nets = [net for net in self.base_index.get(signature, ()) if net not in exclude]
            if not nets:
                return None
            return min(nets, key=lambda net: (self.distance(net, anchor), self.base_level.get(net, 0), net))

        def leaf_value(leaf):
            if leaf[0] == "base":
                return self.work_value[leaf[1]]
            return self.vectors.get(("register", leaf[1]))

        def lookup(signature):
            found = base_leaf(signature, logic.anchor)
            if found:
                return logic.leaf(("base", found))
            found = base_leaf(self.mask ^ signature, logic.anchor)
            if found:
                return logic.negate(logic.leaf(("base", found)))
            return decompose(signature, logic.anchor)

        logic = Logic(self.mask, not ({"xor2", "xnor2"} & templates), leaf_value, lookup)

        def decompose(signature, anchor):
            for operation, first, first_invert, second, second_invert in self.resubstitutions(signature):
                first_net, second_net = base_leaf(first, anchor), base_leaf(second, anchor)
                if first_net and second_net:
                    first_node = logic.leaf(("base", first_net))
                    second_node = logic.leaf(("base", second_net))
                    first_node = logic.negate(first_node) if first_invert else first_node
                    second_node = logic.negate(second_node) if second_invert else second_node
                    combine = {"and": logic.both, "or": logic.either, "xor": logic.differ}[operation]
                    return combine(first_node, second_node)
            return None

        def register_output(name, pin):
            model = new.registers[name]
            cell = new.cell(name)
            state = logic.leaf(("register", name))
            first = logic.negate(state) if model["polarity"] else state
            variables = cell.sequential["variables"]
            inputs = {variables[0]: first}
            if len(variables) > 1:
                inputs[variables[1]] = logic.negate(first)
            return logic.from_function(cell.outputs[pin], inputs)

        def node(net, anchor):
            key = (net, anchor)
            if key in memo:
                return memo[key]
            logic.anchor = anchor
            if net in ("<0>", "<1>"):
                return logic.one if net == "<1>" else logic.zero
            driver = new.driver(net)
            if driver is None:
                return logic.zero
            instance, pin = driver
            if instance == "" and pin in self.options.hold:
                return logic.one if self.options.hold[pin] else logic.zero
            if instance in self.added:
                result = register_output(instance, pin)
            else:
                result = lookup(self.new_value[net])
                if result is None and instance and new.kind[instance] == "comb":
                    cell = new.cell(instance)
                    pins = new.pins(instance)
                    tree = factored(cell, pin, cell.outputs[pin])
                    inputs = {variable: node(pins.get(variable, "<0>"), anchor) for variable in function_variables(tree)}
                    cells_used.add(instance)
                    result = logic.from_function(tree, inputs)
                elif result is None and instance and new.kind[instance] == "tie":
                    result = logic.one if new.cell(instance).outputs[pin][1] else logic.zero
                elif result is None:
                    fail(f"no base net carries net {net} of the new netlist, driven by {instance or 'port'} {pin}")
            memo[key] = result
            return result

        def next_state(name, anchor):
            model = new.registers[name]
            cell = new.cell(name)
            pins = new.pins(name)
            tree = cell.sequential["next"]
            inputs = {variable: node(pins.get(variable, "<0>"), anchor) for variable in function_variables(tree)}
            result = logic.from_function(tree, inputs)
            return logic.negate(result) if model["polarity"] else result

        def source_node(source, anchor):
            if source[0] == "net":
                side, net, invert = source[1:]
                result = logic.leaf(("base", net)) if side == "base" else node(net, anchor)
                return logic.negate(result) if invert else result
            first, second = (source_node(part, anchor) for part in source[2])
            return logic.both(first, second) if source[1] == "and" else logic.either(first, second)

        roots = []
        for substitution in substitutions:
            anchor = self.net_place(substitution["net"])
            result = source_node(substitution["source"], anchor)
            roots.append({"node": result, "consumers": [("pin",) + load for load in substitution["loads"]],
                          "anchor": anchor, "what": f"loads of {substitution['net']}"})
        for key in direct:
            if key[0] == "next":
                base_name = self.matches[key[1]]
                anchor = self.place(base_name)
                pin = self.base.registers[base_name]["data"]
                roots.append({"node": next_state(key[1], anchor), "consumers": [("pin", base_name, pin)],
                              "anchor": anchor, "what": f"next state of {rtl_name(base_name)}"})
            else:
                anchor = self.place(key[1])
                roots.append({"node": node(new.pins(key[1])[key[2]], anchor), "consumers": [("pin", key[1], key[2])],
                              "anchor": anchor, "what": f"pin {key[1]}/{key[2]}"})
        for name in self.added:
            result = next_state(name, self.register_anchor.get(name))
            if phases.get(name):
                result = logic.negate(result)
            roots.append({"node": result, "consumers": [("register", name)], "anchor": self.register_anchor.get(name),
                          "what": f"next state of new register {rtl_name(name)}"})

        def available(leaf):
            if leaf[0] == "base":
                return 0
            return self.flop_polarity[leaf[1]] ^ phases.get(leaf[1], 0)

        # A type that each group holds once costs more than one it holds
        # twice, so that a patch takes its gates from fewer groups
        per_group = defaultdict(int)
        for spare in self.spares.values():
            if spare["kind"] not in ("flop", "sync"):
                per_group[re.sub(r"x\d+$", "", spare["kind"])] += 1
        most = max(per_group.values(), default=1)
        weights = {template: most / count for template, count in per_group.items()}
        mapper = Mapper(logic, available, templates, weights)
        for root in roots:
            root["signal"] = mapper.realize(root["node"], 0)
            mapper.memo = {}
        cost = len(mapper.gates)
        for root in roots:
            if root["signal"] == ("tie",) and any(consumer[0] == "pin" for consumer in root["consumers"]):
                cost = INFINITE
            # A synchronizer stage must take its input straight from a
            # flip-flop, and a first stage must feed the next one alone
            if root["signal"][0] == "gate" and any(consumer[0] == "register" and self.register_kind[consumer[1]] == "sync"
                                                   for consumer in root["consumers"]):
                cost += 100
        for gate in mapper.gates:
            if any(signal[0] == "leaf" and signal[1][0] == "register" and signal[1][1] in self.meta_stages
                   for signal in gate["inputs"]):
                cost += 100
        return {"roots": roots, "gates": mapper.gates, "cost": cost, "cells": cells_used, "phases": dict(phases),
                "substitutions": substitutions}

    # Places of new registers

    def anchor_registers(self):
        new = self.new
        self.register_anchor = {}
        for name in self.added:
            found = []
            queue = [net for pin, net in new.pins(name).items() if pin in new.registers[name]["next_pins"]]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = new.driver(net)
                if driver is None:
                    continue
                instance, pin = driver
                if instance == "":
                    if ("", pin) in self.places and pin not in self.options.hold:
                        found.append(self.places[("", pin)])
                elif new.kind[instance] == "comb":
                    queue.extend(argument for function, arguments, output in new.program[instance] for argument in arguments)
                elif instance in self.matches:
                    found.append(self.place(self.matches[instance]))
            if not found:
                frontier = [name]
                for _ in range(3):
                    following = []
                    for register in frontier:
                        outputs = [net for pin, net in new.pins(register).items() if new.cell(register).pins.get(pin) == "output"]
                        queue = list(outputs)
                        seen = set()
                        while queue:
                            net = queue.pop()
                            if net in seen:
                                continue
                            seen.add(net)
                            for instance, pin in new.loads.get(net, ()):
                                if not instance:
                                    continue
                                kind = new.kind[instance]
                                if kind == "comb":
                                    queue.extend(output for function, arguments, output in new.program[instance])
                                elif instance in self.matches:
                                    found.append(self.place(self.matches[instance]))
                                elif instance in self.added:
                                    following.append(instance)
                                elif kind in ("macro", "gate"):
                                    found.append(self.place(instance))
                    if found:
                        break
                    frontier = following
            if found:
                self.register_anchor[name] = (sum(x for x, y in found) / len(found), sum(y for x, y in found) / len(found))

    # Internal substitutions

    def fanin_nets(self, design, nets, limit=20000):
        seen = set()
        queue = list(nets)
        while queue and len(seen) < limit:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver(net)
            if driver and driver[0] and design.kind[driver[0]] == "comb":
                queue.extend(argument for function, arguments, output in design.program[driver[0]] for argument in arguments)
        return seen

    def fanout_cone(self, design, net, limit):
        instances = set()
        nets = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in design.loads.get(current, ()):
                if instance and design.kind[instance] == "comb" and instance not in instances:
                    instances.add(instance)
                    if len(instances) > limit:
                        return None
                    for function, arguments, output in design.program[instance]:
                        if output not in nets:
                            nets.add(output)
                            queue.append(output)
        return instances, nets

    def substitution_options(self, design, value, points, direct):
        mask = self.mask
        users = defaultdict(list)
        for point in points:
            for net in point[2]:
                users[net].append(point)
        point_nets = {point[0]: point[2] for point in points}
        starts = [net for key in direct for net in point_nets[key]]
        base_pool = self.fanin_nets(design, starts)
        new_points = {point[0]: point[2] for point in self.new.point_list()}
        new_starts = [net for key in direct for net in new_points[key]]
        for name in self.added:
            new_starts.extend(new_points[("next", name)])
            new_starts.extend(net for pin, net in self.new.pins(name).items() if self.new.cell(name).pins.get(pin) == "output")
        new_pool = self.fanin_nets(self.new, new_starts)
        position = {name: k for k, name in enumerate(design.order)}
        options = []
        # At the changed points alone, the patch stands in front of their
        # registers and leaves the timing of the logic ahead of them as it was
        candidates = sorted(set(starts) & base_pool) if self.options.endpoints else sorted(base_pool)
        for net in candidates:
            signature = value.get(net)
            if net.startswith("<") or net in design.clock_nets or net in self.pseudo_nets or signature in (None, 0, mask):
                continue
            # Ports stay on the net, so a net that drives one is left alone
            if any(not instance for instance, pin in design.loads.get(net, ())):
                continue
            loads = [(instance, pin) for instance, pin in design.loads.get(net, ())
                     if not self.scan_load(design, instance, pin)]
            if not loads:
                continue
            cone = self.fanout_cone(design, net, self.options.cone_limit)
            if cone is None:
                continue
            instances, nets = cone
            reached = {point[0]: point for current in nets for point in users.get(current, ())}
            covered = [key for key in direct if key in reached]
            if not covered:
                continue
            outcome = []
            ordered = sorted(instances, key=position.get)
            for forced in (0, mask):
                local = {net: forced}
                for instance in ordered:
                    for function, arguments, output in design.program[instance]:
                        local[output] = function(mask, *[local[argument] if argument in local else value.get(argument, 0)
                                                         for argument in arguments])
                good = mask
                for key, (point_key, function, arguments, flip) in reached.items():
                    target = self.new_points.get(key)
                    if target is None:
                        continue
                    result = function(mask, *[local[argument] if argument in local else value.get(argument, 0)
                                              for argument in arguments]) ^ (mask if flip else 0)
                    good &= mask ^ (result ^ target)
                outcome.append(good)
            good_low, good_high = outcome
            if mask & ~(good_low | good_high):
                continue
            must_high = good_high & ~good_low & mask
            must_low = good_low & ~good_high & mask
            if not (must_high or must_low):
                continue
            divisors = {}
            for pool, side, signatures in ((sorted((base_pool | self.pool_nets) - nets - {net}), "base", value),
                                           (sorted(new_pool), "new", self.new_value)):
                for candidate in pool:
                    signature = signatures.get(candidate)
                    if signature is None or signature in (0, mask):
                        continue
                    if side == "base" and (candidate in design.clock_nets or candidate in self.pseudo_nets
                                           or candidate.startswith("<")):
                        continue
                    for invert in (0, 1):
                        divisors.setdefault(signature ^ (mask if invert else 0), ("net", side, candidate, invert))
            found = self.replacements(must_low, must_high, value[net], net, divisors)
            for source, result in found:
                options.append({"net": net, "loads": loads, "cone": nets - {net}, "covered": covered,
                                "source": source, "value": result})
        return options

    def replacements(self, must_low, must_high, old, net, divisors):
        """Functions that meet the care set: a net, one gate of two nets, or the old net with one or two gates"""
        mask = self.mask
        limit = self.options.resub_limit
        found = {}

        def cheap(source):
            if source[1] == "base":
                return True
            driver = self.new.driver(source[2])
            return driver is not None and driver[0] in self.added

        def interval(low, high):
            results = [(signature, source) for signature, source in divisors.items()
                       if high & ~signature & mask == 0 and signature & low == 0][:4]
            if any(source[1] == "base" for signature, source in results):
                return results
            for pool in ([item for item in divisors.items() if cheap(item[1])], list(divisors.items())):
                ors = sorted((item for item in pool if item[0] & low == 0 and item[0] & high),
                             key=lambda item: -bin(item[0] & high).count("1"))[:limit]
                for (first, first_source), (second, second_source) in itertools.combinations(ors, 2):
                    if high & ~(first | second) & mask == 0:
                        results.append((first | second, ("gate", "or", [first_source, second_source])))
                        break
                ands = sorted((item for item in pool if high & ~item[0] & mask == 0),
                              key=lambda item: bin(item[0] & low).count("1"))[:limit]
                for (first, first_source), (second, second_source) in itertools.combinations(ands, 2):
                    if first & second & low == 0:
                        results.append((first & second, ("gate", "and", [first_source, second_source])))
                        break

                # Greedy cover, up to four nets
                for operation, candidates in (("and", ands), ("or", ors)):
                    result = mask if operation == "and" else 0
                    source = None
                    for _ in range(4):
                        wrong = result & low if operation == "and" else high & ~result & mask
                        if not wrong:
                            break
                        gain = (lambda item: bin(wrong & ~item[0]).count("1")) if operation == "and" else \
                            (lambda item: bin(wrong & item[0]).count("1"))
                        best = max(candidates, key=gain, default=None)
                        if best is None or gain(best) == 0:
                            break
                        result = result & best[0] if operation == "and" else result | best[0]
                        source = best[1] if source is None else ("gate", operation, [source, best[1]])
                    if source is not None and result & low == 0 and high & ~result & mask == 0:
                        results.append((result, source))
            return results

        for signature, source in interval(must_low, must_high):
            found[repr(source)] = (source, signature)
        for invert in (0, 1):
            own = old ^ (mask if invert else 0)
            own_source = ("net", "base", net, invert)
            if own & must_low == 0:
                for signature, source in interval(must_low, must_high & ~own):
                    source = ("gate", "or", [own_source, source])
                    found[repr(source)] = (source, own | signature)
            if must_high & ~own & mask == 0:
                for signature, source in interval(must_low & own, must_high):
                    source = ("gate", "and", [own_source, source])
                    found[repr(source)] = (source, own & signature)
        return list(found.values())

    def scan_load(self, design, instance, pin):
        kind = design.kind[instance]
        if kind == "register":
            return pin in design.registers[instance]["scan"]
        if kind == "gate":
            return pin in design.cell(instance).test_pins or design.is_scan_pin(pin)
        if kind == "macro":
            return design.is_scan_pin(pin)
        return False

    # Patch search

    def solve(self):
        mask = self.mask
        self.pseudo_nets = set()
        self.overrides = {}
        self.index_base(self.base, self.base_value)
        every_type = {template for found in self.realizations.values() for template in found}
        zero_phases = {name: 0 for name in self.added}
        substitutions = []
        design, value, points = self.base, self.base_value, self.base.point_list()
        direct = list(self.changed)
        current = self.plan(substitutions, direct, zero_phases, every_type)
        self.direct_cost = current["cost"]
        rounds = max(self.options.rounds, len(direct)) if self.options.endpoints else self.options.rounds
        for _ in range(rounds):
            if not direct:
                break
            best = None
            for option in self.substitution_options(design, value, points, direct):
                trial = self.plan(substitutions + [option], [key for key in direct if key not in option["covered"]],
                                  zero_phases, every_type)
                # A register's output net is worth one gate: the patch then
                # stands ahead of the unchanged logic, where it is easy to find
                driver = design.driver(option["net"])
                registered = driver is not None and design.kind.get(driver[0]) == "register"
                # Of equal patches, the one with fewer base nets in its
                # function, since each is another wire to somewhere else
                rank = (trial["cost"] - registered, len(option["loads"]), repr(option["source"]).count("'base'"),
                        option["net"], repr(option["source"]))
                if best is None or rank < best[0]:
                    best = (rank, option, trial)
            if best is None or best[0][0] >= current["cost"]:
                break
            option = best[1]
            substitutions.append(option)
            pseudo = f"~substitution_{len(substitutions)}"
            netlist = design.netlist.copy()
            for instance, pin in option["loads"]:
                netlist.instances[instance][1][pin] = pseudo
            self.pseudo_nets.add(pseudo)
            self.overrides[pseudo] = option["value"]
            design = Design(netlist, self.cells, self.options)
            design.register_key = self.base.register_key
            value = design.simulate(self.vectors, self.overrides)
            points = design.point_list()
            result = design.evaluate_points(value, mask, points)
            direct = sorted(key for key in self.changed if result[key] != self.new_points[key])
            broken = sorted(key for key in self.new_points if key in result and key not in self.changed
                            and result[key] != self.new_points[key])
            if broken:
                fail(f"substitution at {option['net']} breaks {describe_points(broken)}")
            self.index_base(design, value)
            current = self.plan(substitutions, direct, zero_phases, every_type)

        banned = set()
        while True:
            templates = every_type - banned
            best = None
            count = len(self.added)
            combinations = itertools.product((0, 1), repeat=count) if count <= 8 else [(0,) * count]
            try:
                for combination in combinations:
                    trial = self.plan(substitutions, direct, dict(zip(self.added, combination)), templates)
                    if best is None or trial["cost"] < best["cost"]:
                        best = trial
            except PatchError as error:
                fail(f"{error}, once the {', '.join(sorted(banned))} gates are used up")
            if best["cost"] == INFINITE:
                fail("the patch would tie a cell pin to a constant, which spare tie nets do not serve")
            try:
                assignment = self.assign(best)
                break
            except SparesExhausted as error:
                banned.add(error.template)
        return best, assignment

    # Spare assignment

    def assign(self, plan):
        used = set()
        registers = {}
        for name in sorted(self.added, key=lambda name: (name not in self.register_anchor, name)):
            anchor = self.register_anchor.get(name) or self.neighbour_anchor(name, registers)
            pool = [spare for spare in self.register_pool[name] if spare["name"] not in used]
            spare = min(pool, key=lambda spare: (manhattan(spare["place"], anchor), spare["name"]))
            used.add(spare["name"])
            registers[name] = spare["name"]
        consumers = defaultdict(list)
        for root in plan["roots"]:
            consumers[root["signal"]].extend((consumer, root["anchor"]) for consumer in root["consumers"])
        # Each gate leans toward the place where its root's result is used,
        # so that the gates of one cone stay together
        gate_anchor = {}
        by_id = {gate["id"]: gate for gate in plan["gates"]}
        for root in plan["roots"]:
            stack = [root["signal"]] if root["signal"][0] == "gate" and root.get("anchor") else []
            while stack:
                signal = stack.pop()
                if signal[1] in gate_anchor:
                    continue
                gate_anchor[signal[1]] = root["anchor"]
                stack.extend(child for child in by_id[signal[1]]["inputs"] if child[0] == "gate")
        gates = {}
        for gate in plan["gates"]:
            found = []
            for signal in gate["inputs"]:
                place = self.signal_place(signal, registers, gates)
                if place:
                    found.append(place)
            anchors = []
            for consumer, anchor in consumers.get(("gate", gate["id"]), ()):
                anchors.append(anchor)
                if consumer[0] == "pin":
                    found.append(self.place(consumer[1]))
                elif consumer[1] in registers:
                    found.append(self.spares[registers[consumer[1]]]["place"])
            if not found:
                found = [anchor for anchor in anchors if anchor] or [(0.0, 0.0)]
            target = (sum(x for x, y in found) / len(found), sum(y for x, y in found) / len(found))
            if gate["id"] in gate_anchor:
                anchor = gate_anchor[gate["id"]]
                target = ((target[0] + anchor[0]) / 2, (target[1] + anchor[1]) / 2)
            pool = [spare for spare in self.spares.values() if spare["kind"] not in ("flop", "sync")
                    and spare["name"] not in used and gate["template"] in self.realizations[spare["master"]]]
            if not pool:
                raise SparesExhausted(gate["template"])
            spare = min(pool, key=lambda spare: (manhattan(spare["place"], target), spare["name"]))
            used.add(spare["name"])
            gates[gate["id"]] = spare["name"]
        return {"registers": registers, "gates": gates, "used": used}

    def neighbour_anchor(self, name, registers):
        new = self.new
        near = []
        inputs = self.fanin_nets(new, [net for pin, net in new.pins(name).items() if pin in new.registers[name]["next_pins"]])
        for net in inputs:
            driver = new.driver(net)
            if driver and driver[0] in registers:
                near.append(self.spares[registers[driver[0]]]["place"])
        for other in registers:
            other_inputs = self.fanin_nets(new, [net for pin, net in new.pins(other).items()
                                                 if pin in new.registers[other]["next_pins"]])
            if any(new.driver(net) and new.driver(net)[0] == name for net in other_inputs):
                near.append(self.spares[registers[other]]["place"])
        if not near:
            return None
        return (sum(x for x, y in near) / len(near), sum(y for x, y in near) / len(near))

    def signal_place(self, signal, registers, gates):
        if signal[0] == "gate":
            return self.spares[gates[signal[1]]]["place"]
        if signal[0] == "leaf" and signal[1][0] == "register":
            name = registers.get(signal[1][1])
            return self.spares[name]["place"] if name else None
        if signal[0] == "leaf":
            return self.net_place(signal[1][1])
        return None


# Router edits

def build_edits(patch, plan, assignment):
    base = patch.base
    existing = set(base.drivers) | set(base.loads)
    names = {}
    nets = []
    for name in patch.added:
        # The output net carries the register's name where it carries its
        # value. Where the flip-flop keeps it the other way round, the net
        # takes the name with _n, so that no check reads it as the register.
        inverted = patch.flop_polarity[name] ^ plan["phases"].get(name, 0)
        net = rtl_name(name) + ("_n" if inverted else "")
        if net in existing:
            fail(f"the base already has a net named {net}, the name that the new register's output takes")
        names[("leaf", ("register", name))] = net
    counter = 1
    for gate in plan["gates"]:
        while f"eco_net_{counter}" in existing:
            counter += 1
        names[("gate", gate["id"])] = f"eco_net_{counter}"
        counter += 1

    def net_of(signal):
        if signal == ("tie",):
            return None
        if signal[0] == "leaf" and signal[1][0] == "base":
            return signal[1][1]
        return names[signal]

    connections = []
    drivers = {}
    moved = []
    for name in patch.added:
        spare = assignment["registers"][name]
        pin = output_polarity(patch.cells[base.netlist.instances[spare][0]])[0]
        net = names[("leaf", ("register", name))]
        nets.append(net)
        connections.append((spare, pin, net))
        drivers[net] = spare
        old = base.pins(spare).get(pin)
        for instance, load in base.loads.get(old, ()) if old else ():
            if not instance:
                fail(f"spare {spare} drives port {load}, so its output net cannot take the name {net}")
            connections.append((instance, load, net))
    for gate in plan["gates"]:
        spare = assignment["gates"][gate["id"]]
        output, pins = patch.realizations[base.netlist.instances[spare][0]][gate["template"]]
        net = names[("gate", gate["id"])]
        nets.append(net)
        connections.append((spare, output, net))
        drivers[net] = spare
        for signal, group in zip(gate["inputs"], pins):
            source = net_of(signal)
            for pin in group:
                if source:
                    connections.append((spare, pin, source))
    for root in plan["roots"]:
        source = net_of(root["signal"])
        for consumer in root["consumers"]:
            if consumer[0] == "register":
                spare = assignment["registers"][consumer[1]]
                if source:
                    connections.append((spare, base.registers[spare]["data"], source))
            else:
                if source is None:
                    fail(f"{root['what']} would need a constant")
                connections.append((consumer[1], consumer[2], source))
                moved.append((consumer[1], consumer[2], base.pins(consumer[1]).get(consumer[2]), source))
    connections = [connection for connection in connections
                   if base.pins(connection[0]).get(connection[1]) != connection[2] or connection[2] in drivers]
    lengths = []
    for instance, pin, net in connections:
        driver = drivers.get(net)
        if driver == instance:
            continue
        start = patch.spares[driver]["place"] if driver else patch.net_place(net)
        end = patch.spares[instance]["place"] if instance in patch.spares else patch.place(instance)
        lengths.append((instance, pin, net, manhattan(end, start) if start else None))
    return {"nets": nets, "connections": connections, "lengths": lengths, "moved": moved, "names": names}


def verify(patch, edits, plan, assignment):
    netlist = patch.base.netlist.copy()
    for instance, pin, net in edits["connections"]:
        netlist.instances[instance][1][pin] = net
    design = Design(netlist, patch.cells, patch.options)
    design.register_key = dict(patch.base.register_key)
    for name, spare in assignment["registers"].items():
        design.register_key[spare] = name
        design.register_phase[spare] = plan["phases"].get(name, 0)
        if design.register_clock(spare) != patch.new.register_clock(name):
            fail(f"spare {spare} for {rtl_name(name)} is clocked by {describe_clock(design.register_clock(spare))}")
    vectors = Vectors(f"{patch.options.seed}/check", patch.options.vectors)
    value, points = patch.compare(design, vectors)
    new_value, new_points = patch.compare(patch.new, vectors)
    wrong = sorted(key for key in new_points if points.get(key) != new_points[key])
    if wrong:
        fail(f"the patched base differs from the new netlist at {len(wrong)} compare points: {describe_points(wrong)}")
    touched = {(instance, pin) for instance, pin, net in edits["connections"]}
    for instance, (cell, pins) in patch.base.netlist.instances.items():
        for pin, net in pins.items():
            if (instance, pin) in touched:
                continue
            if patch.base.driver(net) != design.driver(netlist.instances[instance][1][pin]):
                fail(f"the patch changes the driver of {instance}/{pin}, which it does not rewire")
    return len(new_points)


# Outputs

def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if "{" in text or "}" in text:
        fail(f"name {text} cannot be written in the patch file")
    return "{" + text + "}"


def write_tcl(path, patch, edits):
    lines = ["# Generated by scripts/eco_patch.py: spare cells rewired so that the base computes "
             f"{patch.options.new}"]
    lines += [f"eco_net {tcl_word(net)}" for net in edits["nets"]]
    lines += [f"eco_connect {tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)}"
              for instance, pin, net in edits["connections"]]
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def render_tree(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return str(tree[1])
    if kind == "not":
        return "!" + render_tree(tree[1])
    return "(" + {"and": " & ", "or": " | ", "xor": " ^ "}[kind].join(render_tree(child) for child in tree[1]) + ")"


def write_report(path, patch, plan, assignment, edits, checked, seconds):
    new = patch.new
    lines = [f"ECO patch of {patch.options.base}", f"New netlist: {patch.options.new}",
             f"Vectors: {patch.options.vectors} for the search, {patch.options.vectors} fresh ones for the check "
             f"of {checked} compare points, all equal", ""]
    lines.append(f"Changed compare points: {len(patch.changed)}")
    lines += [f"  {describe_point(key)}" for key in patch.changed]
    lines.append("")
    lines.append(f"New registers: {len(patch.added)}")
    lines.append(f"  {'register':40} {'clock':8} {'spare':32} {'net':40} phase")
    for name in patch.added:
        spare = assignment["registers"][name]
        phase = "inverted" if plan["phases"].get(name) else "true"
        lines.append(f"  {rtl_name(name):40} {patch.domains[name]:8} {spare:32} {edits['names'][('leaf', ('register', name))]:40} {phase}")
    if patch.removed:
        lines.append("")
        lines.append(f"Base registers that the new netlist lacks (left in place): {len(patch.removed)}")
        lines += [f"  {name}" for name in patch.removed[:20]]
    lines.append("")
    lines.append(f"Substitutions: {len(plan['substitutions'])}")
    for substitution in plan["substitutions"]:
        driver = patch.base.driver(substitution["net"])
        lines.append(f"  base net {substitution['net']} (driven by {driver[0]}/{driver[1]}) is replaced at its "
                     f"{len(substitution['loads'])} loads by {source_text(substitution['source'])}")
        lines.append(f"    which fixes {describe_points(substitution['covered'], 4)}")
    lines.append("")
    lines.append(f"Patch gates of the new netlist: {len(plan['cells'])}")
    for instance in sorted(plan["cells"]):
        cell = new.cell(instance)
        for pin, tree in cell.outputs.items():
            if pin in new.pins(instance):
                lines.append(f"  {instance:24} {cell.name:24} {pin} = {render_tree(factored(cell, pin, tree))}")
    lines.append("")
    lines.append(f"Spare gates used: {len(plan['gates'])} (direct patch without substitution: {patch.direct_cost})")
    for gate in plan["gates"]:
        spare = assignment["gates"][gate["id"]]
        net = edits["names"][("gate", gate["id"])]
        inputs = ", ".join(signal_text(signal, edits["names"]) for signal in gate["inputs"])
        lines.append(f"  {spare:32} {gate['template']:6} {net} = {TEMPLATES[gate['template']][2]} of {inputs}")
    lines.append("")
    lines.append("Spares used by type")
    used_by_type = defaultdict(list)
    for name in sorted(assignment["used"]):
        used_by_type[patch.spares[name]["kind"]].append(name)
    for kind, names in sorted(used_by_type.items()):
        lines.append(f"  {kind:10} {len(names):3}  {' '.join(names)}")
    lines.append("")
    lines.append(f"Loads moved: {len(edits['moved'])}")
    for instance, pin, old, net in edits["moved"]:
        lines.append(f"  {instance}/{pin}: {old} -> {net}")
    lines.append("")
    total = sum(length for *rest, length in edits["lengths"] if length is not None)
    lines.append(f"New connections: {len(edits['lengths'])}, {total:.1f} um Manhattan in all")
    for instance, pin, net, length in edits["lengths"]:
        lines.append(f"  {net:40} -> {instance}/{pin}: " + (f"{length:.1f} um" if length is not None else "no place"))
    lines.append("")
    lines.append("Spares left by type")
    left = defaultdict(int)
    for name, spare in patch.spares.items():
        if name not in assignment["used"]:
            left[(spare["kind"], spare["clock"] or "-")] += 1
    for (kind, clock), number in sorted(left.items()):
        lines.append(f"  {kind:10} {clock:8} {number}")
    lines.append("")
    lines.append(f"Run time: {seconds:.1f} s")
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def source_text(source):
    if source[0] == "net":
        side, net, invert = source[1:]
        return ("!" if invert else "") + net + (" (new netlist)" if side == "new" else "")
    return f"{source[1]}({source_text(source[2][0])}, {source_text(source[2][1])})"


def signal_text(signal, names):
    if signal == ("tie",):
        return "tie low"
    if signal[0] == "leaf" and signal[1][0] == "base":
        return signal[1][1]
    return names[signal]


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO patch onto the base's spare cells")
    parser.add_argument("--base", required=True, help="base netlist, as written from the routed layout")
    parser.add_argument("--def", required=True, dest="base_def", help="base DEF, for the places of the cells")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--spares", required=True, help="table of unused spares")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells (.gz allowed)")
    parser.add_argument("--tcl", required=True, help="patch file for the router")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--macros", nargs="+", default=["fakeram*", "abe_tile"])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"], help="input ports held in function")
    parser.add_argument("--scan-pins", nargs="*", default=["SI", "SE", "scan_in*", "scan_en", "test_mode"])
    parser.add_argument("--scan-outputs", nargs="*", default=["scan_out*"])
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--rounds", type=int, default=4, help="substitutions at most")
    parser.add_argument("--endpoints", action="store_true",
                        help="substitute only at the nets of the changed points, one round for each")
    parser.add_argument("--cone-limit", type=int, default=4000, help="cells in the fan-out of a substituted net")
    parser.add_argument("--resub-limit", type=int, default=300, help="base nets that may pair up into one gate")
    options = parser.parse_args()
    started = time.time()
    try:
        hold = {}
        for item in options.hold:
            port, _, level = item.partition("=")
            if level not in ("0", "1"):
                fail(f"--hold {item}: give PORT=0 or PORT=1")
            hold[port] = int(level)
        options.hold = hold
        if options.vectors < 64 or options.vectors % 64:
            fail("--vectors must be a multiple of 64")
        patch = EcoPatch(options)
        for port in options.hold:
            for design in (patch.base, patch.new):
                if design.netlist.ports.get(port) != "input":
                    fail(f"held port {port} is no input of {design.netlist.path}")
        patch.match_registers()
        patch.check_clocks()
        patch.check_spares()
        patch.find_changes()
        if not patch.changed and not patch.added:
            fail("the new netlist computes what the base does, so there is nothing to patch")
        patch.prepare_registers()
        patch.anchor_registers()
        patch.prepare_pool()
        plan, assignment = patch.solve()
        edits = build_edits(patch, plan, assignment)
        checked = verify(patch, edits, plan, assignment)
        write_tcl(options.tcl, patch, edits)
        seconds = time.time() - started
        write_report(options.report, patch, plan, assignment, edits, checked, seconds)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1
    print(f"eco_patch: {len(patch.changed)} changed compare points, {len(patch.added)} new registers, "
          f"{len(plan['gates'])} spare gates, {len(plan['substitutions'])} substitutions, "
          f"{len(edits['connections'])} connections, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
