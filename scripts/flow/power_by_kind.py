#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# KINDS
# By cell for flops and gates, else by the instance names that each stage of
# the flow gives the cells it adds. Port buffers count with the repair buffers.
KINDS = [
    ("flops", "cell", r"(DFF|SDF|ASYNC)"),
    ("clock gates", "cell", r"ICG"),
    ("clock tree", "name", r"(clkbuf_|macro_clock_buffer_|write_clock_delay_|\w+_tree_buffer$)"),
    ("repair buffers", "name", r"(rebuffer|split|load_slew|input|output)\d"),
    ("hold buffers", "name", r"hold\d"),
    ("macros", "cell", r"fake(ram|regfile)"),
    ("physical", "cell", r"(TAPCELL|FILLER|DECAP)"),
]


def kind_of(name, cell):
    name = name.replace("\\", "")
    for kind, field, pattern in KINDS:
        if re.match(pattern, cell if field == "cell" else name):
            return kind
    return "other logic"


def read_table(path):
    totals = {}
    counts = {}
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"ERROR power_by_kind: cannot read {path}: {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"ERROR power_by_kind: {path} has no total_w column")
    for row in rows:
        try:
            watts = float(row["total_w"])
        except ValueError:
            sys.exit(f"ERROR power_by_kind: {path}: no power for {row['instance']}")
        kind = kind_of(row["instance"], row["cell"])
        totals[kind] = totals.get(kind, 0.0) + watts
        counts[kind] = counts.get(kind, 0) + 1
    return totals, counts


def main():
    parser = argparse.ArgumentParser(description="Power of an instance table by kind of cell, in mW")
    parser.add_argument("tables", nargs="+", help="tables with instance, cell and total_w columns")
    args = parser.parse_args()

    results = [read_table(path) for path in args.tables]
    order = [kind for kind, _, _ in KINDS[:5]] + ["other logic"]
    print("kind".ljust(16) + "".join(f"{'mW':>10}{'cells':>9}" for _ in results))
    for kind in order:
        print(kind.ljust(16) + "".join(f"{totals.get(kind, 0.0) * 1e3:10.2f}{counts.get(kind, 0):9d}"
                                       for totals, counts in results))
    print("standard cells".ljust(16) + "".join(
        f"{sum(totals.get(kind, 0.0) for kind in order) * 1e3:10.2f}{sum(counts.get(kind, 0) for kind in order):9d}"
        for totals, counts in results))
    print("macros".ljust(16) + "".join(f"{totals.get('macros', 0.0) * 1e3:10.2f}{counts.get('macros', 0):9d}"
                                      for totals, counts in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
