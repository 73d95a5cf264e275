#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Items of the place stage's summary: a negative setup or hold slack fails unless the pending list
# names it as placed_slack/ITEM with a reason; a row whose item passes is stale and fails too.
ITEMS = {
    "setup": re.compile(r"^setup WNS\s+(-?\d+(?:\.\d+)?)\s+ps\s*$"),
    "hold": re.compile(r"^hold WNS\s+(-?\d+(?:\.\d+)?)\s+ps\s*$"),
}


def stop(text):
    print(f"ERROR placed_slack: {text}", file=sys.stderr)
    sys.exit(2)


def read_summary(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    found = {}
    for line in lines:
        for name, pattern in ITEMS.items():
            match = pattern.match(line)
            if match:
                found[name] = float(match.group(1))
    missing = sorted(set(ITEMS) - set(found))
    if missing:
        stop(f"{path} has no line for {', '.join(missing)}")
    return found


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith("placed_slack/"):
            rows[fields[0].split("/", 1)[1]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold placed setup and hold slack to zero or a pending row.")
    parser.add_argument("summary")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    slack = read_summary(args.summary)
    pending = read_pending(args.pending)
    failed = 0
    for name in ITEMS:
        value = slack[name]
        if value >= 0:
            verdict = "PASS"
        elif name in pending and pending[name]:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        note = f" (pending: {pending[name]})" if verdict == "OPEN" else ""
        print(f"{verdict} placed_slack {name}: WNS {value:.1f} ps{note}")
    for name in sorted(pending):
        if name not in ITEMS or slack[name] >= 0:
            print(f"FAIL placed_slack pending/{name}: signoff/pending lists placed_slack/{name}, which passed "
                  "or is no item of this check")
            failed += 1
    print(f"{'PASS' if not failed else 'FAIL'} placed_slack: {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
