#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from layout_reader import InputError, netlist_instances, read_def

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances")
    parser.add_argument("layout", help="a Verilog netlist (.v) or a DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        if arguments.layout.endswith((".def", ".def.gz")):
            design = read_def(arguments.layout, with_nets=False)
            cells = [component.master for component in design.components.values()]
        else:
            cells = [cell for cell, _ in netlist_instances(arguments.layout)]
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL slvt_share: cannot read the layout: {error}")
        return 2

    # Fill, taps and decaps carry no logic, and macros have no flavor.
    flavors = Counter(flavor(cell) for cell in cells if not PHYSICAL_ONLY.match(cell))
    flavors.pop(None, None)
    total = sum(flavors.values())
    if total == 0:
        print(f"FAIL slvt_share: no ASAP7 standard cell in {arguments.layout}")
        return 1

    share = 100.0 * flavors["SL"] / total
    mix = ", ".join(f"{name} {count}" for name, count in sorted(flavors.items()))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% of {total} cell instances are SLVT (limit {arguments.limit:g}%; {mix})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
