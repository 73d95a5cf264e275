import os
import re
from collections import defaultdict

KIT_MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ("R", "L", "SL")


# A simple name may hold $, as those of the clock gates that synthesis adds do.
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name.split()[0]
    return re.sub(r"\s+", "", name)


def split_bits(expression):
    """Bits of a connection, most significant first; concatenations are flattened."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[[^\]]*\])?", expression[1:-1])
        return [clean_name(part) for part in parts]
    return [clean_name(expression)] if expression else []


# CELL MODELS

def kit_blocks(model_dir=KIT_MODEL_DIR):
    """Primitives once each, and every RVT module of the kit's behavioral files."""
    primitives = {}
    modules = {}
    for file_name in KIT_MODEL_FILES:
        path = os.path.join(model_dir, file_name)
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read cell models {path}: {error}")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, flags=re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return primitives, modules


def write_cell_library(path, model_dir=KIT_MODEL_DIR):
    """One run-time file with the kit's RVT models copied for every Vt flavor.

    The kit ships behavioral models for RVT only. LVT and SLVT cells have the
    same function, so their modules are the RVT text under the flavor's name.
    """
    primitives, modules = kit_blocks(model_dir)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for flavor in FLAVORS:
            for name, text in modules.items():
                if not name.endswith("_ASAP7_75t_R"):
                    continue
                renamed = name[: -len("R")] + flavor
                out.write(re.sub(rf"\b{re.escape(name)}\b", renamed, text, count=1) + "\n\n")
        out.write("`endcelldefine\n")
    return path


def cell_pins(model_dir=KIT_MODEL_DIR):
    """Pin directions of every cell, by the name in a netlist (all flavors)."""
    _, modules = kit_blocks(model_dir)
    pins = {}
    for name, text in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, flags=re.M):
            for pin in names.split(","):
                directions[pin.strip()] = kind
        for flavor in FLAVORS:
            pins[name[: -len("R")] + flavor] = directions
    return pins


# NETLIST

class Netlist:
    def __init__(self, path, top=None):
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        self.path = path
        self.ports = {}         # name -> (direction, width)
        self.port_order = []
        self.instances = {}     # name -> (cell, {pin: [bits]})
        self.aliases = {}       # port bit -> net, from assign statements
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise NetlistError(f"no module in {path}")
        if top is None:
            name, body = modules[-1]
        else:
            found = [module for module in modules if clean_name(module[0]) == top]
            if not found:
                raise NetlistError(f"no module {top} in {path}")
            name, body = found[0]
        if len(modules) > 1 and top is None:
            raise NetlistError(f"{path} holds {len(modules)} modules; name the top")
        self.top = clean_name(name)
        self._read_body(body)

    def _read_body(self, body):
        header, _, rest = body.partition(";")
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                 statement, flags=re.S)
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                for port in match.group(5).split(","):
                    port = clean_name(port)
                    self.ports[port] = (match.group(1), width)
                    self.port_order.append(port)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
                for left, right in zip(split_bits(match.group(1)), split_bits(match.group(2))):
                    self.aliases[left] = right
            else:
                match = re.match(rf"{NAME}\s+{NAME}\s*\((.*)\)$", statement, flags=re.S)
                if not match:
                    raise NetlistError(f"cannot read statement: {statement[:120]}")
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
                    connections[pin] = split_bits(net)
                self.instances[clean_name(match.group(2))] = (match.group(1), connections)

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width == 1:
            return [port]
        return [f"{port}[{index}]" for index in range(width)]

    def connectivity(self, pins):
        """Drivers and loads of every net: net -> (instance, pin)."""
        drivers = {}
        loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            directions = pins.get(cell)
            if directions is None:
                continue
            for pin, bits in connections.items():
                if len(bits) != 1:
                    continue
                if directions.get(pin) == "output":
                    drivers[bits[0]] = (name, pin)
                elif directions.get(pin) == "input":
                    loads[bits[0]].append((name, pin))
        return drivers, loads
