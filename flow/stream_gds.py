"""Merge a routed DEF with the kit's cell layouts into one GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks, top cell first")
    parser.add_argument("--black-boxes", nargs="*", default=[],
                        help="macros that have no layout in the kit and stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by full ones, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # Cells take their drawn layout from the kit, not their LEF view
    kit_cells = set()
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.name in kit_cells:
            cell.clear()
    for path in arguments.cells:
        layout.read(path)

    # A block's own GDS takes the place of its abstract. Its copies of the
    # kit's cells are dropped in favour of those already read.
    for path in arguments.blocks:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        abstract = layout.cell(name)
        if abstract is None:
            print(f"block {name} of {path} is not in the design", file=sys.stderr)
            return 1
        layout.rename_cell(abstract.cell_index(), name + "_abstract")
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, options)
        drawn = layout.cell(name)
        for parent in list(abstract.each_parent_cell()):
            for instance in layout.cell(parent).each_inst():
                if instance.cell_index == abstract.cell_index():
                    instance.cell_index = drawn.cell_index()
        layout.delete_cell(abstract.cell_index())

    # Only the design's own tree goes into the output
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    faults = []
    for cell in merged.each_cell():
        if cell.name in arguments.black_boxes:
            cell.clear()
            print(f"{cell.name} stays an empty black box")
        elif cell.is_empty() and cell.name != arguments.top:
            faults.append(f"cell {cell.name} has no layout")
        if cell.name != arguments.top and cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is not placed")
    if faults:
        print("\n".join(faults), file=sys.stderr)
        return 1

    merged.write(arguments.output)
    print(f"Wrote {arguments.output}: {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
