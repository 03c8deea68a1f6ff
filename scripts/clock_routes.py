#!/usr/bin/env python3
"""Clock segments of the routed engine, its hold cells, and their wires.

The core clock is traced from its port through the routed DEF. The tiles'
path and the top's own tree are told apart by what they reach, so the names
of the buffers serve only as a cross-check. The segments go to a Tcl file
for the timing sessions, and wires, buffers and hold cells to the report.
"""

import argparse
import collections
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram")
HOLD_NAME = re.compile(r"^hold\d*$")
SCORE_PORT = re.compile(r"^mc_in_data\[\d+\]$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

EXPECTED_NAMES = {
    "trunk": "tile_clock",
    "branch": "tile_clock",
    "chain": "clock_chain",
    "input": "input_clock",
}


class Fault(Exception):
    pass


def sections(path):
    """Statements of the COMPONENTS, PINS and NETS sections, as token lists."""
    wanted = {"COMPONENTS", "PINS", "NETS"}
    section = None
    statement = []
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    units = int(words[3])
                if words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []
    if units is None:
        raise Fault(f"{path}: no UNITS line")
    yield "UNITS", units


def read_def(path):
    design = {"components": {}, "pins": set(), "nets": {}, "units": None}
    for section, statement in sections(path):
        if section == "UNITS":
            design["units"] = statement
        elif section == "COMPONENTS":
            design["components"][statement[1]] = statement[2]
        elif section == "PINS":
            design["pins"].add(statement[1])
        elif section == "NETS":
            name = statement[1]
            design["nets"][name] = parse_net(statement[2:])
    for key in ("components", "nets"):
        if not design[key]:
            raise Fault(f"{path}: no {key.upper()} section read")
    return design


def parse_net(tokens):
    net = {"pins": [], "use": None, "rule": None, "wire": collections.Counter(), "routed": False}
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        net["pins"].append(tuple(tokens[position + 1:close]))
        position = close + 1
    layer = None
    previous = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            if keyword == "USE":
                net["use"] = tokens[position + 2]
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = tokens[position + 2]
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net["routed"] = True
                layer = tokens[position + 2]
                previous = None
                position += 3
                continue
            position += 2
            continue
        if token == "NEW":
            layer = tokens[position + 1]
            previous = None
            position += 2
            continue
        if token == "RECT":
            position += 6
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", position)
            x, y = tokens[position + 1], tokens[position + 2]
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                net["wire"][layer] += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
            position = close + 1
            continue
        position += 1
    return net


def read_lef(paths):
    """Area of every macro, and the names of its output pins."""
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not sizes:
        raise Fault("no MACRO sizes found in the LEF files")
    return sizes, outputs


class Network:
    """Drivers and loads of every net, by instance pin."""

    def __init__(self, design, sizes, outputs):
        self.design = design
        self.driver = {}
        self.loads = {}
        self.input_net = {}
        self.output_net = {}
        masters = design["components"]
        for name, net in design["nets"].items():
            loads = []
            for pin in net["pins"]:
                if pin[0] == "PIN":
                    if pin[1] in design["pins"] and not self.driver.get(name):
                        self.driver[name] = pin
                    continue
                instance, terminal = pin
                master = masters.get(instance)
                if master is None:
                    raise Fault(f"net {name} names an unknown instance {instance}")
                if master not in sizes:
                    raise Fault(f"no LEF for {master}")
                if terminal in outputs[master]:
                    self.driver[name] = pin
                    self.output_net[(instance, terminal)] = name
                else:
                    loads.append(pin)
                    self.input_net[(instance, terminal)] = name
            self.loads[name] = loads

    def master(self, instance):
        return self.design["components"][instance]


def kind(master, terminal):
    if REPEATER.match(master) and terminal == "A":
        return "repeater"
    if GATE.match(master) and terminal == "CLK":
        return "gate"
    if master == "abe_tile" and terminal == "clk":
        return "tile"
    if MACRO.match(master) and terminal == "clk":
        return "sram"
    if REGISTER.match(master) and terminal == "CLK":
        return "register"
    return None


def output_of(network, instance):
    master = network.master(instance)
    terminal = "GCLK" if GATE.match(master) else "Y"
    net = network.output_net.get((instance, terminal))
    if net is None:
        raise Fault(f"clock cell {instance} ({master}) drives no net")
    return net


def trace(network, port):
    """Every net, cell and sink of the clock network, with sink counts."""
    port_nets = [name for name, pin in network.driver.items() if pin == ("PIN", port)]
    if len(port_nets) != 1:
        raise Fault(f"clock port {port} drives {len(port_nets)} nets")
    port_net = port_nets[0]
    if not network.loads[port_net]:
        raise Fault(f"clock port {port} drives nothing")

    reach = {}

    def visit(net, depth=0):
        if depth > 64:
            raise Fault(f"clock network deeper than 64 cells at net {net}")
        count = collections.Counter()
        for instance, terminal in network.loads[net]:
            role = kind(network.master(instance), terminal)
            if role is None:
                raise Fault(f"cannot classify clock load {instance}/{terminal} ({network.master(instance)}) on {net}")
            if role in ("repeater", "gate"):
                count += visit(output_of(network, instance), depth + 1)
            else:
                count[role] += 1
        reach[net] = count
        return count

    visit(port_net)
    return port_net, reach


def classify(network, port):
    port_net, reach = trace(network, port)
    segments = {}

    def follow_single(instance):
        """Buffers from instance on while each drives exactly one buffer."""
        run = [instance]
        while True:
            net = output_of(network, run[-1])
            loads = network.loads[net]
            if len(loads) != 1 or kind(network.master(loads[0][0]), loads[0][1]) != "repeater":
                return run, net
            run.append(loads[0][0])

    roots = network.loads[port_net]
    tile_roots = [pin for pin in roots if reach[output_of(network, pin[0])]["tile"]]
    other_roots = [pin for pin in roots if not reach[output_of(network, pin[0])]["tile"]]
    if len(tile_roots) != 1:
        raise Fault(f"the clock port feeds the tiles through {len(tile_roots)} cells, expected 1")
    for pin in roots:
        if kind(network.master(pin[0]), pin[1]) != "repeater":
            raise Fault(f"clock port load {pin[0]}/{pin[1]} is no buffer")
    segments["pin"] = {"start": [("PIN", port)], "end": list(roots), "nets": [port_net], "cells": []}

    # Tiles: trunk up to the fork, then the branch
    trunk = []
    instance = tile_roots[0][0]
    early = []
    while True:
        trunk.append(instance)
        net = output_of(network, instance)
        loads = network.loads[net]
        toward_tiles = [pin for pin in loads if pin[1] == "clk" and network.master(pin[0]) == "abe_tile"
                        or kind(network.master(pin[0]), pin[1]) in ("repeater", "gate")
                        and reach[output_of(network, pin[0])]["tile"]]
        aside = [pin for pin in loads if pin not in toward_tiles]
        early.extend(aside)
        if len(toward_tiles) != 1 or network.master(toward_tiles[0][0]) == "abe_tile":
            break
        instance = toward_tiles[0][0]
    fork = output_of(network, trunk[-1])
    segments["trunk"] = {"start": [(trunk[0], "A")], "end": [pin for pin in network.loads[fork] if pin not in early],
                         "nets": [output_of(network, cell) for cell in trunk], "cells": trunk}

    branch_cells, branch_nets, tile_pins = [], [], []
    frontier = [pin for pin in network.loads[fork] if pin not in early]
    branch_start = list(frontier)
    levels = 0
    while frontier:
        following = []
        for instance, terminal in frontier:
            role = kind(network.master(instance), terminal)
            if role == "tile":
                tile_pins.append((instance, terminal))
                continue
            if role != "repeater":
                raise Fault(f"cannot classify {instance}/{terminal} in the tiles' branch")
            net = output_of(network, instance)
            if reach[net]["register"] or reach[net]["sram"]:
                raise Fault(f"the tiles' branch at {instance} also clocks {dict(reach[net])}")
            branch_cells.append(instance)
            branch_nets.append(net)
            following.extend(network.loads[net])
        if following:
            levels += 1
        frontier = following
    if len(tile_pins) != reach[port_net]["tile"]:
        raise Fault(f"the branch reaches {len(tile_pins)} tile clock pins of {reach[port_net]['tile']}")
    segments["branch"] = {"start": branch_start, "end": tile_pins, "nets": branch_nets, "cells": branch_cells,
                          "levels": levels}

    # Top: the chain of single buffers, then the tree builder's tree
    if not other_roots:
        raise Fault("the clock port drives no tree of the top")
    other_roots.sort(key=lambda pin: -sum(reach[output_of(network, pin[0])].values()))
    top_root = other_roots[0]
    run, run_end = follow_single(top_root[0])
    if len(network.loads[run_end]) < 2:
        raise Fault(f"the top's clock path ends in a single load after {run[-1]}")

    # The tree builder's own root can also be a run of single buffers, which
    # topology alone does not tell from the chain, so only here the chain's
    # name decides where the run is split
    named = [k for k, cell in enumerate(run) if cell.startswith(EXPECTED_NAMES["chain"])]
    split = named[-1] + 1 if named else 0
    if named and named != list(range(split)):
        raise Fault(f"the top's root run mixes chain buffers and others: {' '.join(run)}")
    chain, tree_root = run[:split], run[split]
    segments["chain"] = {"start": [(top_root[0], "A")], "end": [(tree_root, "A")],
                         "nets": [output_of(network, cell) for cell in chain], "cells": chain}
    tree = subtree(network, tree_root)
    segments["tree"] = {"start": [(tree_root, "A")], "end": tree["sinks"], "nets": tree["nets"], "cells": tree["cells"],
                        "depths": tree["depths"]}

    # Early branches for the input registers, off the port or the trunk
    inputs = {"start": [], "end": [], "nets": [], "cells": [], "depths": []}
    for instance, terminal in other_roots[1:] + early:
        part = subtree(network, instance) if kind(network.master(instance), terminal) in ("repeater", "gate") \
            else {"sinks": [(instance, terminal)], "nets": [], "cells": [], "depths": [0]}
        inputs["start"].append((instance, terminal))
        for key in ("nets", "cells", "depths"):
            inputs[key].extend(part[key])
        inputs["end"].extend(part["sinks"])
    for pin in inputs["end"]:
        if kind(network.master(pin[0]), pin[1]) == "tile":
            raise Fault(f"early branch reaches tile pin {pin[0]}")
    segments["input"] = inputs
    return segments, reach[port_net]


def subtree(network, root):
    cells, nets, sinks, depths = [], [], [], []
    frontier = [(root, 1)]
    while frontier:
        following = []
        for instance, depth in frontier:
            cells.append(instance)
            net = output_of(network, instance)
            nets.append(net)
            for load, terminal in network.loads[net]:
                role = kind(network.master(load), terminal)
                if role in ("repeater", "gate"):
                    following.append((load, depth + 1))
                elif role == "register" or role == "sram":
                    sinks.append((load, terminal))
                    depths.append(depth)
                else:
                    raise Fault(f"the top's tree reaches {load}/{terminal} ({network.master(load)})")
        frontier = following
    return {"cells": cells, "nets": nets, "sinks": sinks, "depths": depths}


def hold_cells(network, sizes):
    masters = network.design["components"]
    by_master = collections.Counter()
    area = collections.Counter()
    on_scores = collections.Counter()
    for instance, master in masters.items():
        if not HOLD_NAME.match(instance):
            continue
        if master not in sizes:
            raise Fault(f"no LEF size for {master}")
        by_master[master] += 1
        area[master] += sizes[master]
        if reaches_port(network, instance):
            on_scores[master] += 1
    return by_master, area, on_scores


def reaches_port(network, instance, depth=0):
    """Whether the cell's input comes from a score input through buffers."""
    net = network.input_net.get((instance, "A"))
    if net is None or depth > 32:
        return False
    driver = network.driver.get(net)
    if driver is None:
        return False
    if driver[0] == "PIN":
        return bool(SCORE_PORT.match(driver[1]))
    if REPEATER.match(network.master(driver[0])):
        return reaches_port(network, driver[0], depth + 1)
    return False


def placed_cells(design, sizes):
    count, area = 0, 0.0
    for master in design["components"].values():
        if master == "abe_tile" or MACRO.match(master) or PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise Fault(f"no LEF size for {master}")
        count += 1
        area += sizes[master]
    return count, area


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def pin_name(pin):
    return pin[1] if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--segments", required=True, help="Tcl file of the segments, for the timing sessions")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    sizes, outputs = read_lef(arguments.lef)
    network = Network(design, sizes, outputs)
    segments, sinks = classify(network, arguments.port)
    units = design["units"]
    order = ["pin", "chain", "tree", "trunk", "branch", "input"]

    print(f"clock network from {arguments.port}: {sinks['register']} top registers, {sinks['sram']} SRAMs, "
          f"{sinks['tile']} tile clock pins")

    # Names against topology
    for segment, prefix in EXPECTED_NAMES.items():
        strangers = [cell for cell in segments[segment]["cells"] if not cell.startswith(prefix)]
        if strangers:
            print(f"note: {segment} holds {len(strangers)} cells not named {prefix}* ({' '.join(strangers[:4])})")

    # Wires and buffers
    layers = sorted({layer for net in design["nets"].values() for layer in net["wire"]},
                    key=lambda name: (len(name), name))
    print()
    print(f"{'segment':8} {'nets':>5} {'routed':>6} {'NDR':>5} {'length um':>10}  " +
          " ".join(f"{layer:>8}" for layer in layers) + "  buffers")
    for segment in order:
        nets = [design["nets"][name] for name in segments[segment]["nets"]]
        wire = collections.Counter()
        for net in nets:
            wire.update(net["wire"])
        routed = sum(net["routed"] for net in nets)
        ruled = sum(net["rule"] is not None for net in nets)
        cells = collections.Counter(design["components"][cell] for cell in segments[segment]["cells"])
        total = sum(wire.values()) / units
        if nets and routed != len(nets):
            raise Fault(f"{segment}: {len(nets) - routed} of {len(nets)} clock nets have no routes")
        cell_text = ", ".join(f"{count} {master}" for master, count in sorted(cells.items())) or "none"
        print(f"{segment:8} {len(nets):5d} {routed:6d} {ruled:5d} {total:10.1f}  " +
              " ".join(f"{wire[layer] / units:8.1f}" for layer in layers) + f"  {cell_text}")
        print(f"route_{segment}_nets {len(nets)}")
        print(f"route_{segment}_ndr_nets {ruled}")
        print(f"route_{segment}_length_um {total:.1f}")
        for layer in layers:
            if wire[layer]:
                print(f"route_{segment}_{layer}_um {wire[layer] / units:.1f}")
        for master, count in sorted(cells.items()):
            print(f"buffers_{segment}_{master} {count}")

    tree_depths = segments["tree"]["depths"]
    print(f"tree_levels_min {min(tree_depths)}")
    print(f"tree_levels_max {max(tree_depths)}")
    print(f"branch_levels {segments['branch']['levels']}")
    print(f"chain_buffers {len(segments['chain']['cells'])}")
    print(f"trunk_buffers {len(segments['trunk']['cells'])}")
    print(f"input_branch_sinks {len(segments['input']['end'])}")

    # Hold cells and cell area
    by_master, area, on_scores = hold_cells(network, sizes)
    if not by_master:
        print("note: no hold cells (instances named hold*)")
    print()
    print(f"{'hold master':24} {'count':>6} {'area um2':>9} {'score in':>9} {'elsewhere':>9}")
    for master in sorted(by_master):
        print(f"{master:24} {by_master[master]:6d} {area[master]:9.1f} {on_scores[master]:9d} "
              f"{by_master[master] - on_scores[master]:9d}")
        print(f"hold_{master}_count {by_master[master]}")
        print(f"hold_{master}_area_um2 {area[master]:.2f}")
    print(f"hold_cells {sum(by_master.values())}")
    print(f"hold_area_um2 {sum(area.values()):.1f}")
    print(f"hold_on_score_inputs {sum(on_scores.values())}")
    print(f"hold_elsewhere {sum(by_master.values()) - sum(on_scores.values())}")
    count, cell_area = placed_cells(design, sizes)
    print(f"placed_cells {count}")
    print(f"cell_area_um2 {cell_area:.1f}")

    # Segments for the timing sessions
    with open(arguments.segments, "w") as stream:
        for segment in order:
            part = segments[segment]
            stream.write(f"dict set segments {segment} start {tcl_list(pin_name(pin) for pin in part['start'])}\n")
            stream.write(f"dict set segments {segment} end {tcl_list(pin_name(pin) for pin in part['end'])}\n")
            stream.write(f"dict set segments {segment} cells {tcl_list(part['cells'])}\n")
        last_tile = segments["branch"]["end"][-1]
        stages = [f"{cell}/A" for cell in segments["trunk"]["cells"]]
        path = []
        cell = last_tile[0]
        pin = last_tile
        while True:
            net = network.input_net[(pin[0], pin[1])]
            driver = network.driver[net]
            if driver[0] == "PIN" or driver[0] in segments["trunk"]["cells"]:
                break
            path.append(f"{driver[0]}/A")
            pin = (driver[0], "A")
        stages += list(reversed(path)) + [pin_name(last_tile)]
        stream.write(f"dict set segments stages tile {tcl_list(stages)}\n")
        chain = [f"{cell}/A" for cell in segments["chain"]["cells"]] + [f"{segments['chain']['end'][0][0]}/A"]
        stream.write(f"dict set segments stages chain {tcl_list(chain)}\n")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError) as fault:
        print(f"clock routes: {fault}", file=sys.stderr)
        sys.exit(1)
