#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field

from layout_reader import InputError, read_def, read_lef, read_text

HIGHEST_METAL = 7
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYERS = {"M7"}                            # the grid's feed
ON_EDGE = 0.0005                                  # um
ALONG_EDGE = 0.05                                 # um between the LEF shape and the DEF pin's place


@dataclass
class LefPin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)    # (layer, x0, y0, x1, y1)


@dataclass
class Abstract:
    name: str = ""
    kind: str = ""
    origin: tuple = (0.0, 0.0)
    size: tuple = ()
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)


def box(values, line_number):
    numbers = [float(value) for value in values]
    if len(numbers) < 4 or len(numbers) % 2:
        raise InputError(f"line {line_number}: odd coordinates")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_abstract(path, design):
    """The macro of a block abstract, line by line; any line that is not understood stops the check."""
    abstract = None
    pin = None
    layer = None
    block = []                                    # open blocks, innermost last
    for number, raw in enumerate(read_text(path).splitlines(), start=1):
        line = re.sub(r"#.*", "", raw).strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        inside = block[-1] if block else "LIBRARY"

        # LIBRARY LEVEL
        if inside == "LIBRARY":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                block.append("UNITS")
            elif keyword == "MACRO" and len(words) == 2:
                if words[1] != design:
                    raise InputError(f"line {number}: macro {words[1]}, not {design}")
                abstract = Abstract(words[1])
                block.append("MACRO")
            elif line == "END LIBRARY":
                break
            else:
                raise InputError(f"line {number} not understood: {raw.strip()}")
        elif inside == "UNITS":
            if line == "END UNITS":
                block.pop()
            elif keyword != "DATABASE":
                raise InputError(f"line {number} not understood: {raw.strip()}")

        # MACRO
        elif inside == "MACRO":
            if keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "CLASS":
                abstract.kind = " ".join(words[1:])
            elif keyword == "ORIGIN":
                abstract.origin = (float(words[1]), float(words[2]))
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in abstract.pins:
                    raise InputError(f"line {number}: pin {words[1]} given twice")
                pin = LefPin(words[1])
                abstract.pins[pin.name] = pin
                block.append("PIN")
            elif line == "OBS":
                layer = None
                block.append("OBS")
            elif words == ["END", abstract.name]:
                block.pop()
            else:
                raise InputError(f"line {number} not understood: {raw.strip()}")
        elif inside == "PIN":
            if keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword in ("SHAPE", "PROPERTY") or keyword.startswith("ANTENNA"):
                continue
            elif line == "PORT":
                layer = None
                block.append("PORT")
            elif words == ["END", pin.name]:
                block.pop()
                pin = None
            else:
                raise InputError(f"line {number} not understood: {raw.strip()}")

        # GEOMETRY
        elif inside in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and layer:
                values = [word for word in words[1:] if word != "MASK"]
                if words[1:2] == ["MASK"]:
                    values = values[1:]
                shape = (layer, *box(values, number))
                (pin.shapes if inside == "PORT" else abstract.obstructions).append(shape)
            elif keyword == "CLASS" and inside == "PORT":
                continue
            elif line == "END":
                block.pop()
            else:
                raise InputError(f"line {number} not understood: {raw.strip()}")
    if abstract is None:
        raise InputError(f"{path}: no MACRO {design}")
    if block:
        raise InputError(f"{path}: {block[-1]} of {abstract.name} has no END")
    if not abstract.size:
        raise InputError(f"{path}: {abstract.name} has no SIZE")
    return abstract


def metal_number(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return None
    number = int(match.group(2))
    # A cut layer Vn joins Mn and Mn+1, so V7 belongs to M8.
    return number if match.group(1) == "M" else number + 1


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, text):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} lef_abstract {name}: {text}")


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def touches(edge, shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    return {"west": abs(x0) <= ON_EDGE, "east": abs(x1 - width) <= ON_EDGE,
            "south": abs(y0) <= ON_EDGE, "north": abs(y1 - height) <= ON_EDGE}[edge]


def along_offset(edge, shape, position):
    _, x0, y0, x1, y1 = shape
    low, high, place = (y0, y1, position[1]) if edge in ("west", "east") else (x0, x1, position[0])
    return max(0.0, low - place, place - high)


def check(report, abstract, floorplan, stack):
    die = floorplan.die
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    report.item(abstract.kind == "BLOCK", "class", f"CLASS {abstract.kind or 'missing'}")
    moved = max(abs(abstract.size[0] - width), abs(abstract.size[1] - height), *map(abs, abstract.origin))
    report.item(moved < ON_EDGE, "size",
                f"SIZE {abstract.size[0]:.3f} BY {abstract.size[1]:.3f} um, origin {abstract.origin[0]:g} "
                f"{abstract.origin[1]:g}; the floorplan's die is {width:.3f} x {height:.3f} um")

    # LAYERS
    used = {shape[0] for pin in abstract.pins.values() for shape in pin.shapes}
    used |= {shape[0] for shape in abstract.obstructions}
    unknown = sorted(name for name in used if name not in stack.layers)
    above = sorted(name for name in used
                   if name == "Pad" or (metal_number(name) or 0) > HIGHEST_METAL)
    report.item(not unknown and not above, "stack",
                f"{len(used)} layers, all in the seven-layer stack" if not unknown and not above
                else f"shapes on {', '.join(sorted(set(unknown + above)))}, above M{HIGHEST_METAL} or not in the stack")
    metals = [name for name in stack.layer_order
              if stack.layers[name].kind == "ROUTING" and (metal_number(name) or 99) <= HIGHEST_METAL]
    blocked = {shape[0] for shape in abstract.obstructions}
    outside = [shape for shape in abstract.obstructions
               if shape[1] < -ON_EDGE or shape[2] < -ON_EDGE
               or shape[3] > width + ON_EDGE or shape[4] > height + ON_EDGE]
    missing = [name for name in metals if name not in blocked]
    report.item(not missing and not outside and metals, "obstructions",
                f"OBS on {', '.join(metals)}, inside the outline" if not missing and not outside
                else (f"no OBS on {', '.join(missing)}" if missing else "")
                + (f"{'; ' if missing else ''}{len(outside)} OBS shapes outside the outline" if outside else ""))

    # SUPPLY PINS
    supplies = {name: pin for name, pin in abstract.pins.items() if pin.use in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        found = [pin for pin in supplies.values() if pin.use == use]
        layers = sorted({shape[0] for pin in found for shape in pin.shapes})
        report.item(bool(found) and all(pin.shapes for pin in found) and set(layers) <= SUPPLY_LAYERS,
                    f"supply/{use.lower()}",
                    f"{', '.join(pin.name for pin in found) or 'no pin'} on {', '.join(layers) or 'no layer'} "
                    f"(allowed {', '.join(sorted(SUPPLY_LAYERS))})")

    # SIGNAL PINS
    planned = {name: pin for name, pin in floorplan.pins.items()
               if pin.use not in ("POWER", "GROUND") and pin.status}
    signals = {name: pin for name, pin in abstract.pins.items() if name not in supplies}
    absent = sorted(set(planned) - set(signals))
    extra = sorted(set(signals) - set(planned))
    report.item(not absent and not extra, "pins/names",
                f"{len(signals)} signal pins, as in the floorplan" if not absent and not extra
                else f"{len(absent)} floorplan pins missing, such as {absent[:3]}; "
                     f"{len(extra)} pins not in the floorplan, such as {extra[:3]}")
    per_edge = {edge: [] for edge in EDGE_LAYERS}
    offset = 0.0
    for name in sorted(set(planned) & set(signals)):
        edge = edge_of(die, planned[name].x, planned[name].y)
        pin = signals[name]
        position = (planned[name].x - die[0], planned[name].y - die[1])
        wanted = EDGE_LAYERS[edge]
        if not pin.shapes:
            per_edge[edge].append(f"{name} has no shape")
            continue
        for shape in pin.shapes:
            if shape[0] != wanted:
                per_edge[edge].append(f"{name} on {shape[0]}")
            elif not touches(edge, shape, abstract.size):
                per_edge[edge].append(f"{name} off the {edge} edge at "
                                      f"({shape[1]:g}, {shape[2]:g}) ({shape[3]:g}, {shape[4]:g})")
            else:
                offset = max(offset, along_offset(edge, shape, position))
                if along_offset(edge, shape, position) > ALONG_EDGE:
                    per_edge[edge].append(f"{name} {along_offset(edge, shape, position):.3f} um from its "
                                          f"floorplan place")
    for edge, problems in per_edge.items():
        count = sum(1 for name in set(planned) & set(signals)
                    if edge_of(die, planned[name].x, planned[name].y) == edge)
        report.item(not problems, f"pins/{edge}",
                    f"{count} pins on {EDGE_LAYERS[edge]} at the {edge} edge" if not problems
                    else f"{len(problems)} of {count} off plan, such as {problems[0]}")
    print(f"NOTE lef_abstract pins/offset: pin shapes lie within {offset:.3f} um of their floorplan places "
          f"(allowed {ALONG_EDGE:g} um)")


def main():
    parser = argparse.ArgumentParser(description="the block's LEF abstract against its floorplan and the stack")
    parser.add_argument("abstract", help="abstract LEF of the block")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, with the pins placed")
    parser.add_argument("--lef", required=True, action="append", help="technology LEF of the stack")
    parser.add_argument("--design", default="fetlar_pfu")
    arguments = parser.parse_args()

    try:
        stack = read_lef(arguments.lef)
        if not stack.layers:
            raise InputError("the technology LEF defines no layer")
        floorplan = read_def(arguments.floorplan, with_nets=False)
        if "PINS" not in floorplan.sections:
            raise InputError(f"{arguments.floorplan}: no PINS section")
        abstract = read_abstract(arguments.abstract, arguments.design)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL lef_abstract: cannot read the inputs: {error}")
        return 2

    report = Report()
    check(report, abstract, floorplan, stack)
    print(f"{'FAIL' if report.failed else 'PASS'} lef_abstract: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
