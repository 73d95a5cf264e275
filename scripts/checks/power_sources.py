#!/usr/bin/env python3
import argparse
import sys
import tomllib


def sources(path, table):
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    if table:
        data = data.get(table, {})
    found = data.get("sources")
    if not found:
        raise ValueError(f"{path} gives no {table + '.' if table else ''}sources")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points) for net, points in found.items()}


def main():
    parser = argparse.ArgumentParser(description="sign-off feed points against the grid stage's bump list")
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("grid_sources", help="the grid stage's power_sources.toml")
    arguments = parser.parse_args()

    try:
        configured = sources(arguments.config, "power")
        built = sources(arguments.grid_sources, None)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power_sources: cannot read the inputs: {error}")
        return 2

    failed = False
    for net in sorted(set(configured) | set(built)):
        wanted, given = built.get(net, []), configured.get(net, [])
        moved = len(set(wanted) ^ set(given))
        failed |= moved > 0
        print(f"{'FAIL' if moved else 'PASS'} power_sources {net}: {len(given)} feed points configured, "
              f"{len(wanted)} on the grid" + (f", {moved} differ" if moved else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
