import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", default="^$")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LAYOUT FROM THE DEF
    # The LEF files are named by their full paths, since the technology's own
    # paths count from the DEF's folder and a missing one only warns.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # CELL LAYOUTS
    # Every cell but the top and the vias loses the abstract that the LEF gave
    # it, and takes its shapes from the GDS files. The partition's GDS holds
    # the kit's cells too, so a later file replaces a cell rather than adding
    # a second copy of its shapes.
    keep = {top.cell_index()}
    for cell in layout.each_cell():
        if cell.cell_index() not in keep and not cell.name.startswith("VIA"):
            cell.clear()
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, cell_options)

    # MISSING CELLS
    black_box = re.compile(args.black_box)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not black_box.fullmatch(cell.name):
            empty.append(cell.name)
        elif cell.is_empty():
            print(f"black box: {cell.name}")
    if empty:
        sys.exit(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    # OUTPUT
    # Only the top's own tree is written, so cells of the GDS files that the
    # design doesn't use are left out.
    result = db.Layout()
    result.dbu = layout.dbu
    copy = result.create_cell(args.top)
    copy.copy_tree(top)
    result.write(args.output)
    print(f"wrote {args.output}: {result.cells()} cells")


if __name__ == "__main__":
    main()
