#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import numpy

from congestion_map import macro_sizes, read_def, write_png

COLORS = [(220, 30, 30), (30, 60, 220), (20, 150, 40), (200, 120, 0)]


def placed_cells(path, patterns):
    found = {pattern: [] for pattern in patterns}
    in_components = False
    statement = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.search(r"-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        statement = ""
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern):
                found[pattern].append((int(match.group(2)), int(match.group(3))))
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="Draws where the cells of a few name patterns are placed.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macro sizes, once a file")
    parser.add_argument("--cells", action="append", required=True, help="name pattern, once a color (red, blue, green, orange)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a um")
    args = parser.parse_args()
    if len(args.cells) > len(COLORS):
        sys.exit(f"at most {len(COLORS)} patterns")

    die, macros = read_def(args.def_file)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(4096)).group(1))
    sizes = macro_sizes(args.lef)
    found = placed_cells(args.def_file, args.cells)

    # Die edge black, macros grey, each pattern's cells as 3 x 3 pixel dots in its color.
    scale = args.scale
    width, height = die[2] - die[0], die[3] - die[1]
    image = numpy.full((int(height * scale) + 1, int(width * scale) + 1, 3), 255, numpy.uint8)
    image[[0, -1], :] = 0
    image[:, [0, -1]] = 0
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        image[int(y * scale):int((y + macro_height) * scale), int(x * scale):int((x + macro_width) * scale)] = 190
    for color, pattern in zip(COLORS, args.cells):
        if not found[pattern]:
            sys.exit(f"no placed cell matches {pattern}")
        for x, y in found[pattern]:
            column, row = int(x / units * scale), int(y / units * scale)
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = color
        print(f"{pattern}: {len(found[pattern])} cells")
    write_png(args.png, image[::-1].copy())


if __name__ == "__main__":
    main()
