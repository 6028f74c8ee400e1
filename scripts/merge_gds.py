#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def read_def(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="partitions first, then the cell libraries")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")

    # CELL LAYOUTS
    # The DEF reader makes each cell from its LEF abstract. Those are emptied and filled from the GDS
    # files instead. A later file overwrites a cell that an earlier one gave, so that the cells that a
    # partition's GDS brings along are taken once. The reader's via cells stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, options)

    # Only the design's own tree is written, so that cells of the libraries that it does not use stay out.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no layout and stays empty, as allowed")
        else:
            print(f"merge: ERROR {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge: ERROR {cell.name} is placed nowhere")
            errors += 1

    merged.write(args.out)
    print(f"merge: {args.out} with {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
