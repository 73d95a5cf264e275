"""Windows and markers of sign-off DRC draws.

Reads the output folders of one or more sign-off DRC runs (each holding drc/window*.gds,
drc/violations.txt and report.json), finds which window of the die's grid each window GDS
covers from the centre of its M5 and M6 straps, and prints each draw's windows and markers,
how many distinct windows the draws cover together, and the markers per rule per draw.
Fails on a folder without window GDS, violations list or DRC figures, on an unparsed
marker line, and on counts that disagree with the report.

    $PYTHON_EXE scripts/flow/drc_windows.py FOLDER [FOLDER ...]
"""
import argparse
import collections
import json
import pathlib
import sys

import klayout.db as db

# M5 straps run upright and M6 straps across, so together they give each
# window's box whatever cells it holds.
UPRIGHT_LAYER = (50, 0)
ACROSS_LAYER = (60, 0)
BOUNDARY_LAYER = (235, 0)


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


def layer_box(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return None
    region = db.Region(cell.begin_shapes_rec(index))
    if region.is_empty():
        return None
    return region.bbox().to_dtype(layout.dbu)


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    die = layer_box(layout, cell, BOUNDARY_LAYER)
    upright = layer_box(layout, cell, UPRIGHT_LAYER)
    across = layer_box(layout, cell, ACROSS_LAYER)
    if die is None or upright is None or across is None:
        fail(f"{path} lacks the die boundary or the M5 and M6 straps")
    column = int((upright.left + upright.right) / 2 / (die.width() / columns))
    row = int((across.bottom + across.top) / 2 / (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path} lies outside the {columns} x {rows} grid")
    return column, row


def read_draw(folder, columns, rows):
    drc = folder / "drc"
    paths = sorted(drc.glob("window*.gds"))
    if not paths:
        fail(f"no window GDS in {drc}")
    windows = set()
    for path in paths:
        window = window_of(path, columns, rows)
        if window in windows:
            fail(f"{path} falls on window {window} twice in one draw")
        windows.add(window)

    markers = collections.Counter()
    violations = drc / "violations.txt"
    if not violations.is_file():
        fail(f"no {violations}")
    for number, line in enumerate(violations.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            fail(f"{violations}:{number} is not 'RULE x0 y0 x1 y1'")
        markers[fields[0]] += 1

    report = folder / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    check = json.loads(report.read_text()).get("checks", {}).get("drc")
    if not check or "drc_violations" not in check.get("figures", {}):
        fail(f"{report} has no drc check with its figures")
    judged = check["figures"]["drc_violations"]["value"]
    stock = check["figures"].get("drc_stock_markers", {}).get("value")
    if stock is not None and stock != sum(markers.values()) - judged:
        fail(f"{report} counts {stock} stock markers, violations.txt {sum(markers.values())} "
             f"with {judged} judged")
    return windows, markers, check["status"], judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, default=32)
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    union = set()
    rules = set()
    draws = []
    for folder in arguments.folders:
        windows, markers, status, judged = read_draw(folder, arguments.columns, arguments.rows)
        union |= windows
        rules |= set(markers)
        draws.append((folder, windows, markers, status, judged))

    total = arguments.columns * arguments.rows
    for folder, windows, markers, status, judged in draws:
        print(f"{folder}: {status}, {len(windows)} windows, {judged} judged markers, "
              f"{sum(markers.values())} markers in all")
    print(f"together: {len(union)} of {total} windows")
    print()
    print(f"{'rule':<16}" + " ".join(f"{folder.name:>14}" for folder, *_ in draws))
    for rule in sorted(rules):
        print(f"{rule:<16}" + " ".join(f"{markers[rule]:>14}" for _, _, markers, _, _ in draws))


if __name__ == "__main__":
    main()
