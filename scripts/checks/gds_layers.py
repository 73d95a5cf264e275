#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


def read_layer_map(path):
    """Stream layer numbers of the metals (M1, M2, ...) and cuts (V0, V1, ...) in a KLayout technology file."""
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"'([MV]\d+) : (\d+)/\d+'", text):
        if numbers.setdefault(name, int(layer)) != int(layer):
            raise InputError(f"{path}: {name} is mapped to two layer numbers")
    if not any(name.startswith("M") for name in numbers):
        raise InputError(f"{path}: no metal layer in the layer map")
    return numbers


def flat_counts(layout, top):
    """Shapes on each stream layer number in the whole tree under the top cell."""
    placements = defaultdict(int)
    placements[top.cell_index()] = 1
    for cell_index in layout.each_cell_top_down():
        times = placements.get(cell_index, 0)
        if times == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] += times * instance.size()
    counts = defaultdict(int)
    for layer_index in layout.layer_indexes():
        number = layout.get_info(layer_index).layer
        for cell_index, times in placements.items():
            counts[number] += times * layout.cell(cell_index).shapes(layer_index).size()
    return counts


def main():
    parser = argparse.ArgumentParser(description="layers of the final GDS against the seven-metal stack")
    parser.add_argument("gds_file")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--top", default="fetlar_pfu", help="name of the design's top cell")
    parser.add_argument("--top-metal", type=int, default=7, help="highest metal allowed")
    parser.add_argument("--expect", default="M1,M2,M3,M4,M5,M6,M7", help="layers that must hold shapes")
    arguments = parser.parse_args()

    try:
        import klayout.db as db

        numbers = read_layer_map(arguments.layer_map)
        expected = [name for name in arguments.expect.split(",") if name]
        for name in expected:
            if name not in numbers:
                raise InputError(f"{name} is not in the layer map")
        layout = db.Layout()
        layout.read(arguments.gds_file)
    except ImportError as error:
        print(f"FAIL gds_layers: cannot read the GDS without KLayout's module: {error}")
        return 2
    except (InputError, OSError, RuntimeError) as error:
        print(f"FAIL gds_layers: cannot read the inputs: {error}")
        return 2

    failed = False

    # TOP CELL
    # A second top cell is something that the merge left outside the design.
    top = layout.cell(arguments.top)
    others = sorted(cell.name for cell in layout.top_cells() if cell.name != arguments.top)
    if top is None or not top.is_top() or others:
        found = "missing" if top is None else ("not at the top" if not top.is_top() else "present")
        print(f"FAIL gds_layers top: {arguments.top} {found}; other top cells: {', '.join(others) or 'none'}")
        return 1
    print(f"PASS gds_layers top: {arguments.top} is the only top cell")
    counts = flat_counts(layout, top)

    # ABOVE THE TOP METAL
    # V<n> joins M<n> and M<n+1>, so cuts from V<top metal> up are out too.
    above = {}
    for name, number in numbers.items():
        level = int(name[1:])
        if (name[0] == "M" and level > arguments.top_metal) or (name[0] == "V" and level >= arguments.top_metal):
            above[name] = number
    if not above:
        print(f"FAIL gds_layers: the layer map names no layer above M{arguments.top_metal}, "
              "so shapes there cannot be found; give the kit's own map")
        return 2
    used_above = [(name, number, counts[number]) for name, number in sorted(above.items()) if counts[number] > 0]
    if used_above:
        failed = True
        listed = ", ".join(f"{name} ({number}) {count} shapes" for name, number, count in used_above)
        print(f"FAIL gds_layers above_m{arguments.top_metal}: {listed}")
    else:
        listed = ", ".join(f"{name} {number}" for name, number in sorted(above.items()))
        print(f"PASS gds_layers above_m{arguments.top_metal}: no shape on {listed}")

    # EXPECTED LAYERS
    empty = [name for name in expected if counts[numbers[name]] == 0]
    listed = ", ".join(f"{name} {counts[numbers[name]]}" for name in expected)
    if empty:
        failed = True
        print(f"FAIL gds_layers empty: {', '.join(empty)} hold no shape ({listed})")
    else:
        print(f"PASS gds_layers layers: {listed} shapes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
