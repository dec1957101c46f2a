#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="name pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The layer map and reader settings come from the platform's technology.
    # Its LEF paths are relative to where it was written, so they are replaced.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    # Every cell of the DEF is left empty under its own name, and the cell
    # libraries are then read into the same layout, which fills those cells.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.def_file}: {len(tops)} top cells")
    top_name = tops[0].name

    for path in args.gds:
        layout.read(path)

    # Library cells that the design does not use become top cells of their own.
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()

    missing = []
    allowed = []
    for cell in layout.each_cell():
        if cell.name == top_name:
            continue
        if cell.is_ghost_cell() or cell.bbox().empty():
            if args.allow_empty and fnmatch.fnmatch(cell.name, args.allow_empty):
                allowed.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.write(args.out)
    print(f"{args.out}: top cell {top_name}, {layout.cells()} cells, "
          f"{len(allowed)} left empty ({' '.join(sorted(allowed))})")


if __name__ == "__main__":
    main()
