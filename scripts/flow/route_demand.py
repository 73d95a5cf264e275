#!/usr/bin/env python3
"""Global-route demand against capacity by region and layer, and the nets of
the overflowing gcell edges by group, from the guides of route_demand.tcl."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYERS = {"M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}
MACRO_LAYERS = {"M2", "M3", "M4"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
REPAIR = re.compile(r"^(rebuffer|split|hold|wire|max_cap|max_length|load_slew|gain|place|repair|input|output|clone)\d")
GROUPS = ["clock", "scan", "node-return", "fill write data", "fill skid", "bank read data", "bank address",
          "tag store", "stream state", "lookup ports", "L1 ports", "leaf ports", "APB",
          "crossbar", "repair buffers"]


def stop(text):
    print(f"ERROR route_demand: {text}", file=sys.stderr)
    sys.exit(2)


# DEF
def read_def(path, macro_sizes):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    macros = {}
    for match in re.finditer(r"^\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master not in macro_sizes:
            stop(f"no size for macro master {master}")
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        macros[name] = (master, (x, y, x + width, y + height))
    if not macros:
        stop(f"no macros in {path}")
    straps = []
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not special:
        stop(f"no SPECIALNETS in {path}")
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                             special.group(0)):
        layer, width, x0, y0, x1, y1 = match.groups()
        if layer not in LAYERS or int(width) == 0:
            continue
        x0, y0 = float(x0) / units, float(y0) / units
        x1 = x0 if x1 == "*" else float(x1) / units
        y1 = y0 if y1 == "*" else float(y1) / units
        half = float(width) / units / 2
        if y0 == y1:
            straps.append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
        else:
            straps.append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
    return die, macros, straps


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


# REGIONS
# Columns of the band from the banks' placement: west region, bank column 0,
# channel 0, column 1, pair gap with the tag stacks, column 2, channel 1,
# column 3, east region. Rows: south strip, the band's south and north halves,
# north strip.
def regions(die, macros):
    banks = {name: box for name, (master, box) in macros.items() if master.startswith("fakeram")}
    if len(banks) != 8:
        stop(f"{len(banks)} banks found, not 8")
    lefts = sorted({round(box[0], 3) for box in banks.values()})
    rights = sorted({round(box[2], 3) for box in banks.values()})
    bottoms = sorted(box[1] for box in banks.values())
    tops = sorted(box[3] for box in banks.values())
    if len(lefts) != 4:
        stop(f"bank columns at {lefts}, not four")
    band_y0, band_y1 = bottoms[0], tops[-1]
    band_mid = (band_y0 + band_y1) / 2
    xs = [("west", 0.0, lefts[0]), ("column 0", lefts[0], rights[0]), ("channel 0", rights[0], lefts[1]),
          ("column 1", lefts[1], rights[1]), ("pair gap", rights[1], lefts[2]), ("column 2", lefts[2], rights[2]),
          ("channel 1", rights[2], lefts[3]), ("column 3", lefts[3], rights[3]), ("east", rights[3], die[2])]
    ys = [("south strip", 0.0, band_y0), ("band south", band_y0, band_mid), ("band north", band_mid, band_y1),
          ("north strip", band_y1, die[3])]
    found = []
    for xname, x0, x1 in xs:
        for yname, y0, y1 in ys:
            found.append((f"{xname}, {yname}", (x0, y0, x1, y1)))
    return found


def overlap(a, b):
    x = min(a[2], b[2]) - max(a[0], b[0])
    y = min(a[3], b[3]) - max(a[1], b[1])
    return (x, y) if x > 0 and y > 0 else (0.0, 0.0)


# Capacity in track-um: the region's area over the pitch, less the macros on
# M2 to M4 and the straps with a track's spacing on each side, less the
# router's adjustment. Via stacks of the grid and pin shapes are not counted.
def capacity(box, macros, straps, adjustment):
    result = {}
    for layer, (direction, pitch) in LAYERS.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        blocked = 0.0
        if layer in MACRO_LAYERS:
            for master, macro in macros.values():
                x, y = overlap(box, macro)
                blocked += x * y
        for strap_layer, strap in straps:
            if strap_layer != layer:
                continue
            grow = 0.75 * pitch
            wide = (strap[0], strap[1] - grow, strap[2], strap[3] + grow) if direction == "H" else \
                (strap[0] - grow, strap[1], strap[2] + grow, strap[3])
            x, y = overlap(box, wide)
            blocked += x * y
        result[layer] = max(area - blocked, 0.0) / pitch * (1 - adjustment)
    return result


# NETS
def classify(fields):
    name, kind, driver, loads, ports = (fields + ["", "", "", ""])[:5]
    loads = loads.split() if loads else []
    ports = ports.split() if ports else []
    pins = ([driver] if driver != "-" else []) + loads
    parts = [pin.split("/") for pin in pins]
    load_pins = {pin.split("/")[1] for pin in loads if pin.count("/") == 2}
    masters = {part[2] for part in parts if len(part) == 3}
    port_text = " ".join(ports)
    if kind == "CLOCK" or load_pins & CLOCK_PINS or name.startswith("clknet"):
        return "clock"
    if "scan" in port_text or (load_pins and load_pins <= {"SE", "SI"}):
        return "scan"
    if "node_return" in port_text or any(part[0].startswith("u_node_return") for part in parts):
        return "node-return"
    for part in parts:
        if len(part) != 3:
            continue
        inst, pin, master = part
        if master.startswith("fakeram"):
            if pin.startswith("wd_in"):
                return "fill write data"
            if pin.startswith("rd_out"):
                return "bank read data"
            return "bank address"
    if "fakeregfile_32x46" in masters:
        return "tag store"
    if "fakeregfile_64x64" in masters:
        return "stream state"
    if port_text.startswith("lookup") or " lookup" in port_text:
        return "lookup ports"
    if "l1_" in port_text:
        return "L1 ports"
    if "leaf_" in port_text:
        return "leaf ports"
    if "apb_" in port_text or "pclk" in port_text:
        return "APB"
    if driver != "-" and "crossbar" in driver.split("/")[0]:
        return "crossbar"
    if driver.startswith("u_fill_unit.") and any(part[0].startswith("u_fill_unit.gen_kind") for part in parts[1:]):
        return "fill skid"
    if driver != "-" and REPAIR.match(driver.split("/")[0]):
        return "repair buffers"
    # Gates that synthesis or repair named without their unit take the unit
    # of most of their loads.
    unit = driver.split("/")[0].split(".")[0] if driver != "-" else "undriven"
    if not unit.startswith("u_"):
        units = Counter(part[0].split(".")[0] for part in parts[1:] if part[0].startswith("u_"))
        if units:
            unit = units.most_common(1)[0][0]
        else:
            unit = "unnamed"
    return "logic " + re.sub(r"\d+$", "", unit)


# A net behind a buffer or inverter that repair or the tree inserted takes the
# group of the net in front of it, so that long nets count as what they carry.
def read_nets(path):
    groups = {}
    inputs = {}
    drivers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 3:
            stop(f"unparsed line in {path}: {line[:80]}")
        groups[fields[0]] = classify(fields)
        driver = fields[2].split("/")
        if len(driver) == 3 and REPAIR.match(driver[0]):
            drivers[fields[0]] = driver[0]
        for load in (fields[3].split() if len(fields) > 3 else []):
            inst = load.split("/")[0]
            if REPAIR.match(inst):
                inputs[inst] = fields[0]
    if not groups:
        stop(f"no nets in {path}")
    # Nets between gates that have no unit in their names take the group of
    # the named pins that their cone reaches: backward first (a macro's read
    # data or a named register), then forward.
    driven_by = {}
    inputs_of = defaultdict(list)
    loads_of = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        driver = fields[2].split("/")
        if len(driver) == 3:
            driven_by[fields[0]] = driver
        loads_of[fields[0]] = [load.split("/") for load in (fields[3].split() if len(fields) > 3 else [])]
        for load in loads_of[fields[0]]:
            inputs_of[load[0]].append(fields[0])
    outputs_of = defaultdict(list)
    for net, driver in driven_by.items():
        outputs_of[driver[0]].append(net)

    def named(inst):
        return inst.startswith("u_") and not REPAIR.match(inst)

    def backward(net):
        seen = {net}
        frontier = [net]
        for _ in range(24):
            reached = Counter()
            following = []
            for item in frontier:
                driver = driven_by.get(item)
                if driver is None:
                    continue
                if driver[2].startswith("fakeram") and driver[1].startswith("rd_out"):
                    return "bank read data"
                if driver[2] == "fakeregfile_32x46":
                    return "tag store"
                if named(driver[0]):
                    reached[driver[0].split(".")[0]] += 1
                    continue
                for source in inputs_of.get(driver[0], []):
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            if reached:
                return reached.most_common(1)[0][0]
            if not following:
                break
            frontier = following
        return None

    def forward(net):
        seen = {net}
        frontier = [net]
        reached = set()
        for _ in range(24):
            following = []
            for item in frontier:
                for inst, pin, master in (load for load in loads_of.get(item, []) if len(load) == 3):
                    if master.startswith("fakeram") and pin.startswith("wd_in"):
                        reached.add("wd_in")
                    elif named(inst):
                        reached.add(inst)
                    else:
                        for output in outputs_of.get(inst, []):
                            if output not in seen:
                                seen.add(output)
                                following.append(output)
            if reached or not following:
                break
            frontier = following
        return reached

    def cone_group(net):
        source = backward(net)
        if source in ("bank read data", "tag store"):
            return source
        sinks = forward(net)
        if source == "u_fill_unit" and any(sink.startswith("u_fill_unit.gen_kind") for sink in sinks):
            return "fill skid"
        if "wd_in" in sinks:
            return "fill write data"
        if source:
            return "logic " + re.sub(r"\d+$", "", source)
        units = Counter(sink.split(".")[0] for sink in sinks if sink != "wd_in")
        if units:
            return "logic " + re.sub(r"\d+$", "", units.most_common(1)[0][0])
        return "logic unnamed"

    for net, group in list(groups.items()):
        if group == "logic unnamed":
            groups[net] = cone_group(net)

    traced = {}
    for net in groups:
        root = net
        for _ in range(64):
            inst = drivers.get(root)
            if inst is None or inst not in inputs:
                break
            root = inputs[inst]
        traced[net] = groups[root] if root != net else groups[net]
    return traced


def read_guides(path, dbu):
    net = None
    inside = False
    count = 0
    with open(path) as guides:
        for line in guides:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                inside = True
            elif line == ")":
                inside = False
                net = None
            elif inside:
                fields = line.split()
                if len(fields) != 5:
                    stop(f"unparsed guide line: {line}")
                count += 1
                yield net, fields[4], [float(value) / dbu for value in fields[:4]]
            else:
                net = line
    if count == 0:
        stop(f"no guides in {path}")


def read_congestion(path):
    markers = []
    text = Path(path).read_text()
    for match in re.finditer(r"violation type: (Horizontal|Vertical) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) "
                             r"usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        direction, sources, cap, usage, over, x0, y0, x1, y1 = match.groups()
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        markers.append((direction, int(over), nets, ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)))
    if text.strip() and not markers:
        stop(f"no congestion markers could be read from {path}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    die, macros, straps = read_def(args.def_file, macro_sizes(args.lef))
    boxes = regions(die, macros)
    groups = read_nets(args.nets)

    demand = defaultdict(lambda: defaultdict(float))
    by_group = defaultdict(lambda: defaultdict(float))
    gcell = None
    for net, layer, (x0, y0, x1, y1) in read_guides(args.guides, args.dbu):
        if layer not in LAYERS:
            continue
        if gcell is None:
            gcell = min(x1 - x0, y1 - y0)
        direction = LAYERS[layer][0]
        group = groups.get(net, "unknown")
        centre = (y0 + y1) / 2 if direction == "H" else (x0 + x1) / 2
        for name, box in boxes:
            if direction == "H":
                if not box[1] <= centre < box[3]:
                    continue
                length = min(x1, box[2]) - max(x0, box[0])
            else:
                if not box[0] <= centre < box[2]:
                    continue
                length = min(y1, box[3]) - max(y0, box[1])
            # A guide crosses one gcell edge fewer than the gcells it spans,
            # and only crossings count against capacity.
            length -= gcell
            if length > 0:
                demand[name][layer] += length
                by_group[name][(group, direction)] += length

    print("# demand over capacity in percent by region and layer, track-um from the global route's guides;")
    print(f"# capacity after macros on M2-M4, straps with a track's spacing, and a {args.adjustment:.0%} adjustment")
    print(f"{'region':28s} {'um x um':>14s} " + " ".join(f"{layer:>6s}" for layer in LAYERS) + f" {'H':>6s} {'V':>6s}")
    ratios = []
    for name, box in boxes:
        cap = capacity(box, macros, straps, args.adjustment)
        cells = []
        for layer in LAYERS:
            cells.append(f"{100 * demand[name][layer] / cap[layer]:6.0f}" if cap[layer] > 1 else f"{'-':>6s}")
        totals = {}
        for direction in "HV":
            layers = [layer for layer in LAYERS if LAYERS[layer][0] == direction]
            total_cap = sum(cap[layer] for layer in layers)
            totals[direction] = 100 * sum(demand[name][layer] for layer in layers) / total_cap if total_cap > 1 else 0.0
        ratios.append((max(totals.values()), name))
        size = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}"
        print(f"{name:28s} {size:>14s} " + " ".join(cells) + f" {totals['H']:6.0f} {totals['V']:6.0f}")

    markers = read_congestion(args.congestion)
    over_by_region = defaultdict(lambda: defaultdict(set))
    tracks_by_region = Counter()
    for direction, over, nets, (x, y) in markers:
        for name, box in boxes:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                tracks_by_region[name] += over
                for net in nets:
                    over_by_region[name][groups.get(net, "unknown")].add(net)
                break

    print()
    print(f"# overflow of the congestion report by region: tracks, and nets on overflowing edges by group")
    for name, _ in sorted(boxes, key=lambda item: -tracks_by_region[item[0]]):
        if tracks_by_region[name] == 0:
            continue
        counts = sorted(((len(nets), group) for group, nets in over_by_region[name].items()), reverse=True)
        print(f"{name:28s} {tracks_by_region[name]:7d} tracks: " + ", ".join(f"{group} {count}" for count, group in counts[:10]))

    print()
    print(f"# demand by group in the {args.worst} most crowded regions, in tracks across the region")
    for ratio, name in sorted(ratios, reverse=True)[:args.worst]:
        box = dict(boxes)[name]
        for direction, span in (("H", box[2] - box[0]), ("V", box[3] - box[1])):
            cap = capacity(box, macros, straps, args.adjustment)
            free = sum(cap[layer] for layer in LAYERS if LAYERS[layer][0] == direction) / span
            parts = sorted(((length / span, group) for (group, way), length in by_group[name].items() if way == direction),
                           reverse=True)
            used = sum(tracks for tracks, _ in parts)
            print(f"{name:28s} {direction} {used:5.0f} of {free:5.0f} tracks: "
                  + ", ".join(f"{group} {tracks:.0f}" for tracks, group in parts[:9]))

if __name__ == "__main__":
    main()
