#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Ordered as in the integration notes; the first pattern that fits a pin names its group.
GROUPS = [
    ("leaf", r"leaf_"),
    ("lookup port 0", r"lookup0_"),
    ("lookup port 1", r"lookup1_"),
    ("lookup port 2", r"lookup2_"),
    ("lookup port 3", r"lookup3_"),
    ("L1 requests and credits", r"l1_request"),
    ("clk", r"clk$"),
    ("scan", r"scan_"),
    ("rst_n", r"rst_n$"),
    ("L1 fill", r"l1_fill_"),
    ("node-return in", r"node_return_in_"),
    ("node-return out", r"node_return_out_"),
    ("APB", r"apb_|pclk$|presetn$"),
]
ON_EDGE = 0.0005                                  # um


class LefError(Exception):
    pass


def read_pins(path):
    size = None
    pins = {}
    supplies = defaultdict(list)
    pin = use = layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise LefError(f"{path}:{number}: RECT not understood: {line.strip()}")
                if use in ("POWER", "GROUND"):
                    supplies[pin].append((layer, box))
                elif pin in pins:
                    raise LefError(f"{path}:{number}: signal pin {pin} has more than one shape")
                else:
                    pins[pin] = (layer, box)
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if size is None:
        raise LefError(f"{path}: no SIZE")
    if not pins:
        raise LefError(f"{path}: no signal pin")
    return size, pins, supplies


def place(size, name, box):
    width, height = size
    x0, y0, x1, y1 = box
    if x0 <= ON_EDGE:
        return "west", (y0 + y1) / 2
    if x1 >= width - ON_EDGE:
        return "east", (y0 + y1) / 2
    if y0 <= ON_EDGE:
        return "south", (x0 + x1) / 2
    if y1 >= height - ON_EDGE:
        return "north", (x0 + x1) / 2
    raise LefError(f"pin {name} is at no edge")


def main():
    parser = argparse.ArgumentParser(description="pin groups of a block abstract: edge, layer, count and span")
    parser.add_argument("lef")
    arguments = parser.parse_args()
    try:
        size, pins, supplies = read_pins(arguments.lef)
        groups = defaultdict(list)
        for name, (layer, box) in pins.items():
            group = next((label for label, pattern in GROUPS if re.match(pattern, name)), None)
            if group is None:
                raise LefError(f"pin {name} fits no group")
            edge, position = place(size, name, box)
            groups[group].append((position, name, edge, layer))
    except (LefError, OSError) as error:
        print(f"ERROR pin_groups: {error}", file=sys.stderr)
        return 1

    print(f"{'group':24} {'pins':>5} {'edge':6} {'layer':5} {'from':>8} {'to':>8}  (um along the edge)")
    for label, _ in GROUPS:
        members = sorted(groups[label])
        if not members:
            print(f"ERROR pin_groups: no pin in group {label}", file=sys.stderr)
            return 1
        edges = "/".join(sorted({member[2] for member in members}))
        layers = "/".join(sorted({member[3] for member in members}))
        print(f"{label:24} {len(members):5d} {edges:6} {layers:5} {members[0][0]:8.3f} {members[-1][0]:8.3f}")
    for name in ("scan_en", "pclk", "presetn", "node_return_in_valid", "node_return_out_valid"):
        if name in pins:
            edge, position = place(size, name, pins[name][1])
            print(f"{name:24} {edge} {position:.3f}")
    bits = sorted(int(match.group(1)) for match in (re.match(r"node_return_in_data\[(\d+)\]$", name) for name in pins)
                  if match)
    apart = 0
    for bit in bits:
        outgoing = pins.get(f"node_return_out_data[{bit}]")
        if outgoing is None or abs(place(size, "", outgoing[1])[1] - place(size, "", pins[f"node_return_in_data[{bit}]"][1])[1]) > ON_EDGE:
            apart += 1
    print(f"node-return bits at different heights in and out: {apart} of {len(bits)}")
    for net, shapes in sorted(supplies.items()):
        layers = "/".join(sorted({layer for layer, _ in shapes}))
        print(f"{net:24} {len(shapes):5d} straps on {layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
