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
        return design.tracks[(layer.name, across_axis)]
    low, high = (design.die[1], design.die[3]) if across_axis == "Y" else (design.die[0], design.die[2])
    count = int((high - low) / layer.pitch)
    return low + layer.pitch / 2, count, layer.pitch


def layer_share(design, layer, nets):
    """Share of the layer's track length inside the core that the straps take, and the count of tracks there.

    A point of a track is taken where a minimum-width wire on it would come closer to a strap than the
    spacing that the strap's width asks for. Vias are left out, since their metal lies on the straps."""
    horizontal = layer.direction == "HORIZONTAL"
    across_axis = "Y" if horizontal else "X"
    start, count, step = track_positions(design, layer, across_axis)
    core_x0, core_y0, core_x1, core_y1 = design.core()
    across_low, across_high = (core_y0, core_y1) if horizontal else (core_x0, core_x1)
    along_low, along_high = (core_x0, core_x1) if horizontal else (core_y0, core_y1)
    inside = [track for track in range(count) if across_low <= start + track * step <= across_high]
    if not inside:
        raise InputError(f"no {layer.name} track inside the core")

    taken = defaultdict(list)
    for shape in design.special_shapes:
        if shape.layer != layer.name or shape.net not in nets:
            continue
        low, high = (shape.y0, shape.y1) if horizontal else (shape.x0, shape.x1)
        along = (shape.x0, shape.x1) if horizontal else (shape.y0, shape.y1)
        along = (max(along[0], along_low), min(along[1], along_high))
        if along[1] <= along[0]:
            continue
        keep_away = layer.spacing_for(high - low) + layer.width / 2
        first = max(inside[0], math.ceil((low - keep_away - start) / step - 1e-9))
        last = min(inside[-1], math.floor((high + keep_away - start) / step + 1e-9))
        for track in range(first, last + 1):
            position = start + track * step
            if low - keep_away < position < high + keep_away:
                taken[track].append(along)

    total = len(inside) * (along_high - along_low)
    return sum(merged_length(spans) for spans in taken.values()) / total, len(inside)


def main():
    parser = argparse.ArgumentParser(description="share of the M6 and M7 tracks that the power grid takes")
    parser.add_argument("def_file", help="DEF with the power grid as special nets")
    parser.add_argument("--lef", required=True, action="append", help="technology LEF")
    parser.add_argument("--layers", default="M5,M6,M7", help="layers to report")
    parser.add_argument("--limited", default="M6,M7", help="layers held to the limit")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--limit", type=float, default=25.0, help="highest share in percent on each limited layer")
    arguments = parser.parse_args()
    nets = set(arguments.nets.split(","))
    limited = set(arguments.limited.split(","))

    try:
        library = read_lef(arguments.lef)
        design = read_def(arguments.def_file, with_nets=False)
        if "SPECIALNETS" not in design.sections:
            raise InputError(f"{arguments.def_file}: no SPECIALNETS section")
        results = []
        for name in arguments.layers.split(","):
            if name not in library.layers or not library.layers[name].pitch:
                raise InputError(f"layer {name} or its pitch is missing from the LEF")
            results.append((name, *layer_share(design, library.layers[name], nets)))
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL grid_share: cannot read the layout: {error}")
        return 2

    failed = False
    for name, taken, count in results:
        if taken == 0:
            verdict = "FAIL"
        elif name in limited:
            verdict = "PASS" if 100 * taken <= arguments.limit else "FAIL"
        else:
            verdict = "NOTE"
        failed |= verdict == "FAIL"
        limit = f"limit {arguments.limit:g}%" if name in limited else "no limit"
        print(f"{verdict} grid_share {name}: straps take {100 * taken:.1f}% of the track length of {count} tracks "
              f"in the core ({limit})" + ("; no strap on this layer" if taken == 0 else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
