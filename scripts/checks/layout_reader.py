import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class InputError(Exception):
    pass


ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


# LEF

@dataclass
class Layer:
    name: str
    kind: str = ""
    direction: str = ""
    pitch: float = 0.0
    width: float = 0.0
    spacing: float = 0.0
    spacing_table: list = field(default_factory=list)   # (width, spacing), widest last

    def spacing_for(self, width):
        spacing = self.spacing
        for table_width, table_spacing in self.spacing_table:
            if width >= table_width:
                spacing = max(spacing, table_spacing)
        return spacing


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    inputs: set = field(default_factory=set)
    outputs: set = field(default_factory=set)


@dataclass
class Library:
    layers: dict = field(default_factory=dict)
    layer_order: list = field(default_factory=list)
    masters: dict = field(default_factory=dict)


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        text = strip_comments(read_text(path))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            layer = Layer(name)
            if found := re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M):
                layer.kind = found.group(1)
            if found := re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M):
                layer.direction = found.group(1)
            if found := re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M):
                layer.pitch = float(found.group(1))
            if found := re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M):
                layer.width = float(found.group(1))
            if found := re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M):
                layer.spacing = float(found.group(1))
            if found := re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+(.*?);", body, re.S):
                for row in re.finditer(r"WIDTH\s+([\d.]+)\s+([\d.]+)", found.group(1)):
                    layer.spacing_table.append((float(row.group(1)), float(row.group(2))))
            if name not in library.layers:
                library.layer_order.append(name)
            library.layers[name] = layer
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            master = Master(name)
            if found := re.search(r"^\s*CLASS\s+([^;]+);", body, re.M):
                master.kind = " ".join(found.group(1).split())
            if found := re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M):
                master.width, master.height = float(found.group(1)), float(found.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                use = re.search(r"USE\s+(\S+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "OUTPUT":
                    master.outputs.add(pin.group(1))
                elif direction and direction.group(1) == "INPUT":
                    master.inputs.add(pin.group(1))
            library.masters[name] = master
    return library


def routing_layers(library):
    return [name for name in library.layer_order if library.layers[name].kind == "ROUTING"]


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orientation: str = "N"
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = ""
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    status: str = ""


@dataclass
class Shape:
    net: str
    layer: str
    x0: float
    y0: float
    x1: float
    y1: float


@dataclass
class Design:
    name: str = ""
    units: float = 1000.0
    die: tuple = ()
    rows: list = field(default_factory=list)                 # (x0, y0, x1, y1)
    tracks: dict = field(default_factory=dict)               # (layer, "X" or "Y") -> (start, count, step)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    special_shapes: list = field(default_factory=list)
    special_layers: set = field(default_factory=set)
    nets: dict = field(default_factory=dict)                 # net -> [(instance or "PIN", pin)]
    net_layers: set = field(default_factory=set)
    layer_tokens: set = field(default_factory=set)           # every layer name that the file uses
    blockages: list = field(default_factory=list)            # (kind, x0, y0, x1, y1)
    sections: set = field(default_factory=set)

    def core(self):
        if not self.rows:
            raise InputError("the DEF has no ROW, so the core is unknown")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def points(tokens, start):
    """Coordinates of '( x y )' groups from tokens[start] on; '*' repeats the previous value."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        previous = found[-1] if found else (0, 0)
        x = previous[0] if values[0] == "*" else float(values[0])
        y = previous[1] if values[1] == "*" else float(values[1])
        found.append((x, y))
        index = end + 1
    return found, index


def read_def(path, with_nets=True):
    text = read_text(path)
    design = Design()
    design.layer_tokens = set(re.findall(r"(?<=\s)(M\d+|V\d+|Pad)(?=\s)", text))
    if found := re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M):
        design.name = found.group(1)
    if found := re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M):
        design.units = float(found.group(1))
    scale = design.units
    if found := re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S):
        corners, _ = points(found.group(1).replace("(", " ( ").replace(")", " ) ").split(), 0)
        xs = [point[0] / scale for point in corners]
        ys = [point[1] / scale for point in corners]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    else:
        raise InputError(f"{path}: no DIEAREA")

    # ROWS AND TRACKS
    for found in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = found.groups()
        x, y = int(x) / scale, int(y) / scale
        width = int(across) * int(step_x) / scale
        height = int(up) * int(step_y) / scale
        design.rows.append((x, y, x + max(width, 0.0), y + max(height, 0.0)))
    for found in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);",
                             text, re.M):
        axis, start, count, step, layers = found.groups()
        for layer in layers.split():
            design.tracks[(layer, axis)] = (int(start) / scale, int(count), int(step) / scale)

    # COMPONENTS
    body = section(text, "COMPONENTS")
    if body is None:
        raise InputError(f"{path}: no COMPONENTS section")
    design.sections.add("COMPONENTS")
    for tokens in statements(body):
        component = Component(tokens[0], tokens[1])
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                component.status = token
                component.x = float(tokens[index + 2]) / scale
                component.y = float(tokens[index + 3]) / scale
                component.orientation = tokens[index + 5]
            elif token == "HALO":
                values = [token for token in tokens[index + 1:index + 6] if re.fullmatch(r"-?\d+", token)]
                component.halo = tuple(int(value) / scale for value in values[:4])
        design.components[component.name] = component

    # PINS
    body = section(text, "PINS")
    if body is not None:
        design.sections.add("PINS")
        for tokens in statements(body):
            pin = Pin(tokens[0])
            for index, token in enumerate(tokens):
                following = tokens[index + 1] if index + 1 < len(tokens) else ""
                if token == "NET":
                    pin.net = following
                elif token == "DIRECTION":
                    pin.direction = following
                elif token == "USE":
                    pin.use = following
                elif token == "LAYER" and not pin.layer:
                    pin.layer = following
                elif token in ("PLACED", "FIXED", "COVER") and not pin.status:
                    pin.status = token
                    pin.x = float(tokens[index + 2]) / scale
                    pin.y = float(tokens[index + 3]) / scale
            design.pins[pin.name] = pin

    # SPECIAL NETS
    body = section(text, "SPECIALNETS")
    if body is not None:
        design.sections.add("SPECIALNETS")
        for tokens in statements(body.replace("(", " ( ").replace(")", " ) ")):
            read_special_net(design, tokens, scale)

    # BLOCKAGES
    body = section(text, "BLOCKAGES")
    if body is not None:
        for tokens in statements(body.replace("(", " ( ").replace(")", " ) ")):
            kind = tokens[0]
            if "LAYER" in tokens:
                kind = "LAYER " + tokens[tokens.index("LAYER") + 1]
            for index, token in enumerate(tokens):
                if token == "RECT":
                    corners, _ = points(tokens, index + 1)
                    (x0, y0), (x1, y1) = corners[0], corners[1]
                    design.blockages.append((kind, min(x0, x1) / scale, min(y0, y1) / scale,
                                             max(x0, x1) / scale, max(y0, y1) / scale))

    # NETS
    if with_nets:
        body = section(text, "NETS")
        if body is None:
            raise InputError(f"{path}: no NETS section")
        design.sections.add("NETS")
        for tokens in statements(body.replace("(", " ( ").replace(")", " ) ")):
            read_net(design, tokens)
    return design


def read_special_net(design, tokens, scale):
    net = tokens[0]
    index = 1
    layer = None
    width = 0.0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
            layer = tokens[index + 1]
            width = float(tokens[index + 2]) / scale
            design.special_layers.add(layer)
            index += 3
            continue
        if token == "(" and layer is not None:
            path, index = points(tokens, index)
            for (xa, ya), (xb, yb) in zip(path, path[1:]):
                half = width / 2
                design.special_shapes.append(Shape(net, layer,
                                                   min(xa, xb) / scale - half, min(ya, yb) / scale - half,
                                                   max(xa, xb) / scale + half, max(ya, yb) / scale + half))
            continue
        if token in ("RECT", "POLYGON") and index + 1 < len(tokens):
            rect_layer = tokens[index + 1]
            design.special_layers.add(rect_layer)
            corners, index = points(tokens, index + 2)
            xs = [point[0] / scale for point in corners]
            ys = [point[1] / scale for point in corners]
            design.special_shapes.append(Shape(net, rect_layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        if token == "+":
            layer = None if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK") else layer
        index += 1


def read_net(design, tokens):
    net = tokens[0]
    connections = []
    index = 1
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index >= 3:
            connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    design.nets[net] = connections
    for position, token in enumerate(tokens[index:], start=index):
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and position + 1 < len(tokens):
            design.net_layers.add(tokens[position + 1])


# VERILOG NETLIST

def netlist_instances(path):
    """(cell, instance) pairs of a flat structural Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    if not re.search(r"^\s*module\s", text, re.M):
        raise InputError(f"{path}: no module in the netlist")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        cell, instance = match.groups()
        if cell not in keywords:
            found.append((cell, instance))
    return found
