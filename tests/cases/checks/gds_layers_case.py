#!/usr/bin/env python3
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def main():
    kind, path = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("other_top" if kind == "no_top" else "fetlar_pfu")
    cell = layout.create_cell("cell_a")

    # Every metal is drawn once in a cell that is placed twice, and once more
    # in the top.
    for name, number in METALS.items():
        if kind == "empty_m3" and name == "M3":
            continue
        layer = layout.layer(number, 0)
        cell.shapes(layer).insert(db.Box(0, 0, 400, 80))
        top.shapes(layer).insert(db.Box(0, 1000, 4000, 1080))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(0, 0))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(2000, 0))))

    if kind == "m8":
        cell.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 400, 80))
    elif kind == "v7_pin":
        top.shapes(layout.layer(75, 251)).insert(db.Box(0, 2000, 80, 2080))
    elif kind == "extra_top":
        layout.create_cell("stray").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 80, 80))
    layout.write(path)


if __name__ == "__main__":
    main()
