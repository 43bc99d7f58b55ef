#!/usr/bin/env python3
# =============================================================================
# def2gds.py : routed DEF and cell layouts merged into GDS
# =============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"def2gds: missing input {path}")

    # Reader settings from the kit, with absolute paths: the technology's
    # own are taken from the DEF's folder, and a missing LEF there loses
    # the vias with a warning only.
    tech = db.Technology()
    tech.load(os.path.abspath(args.tech))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    map_file = lefdef.map_file
    if map_file and not os.path.isabs(map_file):
        lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), map_file)
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # Cell abstracts give way to the cells' own layouts
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            placed.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)

    empty = sorted(name for name in placed
                   if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"def2gds: no layout for {', '.join(empty)}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))
    merged.write(args.out)

    print(f"def2gds: {args.out} with {len(placed)} cell masters, "
          f"{merged.top_cell().bbox().width() * merged.dbu:.2f} x "
          f"{merged.top_cell().bbox().height() * merged.dbu:.2f} um")


if __name__ == "__main__":
    main()
