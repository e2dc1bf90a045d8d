#!/usr/bin/env python3
# ==============================================================================
# gds_merge.py : stream a DEF to GDS with the kit's cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, cells kept as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so every LEF is
    # given here by its full path instead
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    design = layout.top_cell()

    # Cells get their drawn layout in place of the LEF view; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Each instantiated cell needs a layout, except those allowed empty
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in design.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"black box {cell.name}")
            else:
                empty.append(cell.name)
    if empty:
        print(f"error: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
        return 1

    # Only the design and what it calls go into the file
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(design.name)
    top.copy_tree(design)
    result.write(arguments.out)
    print(f"wrote {arguments.out}: {design.name}, {len(list(top.each_inst()))} instances, "
          f"{result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
