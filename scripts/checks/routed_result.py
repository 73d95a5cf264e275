#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Items of the route or ECO stage's summary. A negative slack, a router violation or an unrouted
# net fails unless signoff/pending names it as routed_result/ITEM with a reason; a row whose item
# passes is stale and fails too.
NUMBER = r"(-?\d+(?:\.\d+)?)"
ITEMS = {
    "setup_ss": (re.compile(rf"^setup WNS SS\s+{NUMBER}\s+ps\s*$"), "ps"),
    "setup_ff": (re.compile(rf"^setup WNS FF\s+{NUMBER}\s+ps\s*$"), "ps"),
    "hold_ss": (re.compile(rf"^hold WNS SS\s+{NUMBER}\s+ps\s*$"), "ps"),
    "hold_ff": (re.compile(rf"^hold WNS FF\s+{NUMBER}\s+ps\s*$"), "ps"),
    "drc": (re.compile(rf"^router DRC\s+{NUMBER}\s*$"), "violations"),
    "unrouted": (re.compile(rf"^unrouted nets\s+{NUMBER}\s*$"), "nets"),
}


def stop(text):
    print(f"ERROR routed_result: {text}", file=sys.stderr)
    sys.exit(2)


def read_summary(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    found = {}
    for line in lines:
        for name, (pattern, _) in ITEMS.items():
            match = pattern.match(line)
            if match:
                found[name] = float(match.group(1))
    missing = sorted(set(ITEMS) - set(found))
    if missing:
        stop(f"{path} has no line for {', '.join(missing)}")
    return found


def passes(name, value):
    return value >= 0 if name.startswith(("setup", "hold")) else value == 0


def read_pending(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    rows = {}
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0].startswith("routed_result/"):
            rows[fields[0].split("/", 1)[1]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold the routed layout's slack, router DRC and unrouted nets "
                                                 "to zero or a pending row.")
    parser.add_argument("summary")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    result = read_summary(args.summary)
    pending = read_pending(args.pending)
    failed = 0
    for name, (_, unit) in ITEMS.items():
        value = result[name]
        if passes(name, value):
            verdict = "PASS"
        elif pending.get(name):
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        note = f" (pending: {pending[name]})" if verdict == "OPEN" else ""
        print(f"{verdict} routed_result {name}: {value:g} {unit}{note}")
    for name in sorted(pending):
        if name not in ITEMS or passes(name, result[name]):
            print(f"FAIL routed_result pending/{name}: signoff/pending lists routed_result/{name}, which passed "
                  "or is no item of this check")
            failed += 1
    print(f"{'PASS' if not failed else 'FAIL'} routed_result: {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
