#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout_reader import InputError
from liberty_model import model_figures, read_liberty

# A drop-in release may not ask more of the top than the release before it: no bus's setup or
# hold constraint and no late output delay may grow, and no early output delay shrink, by more
# than the margin.
MARGIN_PS = 5.0
WORSE = {"setup": 1.0, "hold": 1.0, "late": 1.0, "early": -1.0}


def read_view(path, corner):
    library = read_liberty(path)
    if not library.arguments[0].endswith(f"_{corner}"):
        raise InputError(f"{path}: library {library.arguments[0]} is not a view of corner {corner}")
    if library.attributes.get("time_unit") != "1ps":
        raise InputError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    figures, _ = model_figures(library, corner)
    if not figures:
        raise InputError(f"{path}: no port arc")
    return figures


def main():
    parser = argparse.ArgumentParser(description="the port arcs of a Liberty view against those of an earlier release")
    parser.add_argument("view", help="Liberty view of the block")
    parser.add_argument("--release", required=True, help="the earlier release's view of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margin", type=float, default=MARGIN_PS, help="largest loss of a bus in ps")
    arguments = parser.parse_args()

    try:
        new = read_view(arguments.view, arguments.corner)
        old = read_view(arguments.release, arguments.corner)
    except (InputError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL liberty_release {arguments.corner}: cannot read the inputs: {error!r}")
        return 2

    failed = 0
    for keys, text in ((sorted(set(old) - set(new)), "arcs of the release that the view lacks"),
                       (sorted(set(new) - set(old)), "arcs that the release did not have")):
        if keys:
            failed += 1
            sample = ", ".join(f"{port} {kind} on {clock}" for port, clock, kind in keys[:3])
            print(f"FAIL liberty_release {arguments.corner} arcs: {len(keys)} {text}, such as {sample}")

    # As in the Liberty view check, each bus is judged by its worst port, here against the worst
    # port of the same bus in the release. The largest loss of a single port is a note.
    groups = defaultdict(list)
    for key in set(new) & set(old):
        port, clock, kind = key
        groups[(re.sub(r"\[\d+\]$", "", port), clock, kind)].append(port)
    widest = (0.0, "")
    for (bus, clock, kind), members in sorted(groups.items()):
        sign = WORSE[kind]
        new_port = max(members, key=lambda port: new[(port, clock, kind)] * sign)
        old_port = max(members, key=lambda port: old[(port, clock, kind)] * sign)
        loss = (new[(new_port, clock, kind)] - old[(old_port, clock, kind)]) * sign
        passed = loss <= arguments.margin
        failed += not passed
        for port in members:
            gap = (new[(port, clock, kind)] - old[(port, clock, kind)]) * sign
            if gap > widest[0]:
                widest = (gap, f"{port} {kind}")
        print(f"{'PASS' if passed else 'FAIL'} liberty_release {arguments.corner} {kind}/{bus} ({clock}): "
              f"{new[(new_port, clock, kind)]:.1f} ps ({new_port}), release {old[(old_port, clock, kind)]:.1f} ps "
              f"({old_port}), loss {loss:+.1f} ps (margin {arguments.margin:g} ps)")
    print(f"NOTE liberty_release {arguments.corner}: largest loss of a single port {widest[0]:+.1f} ps ({widest[1]})")
    print(f"{'FAIL' if failed else 'PASS'} liberty_release {arguments.corner}: {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
