#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge the cells' own layouts into it."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--technology", required=True, help="KLayout .lyt with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LEF files are given by path here, because the .lyt names them relative
    # to the DEF's folder and a DEF streamed from elsewhere loses its vias.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # LEF shapes of the cells are dropped, so that only their GDS is kept.
    # Vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in result.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"black box: {cell.name}")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors, nothing written")

    # No time stamps, so that the same layout streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.output, save)
    print(f"wrote {args.output}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
