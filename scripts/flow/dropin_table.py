#!/usr/bin/env python3
"""Drop-in budgets: each bus's worst port figure of a release, from scripts/flow/dropin_figures.tcl.

With --compare, a second report (an earlier release's) is read too, and each bus's loss against it is
printed in the manner of the Liberty release check: a larger setup, hold or late figure, or a smaller
early one, is a loss.
"""
import argparse
import re
import sys
from collections import defaultdict

KINDS = {"input": ("setup", "hold"), "output": ("late", "early")}
WORSE = {"setup": 1.0, "hold": 1.0, "late": 1.0, "early": -1.0}


class ReportError(Exception):
    pass


def read_figures(path):
    """{(bus, clock, kind, corner): (ps, port)}, the worst port of each bus."""
    worst = {}
    lines = open(path, encoding="utf-8").read().splitlines()
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or not re.fullmatch(r"end \d+", body[-1]):
        raise ReportError(f"{path}: no end line")
    if int(body[-1].split()[1]) != len(body) - 1:
        raise ReportError(f"{path}: {len(body) - 1} figure lines, the end line says {body[-1].split()[1]}")
    for number, line in enumerate(body[:-1], start=1):
        words = line.split()
        if len(words) != 6 or words[0] not in KINDS:
            raise ReportError(f"{path}: line not understood: {line}")
        direction, port, clock, corner, *values = words
        bus = re.sub(r"\[\d+\]$", "", port)
        for kind, value in zip(KINDS[direction], values):
            if value == "-":
                continue
            try:
                ps = float(value)
            except ValueError:
                raise ReportError(f"{path}: not a number: {line}") from None
            key = (bus, clock, kind, corner)
            if key not in worst or ps * WORSE[kind] > worst[key][0] * WORSE[kind]:
                worst[key] = (ps, port)
    if not worst:
        raise ReportError(f"{path}: no figure")
    return worst


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_ports(path):
    """{(port, clock, kind, corner): ps} of every port."""
    figures = {}
    lines = open(path, encoding="utf-8").read().splitlines()
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or not re.fullmatch(r"end \d+", body[-1]) or int(body[-1].split()[1]) != len(body) - 1:
        raise ReportError(f"{path}: no end line, or one that does not count the figure lines")
    for line in body[:-1]:
        words = line.split()
        if len(words) != 6 or words[0] not in KINDS:
            raise ReportError(f"{path}: line not understood: {line}")
        direction, port, clock, corner, *values = words
        for kind, value in zip(KINDS[direction], values):
            if value != "-":
                figures[(port, clock, kind, corner)] = float(value)
    return figures


# Each budget keeps 1.5 ps of the rule's 5 ps in reserve. Hold repair ends 5 ps beyond a threshold
# (the flow's hold margin), so hold and early thresholds lie that much further out; setup repair
# ends at the threshold.
HOLD_MARGIN = 5.0
ALLOWANCE = {"setup": 3.5, "late": 3.5, "hold": 3.5 + HOLD_MARGIN, "early": -3.5 - HOLD_MARGIN}


def budgets(release_views, views, figures, corners):
    """{(port, clock, kind): flow threshold in ps} and the notes on what was left out."""
    sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parents[1] / "checks"))
    from liberty_model import model_figures, read_liberty
    release = {}
    model = {}
    for corner in corners:
        for path, into in ((f"{release_views}/fetlar_pfu_{corner}.lib", release), (f"{views}/fetlar_pfu_{corner}.lib", model)):
            library = read_liberty(path)
            if not library.arguments[0].endswith(f"_{corner}"):
                raise ReportError(f"{path}: library {library.arguments[0]} is not a view of corner {corner}")
            found, _ = model_figures(library, corner)
            for (port, clock, kind), ps in found.items():
                into[(port, clock, kind, corner)] = ps
    worst = {}
    for (port, clock, kind, corner), ps in release.items():
        key = (bus_of(port), clock, kind, corner)
        worst[key] = ps if key not in worst else max(worst[key], ps, key=lambda value: value * WORSE[kind])
    thresholds = defaultdict(list)
    notes = []
    for (port, clock, kind, corner), ps in sorted(model.items()):
        key = (bus_of(port), clock, kind, corner)
        if key not in worst:
            notes.append(f"no release figure for {port} {clock} {kind} {corner}")
            continue
        if (port, clock, kind, corner) not in figures:
            notes.append(f"no flow figure for {port} {clock} {kind} {corner}")
            continue
        offset = figures[(port, clock, kind, corner)] - ps
        thresholds[(port, clock, kind)].append(worst[key] + ALLOWANCE[kind] + offset)
    # One threshold holds at both corners of the flow, so it is the corner's loosest.
    result = {key: (min(values) if key[2] == "early" else max(values)) for key, values in thresholds.items()}
    return result, notes


def write_release_arcs(views, corners, header):
    """Each bus's worst arc in a release's Liberty views, per corner, for scripts/flow/dropin_ports.tcl."""
    sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parents[1] / "checks"))
    from layout_reader import InputError
    from liberty_model import model_figures, read_liberty
    worst = {}
    try:
        for corner in corners:
            path = f"{views}/fetlar_pfu_{corner}.lib"
            library = read_liberty(path)
            if not library.arguments[0].endswith(f"_{corner}"):
                raise ReportError(f"{path}: library {library.arguments[0]} is not a view of corner {corner}")
            found, _ = model_figures(library, corner)
            if not found:
                raise ReportError(f"{path}: no port arc")
            for (port, clock, kind), ps in found.items():
                key = (bus_of(port), clock, kind, corner)
                worst[key] = ps if key not in worst else max(worst[key], ps, key=lambda value: value * WORSE[kind])
    except (OSError, ReportError, InputError, ValueError, IndexError) as error:
        print(f"FAIL dropin_table: {error!r}", file=sys.stderr)
        return 2
    for line in header:
        print(f"# {line}")
    print("# bus clock kind corner ps: the worst port of the bus in the release's views")
    for (bus, clock, kind, corner), ps in sorted(worst.items()):
        print(f"{bus} {clock} {kind} {corner} {ps:.2f}")
    print(f"end {len(worst)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="figures of the layout, from scripts/flow/dropin_figures.tcl")
    parser.add_argument("--compare", help="figures of the earlier release, to print each bus's loss")
    parser.add_argument("--release-views", help="folder of the earlier release's Liberty views")
    parser.add_argument("--views", help="folder of the layout's own Liberty views")
    parser.add_argument("--corners", nargs="+", default=None, help="SS FF for a budget table, SS TT FF for release arcs")
    parser.add_argument("--header", action="append", default=[], help="comment line for the table")
    parser.add_argument("--release-arcs", action="store_true",
                        help="write the worst port arc of each bus in the views of REPORT, a folder, at each corner")
    arguments = parser.parse_args()

    if arguments.release_arcs:
        return write_release_arcs(arguments.report, arguments.corners or ["SS", "TT", "FF"], arguments.header)

    if arguments.compare:
        try:
            new = read_figures(arguments.report)
            old = read_figures(arguments.compare)
        except (OSError, ReportError) as error:
            print(f"FAIL dropin_table: {error}")
            return 2
        missing = sorted(set(old) ^ set(new))
        for key in missing:
            print(f"MISSING {' '.join(key)} in {'the layout' if key in old else 'the release'}")
        for key in sorted(set(old) & set(new)):
            bus, clock, kind, corner = key
            loss = (new[key][0] - old[key][0]) * WORSE[kind]
            print(f"{corner} {kind:5s} {bus:24s} {clock:4s} {new[key][0]:8.1f} {old[key][0]:8.1f} loss {loss:+7.1f}")
        return 1 if missing else 0

    if not (arguments.release_views and arguments.views):
        parser.error("a table needs --release-views and --views")
    try:
        figures = read_ports(arguments.report)
        thresholds, notes = budgets(arguments.release_views, arguments.views, figures, arguments.corners or ["SS", "FF"])
    except (OSError, ReportError, ValueError, IndexError) as error:
        print(f"FAIL dropin_table: {error!r}", file=sys.stderr)
        return 2
    if not thresholds:
        print("FAIL dropin_table: no budget", file=sys.stderr)
        return 2
    for line in arguments.header:
        print(f"# {line}")
    for note in notes:
        print(f"# left out: {note}")
    print("# port clock kind ps: the flow's figure of the port may not exceed it (setup, hold, late) or fall below it (early)")
    for (port, clock, kind), ps in sorted(thresholds.items()):
        print(f"{port} {clock} {kind} {ps:.1f}")
    print(f"end {len(thresholds)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
