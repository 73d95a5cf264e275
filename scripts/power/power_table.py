#!/usr/bin/env python3
"""Power of a sign-off power run by unit, kind and register group."""

import argparse
import collections
import csv
import math
import os
import re
import sys

KINDS = [
    ("flop", "flops"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree buffers"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
    ("macro", "macros"),
    ("logic", "other logic"),
    ("physical", "physical cells"),
]
KIND_NAMES = dict(KINDS)

FLOP_CELL = re.compile(r"(DFF|SDF|ASYNC)")
GATE_CELL = re.compile(r"ICG")
MACRO_CELL = re.compile(r"fake(ram|regfile)")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
BUFFER_CELL = re.compile(r"(BUF|INV|CKINV)")

# Instance names that the layout tool gives its own buffers
CLOCK_NAMES = [r"clkbuf_", r"macro_clock_buffer_", r"write_clock_delay_"]
REPAIR_NAMES = [r"rebuffer\d", r"split\d", r"wire\d", r"max_cap\d", r"max_length\d", r"load_slew\d",
                r"input\d", r"output\d", r"scan_out_\d+__buffer\d"]
HOLD_NAMES = [r"hold\d"]

# Output pins of the kit's cells; a macro's outputs end in _out.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SCAN = "scan enable"
UNASSIGNED = "unassigned"
SHARED_CLOCK = "shared clock tree"


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def matches(patterns, name):
    return any(re.match(pattern, name) for pattern in patterns)


# INPUTS

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in TSV_COLUMNS if column not in header]
        if missing:
            fail(f"{path}: column {', '.join(missing)} missing")
        index = [header.index(column) for column in TSV_COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure can't be read: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power figure is not finite: {line.strip()}")
            name, cell = fields[index[0]], fields[index[1]]
            if not name or not cell:
                fail(f"{path}:{number}: instance or cell empty")
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path, wanted):
    """Toggle rates of the pins for which wanted(pin) holds, and of the clock ports."""
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}:{number}: activity line can't be read: {line.strip()[:120]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            if name in ("clk", "pclk") or wanted(name):
                try:
                    rates[name] = float(found.group(2))
                except ValueError:
                    fail(f"{path}:{number}: toggle rate can't be read: {line.strip()[:120]}")
    if "clk" not in rates or rates["clk"] <= 0:
        fail(f"{path}: no toggle rate for clk")
    return rates


PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
HEAD = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)


def net_names(text):
    names = []
    for token in text.replace("{", " ").replace("}", " ").split(","):
        token = token.strip()
        if not token or "'" in token:
            continue
        names.append(token[1:] if token.startswith("\\") else token)
    return names


def read_netlist(path):
    """Cells, their pins with nets, and the top ports of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(";")
    body = text[start + 1:text.rfind("endmodule")]
    cells = {}
    inputs, outputs = set(), set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "wire", "inout"):
            declared = statement.split(None, 1)[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declared)
            if word == "wire":
                continue
            target = inputs if word == "input" else outputs
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(declared.strip())
            continue
        if word in ("assign", "module", "endmodule"):
            fail(f"{path}: unexpected statement: {statement[:80]}")
        found = HEAD.match(statement)
        if not found:
            fail(f"{path}: instance can't be read: {statement[:120]}")
        cell, name, pins = found.groups()
        name = name[1:] if name.startswith("\\") else name
        cells[name] = (cell, [(pin, net_names(nets)) for pin, nets in PIN.findall(pins)])
    return cells, inputs, outputs


# CLASSES

def kind_of(name, cell):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if MACRO_CELL.match(cell):
        return "macro"
    if FLOP_CELL.match(cell):
        return "flop"
    if GATE_CELL.match(cell):
        return "clock_gate"
    if matches(CLOCK_NAMES, name):
        return "clock_tree"
    if matches(HOLD_NAMES, name):
        return "hold"
    if matches(REPAIR_NAMES, name):
        return "repair"
    return "logic"


def unit_of_name(name):
    """Unit of a hierarchical instance name, or None for a flat one."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    if parts[0].startswith("gen_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def register_of(name):
    """RTL bit of a flop and its group: indexes off, the synthesis suffix off."""
    bit = name.split("$", 1)[0]
    group = re.sub(r"\[\d+\]", "", bit)
    return bit, group


def is_output(cell, pin):
    if MACRO_CELL.match(cell):
        return pin.endswith("_out")
    return pin in OUTPUT_PINS


def is_clock_pin(cell, pin):
    return pin == "CLK" or (MACRO_CELL.match(cell) is not None and "clk" in pin)


# CONNECTIVITY

class Design:
    def __init__(self, cells, inputs, kinds):
        self.cells = cells
        self.kinds = kinds
        self.inputs = inputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, nets in pins:
                for net in nets:
                    if is_output(cell, pin):
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        # an output pin that is missing from OUTPUT_PINS leaves its net with loads and no driver
        undriven = [net for net in self.loads if net not in self.driver and net not in inputs]
        if undriven:
            fail(f"{len(undriven)} nets have loads and no driver, first {undriven[0]}")

    def outputs_of(self, name):
        cell, pins = self.cells[name]
        return [net for pin, nets in pins if is_output(cell, pin) for net in nets]

    def inputs_of(self, name):
        cell, pins = self.cells[name]
        return [(pin, net) for pin, nets in pins if not is_output(cell, pin) for net in nets]


def clock_network(design):
    """Clock nets from the clock ports through buffers and gates, with each net's root or gate."""
    roots = [port for port in ("clk", "pclk") if port in design.inputs]
    source = {port: port for port in roots}
    tree = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        for name, pin in design.loads.get(net, []):
            cell = design.cells[name][0]
            kind = design.kinds[name]
            if kind == "clock_gate" and pin == "CLK":
                for out in design.outputs_of(name):
                    source[out] = name
                    stack.append(out)
            elif kind not in ("flop", "macro", "clock_gate", "physical") and BUFFER_CELL.match(cell):
                tree[name] = net
                for out in design.outputs_of(name):
                    source[out] = source[net]
                    stack.append(out)
    return source, tree


def clock_sinks(design, tree):
    """Flops and macros behind each clock tree buffer, through further buffers and gates."""
    below = {}

    def visit(name):
        if name in below:
            return below[name]
        found = set()
        for net in design.outputs_of(name):
            for load, pin in design.loads.get(net, []):
                kind = design.kinds[load]
                if load in tree or (kind == "clock_gate" and pin == "CLK"):
                    found |= visit(load)
                elif kind in ("flop", "macro") and is_clock_pin(design.cells[load][0], pin):
                    found.add(load)
        below[name] = frozenset(found)
        return below[name]

    sys.setrecursionlimit(100000)
    for name in tree:
        visit(name)
    for name, kind in design.kinds.items():
        if kind == "clock_gate":
            visit(name)
    return below


def propagate(starts, neighbours, own_mask):
    """OR of own_mask over each start cell and the cells that neighbours() leads to, depth first."""
    result = {}
    pending = set()
    for start in starts:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in result:
                continue
            if expanded:
                mask = own_mask(name)
                for other in neighbours(name):
                    mask |= result.get(other, 0)
                result[name] = mask
                pending.discard(name)
                continue
            # a cell met again before its own visit ends closes a loop
            if name in pending:
                continue
            pending.add(name)
            stack.append((name, True))
            stack.extend((other, False) for other in neighbours(name) if other not in result)
    return result


def cones(design, units, clock_cells):
    """Units reached forward and units feeding backward for every combinational cell, as bit masks."""
    index = {unit: bit for bit, unit in enumerate(sorted(set(units.values()) | {SCAN}))}
    scan_bit = 1 << index[SCAN]
    combinational = [name for name, kind in design.kinds.items()
                     if kind not in ("flop", "clock_gate", "macro", "physical") and name not in clock_cells]
    is_comb = set(combinational)

    def sink_mask(name, pin):
        kind = design.kinds[name]
        if kind in ("flop", "clock_gate"):
            if pin == "CLK":
                return 0
            if pin == "SE":
                return scan_bit
            return 1 << index[units[name]]
        if kind == "macro":
            return 0 if is_clock_pin(design.cells[name][0], pin) else 1 << index[units[name]]
        return 0

    def loads(name):
        return [load for net in design.outputs_of(name) for load, _ in design.loads.get(net, []) if load in is_comb]

    def sinks(name):
        mask = 0
        for net in design.outputs_of(name):
            for load, pin in design.loads.get(net, []):
                if load not in is_comb:
                    mask |= sink_mask(load, pin)
        return mask

    def drivers(name):
        found = (design.driver[net][0] for _, net in design.inputs_of(name) if net in design.driver)
        return [driver for driver in found if driver in is_comb]

    def sources(name):
        mask = 0
        for _, net in design.inputs_of(name):
            driver = design.driver.get(net, (None,))[0]
            if driver is not None and design.kinds[driver] in ("flop", "macro"):
                mask |= 1 << index[units[driver]]
        return mask

    return index, propagate(combinational, loads, sinks), propagate(combinational, drivers, sources)


def attribute(design, units, clock_cells):
    index, forward, backward = cones(design, units, clock_cells)
    names = {bit: unit for unit, bit in index.items()}
    scan_bit = 1 << index[SCAN]
    rule = {}
    assigned = {}
    reach = {}
    for name, mask in forward.items():
        real = mask & ~scan_bit
        if real and real & (real - 1) == 0:
            assigned[name], rule[name] = names[real.bit_length() - 1], "fan-out"
            continue
        if not real and mask:
            assigned[name], rule[name] = SCAN, "fan-out"
            continue
        back = backward.get(name, 0)
        if back and back & (back - 1) == 0:
            assigned[name], rule[name] = names[back.bit_length() - 1], "fan-in"
        else:
            assigned[name], rule[name] = UNASSIGNED, "none"
            reached = sorted({re.sub(r"\[\d+\]", "[*]", names[bit]) for bit in names if real >> bit & 1})
            reach[name] = " + ".join(reached) if reached else "no flop"
    return assigned, rule, reach


# TABLES

def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.3f}"


def write_csv(path, header, rows, comment):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {comment}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="sign-off power folder with instances.tsv")
    parser.add_argument("--activity", help="activity.tcl that the power run read (default: ../activity/ beside it)")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--tolerance", type=float, default=0.001, help="allowed share between parts and total")
    args = parser.parse_args()

    if args.activity is None:
        args.activity = os.path.join(args.power_dir, os.pardir, "activity", "activity.tcl")
    for path in (os.path.join(args.power_dir, "instances.tsv"), args.activity, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path} missing")
    rows = read_instances(os.path.join(args.power_dir, "instances.tsv"))
    cells, inputs, _ = read_netlist(args.netlist)

    only_power = sorted(set(rows) - set(cells))
    only_netlist = sorted(set(cells) - set(rows))
    if only_power:
        fail(f"{len(only_power)} instances of instances.tsv are not in the netlist, first {only_power[0]}")
    if only_netlist:
        fail(f"{len(only_netlist)} instances of the netlist have no power, first {only_netlist[0]}")
    for name, (cell, _) in cells.items():
        if rows[name][0] != cell:
            fail(f"{name}: cell {rows[name][0]} in instances.tsv, {cell} in the netlist")

    kinds = {name: kind_of(name, row[0]) for name, row in rows.items()}
    design = Design(cells, inputs, kinds)

    # clock nets, gates and tree
    source, tree = clock_network(design)
    for name in tree:
        kinds[name] = "clock_tree"
    stray = [name for name, kind in kinds.items() if kind == "clock_tree" and name not in tree]
    if stray:
        fail(f"{len(stray)} clock buffers by name are on no clock net, first {stray[0]}")
    below = clock_sinks(design, tree)

    # units of named cells
    units = {}
    for name, kind in kinds.items():
        unit = unit_of_name(name)
        if unit is not None and kind in ("flop", "clock_gate", "macro", "logic"):
            units[name] = unit
    sequential = {name for name, kind in kinds.items() if kind in ("flop", "clock_gate", "macro")}
    missing_unit = [name for name in sequential if name not in units]
    if missing_unit:
        fail(f"{len(missing_unit)} flops, gates or macros carry no hierarchy, first {missing_unit[0]}")

    for name in tree:
        sink_units = {units[sink] for sink in below[name]}
        units[name] = sink_units.pop() if len(sink_units) == 1 else SHARED_CLOCK
    rule = {name: "clock sinks" for name in tree}
    for name in units:
        rule.setdefault(name, "name")
    assigned, cone_rule, reach = attribute(design, {n: units[n] for n in sequential}, set(tree))
    for name, unit in assigned.items():
        if name in units:
            continue
        units[name] = unit
        rule[name] = cone_rule[name]
    for name, kind in kinds.items():
        if kind == "physical":
            units[name], rule[name] = "physical", "physical"

    # sums and the check of parts against the total
    total = sum(row[4] for row in rows.values())
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        entry = by_kind[kinds[name]]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += row[i + 1]
    parts = sum(entry[4] for entry in by_kind.values())
    parts_by_unit = sum(rows[name][4] for name in rows if name in units)
    for label, value in (("kinds", parts), ("units", parts_by_unit)):
        if total <= 0 or abs(value - total) > args.tolerance * total:
            fail(f"the {label} add up to {value * 1e3:.4f} mW, the instances to {total * 1e3:.4f} mW")
    for name, row in rows.items():
        if abs(row[1] + row[2] + row[3] - row[4]) > max(1e-15, args.tolerance * abs(row[4])):
            fail(f"{name}: internal, switching and leakage add up to {(row[1] + row[2] + row[3]) * 1e6:.4f} uW, "
                 f"its total is {row[4] * 1e6:.4f} uW")

    os.makedirs(args.out, exist_ok=True)
    generator = "generated by scripts/power/power_table.py"

    write_csv(os.path.join(args.out, "kinds.csv"),
              ["kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
              [[KIND_NAMES[kind], by_kind[kind][0], mw(by_kind[kind][1]), mw(by_kind[kind][2]), mw(by_kind[kind][3]),
                mw(by_kind[kind][4]), f"{100 * by_kind[kind][4] / total:.1f}"] for kind, _ in KINDS],
              generator)

    unit_table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, row in rows.items():
        entry = unit_table[units[name]][kinds[name]]
        entry[0] += 1
        entry[1] += row[4]
    unit_order = sorted(unit_table, key=lambda unit: (unit in ("physical", UNASSIGNED, SHARED_CLOCK, SCAN),
                                                       -sum(e[1] for e in unit_table[unit].values())))
    header = ["unit"]
    for kind, _ in KINDS:
        header += [f"{kind}_mw", f"{kind}_cells"]
    header += ["total_mw", "cells"]
    table = []
    for unit in unit_order:
        line = [unit]
        for kind, _ in KINDS:
            count, power = unit_table[unit][kind]
            line += [mw(power), count]
        line += [mw(sum(e[1] for e in unit_table[unit].values())), sum(e[0] for e in unit_table[unit].values())]
        table.append(line)
    write_csv(os.path.join(args.out, "units.csv"), header, table, generator)

    # register groups
    flops = [name for name, kind in kinds.items() if kind == "flop"]
    pins = {f"{name}.QN" for name in flops} | {f"{name}.Q" for name in flops}
    pins |= {f"{name}.GCLK" for name, kind in kinds.items() if kind == "clock_gate"}
    activity = read_activity(args.activity, lambda pin: pin in pins)
    clock_rate = activity["clk"]
    period_s = 2.0 / clock_rate

    def flop_clock(name):
        for pin, nets in cells[name][1]:
            if pin == "CLK":
                return source.get(nets[0], "none") if nets else "none"
        return "none"

    def gate_label(gate):
        return re.sub(r"\[\d+\]", "[*]", gate)

    groups = collections.OrderedDict()
    flop_rows = []
    no_activity = 0
    for name in sorted(flops):
        bit, group = register_of(name)
        clock = flop_clock(name)
        rate = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if rate is None:
            no_activity += 1
        toggles = None if rate is None else rate * period_s
        entry = groups.setdefault(group, {"units": set(), "flops": 0, "power": 0.0, "toggles": [],
                                          "clocks": set(), "open": [], "cells": collections.Counter(),
                                          "types": set()})
        entry["units"].add(re.sub(r"\[\d+\]", "[*]", units[name]))
        entry["flops"] += 1
        entry["power"] += rows[name][4]
        entry["cells"][re.sub(r"_ASAP7.*", "", rows[name][0])] += 1
        entry["types"].add(name.split("$_", 1)[1].rstrip("_") if "$_" in name else "cell")
        entry["clocks"].add(clock if clock in ("clk", "pclk", "none") else gate_label(clock))
        if toggles is not None:
            entry["toggles"].append(toggles)
        if clock not in ("clk", "pclk", "none"):
            open_rate = activity.get(f"{clock}.GCLK")
            if open_rate is not None:
                entry["open"].append(open_rate / clock_rate)
        flop_rows.append([name, bit, group, rows[name][0], f"{rows[name][4]:.6e}",
                          "" if toggles is None else f"{toggles:.5f}", clock])
    if no_activity:
        fail(f"{no_activity} flops have no Q toggle rate in the activity file")

    with open(os.path.join(args.out, "flops.tsv"), "w") as handle:
        handle.write("instance\tbit\tgroup\tcell\ttotal_w\tq_toggles_per_cycle\tclock\n")
        for line in flop_rows:
            handle.write("\t".join(line) + "\n")

    register_rows = []
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        clocks = sorted(entry["clocks"])
        gated = [clock for clock in clocks if clock not in ("clk", "pclk", "none")]
        register_rows.append([
            group, " ".join(sorted(entry["units"])), entry["flops"], uw(entry["power"]), uw(entry["power"] / entry["flops"]),
            "yes" if gated and len(gated) == len(clocks) else ("partly" if gated else "no"),
            " ".join(clocks),
            f"{sum(entry['open']) / len(entry['open']):.4f}" if entry["open"] else "",
            f"{sum(entry['toggles']) / len(entry['toggles']):.5f}",
            " ".join(f"{cell}:{count}" for cell, count in sorted(entry["cells"].items())),
            " ".join(sorted(entry["types"])),
        ])
    write_csv(os.path.join(args.out, "registers.csv"),
              ["group", "unit", "flops", "power_uw", "per_flop_uw", "gated", "clock", "gate_open_share",
               "q_toggles_per_cycle", "cells", "synthesized_as"], register_rows, generator)

    # clock tree: leaves and what they clock
    leaves = collections.defaultdict(lambda: [0, 0.0, 0])
    for name in tree:
        sinks = set()
        for net in design.outputs_of(name):
            for load, pin in design.loads.get(net, []):
                if (kinds[load] in ("flop", "macro") and is_clock_pin(cells[load][0], pin)) or \
                        (kinds[load] == "clock_gate" and pin == "CLK"):
                    sinks.add(load)
        if not sinks:
            continue
        root = source[tree[name]]
        sink_kinds = {kinds[sink] for sink in sinks}
        domain = root if root in ("clk", "pclk") else f"gate {gate_label(root)}"
        label = f"{domain}: " + " and ".join(KIND_NAMES[kind] for kind in sorted(sink_kinds))
        leaves[label][0] += 1
        leaves[label][1] += rows[name][4]
        leaves[label][2] += len(sinks)
    write_csv(os.path.join(args.out, "clock_leaves.csv"),
              ["leaves_by_root_and_sinks", "buffers", "power_mw", "sinks"],
              [[label, count, mw(power), sinks] for label, (count, power, sinks) in
               sorted(leaves.items(), key=lambda item: -item[1][1])], generator)

    # summary
    rules = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        if kind in ("logic", "repair", "hold", "clock_tree"):
            key = (KIND_NAMES[kind], rule[name] if units[name] not in (UNASSIGNED, SHARED_CLOCK) else "none")
            rules[key][0] += 1
            rules[key][1] += rows[name][4]
    patterns = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        if kind in ("repair", "hold", "clock_tree"):
            entry = patterns[(KIND_NAMES[kind], re.sub(r"\d.*", "", name) or name)]
            entry[0] += 1
            entry[1] += rows[name][4]
    unreached = collections.defaultdict(lambda: [0, 0.0])
    for name, label in reach.items():
        if units[name] == UNASSIGNED:
            unreached[label][0] += 1
            unreached[label][1] += rows[name][4]
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        def say(text=""):
            handle.write(text + "\n")
            print(text)
        say(f"instances {len(rows)}, total {total * 1e3:.4f} mW, kinds add up to {parts * 1e3:.4f} mW")
        say(f"clock period from the activity file {period_s * 1e9:.4f} ns")
        say()
        say(f"{'kind':<20} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
        for kind, label in KINDS:
            count, internal, switching, leakage, power = by_kind[kind]
            say(f"{label:<20} {count:>8} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>8.3f} "
                f"{power * 1e3:>9.3f} {100 * power / total:>5.1f}%")
        say()
        say("attribution of flat cells (kind, rule: cells, mW)")
        for (label, how), (count, power) in sorted(rules.items()):
            say(f"  {label}, {how}: {count}, {power * 1e3:.3f}")
        say()
        say("unassigned cells by the units that their fan-out reaches (cells, mW), the largest ten")
        for label, (count, power) in sorted(unreached.items(), key=lambda item: -item[1][1])[:10]:
            say(f"  {label}: {count}, {power * 1e3:.3f}")
        say()
        say("name patterns of tool buffers (kind, prefix: cells, mW)")
        for (label, prefix), (count, power) in sorted(patterns.items()):
            say(f"  {label}, {prefix}: {count}, {power * 1e3:.3f}")
        say()
        say("clock leaves (root and sinks: buffers, mW, sinks)")
        for label, (count, power, sinks) in sorted(leaves.items(), key=lambda item: -item[1][1]):
            say(f"  {label}: {count}, {power * 1e3:.3f}, {sinks}")


if __name__ == "__main__":
    main()
