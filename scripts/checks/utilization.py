#!/usr/bin/env python3
import argparse
import sys

from layout_reader import InputError, read_def, read_lef

PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP", "ENDCAP")


def areas(design, library):
    """Standard-cell, macro and physical-only cell areas in um2."""
    cells = macros = physical = 0.0
    missing = set()
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif master.kind.startswith(PHYSICAL_ONLY) or component.master.startswith(("FILLER", "DECAP", "TAPCELL")):
            physical += area
        else:
            cells += area
    if missing:
        raise InputError(f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
    return cells, macros, physical


def utilization(design, library):
    x0, y0, x1, y1 = design.core()
    core_area = (x1 - x0) * (y1 - y0)
    cells, macros, physical = areas(design, library)
    return (cells + macros) / core_area, cells, macros, physical, core_area


def main():
    parser = argparse.ArgumentParser(description="standard cells and macros over the core area")
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, action="append", help="technology, cell and macro LEFs")
    parser.add_argument("--target", type=float, default=60.0, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the target, in points")
    arguments = parser.parse_args()

    try:
        library = read_lef(arguments.lef)
        design = read_def(arguments.def_file, with_nets=False)
        share, cells, macros, physical, core_area = utilization(design, library)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL utilization: cannot read the layout: {error}")
        return 2

    percent = 100 * share
    verdict = "PASS" if abs(percent - arguments.target) <= arguments.tolerance else "FAIL"
    print(f"{verdict} utilization: {percent:.1f}% (target {arguments.target:g} +- {arguments.tolerance:g}); "
          f"cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2, "
          f"taps and fill {physical:.0f} um2 left out")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
