#!/usr/bin/env python3
import argparse
import re

import numpy

from congestion_map import macro_sizes, read_def, write_png

BOX = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)")


def panel(report, def_file, sizes, scale, cell):
    die, macros = read_def(def_file)
    width, height = die[2], die[3]
    counts = numpy.zeros((int(height / cell) + 1, int(width / cell) + 1))
    with open(report) as lines:
        for line in lines:
            match = BOX.search(line)
            if match:
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                counts[min(int(y / cell), counts.shape[0] - 1), min(int(x / cell), counts.shape[1] - 1)] += 1
    rows, columns = int(height * scale), int(width * scale)
    image = numpy.full((rows, columns, 3), 255, numpy.uint8)
    for _, master, x, y, _ in macros:
        macro_width, macro_height = sizes[master]
        image[int(y * scale):int((y + macro_height) * scale), int(x * scale):int((x + macro_width) * scale)] = 190

    # Red on a log scale, from one to 1,000 violations a square
    level = numpy.clip(numpy.log10(numpy.maximum(counts, 1)) / 3.0, 0, 1)
    big = numpy.kron(level, numpy.ones((int(cell * scale), int(cell * scale))))[:rows, :columns]
    marked = big > 0
    image[marked, 0] = 255
    image[marked, 1] = (220 * (1 - big[marked])).astype(numpy.uint8)
    image[marked, 2] = (220 * (1 - big[marked])).astype(numpy.uint8)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    return image[::-1], int(counts.sum())


def main():
    parser = argparse.ArgumentParser(description="router violations by area, one panel for each report and DEF")
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF")
    parser.add_argument("--cell", type=float, default=2.0, help="square size in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("pairs", nargs="+", help="REPORT DEF ...")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("give a DEF for every report")
    sizes = macro_sizes(args.lef)
    panels = []
    for report, def_file in zip(args.pairs[::2], args.pairs[1::2]):
        image, total = panel(report, def_file, sizes, args.scale, args.cell)
        print(f"{report}: {total} violations")
        if panels:
            panels.append(numpy.full((6, image.shape[1], 3), 255, numpy.uint8))
        panels.append(image)
    width = max(image.shape[1] for image in panels)
    padded = [numpy.pad(image, ((0, 0), (0, width - image.shape[1]), (0, 0)), constant_values=255) for image in panels]
    write_png(args.png, numpy.concatenate(padded).copy())


if __name__ == "__main__":
    main()
