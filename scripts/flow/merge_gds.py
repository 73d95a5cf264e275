#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a DEF out to GDS with the cells' own layouts")
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, so every
    # LEF is named here by its full path and nothing beside the DEF is read.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"[ERROR] no cell {arguments.top} in {arguments.def_file}")
        return 1

    # CELL LAYOUTS
    # The DEF reader makes each master from its LEF. Those shapes go, and the
    # GDS files fill the cells of the same names. Via cells stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Only the design's own tree is kept, which drops the libraries' unused cells.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.name == arguments.top or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"[INFO] {cell.name} has no layout and stays empty")
        else:
            print(f"[ERROR] {cell.name} has no layout in the GDS files")
            errors += 1
    orphans = [cell.name for cell in merged.top_cells() if cell.name != arguments.top]
    for name in orphans:
        print(f"[ERROR] cell {name} is outside {arguments.top}")
    errors += len(orphans)
    if errors:
        return 1

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(arguments.output, save_options)
    print(f"[INFO] wrote {arguments.output}: {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
