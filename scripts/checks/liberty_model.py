#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field

from layout_reader import InputError, read_text

# About 1% of the core period and well under its 26 ps setup uncertainty. A view that kept the
# uncertainty, or the 5% derate on its delays, lies 23 to 38 ps off at SS.
MARGIN_PS = 10.0
IDEAL_AXES = {"related_pin_transition", "constrained_pin_transition", "input_net_transition"}
LOAD_AXES = {"total_output_net_capacitance"}
# Setup and hold of the inputs and the clock-to-output delays are compared. The clock pins' pulse width,
# period and tree arcs are not, nor the reset arcs, which the SDC bounds with a delay that has no clock.
COMPARED = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}
# Early and late figures of each kind, and which end of a bus is its worst.
WORST = {"setup": max, "hold": max, "late": max, "early": min}


# LIBERTY

@dataclass
class Group:
    kind: str
    arguments: list
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"character {position} of the Liberty file not understood")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token
    if position != len(text):
        raise InputError(f"character {position} of the Liberty file not understood")


def parse_group(stream, kind, arguments):
    group = Group(kind, arguments)
    for token in stream:
        if token == "}":
            return group
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            if next(stream) != ";":
                raise InputError(f"attribute {name} of {kind} has no ';'")
            group.attributes[name] = value
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item)
            after = next(stream)
            if after == "{":
                group.groups.append(parse_group(stream, name, values))
            elif after == ";":
                group.complex[name] = values
            else:
                # Some writers end a complex attribute with a new line alone.
                raise InputError(f"{name} in {kind} is followed by '{after}'")
        else:
            raise InputError(f"'{name} {following}' in {kind} not understood")
    raise InputError(f"group {kind} has no closing brace")


def read_liberty(path):
    stream = tokens(read_text(path))
    if next(stream, None) != "library" or next(stream) != "(":
        raise InputError(f"{path}: no library group")
    name = next(stream)
    if next(stream) != ")" or next(stream) != "{":
        raise InputError(f"{path}: library header not understood")
    return parse_group(stream, "library", [name])


def numbers(values):
    return [[float(number) for number in row.split(",")] for row in values]


def ideal_value(table, templates, where):
    """The table's value at an ideal slew and its smallest load."""
    values = numbers(table.complex.get("values", []))
    if not values:
        raise InputError(f"{where}: {table.kind} has no values")
    template = templates.get(table.arguments[0]) if table.arguments else None
    if table.arguments and table.arguments[0] != "scalar":
        if template is None:
            raise InputError(f"{where}: template {table.arguments[0]} is not in the library")
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                continue
            index = table.complex.get(f"index_{axis}", template.complex.get(f"index_{axis}"))
            if not index:
                raise InputError(f"{where}: {table.kind} has no index_{axis}")
            first = float(index[0].split(",")[0])
            if variable in IDEAL_AXES and first != 0.0:
                raise InputError(f"{where}: {table.kind} starts at a {variable} of {first:g}, not at an ideal slew")
            if variable not in IDEAL_AXES | LOAD_AXES:
                raise InputError(f"{where}: {table.kind} has the axis {variable}")
    return values[0][0]


def model_figures(library, corner):
    """{(port, clock, kind): ps} of the model's port arcs, and the arcs left out."""
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise InputError(f"the {corner} view holds {len(cells)} cells")
    cell = cells[0]
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    if not pins:
        raise InputError(f"the {corner} view has no pin")
    figures = {}
    skipped = defaultdict(int)
    for pin in pins:
        port = pin.arguments[0]
        for timing in pin.children("timing"):
            kind = COMPARED.get(timing.attributes.get("timing_type", "combinational"))
            clock = timing.attributes.get("related_pin", "")
            if kind is None or not clock:
                skipped[timing.attributes.get("timing_type", "combinational")] += 1
                continue
            where = f"{corner} {port} {timing.attributes['timing_type']}"
            if kind == "delay":
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                tables = timing.children("cell_rise") + timing.children("cell_fall")
            else:
                tables = timing.children("rise_constraint") + timing.children("fall_constraint")
            if not tables:
                raise InputError(f"{where}: no table")
            values = [ideal_value(table, templates, where) for table in tables]
            value = min(values) if kind == "early" else max(values)
            key = (port, clock, kind)
            figures[key] = WORST[kind](figures[key], value) if key in figures else value
    return figures, skipped


# BLOCK TIMING

def block_figures(path, corner):
    figures = {}
    unclocked = []
    unconnected = []
    constants = {}
    untimed = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["corner", corner]:
        raise InputError(f"{path}: not a report of corner {corner}")
    if lines[-1] != "end":
        raise InputError(f"{path}: the report has no end line")
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if len(words) == 3 and words[0] in ("unclocked", "unconnected"):
            (unclocked if words[0] == "unclocked" else unconnected).append(words[1])
            continue
        if len(words) == 3 and words[0] == "constant" and words[2] in ("0", "1"):
            constants[words[1]] = words[2]
            continue
        if len(words) != 5 or words[0] not in ("input", "output"):
            raise InputError(f"{path}: line {number} not understood: {line}")
        direction, port, clock, first, second = words
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        if first == second == "-":
            untimed.append(port)
        for kind, text in zip(kinds, (first, second)):
            if text != "-":
                figures[(port, clock, kind)] = float(text)
    return figures, unclocked, unconnected, constants, untimed


# COMPARISON

def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(corner, model, block, unclocked, unconnected, constants, untimed, margin):
    failed = 0
    ports = {key[0] for key in model} | {key[0] for key in block}
    only_model = sorted(key for key in model if key not in block and key[0] not in unclocked and key[0] not in constants)
    only_block = sorted(key for key in block if key not in model)
    held = sorted(key for key in model if key[0] in constants)
    for keys, text in ((only_model, "arcs of the model that the block does not time"),
                       (only_block, "timed figures that the model has no arc for"),
                       (held, "arcs of the model on ports that the block holds constant")):
        if keys:
            failed += 1
            sample = ", ".join(f"{port} {kind} on {clock}" for port, clock, kind in keys[:3])
            print(f"FAIL liberty_model {corner} arcs: {len(keys)} {text}, such as {sample}")
    # A port with a port delay that is neither timed nor constant has lost its path or its constraint.
    if untimed:
        failed += 1
        print(f"FAIL liberty_model {corner} paths: {len(untimed)} ports with a port delay have no timed path and are "
              f"not constant, such as {', '.join(untimed[:3])}")

    groups = defaultdict(list)
    for key in model:
        if key in block:
            port, clock, kind = key
            groups[(bus_of(port), clock, kind)].append(port)
    widest = (0.0, "")
    for (bus, clock, kind), members in sorted(groups.items()):
        pick = WORST[kind]
        model_port = pick(members, key=lambda port: model[(port, clock, kind)])
        block_port = pick(members, key=lambda port: block[(port, clock, kind)])
        model_worst = model[(model_port, clock, kind)]
        block_worst = block[(block_port, clock, kind)]
        difference = model_worst - block_worst
        passed = abs(difference) <= margin
        failed += not passed
        for port in members:
            gap = model[(port, clock, kind)] - block[(port, clock, kind)]
            if abs(gap) > abs(widest[0]):
                widest = (gap, f"{port} {kind}")
        size = f"{len(members)} ports, " if len(members) > 1 else ""
        print(f"{'PASS' if passed else 'FAIL'} liberty_model {corner} {kind}/{bus} ({clock}): model {model_worst:.1f} ps "
              f"({model_port}), block {block_worst:.1f} ps ({block_port}), {size}difference {difference:+.1f} ps "
              f"(margin {margin:g} ps)")
    buses = defaultdict(list)
    for port, value in constants.items():
        buses[(bus_of(port), value)].append(port)
    held_ports = ", ".join(f"{bus} at {value}" + (f" ({len(members)} ports)" if len(members) > 1 else "")
                           for (bus, value), members in sorted(buses.items()))
    print(f"NOTE liberty_model {corner}: ports constant in this mode, which need no arc: {held_ports or 'none'}")
    resets = ", ".join(f"{port} {kind} on {clock}" for port, clock, kind in sorted(model) if port in unclocked)
    print(f"NOTE liberty_model {corner}: arcs of ports without a port delay, not compared: {resets or 'none'}")
    print(f"NOTE liberty_model {corner}: largest difference of a single port {widest[0]:+.1f} ps ({widest[1]}); "
          f"{len(ports)} ports with arcs or figures; not compared: {', '.join(unclocked) or 'none'} (no port delay in the SDC) "
          f"and {len(unconnected)} ports without a load")
    return failed


def main():
    parser = argparse.ArgumentParser(description="the Liberty view of one corner against the block's own port timing")
    parser.add_argument("view", help="Liberty view of the block")
    parser.add_argument("--timing", required=True, help="port timing report of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margin", type=float, default=MARGIN_PS, help="largest difference per bus in ps")
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.view)
        if not library.arguments[0].endswith(f"_{arguments.corner}"):
            raise InputError(f"{arguments.view}: library {library.arguments[0]} is not a view of corner {arguments.corner}")
        if library.attributes.get("time_unit") != "1ps":
            raise InputError(f"{arguments.view}: time unit {library.attributes.get('time_unit')}, not 1ps")
        model, skipped = model_figures(library, arguments.corner)
        block, unclocked, unconnected, constants, untimed = block_figures(arguments.timing, arguments.corner)
        if not model or not block:
            raise InputError("no port arc in the view" if not model else "no port figure in the timing report")
    except (InputError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL liberty_model {arguments.corner}: cannot read the inputs: {error!r}")
        return 2

    failed = compare(arguments.corner, model, block, unclocked, unconnected, constants, untimed, arguments.margin)
    left = ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items()))
    print(f"NOTE liberty_model {arguments.corner}: arcs not compared: {left or 'none'}")
    print(f"{'FAIL' if failed else 'PASS'} liberty_model {arguments.corner}: {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
