"""Read a hand-off GDS back and check its top cell."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="name that the single top cell must have")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
        print(f"view check: {arguments.gds} is missing or empty")
        return 1

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"view check: {arguments.gds} does not load: {error}")
        return 1

    names = [cell.name for cell in layout.top_cells()]
    if names != [arguments.top]:
        print(f"view check: {arguments.gds} has top cells {', '.join(names) or 'none'}, not {arguments.top}")
        return 1

    top = layout.top_cell()
    box = top.dbbox()
    if top.is_empty() or box.empty() or box.area() == 0:
        print(f"view check: {arguments.gds} has an empty top cell {arguments.top}")
        return 1

    print(f"{arguments.gds}: {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {top.child_instances()} placements in the top cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
