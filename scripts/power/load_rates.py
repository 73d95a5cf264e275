#!/usr/bin/env python3
"""Change and enable rates of the register groups of a power table, from a dump of the RTL bench."""

import argparse
import collections
import csv
import os
import re
import sys


def fail(message):
    print(f"load_rates: {message}", file=sys.stderr)
    sys.exit(1)


def index_key(text):
    return tuple(int(number) for number in re.findall(r"\[(\d+)\]", text))


def split_path(path):
    return re.split(r"\.(?![^\[]*\])", path)


# RTL: PACKED ARRAYS
# The dump flattens packed arrays, so the number of elements of each comes from its declaration.

KEYWORDS = {"input", "output", "inout", "logic", "bit", "reg", "wire", "signed", "unsigned", "var", "const"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def evaluate(expression, values):
    text = re.sub(r"\d*'[sS]?([bBdDhH])([0-9a-fA-F_xXzZ]+)",
                  lambda m: str(int(m.group(2).replace("_", ""), {"b": 2, "d": 10, "h": 16}[m.group(1).lower()])),
                  expression)
    text = text.replace("$clog2", "clog2")
    try:
        return int(eval(text, {"__builtins__": {}, "clog2": lambda x: max(0, (int(x) - 1).bit_length())}, values))
    except Exception:
        return None


def range_count(text, values):
    parts = text.strip()[1:-1].split(":")
    if len(parts) == 1:
        return evaluate(parts[0], values)
    high, low = evaluate(parts[0], values), evaluate(parts[1], values)
    return None if high is None or low is None else abs(high - low) + 1


def read_rtl(paths):
    """Modules with their instances and the element counts of their packed arrays."""
    package = {}
    modules = {}
    sources = [strip_comments(open(path).read()) for path in paths]
    for text in sources:
        for body in re.findall(r"\bpackage\s+\w+\s*;(.*?)\bendpackage", text, flags=re.S):
            for name, expression in re.findall(r"\blocalparam\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", body):
                value = evaluate(expression, package)
                if value is not None:
                    package[name] = value
    bodies = {}
    for text in sources:
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            bodies[name] = body
    for name, body in bodies.items():
        values = dict(package)
        for expression in re.findall(r"\b(?:parameter|localparam)\s+([^;,)]+)", body):
            found = re.match(r"(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+)", expression.strip(), flags=re.S)
            if found:
                value = evaluate(found.group(2), values)
                if value is not None:
                    values[found.group(1)] = value
        arrays = {}
        for found in re.finditer(r"\b(logic|bit|reg|wire|\w+_t)\s*((?:\[[^\]]*\]\s*)+)([A-Za-z_]\w*)", body):
            kind, ranges = found.group(1), re.findall(r"\[[^\]]*\]", found.group(2))
            if len(ranges) < (1 if kind.endswith("_t") else 2):
                continue
            count = range_count(ranges[0], values)
            if count is None:
                continue
            names = [found.group(3)]
            rest = body[found.end():body.find(";", found.end())]
            for piece in rest.split(",")[1:]:
                piece = piece.strip()
                more = re.match(r"([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)*(=.*)?$", piece, flags=re.S)
                if not more or more.group(1) in KEYWORDS:
                    break
                names.append(more.group(1))
            for array in names:
                arrays[array] = count
        instances = {}
        for found in re.finditer(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(",
                                 body):
            if found.group(1) in bodies:
                instances[found.group(2)] = found.group(1)
        modules[name] = {"arrays": arrays, "instances": instances}
    return modules


# DUMP

class Var:
    def __init__(self, code, width, high, low):
        self.code, self.width, self.high, self.low = code, width, high, low

    def position(self, bit):
        """Place of a bit in the value string, most significant first."""
        offset = (self.high - bit) if self.high >= self.low else (bit - self.high)
        return offset if 0 <= offset < self.width else None


def read_header(handle, top):
    scopes = []
    variables = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            high, low = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5][1:-1].split(":")
                high, low = int(bounds[0]), int(bounds[-1])
            path = ".".join(scopes + [name])
            variables.setdefault(path, Var(code, width, high, low))
        elif words[0] == "$enddefinitions":
            break
    if not any(path.startswith(top + ".") for path in variables):
        fail(f"the dump has no scope {top}")
    return variables


def resolve(variables, top, path):
    """Variable and bit of a flop's RTL bit, as power_table.py names it."""
    parts = split_path(path)
    last = parts[-1]
    base = re.match(r"[^\[]*", last).group(0)
    indexes = re.findall(r"\[\d+\]", last)
    scope = ".".join([top] + parts[:-1])
    for taken in range(len(indexes), -1, -1):
        name = f"{scope}.{base}{''.join(indexes[:taken])}"
        rest = indexes[taken:]
        if name in variables and len(rest) <= 1:
            var = variables[name]
            bit = int(rest[0][1:-1]) if rest else var.low
            if not rest and var.width != 1:
                continue
            return var, bit, f"{base}{''.join(indexes[:taken])}"
    # an unpacked port array, which synthesis numbers as one vector from element 0 up
    first = variables.get(f"{scope}.{base}[0]")
    if first is not None and len(indexes) == 1:
        flat = int(indexes[0][1:-1])
        element = flat // first.width
        name = f"{base}[{element}]"
        if f"{scope}.{name}" in variables:
            var = variables[f"{scope}.{name}"]
            return var, min(var.low, var.high) + flat % first.width, name
    # a flop cell instantiated in the RTL
    name = f"{top}.{path}.QN"
    if name in variables:
        return variables[name], variables[name].low, None
    return None, None, None


def module_of(modules, top_module, parts):
    module = top_module
    for part in parts:
        name = re.match(r"[^\[]*", part).group(0)
        if module in modules and name in modules[module]["instances"]:
            module = modules[module]["instances"][name]
    return module


# ENABLES

class Enable:
    """An OR of terms, each an AND of signals. A signal of one bit holds for every element, one whose
    width is a multiple of the element count holds a slice for each element in order, and any(signal)
    holds for some element only, so that the group has no rate per element."""

    def __init__(self, text, variables, top, elements):
        self.text = text
        self.every = text.strip() == "every cycle"
        self.terms = []
        if self.every:
            return
        for term in text.split("|"):
            factors = []
            for signal in term.split("&"):
                signal = signal.strip()
                some = re.fullmatch(r"any\((.*)\)", signal)
                signal = some.group(1).strip() if some else signal
                var = variables.get(f"{top}.{signal}")
                if var is None:
                    fail(f"enable signal {signal} is not in the dump")
                if some:
                    factors.append((var, -1))
                elif var.width == 1:
                    factors.append((var, 0))
                elif elements > 1 and var.width % elements == 0:
                    factors.append((var, var.width // elements))
                else:
                    factors.append((var, -1))
            self.terms.append(factors)
        self.per_element = all(k >= 0 for factors in self.terms for _, k in factors)

    def sample(self, values, elements):
        """Mask of the elements whose condition holds."""
        full = (1 << elements) - 1
        mask = 0
        for factors in self.terms:
            term = full
            for var, per in factors:
                value = values.get(var.code, "0")
                if per == 0:
                    bit = full if value[-1] == "1" else 0
                elif per < 0:
                    bit = full if "1" in value else 0
                else:
                    bit = 0
                    for element in range(elements):
                        start = var.width - (element + 1) * per
                        if "1" in value[start:start + per]:
                            bit |= 1 << element
                term &= bit
            mask |= term
        return mask


def read_enables(path):
    enables = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: expected a group and a condition separated by a tab")
            enables[fields[0]] = fields[1]
    return enables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="folder with registers.csv and flops.tsv of power_table.py")
    parser.add_argument("--dump", required=True, help="VCD of the bench run")
    parser.add_argument("--top", default="fetlar_pfu_tb.dut", help="scope of the design in the dump")
    parser.add_argument("--top-module", default="fetlar_pfu")
    parser.add_argument("--clock", default="clk", help="clock of the cycles, in the design's scope")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the packed arrays")
    parser.add_argument("--enables", help="load conditions by group")
    parser.add_argument("--out", required=True, help="register table with the rates")
    args = parser.parse_args()

    for path in [args.dump, *args.rtl, os.path.join(args.table, "registers.csv"), os.path.join(args.table, "flops.tsv")]:
        if not os.path.isfile(path):
            fail(f"{path} missing")
    modules = read_rtl(args.rtl)

    with open(os.path.join(args.table, "registers.csv")) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    registers = list(csv.DictReader(lines))
    order = [row["group"] for row in registers]
    with open(os.path.join(args.table, "flops.tsv")) as handle:
        flops = list(csv.DictReader(handle, delimiter="\t"))

    handle = open(args.dump)
    variables = read_header(handle, args.top)
    clock = variables.get(f"{args.top}.{args.clock}")
    if clock is None or clock.width != 1:
        fail(f"no one-bit clock {args.clock} in {args.top}")

    # bits of each group, and the element each belongs to
    group_index = {group: number for number, group in enumerate(order)}
    located = []
    unmatched = collections.Counter()
    for flop in flops:
        group = group_index[flop["group"]]
        var, bit, name = resolve(variables, args.top, flop["bit"])
        position = None if var is None else var.position(bit)
        if position is None:
            unmatched[flop["group"]] += 1
            continue
        parts = split_path(flop["bit"])
        element = ".".join(parts[:-1] + ([name] if name else []))
        module = module_of(modules, args.top_module, parts[:-1])
        count = modules.get(module, {"arrays": {}})["arrays"].get(re.match(r"[^\[]*", parts[-1]).group(0))
        slice_number = -1
        if name and count and count > 1 and var.width % count == 0:
            slice_number = (bit - min(var.low, var.high)) // (var.width // count)
        located.append((group, var.code, position, (index_key(element), slice_number, element)))
    if unmatched:
        group, count = unmatched.most_common(1)[0]
        fail(f"{sum(unmatched.values())} flops of {len(unmatched)} groups are not in the dump, "
             f"among them {count} of {group}")

    # elements in the order of their indexes, so that a vector of conditions lines up with them
    element_keys = [set() for _ in order]
    for group, _, _, key in located:
        element_keys[group].add(key)
    element_number = [{key: rank for rank, key in enumerate(sorted(keys))} for keys in element_keys]
    element_count = [len(keys) for keys in element_keys]
    watch = collections.defaultdict(lambda: collections.defaultdict(list))
    for group, code, position, key in located:
        watch[code][position].append((group, element_number[group][key]))

    enables = {}
    if args.enables:
        for group, text in read_enables(args.enables).items():
            if group not in group_index:
                fail(f"{args.enables}: no register group {group}")
            enables[group_index[group]] = Enable(text, variables, args.top, element_count[group_index[group]])

    # gated groups: the gate's own condition, one gate for each element where the gates match the elements
    gates = collections.defaultdict(set)
    for flop in flops:
        if flop["clock"] not in ("clk", "pclk", "none"):
            gates[group_index[flop["group"]]].add(flop["clock"])
    gate_enables = {}
    for group, cells in gates.items():
        signals = []
        for cell in sorted(cells, key=index_key):
            scope = cell.rsplit(".", 1)[0]
            var = variables.get(f"{args.top}.{scope}.open")
            if var is None:
                fail(f"no condition of gate {scope} in the dump")
            signals.append(var)
        gate_enables[group] = signals

    codes = {clock.code} | set(watch) | {var.code for enable in enables.values() for factors in enable.terms
                                           for var, _ in factors} | {var.code for s in gate_enables.values() for var in s}
    values = {}
    change_cycles = [0] * len(order)
    last_change = [0] * len(order)
    element_cycles = [collections.Counter() for _ in order]
    element_last = [dict() for _ in order]
    enable_any = collections.Counter()
    enable_sum = collections.Counter()
    gate_sum = collections.Counter()
    gate_any = collections.Counter()
    cycle = 0

    def apply(changes):
        nonlocal cycle
        if any(code == clock.code and value == "1" for code, value in changes) and values.get(clock.code) == "0":
            cycle += 1
            for group, enable in enables.items():
                if enable.every:
                    continue
                mask = enable.sample(values, element_count[group])
                enable_any[group] += 1 if mask else 0
                enable_sum[group] += mask.bit_count()
            for group, signals in gate_enables.items():
                opened = sum(1 for var in signals if values.get(var.code, "0")[-1] == "1")
                gate_sum[group] += opened
                gate_any[group] += 1 if opened else 0
        for code, value in changes:
            old = values.get(code)
            if code in watch and old is not None and old != value and cycle > 0:
                positions = watch[code]
                for position, entries in positions.items():
                    # in a four-state run an unknown register that takes a value counts as a change
                    if old[position] != value[position] and value[position] in "01":
                        for group, element in entries:
                            if last_change[group] != cycle:
                                last_change[group] = cycle
                                change_cycles[group] += 1
                            if element_last[group].get(element) != cycle:
                                element_last[group][element] = cycle
                                element_cycles[group][element] += 1
            values[code] = value

    widths = {var.code: var.width for var in variables.values()}
    changes = []
    for line in handle:
        head = line[:1]
        if head == "#":
            if changes:
                apply(changes)
                changes = []
            continue
        if head == "b":
            value, code = line[1:].split()
            if code not in codes:
                continue
            width = widths[code]
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            changes.append((code, value))
        elif head in "01xz" and head:
            code = line[1:].strip()
            if code in codes:
                changes.append((code, head))
    if changes:
        apply(changes)
    handle.close()
    if cycle == 0:
        fail("the dump holds no rising edge of the clock")

    # table
    header = list(registers[0].keys()) + ["change_rate", "elements", "element_change_rate", "enable",
                                          "enable_rate", "element_enable_rate"]
    rows = []
    for row in registers:
        group = group_index[row["group"]]
        count = element_count[group]
        result = dict(row)
        result["change_rate"] = f"{change_cycles[group] / cycle:.5f}"
        result["elements"] = count
        result["element_change_rate"] = f"{sum(element_cycles[group].values()) / (count * cycle):.5f}" if count > 1 else ""
        if group in enables:
            enable = enables[group]
            result["enable"] = enable.text
            if enable.every:
                result["enable_rate"], result["element_enable_rate"] = "1", "1" if count > 1 else ""
            else:
                result["enable_rate"] = f"{enable_any[group] / cycle:.5f}"
                result["element_enable_rate"] = (f"{enable_sum[group] / (count * cycle):.5f}"
                                                 if count > 1 and enable.per_element else "")
        elif group in gate_enables:
            signals = gate_enables[group]
            result["enable"] = "clock gate"
            result["enable_rate"] = f"{gate_any[group] / cycle:.5f}"
            per_gate = len(signals) == count and count > 1
            result["element_enable_rate"] = f"{gate_sum[group] / (len(signals) * cycle):.5f}" if per_gate else ""
        else:
            result["enable"] = result["enable_rate"] = result["element_enable_rate"] = ""
        rows.append(result)

    with open(args.out, "w", newline="") as output:
        output.write(f"# generated by scripts/power/load_rates.py (make power-table) from the register table of "
                     f"scripts/power/power_table.py and {cycle} cycles of {os.path.basename(args.dump)}\n")
        writer = csv.DictWriter(output, fieldnames=header, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    print(f"cycles {cycle}, groups {len(order)}, flops {len(flops)}, every flop found in the dump")


if __name__ == "__main__":
    main()
