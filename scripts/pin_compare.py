#!/usr/bin/env python3
"""Compares the engine's pins with the committed pin map, name by name"""
import argparse
import csv
import sys


def read_pins(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    pins = {}
    for row in csv.DictReader(rows):
        pins[row["port"]] = (row["direction"], row["edge"], row["layer"], row["x_um"], row["y_um"])
    if not pins:
        sys.exit(f"pin compare: {path} holds no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="committed pin map")
    parser.add_argument("--layout", required=True, help="pin map of the layout under test")
    options = parser.parse_args()

    reference = read_pins(options.reference)
    layout = read_pins(options.layout)
    faults = []
    for port in sorted(set(reference) - set(layout)):
        faults.append(f"{port} is missing")
    for port in sorted(set(layout) - set(reference)):
        faults.append(f"{port} is new")
    for port in sorted(set(reference) & set(layout)):
        if reference[port] != layout[port]:
            faults.append(f"{port} moved: {' '.join(reference[port])} -> {' '.join(layout[port])}")
    for fault in faults[:20]:
        print(f"pin compare: {fault}")
    if faults:
        sys.exit(f"pin compare: {len(faults)} of {len(reference)} pins differ from {options.reference}")
    print(f"pin compare: all {len(reference)} pins as in {options.reference}")


if __name__ == "__main__":
    main()
