#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Clock arrivals of a layout stage, one section per clock:
#   CLOCK clk period 870.0
#   SINK register u_a.q_reg/CLK 231.4 190.2     late arrival at SS, early at FF, in ps
#   SINK macro u_bank.u_macro/clk 229.0 188.5
#   END clk 2
# The count on the END line must match the section's sinks, so that a cut report fails.
CLOCK_LINE = re.compile(r"^CLOCK (\S+) period (\d+(?:\.\d+)?)$")
SINK_LINE = re.compile(r"^SINK (register|macro) (\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$")
END_LINE = re.compile(r"^END (\S+) (\d+)$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    clocks = {}
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CLOCK_LINE.match(line)
        if match:
            if current:
                raise ReportError(f"{path}:{number}: CLOCK {match.group(1)} inside section {current}")
            current = match.group(1)
            if current in clocks:
                raise ReportError(f"{path}:{number}: a second section for clock {current}")
            clocks[current] = {"period": float(match.group(2)), "register": [], "macro": [], "closed": False}
            continue
        match = SINK_LINE.match(line)
        if match:
            if not current:
                raise ReportError(f"{path}:{number}: SINK outside a clock section")
            kind, pin, late, early = match.groups()
            clocks[current][kind].append((pin, float(late), float(early)))
            continue
        match = END_LINE.match(line)
        if match:
            name, count = match.group(1), int(match.group(2))
            if name != current:
                raise ReportError(f"{path}:{number}: END {name} closes section {current}")
            found = len(clocks[current]["register"]) + len(clocks[current]["macro"])
            if found != count:
                raise ReportError(f"{path}:{number}: clock {name} lists {found} sinks, its END line says {count}")
            clocks[current]["closed"] = True
            current = None
            continue
        raise ReportError(f"{path}:{number}: line not understood: {line[:80]}")
    if current:
        raise ReportError(f"{path}: section {current} has no END line")
    return clocks


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="clock skew and insertion delay from a stage's clock arrival report")
    parser.add_argument("report")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks whose sections must be present")
    parser.add_argument("--skew-share", type=float, default=0.10,
                        help="largest spread of register arrivals, and largest distance of a macro from their mean, "
                             "as a share of the clock's period")
    parser.add_argument("--offset", action="append", default=[], metavar="PATTERN=SS[/FF]",
                        help="intended lateness in ps of the register sinks whose pin fits PATTERN, at SS and FF, "
                             "taken off their arrivals before the spread is measured")
    arguments = parser.parse_args()
    offsets = []
    for text in arguments.offset:
        pattern, _, value = text.rpartition("=")
        try:
            late, _, early = value.partition("/")
            offsets.append((pattern, float(late), float(early or late)))
        except ValueError:
            pattern = ""
        if not pattern:
            print(f"ERROR clock_tree: --offset {text} is not PATTERN=SS[/FF]", file=sys.stderr)
            return 2

    try:
        clocks = read_report(arguments.report)
        missing = [name for name in arguments.clocks if name not in clocks]
        if missing:
            raise ReportError(f"{arguments.report} has no section for {', '.join(missing)}")
        empty = [name for name in arguments.clocks if not clocks[name]["register"]]
        if empty:
            raise ReportError(f"{arguments.report} lists no register sinks for {', '.join(empty)}")
    except ReportError as error:
        print(f"ERROR clock_tree: {error}", file=sys.stderr)
        return 2

    for pattern, late_offset, early_offset in offsets:
        matched = 0
        for name in arguments.clocks:
            registers = clocks[name]["register"]
            for index, (pin, late, early) in enumerate(registers):
                if fnmatch.fnmatchcase(pin, pattern):
                    registers[index] = (pin, late - late_offset, early - early_offset)
                    matched += 1
        if matched == 0:
            print(f"ERROR clock_tree: no register sink fits --offset pattern {pattern}", file=sys.stderr)
            return 2
        print(f"offset {late_offset:+.1f} ps at SS and {early_offset:+.1f} ps at FF taken off {matched} sinks "
              f"fitting {pattern}")

    failed = 0
    print(f"{'clock':8} {'sinks':>6} {'macros':>6} {'late min':>9} {'mean':>7} {'max':>7} {'skew SS':>8} "
          f"{'early min':>9} {'max':>7} {'skew FF':>8} {'macro off':>9} {'limit':>7}")
    for name in arguments.clocks:
        clock = clocks[name]
        late = [sink[1] for sink in clock["register"]]
        early = [sink[2] for sink in clock["register"]]
        late_mean = sum(late) / len(late)
        early_mean = sum(early) / len(early)
        limit = arguments.skew_share * clock["period"]
        macro_offset = 0.0
        for pin, macro_late, macro_early in clock["macro"]:
            for offset in (macro_late - late_mean, macro_early - early_mean):
                if abs(offset) > abs(macro_offset):
                    macro_offset = offset
        skew = max(spread(late), spread(early))
        verdict = "PASS" if skew <= limit and abs(macro_offset) <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{name:8} {len(clock['register']):6d} {len(clock['macro']):6d} {min(late):9.1f} {late_mean:7.1f} "
              f"{max(late):7.1f} {spread(late):8.1f} {min(early):9.1f} {max(early):7.1f} {spread(early):8.1f} "
              f"{macro_offset:9.1f} {limit:7.1f}")
        print(f"{verdict} clock_tree {name}: skew {skew:.1f} ps, macros {macro_offset:+.1f} ps from the register mean, "
              f"insertion {min(early):.1f} to {max(late):.1f} ps (limit {limit:.1f} ps)")
    print(f"{'PASS' if not failed else 'FAIL'} clock_tree: {failed} clocks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
