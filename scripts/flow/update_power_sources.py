#!/usr/bin/env python3
import argparse
import re

# Rewrites the feed points of the sign-off configuration from the grid stage's list.
POINTS = re.compile(r"sources\.(\w+) = (\[.*\])\s*$")


def block(net, points):
    items = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points]
    rows = ["    " + ", ".join(items[i:i + 4]) + "," for i in range(0, len(items), 4)]
    return f"sources.{net} = [\n" + "\n".join(rows) + "\n]\n"


def main():
    parser = argparse.ArgumentParser(description="copy the grid stage's feed points into the configuration")
    parser.add_argument("configuration")
    parser.add_argument("grid_sources")
    args = parser.parse_args()
    points = {}
    with open(args.grid_sources) as lines:
        for line in lines:
            match = POINTS.match(line)
            if match:
                points[match.group(1)] = [tuple(point) for point in eval(match.group(2), {})]
    text = open(args.configuration).read()
    for net in ("VDD", "VSS"):
        if net not in points:
            raise SystemExit(f"no sources.{net} in {args.grid_sources}")
        text, count = re.subn(rf"sources\.{net} = \[\n(?:    .*\n)+\]\n", block(net, points[net]), text)
        if count != 1:
            raise SystemExit(f"sources.{net} not found once in {args.configuration}")
    open(args.configuration, "w").write(text)


if __name__ == "__main__":
    main()
