#!/usr/bin/env python3
"""Which drop-in misses a delay change could mend, from two builds' Liberty views.

For each bus over the drop-in rule at some corner, the range of a delay d (ps) that, added to
every port of the bus alike (a later clock at its registers, or cells on its path), would bring
the bus within the rule at that corner: a setup or late figure grows with d, a hold figure
shrinks with it, and an early figure grows with it. Each corner's range is printed, and the bus
is classed:

- window: at some corner no d fits, since the bus's figures spread wider than the release's
  plus twice the margin (its paths must be brought closer together);
- corners: each corner has a range, but one needs d > 0 and another d < 0, and a cell or clock
  change moves every corner the same way;
- shift: a d of one sign fits every corner (the ratio between corners is not judged).

This is an analysis for the run records, not a check: it prints, and fails only on unreadable
views. Usage: dropin_windows.py NEW_FINAL_DIR RELEASE_FINAL_DIR [--margin 5]
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_reader import InputError  # noqa: E402
from liberty_model import model_figures, read_liberty  # noqa: E402

CORNERS = ("SS", "TT", "FF")
WORSE = {"setup": 1.0, "hold": 1.0, "late": 1.0, "early": -1.0}


def bus_worst(figures):
    """{(bus, clock, kind): ps}, the worst port of each bus as the release check judges it."""
    worst = {}
    for (port, clock, kind), ps in figures.items():
        key = (re.sub(r"\[\d+\]$", "", port), clock, kind)
        if key not in worst or ps * WORSE[kind] > worst[key] * WORSE[kind]:
            worst[key] = ps
    return worst


def delay_range(new, old, bus, clock, margin):
    """(low, high, over): the d that keeps each arc of the bus within the rule, and whether it is over now."""
    low, high, over = float("-inf"), float("inf"), False
    for kind in ("setup", "hold", "late", "early"):
        key = (bus, clock, kind)
        if key not in new or key not in old:
            continue
        loss = (new[key] - old[key]) * WORSE[kind]
        over |= loss > margin
        if kind in ("setup", "late"):
            high = min(high, margin - loss)
        elif kind == "hold":
            low = max(low, loss - margin)
        else:
            low = max(low, loss - margin)
    return low, high, over


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new", help="final folder of the build judged")
    parser.add_argument("release", help="final folder of the release it must drop in for")
    parser.add_argument("--margin", type=float, default=5.0)
    arguments = parser.parse_args()

    views = {}
    try:
        for corner in CORNERS:
            for name, folder in (("new", arguments.new), ("release", arguments.release)):
                figures, _ = model_figures(read_liberty(os.path.join(folder, f"fetlar_pfu_{corner}.lib")), corner)
                if not figures:
                    raise InputError(f"{folder}: no port arc at {corner}")
                views[(name, corner)] = bus_worst(figures)
    except (InputError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"ERROR dropin_windows: cannot read the views: {error!r}")
        return 2

    buses = sorted({(bus, clock) for (bus, clock, kind) in views[("new", "SS")]})
    counts = defaultdict(int)
    print(f"{'bus':24s} {'clock':5s} " + " ".join(f"{c + ' range of d':>20s}" for c in CORNERS) + "  class")
    for bus, clock in buses:
        ranges = [delay_range(views[("new", c)], views[("release", c)], bus, clock, arguments.margin) for c in CORNERS]
        if not any(over for _, _, over in ranges):
            continue
        if any(low > high for low, high, _ in ranges):
            kind = "window"
        elif max(low for low, _, _ in ranges) > 0 and min(high for _, high, _ in ranges) < 0:
            kind = "corners"
        else:
            kind = "shift"
        counts[kind] += 1
        cells = []
        for corner, (low, high, over) in zip(CORNERS, ranges):
            text = f"[{low:+.1f}, {high:+.1f}]".replace("inf", "-").replace("+-", "").replace("--", "-")
            cells.append(f"{text + ('*' if over else ' '):>20s}")
        print(f"{bus:24s} {clock:5s} " + " ".join(cells) + f"  {kind}")
    print(f"buses over the rule at some corner: {sum(counts.values())} "
          f"(window {counts['window']}, corners {counts['corners']}, shift {counts['shift']}); "
          "* marks a corner where the bus is over now")
    return 0


if __name__ == "__main__":
    sys.exit(main())
