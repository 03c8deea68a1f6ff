#!/usr/bin/env python3
"""Pin map and outline of a hardened block, from its abstract and timing views"""
import argparse
import csv
import re
import sys
from collections import defaultdict

EDGES = ("west", "south", "north", "east")
SLEWS_PS = (10.0, 20.0, 40.0)


class ViewError(Exception):
    pass


def read_lef(path, design):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN \S+ ([-\d.]+) ([-\d.]+) ;", body, re.M)
    if not size:
        raise ViewError(f"{path} gives {design} no size")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise ViewError(f"pin {name} of {path} has no shape")
        pins.append({"name": name, "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if not pins:
        raise ViewError(f"{path} gives {design} no pins")
    origin = tuple(map(float, foreign.groups())) if foreign else (0.0, 0.0)
    return float(size.group(1)), float(size.group(2)), origin, pins


def place(pin, width, height):
    """Edge, layer and centre of a signal pin's shape, which must touch one edge"""
    if len(pin["shapes"]) != 1:
        raise ViewError(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    touches = [edge for edge, hit in (("west", x0 == 0), ("east", x1 == width),
                                      ("south", y0 == 0), ("north", y1 == height)) if hit]
    if len(touches) != 1:
        raise ViewError(f"pin {pin['name']} touches {len(touches)} edges")
    return touches[0], layer, (x0 + x1) / 2, (y0 + y1) / 2


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def along(row):
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def runs(rows):
    """Consecutive pins of one bus make a run; single ports side by side share one"""
    groups = []
    for row in rows:
        bus = base(row["port"]) if row["port"] != base(row["port"]) else None
        last = groups[-1] if groups else None
        if last and last["bus"] == bus and (bus or len(last["rows"]) < 8):
            last["rows"].append(row)
        else:
            groups.append({"bus": bus, "rows": [row]})
    return groups


def run_name(group):
    rows = group["rows"]
    if not group["bus"]:
        return ", ".join(f"``{row['port']}``" for row in rows)
    bits = [int(re.search(r"\[(\d+)\]$", row["port"]).group(1)) for row in rows]
    if bits == list(range(bits[0], bits[0] + len(bits))):
        return f"``{group['bus']}[{bits[0]}]`` to ``[{bits[-1]}]``"
    return f"``{group['bus']}``, {len(bits)} bits from [{bits[0]}] to [{bits[-1]}]"


def columns(rows, bus, width, count):
    """Positions of each column's bits of a bus that holds count columns of width bits, in one or more parts"""
    bits = {}
    for row in rows:
        match = re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", row["port"])
        if match:
            bits[int(match.group(1))] = along(row)
    if not bits:
        raise ViewError(f"no pins of bus {bus}")
    span = width * count
    parts = (max(bits) + 1) // span
    if len(bits) != parts * span:
        raise ViewError(f"bus {bus} has {len(bits)} pins, not {parts} parts of {count} columns of {width} bits")
    body = []
    for column in range(count):
        row = [column]
        for part in range(parts):
            low = part * span + column * width
            places = [bits[bit] for bit in range(low, low + width)]
            row += [f"[{low + width - 1}:{low}]", f"{min(places):.3f}", f"{max(places):.3f}"]
        body.append(row)
    header = ["Column"] + ["Bits", "From (um)", "To (um)"] * parts
    return header, body


def read_insertion(path, design, clock):
    """Earliest and latest clock arrival at the block's sequential pins, by slew at the clock pin"""
    with open(path) as stream:
        text = stream.read()
    templates = {}
    for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text):
        templates[name] = [float(value) for value in index.split(",")]
    cell = text.find(f'cell ("{design}")')
    pin = text.find(f'pin("{clock}")', cell)
    if cell < 0 or pin < 0:
        raise ViewError(f"{path} has no pin {clock} of cell {design}")
    end = text.find("\n    pin(", pin + 1)
    body = text[pin:end if end > 0 else len(text)]
    capacitance = re.search(r"^\s*capacitance : ([\d.]+);", body, re.M)
    if not capacitance:
        raise ViewError(f"{path} gives {clock} no capacitance")
    delays = {}
    for kind in ("min", "max"):
        match = re.search(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\("([^"]+)"\)',
                          body)
        if not match:
            raise ViewError(f"{path} has no {kind}_clock_tree_path on {clock}")
        template, values = match.groups()
        if template not in templates:
            raise ViewError(f"{path} has no index for template {template}")
        delays[kind] = (templates[template], [float(value) for value in values.split(",")])
    arrivals = {slew: tuple(interpolate(*delays[kind], slew) for kind in ("min", "max")) for slew in SLEWS_PS}
    return float(capacitance.group(1)), arrivals


def read_mean_arrivals(path):
    """The mean clock arrivals noted at the end of a hand-off SDC"""
    with open(path) as stream:
        for line in stream:
            match = re.match(r"# Mean clock arrival at the registers, (\w+) corner: (.*)$", line)
            if match:
                arrivals = dict(re.findall(r"(\S+) ([-\d.]+) ps", match.group(2)))
                return match.group(1), {clock: float(value) for clock, value in arrivals.items()}
    raise ViewError(f"{path} notes no mean clock arrival")


def interpolate(index, values, at):
    for k in range(1, len(index)):
        if at <= index[k] or k == len(index) - 1:
            x0, x1, y0, y1 = index[k - 1], index[k], values[k - 1], values[k]
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    raise ViewError("empty delay table")


def straps(pins, height):
    """Full-height supply straps of each supply net on its top layer"""
    found = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        full = sorted({(layer, x0, x1) for layer, x0, y0, x1, y1 in pin["shapes"] if y0 == 0 and y1 == height})
        if not full:
            raise ViewError(f"supply pin {pin['name']} has no strap across the block")
        layers = {layer for layer, _, _ in full}
        if len(layers) != 1:
            raise ViewError(f"supply pin {pin['name']} has straps on {', '.join(sorted(layers))}")
        lefts = [x0 for _, x0, _ in full]
        pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        found[pin["name"]] = {"layer": full[0][0], "count": len(full), "width": full[0][2] - full[0][1],
                              "first": lefts[0], "last": lefts[-1], "pitch": min(pitches) if pitches else 0.0}
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    head = "+" + "+".join("=" * (width + 2) for width in widths) + "+"

    def format_row(row):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |"

    return "\n".join([line, format_row(header), head] + [part for row in rows for part in (format_row(row), line)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[],
                        help="timing view of a corner, for the clock's insertion delay")
    parser.add_argument("--columns", nargs=3, action="append", metavar=("BUS", "WIDTH", "COUNT"), default=[],
                        help="a bus of COUNT columns of WIDTH bits, tabled by column")
    parser.add_argument("--sdc", help="hand-off SDC of the main mode, with its note of the mean clock arrival")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--run", required=True, help="run whose layout the views come from")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    try:
        width, height, origin, pins = read_lef(arguments.lef, arguments.design)
        rows = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge, layer, x, y = place(pin, width, height)
            rows.append({"port": pin["name"], "direction": pin["direction"], "edge": edge, "layer": layer,
                         "x": x, "y": y})
        rows.sort(key=lambda row: (EDGES.index(row["edge"]), along(row), natural(row["port"])))
        column_tables = [(bus, columns(rows, bus, int(width_bits), int(count)))
                         for bus, width_bits, count in arguments.columns]
        supplies = straps(pins, height)
        mean = read_mean_arrivals(arguments.sdc) if arguments.sdc else None
        if mean and arguments.clock not in mean[1]:
            raise ViewError(f"{arguments.sdc} notes no mean arrival of {arguments.clock}")
        insertion = {corner: read_insertion(path, arguments.design, arguments.clock)
                     for corner, path in arguments.liberty}
    except (OSError, ViewError) as error:
        print(f"pin map: {error}", file=sys.stderr)
        return 1

    source = f"from the abstract and timing views of {arguments.design}, run {arguments.run}"
    with open(arguments.csv, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/pin_map.py {source}. Do not edit.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["port"], row["direction"], row["edge"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    # Parts are marked so that the notes can include each where it belongs
    text = [f".. Generated by scripts/pin_map.py {source}. Do not edit.", "", ".. part outline", ""]
    text += [f"The abstract of run {arguments.run} gives:", ""]
    text.append(table(["Item", "Value"], [
        ["Outline", f"{width:.3f} x {height:.3f} um ({width / height:.2f}:1)"],
        ["Area", f"{width * height:,.1f} um2"],
        ["Origin", f"lower left corner, ({origin[0]:g}, {origin[1]:g})"],
        ["Signal pins", f"{len(rows):,}"],
    ]))
    text += ["", ".. part edges", ""]

    counts = defaultdict(int)
    for row in rows:
        counts[(row["edge"], row["layer"])] += 1
    text += [f"Pins of run {arguments.run} by edge and layer:", ""]
    text.append(table(["Edge", "Layer", "Pins"],
                      [[edge, layer, f"{count:,}"] for (edge, layer), count in
                       sorted(counts.items(), key=lambda item: (EDGES.index(item[0][0]), natural(item[0][1])))]))
    text.append("")

    for edge in EDGES:
        edge_rows = [row for row in rows if row["edge"] == edge]
        if not edge_rows:
            continue
        direction = "south to north (y)" if edge in ("west", "east") else "west to east (x)"
        text += [f"{edge.capitalize()} edge, {direction}, run {arguments.run}:", ""]
        body = []
        for group in runs(edge_rows):
            layers = "/".join(sorted({row["layer"] for row in group["rows"]}, key=natural))
            body.append([run_name(group), f"{len(group['rows']):,}", layers,
                         f"{along(group['rows'][0]):.3f}", f"{along(group['rows'][-1]):.3f}"])
        text.append(table(["Pins, in order", "Count", "Layers", "First (um)", "Last (um)"], body))
        text.append("")

    text += [".. part columns", ""]
    for bus, (header, body) in column_tables:
        text += [f"Columns of ``{bus}`` along the south edge, run {arguments.run}:", "", table(header, body), ""]

    text += [".. part supply", ""]
    text += [f"Supply pins of run {arguments.run}:", ""]
    text.append(table(["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "First and last at x (um)"],
                      [[name, strap["layer"], strap["count"], f"{strap['width']:.3f}", f"{strap['pitch']:.3f}",
                        f"{strap['first']:.3f} and {strap['last']:.3f}"] for name, strap in sorted(supplies.items())]))
    text += ["", ".. part clock", ""]

    for corner, (capacitance, delays) in insertion.items():
        text += [f"Clock arrival at the sequential pins behind ``{arguments.clock}`` at {corner}, from the timing "
                 f"view of run {arguments.run}, whose pin has {capacitance:.2f} fF:", ""]
        body = [[f"{slew:g}", f"{early:.1f}", f"{late:.1f}"] for slew, (early, late) in delays.items()]
        text.append(table([f"Slew at {arguments.clock} (ps)", "Earliest (ps)", "Latest (ps)"], body))
        text.append("")
    if mean:
        corner, arrivals = mean
        text += [f"The port budgets count from the mean clock arrival at the registers, which the main mode's "
                 f"constraints of run {arguments.run} put {arrivals[arguments.clock]:.1f} ps after "
                 f"``{arguments.clock}`` at the {corner} corner.", ""]
    text += [".. part end", ""]

    with open(arguments.rst, "w") as stream:
        stream.write("\n".join(text))
    print(f"pin map: {len(rows)} signal pins of {arguments.design} written to {arguments.csv} and {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
