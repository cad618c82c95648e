#!/usr/bin/env python3
"""Stream out the routed layout with the cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of library cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Read the DEF with the kit's layer map
    # The LEF files are named here in full, because the technology file names
    # them relative to a folder that the DEF does not live in, and vias would
    # then be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.def_file} has no cell {args.top}")

    # Empty the cells that the DEF reader made from LEF, except its vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Merge the cell layouts
    for name in args.gds:
        print(f"merging {name}")
        layout.read(name)

    # Copy the top cell and what it uses into a clean layout
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    # Check that every cell has a layout, unless it may be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in result.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout, which is allowed")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"error: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

    # Write the stream
    result.write(args.out)
    print(f"wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
