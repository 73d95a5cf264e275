#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

MARKER = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?"
                    r"capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
                    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_markers(path):
    text = open(path).read()
    markers = []
    for match in MARKER.finditer(text):
        direction, capacity, usage, _, x0, y0, x1, y1 = match.groups()
        markers.append((direction[0], int(capacity), int(usage),
                        (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    if text.count("violation type") != len(markers):
        sys.exit(f"{path}: {text.count('violation type')} markers, {len(markers)} parsed")
    return markers


def read_def(path):
    units = None
    die = None
    macros = []
    masters = set()
    in_components = False
    statement = ""
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(fake\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              statement, re.S)
            if match:
                macros.append((match.group(1), match.group(2), int(match.group(3)) / units,
                               int(match.group(4)) / units, match.group(5)))
                masters.add(match.group(2))
            statement = ""
    return die, macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 3 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Bins a global-route congestion report by area.")
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--png", help="picture of the worst usage in each um of the die")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um in the picture")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    markers = read_markers(args.report)
    die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    width, height = die[2] - die[0], die[3] - die[1]

    # BINS
    columns = int(numpy.ceil(width / args.bin))
    rows = int(numpy.ceil(height / args.bin))
    worst = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    count = {"H": numpy.zeros((rows, columns), int), "V": numpy.zeros((rows, columns), int)}
    for direction, capacity, usage, x, y in markers:
        column = min(int(x / args.bin), columns - 1)
        row = min(int(y / args.bin), rows - 1)
        ratio = usage / capacity if capacity else float("inf")
        worst[direction][row, column] = max(worst[direction][row, column], ratio)
        count[direction][row, column] += 1

    horizontal = sum(1 for marker in markers if marker[0] == "H")
    print(f"markers: {len(markers)} ({horizontal} horizontal, {len(markers) - horizontal} vertical)")
    for direction, name in (("H", "horizontal"), ("V", "vertical")):
        print(f"{name}: worst {args.bin:g} um bins (x0 y0, overflowing gcells, worst usage)")
        order = numpy.argsort(-count[direction], axis=None)[:args.top]
        for index in order:
            row, column = divmod(int(index), columns)
            if count[direction][row, column] == 0:
                break
            print(f"  {column * args.bin:6.1f} {row * args.bin:6.1f}  {count[direction][row, column]:5d}"
                  f"  {100 * worst[direction][row, column]:4.0f}%")

    # ROWS AND COLUMNS
    print(f"overflowing gcells by {args.bin:g} um row, south to north (horizontal, vertical)")
    for row in range(rows):
        print(f"  y {row * args.bin:6.1f}  {count['H'][row].sum():6d} {count['V'][row].sum():6d}")
    print(f"overflowing gcells by {args.bin:g} um column, west to east (horizontal, vertical)")
    for column in range(columns):
        print(f"  x {column * args.bin:6.1f}  {count['H'][:, column].sum():6d} {count['V'][:, column].sum():6d}")

    if not args.png:
        return

    # PICTURE
    # Macros are grey, horizontal overflow red and vertical overflow blue,
    # brighter for a larger overflow.
    scale = args.scale
    image = numpy.full((int(height * scale) + 1, int(width * scale) + 1, 3), 255, numpy.uint8)
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        image[int(y * scale):int((y + macro_height) * scale), int(x * scale):int((x + macro_width) * scale)] = 190
    heat = {"H": numpy.zeros(image.shape[:2]), "V": numpy.zeros(image.shape[:2])}
    for direction, capacity, usage, x, y in markers:
        over = min((usage - capacity) / max(capacity, 1), 1.0)
        pixel_y, pixel_x = int(y * scale), int(x * scale)
        block = heat[direction][max(pixel_y - 1, 0):pixel_y + 1, max(pixel_x - 1, 0):pixel_x + 1]
        numpy.maximum(block, 0.3 + 0.7 * over, out=block)
    red, blue = heat["H"], heat["V"]
    marked = (red > 0) | (blue > 0)
    image[marked, 0] = (255 * numpy.maximum(red, 0.25 * blue))[marked].astype(numpy.uint8)
    image[marked, 1] = (80 * (1 - numpy.maximum(red, blue)))[marked].astype(numpy.uint8)
    image[marked, 2] = (255 * numpy.maximum(blue, 0.25 * red))[marked].astype(numpy.uint8)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(args.png, image[::-1].copy())


if __name__ == "__main__":
    main()
