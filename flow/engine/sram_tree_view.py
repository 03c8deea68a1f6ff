"""Copy an SRAM's Liberty view with an insertion delay on its clock pin.

The tree builder takes a sink's insertion delay from the clock tree path
arcs of its clock pin, and reaches the pin that much ahead of the registers.
The copy is made at run time for the clock tree and later layout stages and
is never committed. Timing is unchanged, since the timer does not use these
arcs.
"""

import argparse
import re
import sys

ARC = """        timing() {{
            timing_type : {kind}_clock_tree_path;
            timing_sense : positive_unate;
            cell_rise(scalar) {{ values("{delay}"); }}
            cell_fall(scalar) {{ values("{delay}"); }}
        }}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--delay-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty")
    arguments = parser.parse_args()

    with open(arguments.liberty) as stream:
        text = stream.read()
    if "clock_tree_path" in text:
        print(f"{arguments.liberty} has clock tree path arcs already", file=sys.stderr)
        return 1

    # The arcs go first in the clock pin's group
    opening = re.compile(r"^\s*pin\s*\(\s*" + re.escape(arguments.pin) + r"\s*\)\s*\{[^\n]*\n", re.MULTILINE)
    found = list(opening.finditer(text))
    if len(found) != 1:
        print(f"{arguments.liberty} has {len(found)} groups of pin {arguments.pin}", file=sys.stderr)
        return 1
    delay = f"{arguments.delay_ns:.4f}"
    arcs = "".join(ARC.format(kind=kind, delay=delay) for kind in ("max", "min"))
    end = found[0].end()

    with open(arguments.output, "w") as stream:
        stream.write(text[:end] + arcs + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
