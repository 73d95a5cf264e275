#!/usr/bin/env python3
"""Router violations of a routed stage by the groups of the nets that meet in
them, by layer and kind, and by region of the band."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import route_demand  # noqa: E402


def stop(text):
    print(f"ERROR violation_nets: {text}", file=sys.stderr)
    sys.exit(2)


def read_violations(path):
    text = Path(path).read_text()
    blocks = re.split(r"^(?=violation type:)", text, flags=re.M)
    found = []
    for block in blocks:
        if not block.strip():
            continue
        match = re.match(r"violation type: (.+)\n\s+srcs:(.*)\n(?:\s+comment:.*\n)?\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                         r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", block)
        if not match:
            stop(f"unparsed violation in {path}: {block[:120]!r}")
        kind, sources, x0, y0, x1, y1, layer = match.groups()
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        others = [("macro" if "u_macro" in source else "cell") if source.startswith("inst:") else source.split(":")[0]
                  for source in sources.split() if not source.startswith("net:")]
        found.append((kind.strip(), layer, nets, others, ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)))
    if text.strip() and not found:
        stop(f"no violations could be read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", required=True)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    die, macros, _ = route_demand.read_def(args.def_file, route_demand.macro_sizes(args.lef))
    boxes = route_demand.regions(die, macros)
    groups = route_demand.read_nets(args.nets)
    violations = read_violations(args.drc)

    by_kind = Counter()
    by_region = Counter()
    by_pair = Counter()
    by_group = Counter()
    by_region_layer = defaultdict(Counter)
    by_region_group = defaultdict(Counter)
    unknown = set()
    for kind, layer, nets, others, (x, y) in violations:
        by_kind[(layer, kind)] += 1
        region = next((name for name, box in boxes if box[0] <= x < box[2] and box[1] <= y < box[3]), "outside")
        by_region[region] += 1
        by_region_layer[region][layer] += 1
        names = []
        for net in nets:
            group = groups.get(net)
            if group is None:
                unknown.add(net)
                group = "unknown net"
            names.append(group)
        names += [f"({other})" for other in others]
        for group in set(names):
            by_group[group] += 1
            by_region_group[region][group] += 1
        by_pair[" + ".join(sorted(names)) or "no source"] += 1
    if unknown:
        stop(f"{len(unknown)} nets of the violations are not in {args.nets}, for example {sorted(unknown)[0]}")

    total = len(violations)
    print(f"# {total} router violations in {args.drc}")
    print("\n# by layer and kind")
    for (layer, kind), count in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{layer:4s} {kind:28s} {count:6d}")
    print("\n# by region, with layers")
    for region, count in by_region.most_common():
        layers = ", ".join(f"{layer} {n}" for layer, n in by_region_layer[region].most_common())
        print(f"{region:28s} {count:6d}   {layers}")
    print("\n# by region, with the groups of their nets")
    for region, count in by_region.most_common():
        parts = ", ".join(f"{group} {n}" for group, n in by_region_group[region].most_common(6))
        print(f"{region:28s} {count:6d}   {parts}")
    print("\n# violations that touch a net of each group (a violation counts once for each group in it)")
    for group, count in by_group.most_common():
        print(f"{group:28s} {count:6d}")
    print(f"\n# the {args.top} most frequent pairs of groups")
    for pair, count in by_pair.most_common(args.top):
        print(f"{count:6d}  {pair}")


if __name__ == "__main__":
    main()
