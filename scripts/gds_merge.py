#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.def_file, args.map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"gds merge: {path} is missing")

    # lef files are given by absolute path, since a technology file would look for them beside the def
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds merge: {args.def_file} gives {len(layout.top_cells())} top cells")
    top = layout.top_cell()

    # the def reader draws each via as a cell of its own, named VIA_*
    children = [layout.cell(index) for index in top.each_child_cell()]
    vias = [cell for cell in children if cell.name.startswith("VIA_")]
    used = [cell for cell in children if not cell.name.startswith("VIA_")]
    unknown = sorted(cell.name for cell in used if cell.name not in lef_macros(args.lef))
    if unknown:
        sys.exit(f"gds merge: no LEF gives {', '.join(unknown)}")
    if not vias:
        sys.exit("gds merge: the layout holds no via, so the def was not read with its technology")

    # lef abstracts are emptied and filled again from the gds files, matched by name
    for cell in used:
        cell.clear()
    for path in args.gds:
        layout.read(path)
    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())
    empty = sorted(cell.name for cell in used if cell.is_empty())
    if empty:
        sys.exit(f"gds merge: no layout for {', '.join(empty)}")

    layout.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds merge: {top.name} with {instances} instances of {len(used)} cells and {len(vias)} vias, "
          f"{len(extra)} unused library cells dropped, written to {args.out}")


if __name__ == "__main__":
    main()
