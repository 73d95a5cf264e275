#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict

from layout_reader import InputError, read_def, read_lef


def merged_length(intervals):
    total = 0.0
    end = -math.inf
    for low, high in sorted(intervals):
        if high <= end:
            continue
        total += high - max(low, end)
        end = high
    return total


def track_positions(design, layer, across_axis):
    if (layer.name, across_axis) in design.tracks:
        start, count, step = design.tracks[(layer.name, across_axis)]
        return start, count, step
    low, high = (design.die[1], design.die[3]) if across_axis == "Y" else (design.die[0], design.die[2])
    count = int((high - low) / layer.pitch)
    return low + layer.pitch / 2, count, layer.pitch


def layer_share(design, layer):
    """Taken and covered shares of the layer's tracks, weighted by length along each track."""
    horizontal = layer.direction == "HORIZONTAL"
    across_axis = "Y" if horizontal else "X"
    start, count, step = track_positions(design, layer, across_axis)
    if count <= 0:
        raise InputError(f"no {layer.name} tracks across the die")
    along_length = (design.die[2] - design.die[0]) if horizontal else (design.die[3] - design.die[1])

    taken = defaultdict(list)
    covered = defaultdict(list)
    for shape in design.special_shapes:
        if shape.layer != layer.name:
            continue
        low, high = (shape.y0, shape.y1) if horizontal else (shape.x0, shape.x1)
        along = (shape.x0, shape.x1) if horizontal else (shape.y0, shape.y1)
        # A minimum-width wire on a track closer than the strap's spacing cannot be routed there.
        keep_away = layer.spacing_for(high - low) + layer.width / 2
        first = max(0, math.ceil((low - keep_away - start) / step - 1e-9))
        last = min(count - 1, math.floor((high + keep_away - start) / step + 1e-9))
        for track in range(first, last + 1):
            position = start + track * step
            if low - keep_away < position < high + keep_away:
                taken[track].append(along)
            if low <= position <= high:
                covered[track].append(along)

    total = count * along_length
    taken_share = sum(merged_length(spans) for spans in taken.values()) / total
    covered_share = sum(merged_length(spans) for spans in covered.values()) / total
    return taken_share, covered_share, count


def main():
    parser = argparse.ArgumentParser(description="share of the M6 and M7 tracks that the power grid takes")
    parser.add_argument("def_file", help="DEF with the power grid as special nets")
    parser.add_argument("--lef", required=True, action="append", help="technology LEF")
    parser.add_argument("--layers", default="M6,M7")
    parser.add_argument("--limit", type=float, default=25.0, help="highest share in percent on each layer")
    arguments = parser.parse_args()

    try:
        library = read_lef(arguments.lef)
        design = read_def(arguments.def_file, with_nets=False)
        if "SPECIALNETS" not in design.sections:
            raise InputError(f"{arguments.def_file}: no SPECIALNETS section")
        results = []
        for name in arguments.layers.split(","):
            if name not in library.layers or not library.layers[name].pitch:
                raise InputError(f"layer {name} or its pitch is missing from the LEF")
            results.append((name, *layer_share(design, library.layers[name])))
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL grid_share: cannot read the layout: {error}")
        return 2

    failed = False
    for name, taken, covered, count in results:
        verdict = "PASS" if 100 * taken <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        if covered == 0:
            verdict = "FAIL"
            failed = True
        print(f"{verdict} grid_share {name}: straps take {100 * taken:.1f}% of {count} tracks "
              f"(limit {arguments.limit:g}%), and cover {100 * covered:.1f}%"
              + ("; no strap on this layer" if covered == 0 else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
