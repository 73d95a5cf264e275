#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

from congestion_map import macro_sizes, read_def, write_png

VIOLATION = re.compile(r"violation type: ([^\n]+)\n.*?bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - "
                       r"\(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)", re.S)


def read_violations(path):
    text = open(path).read()
    violations = []
    for match in VIOLATION.finditer(text):
        kind, x0, y0, x1, y1, layer = match.groups()
        violations.append((kind.strip(), layer, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    if text.count("violation type") != len(violations):
        sys.exit(f"{path}: {text.count('violation type')} violations, {len(violations)} parsed")
    return violations


def main():
    parser = argparse.ArgumentParser(description="Bins the router's DRC report by area, layer and type.")
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bin", type=float, default=10.0, help="bin size of the tables in um")
    parser.add_argument("--png", help="picture of the violations in squares of --square um")
    parser.add_argument("--square", type=float, default=2.0)
    parser.add_argument("--full", type=int, default=1000, help="count of a square drawn in full red")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um in the picture")
    args = parser.parse_args()

    violations = read_violations(args.report)
    die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    width, height = die[2] - die[0], die[3] - die[1]

    # TABLES
    print(f"violations: {len(violations)}")
    for title, key in (("by layer", 1), ("by type", 0)):
        print(title)
        for name, count in collections.Counter(violation[key] for violation in violations).most_common(8):
            print(f"  {name:24s} {count:8d}")
    columns = int(numpy.ceil(width / args.bin))
    by_column = numpy.zeros(columns, int)
    for _, _, x, _ in violations:
        by_column[min(int(x / args.bin), columns - 1)] += 1
    print(f"by {args.bin:g} um column, west to east")
    for column in range(columns):
        print(f"  x {column * args.bin:6.1f} {by_column[column]:8d}")

    if not args.png:
        return

    # PICTURE
    # Macros are grey, and each square goes from white to full red as its
    # count reaches --full.
    scale = args.scale
    image = numpy.full((int(height * scale) + 1, int(width * scale) + 1, 3), 255, numpy.uint8)
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        image[int(y * scale):int((y + macro_height) * scale), int(x * scale):int((x + macro_width) * scale)] = 190
    squares = numpy.zeros((int(height / args.square) + 1, int(width / args.square) + 1))
    for _, _, x, y in violations:
        squares[int(y / args.square), int(x / args.square)] += 1
    pixels = int(args.square * scale)
    for row, column in zip(*numpy.nonzero(squares)):
        level = min(squares[row, column] / args.full, 1.0) ** 0.5
        block = image[row * pixels:(row + 1) * pixels, column * pixels:(column + 1) * pixels]
        block[:, :, 0] = 255
        block[:, :, 1] = block[:, :, 2] = int(255 * (1 - level) * 0.85)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(args.png, image[::-1].copy())


if __name__ == "__main__":
    main()
