#!/usr/bin/env python3
"""Length and polarity of each scan chain, traced back from its scan output"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.#=~]")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class ChainError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group()
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endcelldefine"):
            if statement:
                raise ChainError(f"unparsed text before {token}: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise ChainError(f"unparsed text at the end: {' '.join(statement[:8])}")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(words, position):
    """Reads [a:b] at position, returns (bits high to low, next position)."""
    if position < len(words) and words[position] == "[":
        high, low = int(words[position + 1]), int(words[position + 3])
        if words[position + 2] != ":" or words[position + 4] != "]":
            raise ChainError(f"unparsed range: {' '.join(words[position:position + 5])}")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step)), position + 5
    return None, position


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        module = None
        for words in statements(text):
            if not words:
                continue
            if words[0] == "endmodule":
                module = None
            elif words[0] == "module":
                module = Module(words[1])
                modules[module.name] = module
            elif module is None:
                continue
            elif words[0] in KEYWORDS:
                bits, position = parse_range(words, 1)
                for name in words[position:]:
                    if name == ",":
                        continue
                    if words[0] in ("input", "output", "inout"):
                        module.directions[name] = words[0]
                    module.widths.setdefault(name, bits)
            elif words[0] == "assign":
                equals = words.index("=")
                module.assigns.append((words[1:equals], words[equals + 1:]))
            else:
                module.instances.append(parse_instance(words))
    return modules


def parse_instance(words):
    master, position = words[0], 1
    if words[position] == "#":
        raise ChainError(f"parameters on instance of {master}")
    name = words[position]
    connections = {}
    position += 2
    while position < len(words) and words[position] == ".":
        pin = words[position + 1]
        depth, end = 0, position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            if depth == 0:
                break
            end += 1
        connections[pin] = words[position + 3:end]
        position = end + 1
        if position < len(words) and words[position] == ",":
            position += 1
    if words[position:] != [")"]:
        raise ChainError(f"unparsed connections of {name}: {' '.join(words[position:position + 8])}")
    return master, name, connections


def expression_bits(module, words):
    """Bits of a connection or assign side, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits, part = [], []
        for word in words[1:-1] + [","]:
            if word == "," and part:
                bits += expression_bits(module, part)
                part = []
            elif word != ",":
                part.append(word)
        return bits
    if "'" in words[0]:
        return ["constant"] * int(words[0].split("'")[0])
    name = words[0]
    if len(words) == 4 and words[1] == "[":
        return [f"{name}[{words[2]}]"]
    bits, _ = parse_range(words, 1)
    if bits is None:
        bits = module.widths.get(name)
    return [name] if bits is None else [f"{name}[{bit}]" for bit in bits]


def port_bits(module, port):
    bits = module.widths.get(port)
    return [port] if bits is None else [f"{port}[{bit}]" for bit in bits]


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.traced = {}

    def driver_map(self, module):
        """Net bit -> what drives it, and the instance pins bit by bit."""
        if module.name in self.drivers:
            return self.drivers[module.name], self.loads[module.name]
        drivers, pins = {}, {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    drivers[bit] = ("port", bit)
        for master, name, connections in module.instances:
            # Macros and clock gates have no model here, and never drive a chain
            if master not in self.modules and master not in self.cells:
                continue
            for pin, words in connections.items():
                bits = expression_bits(module, words)
                if not bits:
                    continue
                if master in self.modules:
                    inner = self.modules[master]
                    direction = inner.directions.get(pin)
                    pin_bits = port_bits(inner, pin)
                else:
                    direction = self.cells.get(master, {}).get(pin)
                    pin_bits = [pin]
                if len(bits) != len(pin_bits):
                    raise ChainError(f"{module.name}/{name}: {pin} has {len(pin_bits)} bits, its net {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[(name, pin_bit)] = bit
                    if direction == "output" and bit != "constant":
                        drivers[bit] = ("instance", master, name, pin_bit)
        for left, right in module.assigns:
            for bit, source in zip(expression_bits(module, left), expression_bits(module, right)):
                drivers[bit] = ("assign", source)
        self.drivers[module.name], self.loads[module.name] = drivers, pins
        return drivers, pins

    def trace(self, module, bit):
        """Length, inversion and the input port bit of the chain ending at bit."""
        key = (module.name, bit)
        if key in self.traced:
            return self.traced[key]
        drivers, pins = self.driver_map(module)
        length, inverted, net = 0, 0, bit
        for _ in range(10 ** 6):
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"{module.name}: net {net} has no driver")
            kind = driver[0]
            if kind == "port":
                self.traced[key] = (length, inverted, net)
                return self.traced[key]
            if kind == "assign":
                if driver[1] == "constant":
                    raise ChainError(f"{module.name}: net {net} is a constant")
                net = driver[1]
                continue
            _, master, name, pin = driver
            if master in self.modules:
                inner_length, inner_inverted, source = self.trace(self.modules[master], pin)
                length += inner_length
                inverted ^= inner_inverted
                net = pins[(name, source)]
                continue
            role = self.cells.get(master, {}).get("role")
            if role == "buffer" or role == "inverter":
                inverted ^= role == "inverter"
                net = pins[(name, "A")]
            elif role == "scan" and pin in ("Q", "QN"):
                length += 1
                inverted ^= pin == "QN"
                net = pins.get((name, "SI"))
            else:
                raise ChainError(f"{module.name}: chain broken at {name} ({master}), pin {pin}")
            if net is None or net == "constant":
                raise ChainError(f"{module.name}: chain broken at the input of {name} ({master})")
        raise ChainError(f"{module.name}: chain through {bit} does not end")


def read_cells(path):
    """Pin directions and the role of each cell in the simulation models."""
    cells = {}
    with open(path) as models:
        text = models.read()
    for match in re.finditer(r"module\s+(\S+?)\s*\((.*?)endmodule", text, re.S):
        name, body = match.groups()
        cell = {pin: direction for direction, pin in re.findall(r"\b(input|output)\s+(\w+)\s*;", body)}
        if re.search(r"assign\s+Y\s*=\s*A\s*;", body) and set(cell) == {"Y", "A"}:
            cell["role"] = "buffer"
        elif re.search(r"assign\s+Y\s*=\s*~A\s*;", body) and set(cell) == {"Y", "A"}:
            cell["role"] = "inverter"
        elif {"SI", "SE"} <= set(cell):
            cell["role"] = "scan"
        cells[name] = cell
    if not cells:
        raise ChainError(f"no cell models in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="simulation models of the cells")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.cells)
        modules = parse_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise ChainError(f"module {arguments.top} is in no netlist")
        top = modules[arguments.top]
        tracer = Tracer(modules, cells)
        plusargs = [f"+chains={arguments.chains}"]
        total = 0
        for chain in range(arguments.chains):
            length, inverted, source = tracer.trace(top, f"scan_out[{chain}]")
            if source != f"scan_in[{chain}]":
                raise ChainError(f"scan_out[{chain}] is reached from {source}, not scan_in[{chain}]")
            if not length:
                raise ChainError(f"chain {chain} holds no scan flip-flop")
            print(f"chain {chain}: {length} scan flip-flops, {'inverting' if inverted else 'not inverting'}",
                  file=sys.stderr)
            plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverted)}"]
            total += length

        # Every scan flip-flop must be on a chain
        flops = count_scan_flops(modules, cells, top)
        if flops != total:
            raise ChainError(f"{flops} scan flip-flops, of which {total} are on the chains")
    except (ChainError, OSError, ValueError, IndexError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1
    print(" ".join(plusargs))
    return 0


def count_scan_flops(modules, cells, module):
    count = 0
    for master, _, _ in module.instances:
        if master in modules:
            count += count_scan_flops(modules, cells, modules[master])
        elif cells.get(master, {}).get("role") == "scan":
            count += 1
    return count


if __name__ == "__main__":
    sys.exit(main())
