#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict, deque
from fnmatch import fnmatchcase
from pathlib import Path

from layout_reader import ORIENTATIONS, InputError, read_def, read_lef
from utilization import utilization

CORE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.03
LOWEST_LAYER, HIGHEST_LAYER = 2, 7
SCAN_CHAINS = 16
PCLK_CHAIN = 15                                    # scan_in[15] and scan_out[15] are timed on pclk

# Planned edge and layer of every port, first match wins.
PORT_PLAN = [
    ("leaf_*", "north", "M5"), ("lookup*", "north", "M5"),
    ("l1_*", "south", "M5"), ("clk", "south", "M5"), ("rst_n", "south", "M5"), ("scan_*", "south", "M5"),
    ("node_return_in*", "west", "M4"),
    ("node_return_out*", "east", "M4"), ("apb_*", "east", "M4"), ("pclk", "east", "M4"), ("presetn", "east", "M4"),
]

# Data banks by the flow's instance names, each facing a channel of its own: the west pair with its
# pins west (index MX, descriptor R0), the east pair with its pins east (index R180, descriptor MY).
BANK_PATTERN = re.compile(r"u_bank_([id])(\d)\W+u_data\W+u_macro$")
BANK_ORIENTATION = {("i", 0): "MX", ("i", 1): "R180", ("d", 0): "R0", ("d", 1): "MY"}

SETTINGS = ["core_aspect", "core_utilization", "macro_halo", "routing_layers", "clock_routing_layers",
            "pin_layer_ns", "pin_layer_ew"]
OPTIONAL_SETTINGS = ["core_size", "core_margin", "descriptor_pairs_swapped"]


class Report:
    def __init__(self, pending):
        self.failed = 0
        self.open = 0
        self.pending = pending
        self.judged = {}

    def item(self, passed, name, text):
        self.judged[name] = passed
        verdict = "PASS" if passed else "FAIL"
        if not passed and f"floorplan_scan/{name}" in self.pending:
            verdict = "OPEN"
            text += f" (pending: {self.pending[f'floorplan_scan/{name}']})"
            self.open += 1
        else:
            self.failed += not passed
        print(f"{verdict} floorplan_scan {name}: {text}")

    def stale_rows(self):
        for key in sorted(self.pending):
            name = key.split("/", 1)[1]
            if self.judged.get(name, True):
                self.item(False, "pending/" + name, f"signoff/pending lists {key}, which "
                          + ("passed" if name in self.judged else "is no item of this check"))

    def note(self, name, text):
        print(f"NOTE floorplan_scan {name}: {text}")


def read_pending(path):
    """Own rows of the pending list: 'floorplan_scan/ITEM reason'."""
    rows = {}
    if path:
        text = Path(path).read_text()
        for line in text.splitlines():
            fields = line.split(None, 1)
            if fields and fields[0].startswith("floorplan_scan/"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def read_settings(path):
    script = f"source {{{Path(path).resolve()}}}\n" + "".join(
        f"if {{[info exists {name}]}} {{ puts \"{name}\\t[set {name}]\" }}\n" for name in SETTINGS + OPTIONAL_SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise InputError(f"{path} does not source: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise InputError(f"{path} sets no {', '.join(missing)}")
    return settings


def layer_number(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return None
    number = int(match.group(2))
    return number if match.group(1) == "M" else number + 0.5


def layer_range(text):
    match = re.fullmatch(r"(M\d+)-(M\d+)", text.strip())
    if not match:
        raise InputError(f"layer range '{text}' is not of the form Mn-Mm")
    return layer_number(match.group(1)), layer_number(match.group(2))


# SETTINGS AND LAYERS

def check_settings(report, settings):
    aspect = float(settings["core_aspect"])
    report.item(abs(aspect - CORE_ASPECT) < 1e-6, "settings/core_aspect", f"{aspect:g} (planned {CORE_ASPECT:g})")
    target = float(settings["core_utilization"])
    report.item(abs(target - UTILIZATION) < 1e-6, "settings/core_utilization",
                f"{target:g} (planned {UTILIZATION:g})")
    halo = float(settings["macro_halo"])
    report.item(halo > 0, "settings/macro_halo", f"{halo:g} um around every macro")
    for name in ("routing_layers", "clock_routing_layers"):
        low, high = layer_range(settings[name])
        report.item(LOWEST_LAYER <= low and high <= HIGHEST_LAYER, f"settings/{name}",
                    f"{settings[name]} (allowed M{LOWEST_LAYER} to M{HIGHEST_LAYER})")
    report.item(settings["pin_layer_ns"] == "M5" and settings["pin_layer_ew"] == "M4", "settings/pin_layers",
                f"north and south {settings['pin_layer_ns']}, west and east {settings['pin_layer_ew']} (planned M5, M4)")
    return halo


def check_layers(report, design):
    above = sorted(name for name in design.layer_tokens
                   if name == "Pad" or (layer_number(name) or 0) > HIGHEST_LAYER)
    report.item(not above, "stack/layout_layers",
                "no shape, pin or via above M7" if not above else f"uses {', '.join(above)}")


# OUTLINE

def check_outline(report, design, floorplan, library, settings):
    x0, y0, x1, y1 = design.core()
    # The rows may end a row short of the core, so the die is compared: core plus the margin on each side.
    frozen = settings.get("core_size", "").split()
    if len(frozen) != 2 or "core_margin" not in settings:
        report.item(False, "outline/frozen", "the settings give no core_size and core_margin, so the outline is not frozen")
    else:
        margin = float(settings["core_margin"])
        width, height = (float(value) + 2 * margin for value in frozen)
        die_x0, die_y0, die_x1, die_y1 = design.die
        moved = max(abs(die_x1 - die_x0 - width), abs(die_y1 - die_y0 - height))
        report.item(moved < 0.0005, "outline/frozen",
                    f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, frozen at {width:.3f} x {height:.3f} um "
                    f"(core {frozen[0]} x {frozen[1]} um and {margin:g} um margins)")
    aspect = (x1 - x0) / (y1 - y0)
    report.item(abs(aspect / CORE_ASPECT - 1) <= ASPECT_TOLERANCE, "outline/aspect",
                f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1 (planned {CORE_ASPECT:g}:1 within "
                f"{100 * ASPECT_TOLERANCE:g}%)")
    share, *_ = utilization(floorplan, library)
    report.item(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, "outline/utilization",
                f"{100 * share:.1f}% at the floorplan (planned {100 * UTILIZATION:g} within "
                f"{100 * UTILIZATION_TOLERANCE:g} points)")
    placed, *_ = utilization(design, library)
    report.note("outline/placed_utilization", f"{100 * placed:.1f}% after placement, taps and fill left out")


# MACROS

def macro_boxes(design, library):
    boxes = {}
    for component in design.components.values():
        master = library.masters[component.master]
        if not master.kind.startswith("BLOCK"):
            continue
        width, height = master.width, master.height
        if ORIENTATIONS.get(component.orientation, "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes[component.name] = (component.x, component.y, component.x + width, component.y + height)
    return boxes


def check_keepouts(report, design, library, boxes, halo):
    if not boxes:
        report.item(False, "macros/keepout", "the layout holds no macro")
        return
    intruders = defaultdict(list)
    for component in design.components.values():
        master = library.masters[component.master]
        if master.kind.startswith("BLOCK") or not component.status:
            continue
        cell = (component.x, component.y, component.x + master.width, component.y + master.height)
        for name, (bx0, by0, bx1, by1) in boxes.items():
            # 1 nm of slack for cells that abut the halo's edge.
            if (cell[0] < bx1 + halo - 0.001 and cell[2] > bx0 - halo + 0.001
                    and cell[1] < by1 + halo - 0.001 and cell[3] > by0 - halo + 0.001):
                intruders[name].append(component.name)
    with_halo = sum(1 for name in boxes if design.components[name].halo)
    crowded = sorted(intruders)
    report.item(not crowded, "macros/keepout",
                f"no cell within {halo:g} um of any of {len(boxes)} macros" if not crowded
                else f"cells within {halo:g} um of {len(crowded)} macros, such as {intruders[crowded[0]][0]} "
                     f"at {crowded[0]}")
    report.note("macros/halo", f"{with_halo} of {len(boxes)} macros carry a HALO in the DEF")


def check_orientation(report, design, boxes, swapped):
    banks = {}
    for name in boxes:
        match = BANK_PATTERN.search(name)
        if match and design.components[name].master == "fakeram7_64x256":
            banks[(match.group(1), int(match.group(2)))] = name
    expected = [(row, number) for row in "id" for number in range(4)]
    missing = [f"{row}{number}" for row, number in expected if (row, number) not in banks]
    if missing:
        report.item(False, "macros/orientation", f"no data bank found for {', '.join(missing)}")
        return
    # With the descriptor pairs swapped, descriptor bank b stands under index bank b XOR 2.
    def pair_of(row, number):
        return number // 2 ^ (1 if swapped and row == "d" else 0)

    for (row, number), name in sorted(banks.items()):
        wanted = BANK_ORIENTATION[(row, pair_of(row, number))]
        actual = ORIENTATIONS.get(design.components[name].orientation, design.components[name].orientation)
        report.item(actual == wanted, f"macros/orientation/{row}{number}", f"{actual} (planned {wanted})")
    index_low = min(boxes[banks[("i", number)]][1] for number in range(4))
    descriptor_high = max(boxes[banks[("d", number)]][3] for number in range(4))
    left_of = all(boxes[banks[(row, 2 * pair)]][0] < boxes[banks[(row, 2 * pair + 1)]][0]
                  for row in "id" for pair in range(2))
    report.item(index_low >= descriptor_high and left_of, "macros/rows",
                "index row above the descriptor row, even banks on the left of each pair"
                if index_low >= descriptor_high and left_of else "the banks are not in the planned rows and pairs")
    under = {number: banks[("i", (number ^ 2) if swapped else number)] for number in range(4)}
    stacked = [number for number in range(4)
               if abs(boxes[banks[("d", number)]][0] - boxes[under[number]][0]) < 0.001]
    report.item(len(stacked) == 4, "macros/columns",
                ("each descriptor bank b under index bank b XOR 2" if swapped else "each descriptor bank under its index bank")
                if len(stacked) == 4 else f"descriptor banks {sorted(set(range(4)) - set(stacked))} not under their planned index banks")


# PINS

def edge_of(design, pin):
    x0, y0, x1, y1 = design.die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    signal_pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    if not signal_pins:
        report.item(False, "pins", "the DEF has no signal pin")
        return
    wrong = defaultdict(list)
    checked = defaultdict(int)
    for name, pin in sorted(signal_pins.items()):
        plan = next(((pattern, edge, layer) for pattern, edge, layer in PORT_PLAN if fnmatchcase(name, pattern)), None)
        if plan is None:
            wrong["unplanned"].append(name)
            continue
        pattern, edge, layer = plan
        checked[pattern] += 1
        if not pin.status:
            wrong[pattern].append(f"{name} is not placed")
        elif edge_of(design, pin) != edge or pin.layer != layer:
            wrong[pattern].append(f"{name} on the {edge_of(design, pin)} edge, {pin.layer}")
    for pattern, edge, layer in PORT_PLAN:
        problems = wrong.get(pattern, [])
        if not checked[pattern]:
            report.item(False, f"pins/{pattern}", "no port matches")
            continue
        report.item(not problems, f"pins/{pattern}",
                    f"{checked[pattern]} on the {edge} edge, {layer}" if not problems
                    else f"{len(problems)} of {checked[pattern]} off plan, such as {problems[0]}")
    if wrong["unplanned"]:
        report.item(False, "pins/unplanned", f"no planned edge for {', '.join(wrong['unplanned'][:5])}")


# SCAN

class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}                      # (instance, pin) -> net
        self._enable_nets = None
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, instance):
        return self.library.masters[self.design.components[instance].master]

    def enable_nets(self):
        """Nets that carry scan_en, through buffers alone."""
        if self._enable_nets is None:
            self._enable_nets = set()
            start = self.net_of.get(("PIN", "scan_en"))
            queue = deque([start] if start else [])
            while queue:
                net = queue.popleft()
                if net in self._enable_nets:
                    continue
                self._enable_nets.add(net)
                for instance, pin in self.design.nets.get(net, []):
                    component = self.design.components.get(instance)
                    if component and re.match(r"(BUF|HB)", component.master) and pin == "A":
                        outputs = self.master(instance).outputs
                        if len(outputs) == 1 and (instance, next(iter(outputs))) in self.net_of:
                            queue.append(self.net_of[(instance, next(iter(outputs)))])
        return self._enable_nets

    def passes(self, instance, pin):
        """The output net of a buffer, inverter, clock gate or lockup latch entered at this pin, or of an
        AND gate whose other inputs carry scan_en, else None."""
        cell = self.design.components[instance].master
        if re.match(r"AND\d", cell):
            others = [self.net_of.get((instance, name)) for name in self.master(instance).inputs if name != pin]
            outputs = self.master(instance).outputs
            if others and all(net in self.enable_nets() for net in others) and len(outputs) == 1:
                return self.net_of.get((instance, next(iter(outputs))))
            return None
        entries = {"BUF": "A", "INV": "A", "CKINV": "A", "HB": "A", "ICG": "CLK", "DLL": "D", "DHL": "D"}
        kind = next((prefix for prefix in entries if cell.startswith(prefix)), None)
        if kind is None or entries[kind] != pin:
            return None
        outputs = self.master(instance).outputs
        return self.net_of.get((instance, next(iter(outputs)))) if len(outputs) == 1 else None

    def reach(self, net, is_target, depth=6):
        """Instances whose pin is_target(instance, pin) accepts, and ports, reached from the net through
        pass-through cells."""
        found, ports = [], []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, level = queue.popleft()
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif instance not in self.design.components:
                    continue
                elif is_target(instance, pin):
                    found.append(instance)
                elif level < depth:
                    following = self.passes(instance, pin)
                    if following and following not in seen:
                        seen.add(following)
                        queue.append((following, level + 1))
        return found, ports


def clock_domains(connectivity, clocks, flops):
    domains = {}
    for clock in clocks:
        pin = connectivity.design.pins.get(clock)
        if pin is None:
            continue
        start = connectivity.net_of.get(("PIN", clock), pin.net)
        registers, _ = connectivity.reach(start, lambda instance, pin: pin == "CLK" and instance in flops, depth=40)
        for register in registers:
            domains.setdefault(register, set()).add(clock)
    return domains


def check_scan(report, design, library, exempt):
    connectivity = Connectivity(design, library)
    flops = {name for name, component in design.components.items()
             if re.match(r"(SDF|DFF|ASYNC_DFF)", component.master)}
    scan_flops = {name for name in flops if design.components[name].master.startswith("SDF")}
    plain = sorted(flops - scan_flops)
    exempt_flops = [name for name in plain if any(fnmatchcase(name, pattern) for pattern in exempt)]
    other_plain = [name for name in plain if name not in exempt_flops]
    bad_exempt = sorted(name for name in scan_flops if any(fnmatchcase(name, pattern) for pattern in exempt))

    chains = {}
    for index in range(64):
        port = f"scan_in[{index}]"
        if port not in design.pins:
            break
        net = connectivity.net_of.get(("PIN", port), design.pins[port].net)
        chain = []
        ends = []
        visited = set()
        current = net
        while True:
            following, ports = connectivity.reach(current, lambda instance, pin: pin == "SI")
            following = [name for name in following if name not in visited]
            if len(following) != 1:
                ends = [port for port in ports if port.startswith("scan_out")]
                break
            flop = following[0]
            visited.add(flop)
            chain.append(flop)
            outputs = connectivity.master(flop).outputs
            current = connectivity.net_of.get((flop, "QN" if "QN" in outputs else "Q"))
            if current is None:
                break
        if chain:
            chains[index] = (chain, ends)

    if not chains:
        report.note("scan/chains", f"not stitched yet: no scan_in port reaches a scan input; "
                                   f"{len(scan_flops)} scan flops and {len(plain)} plain flops in the layout")
        if scan_flops:
            report.item(not other_plain, "scan/plain_flops",
                        f"{len(exempt_flops)} synchronizer flops left as plain flops" if not other_plain
                        else f"{len(other_plain)} flops outside the synchronizers are not scan flops, "
                             f"such as {other_plain[0]}")
        return

    stitched = sum(len(chain) for chain, _ in chains.values())
    report.item(len(chains) == SCAN_CHAINS, "scan/chains", f"{len(chains)} chains (planned {SCAN_CHAINS})")
    report.item(stitched == len(scan_flops), "scan/stitched",
                f"{stitched} of {len(scan_flops)} scan flops on a chain")
    report.item(not other_plain, "scan/plain_flops",
                f"{len(exempt_flops)} synchronizer flops left off the chains" if not other_plain
                else f"{len(other_plain)} flops outside the synchronizers are not scan flops, such as {other_plain[0]}")
    report.item(not bad_exempt, "scan/synchronizers",
                "no synchronizer first stage or reset synchronizer on a chain" if not bad_exempt
                else f"{len(bad_exempt)} synchronizer flops are scan flops, such as {bad_exempt[0]}")
    unended = [index for index, (_, ends) in chains.items() if f"scan_out[{index}]" not in ends]
    report.item(not unended, "scan/ends", "every chain ends at its own scan_out" if not unended
                else f"chains {', '.join(map(str, unended))} do not reach their scan_out")
    domains = clock_domains(connectivity, ["clk", "pclk"], flops)

    # The clk flops share every chain but the pclk one. The stitching balances the chains by count, so
    # no chain may hold more than its even share.
    clk_scan_flops = sum(1 for name in scan_flops if domains.get(name) == {"clk"})
    limit = math.ceil(clk_scan_flops / (SCAN_CHAINS - 1))
    longest = max(len(chain) for chain, _ in chains.values())
    lengths = " ".join(str(len(chains[index][0])) for index in sorted(chains))
    report.item(0 < longest <= limit, "scan/length",
                f"longest {longest}, at most {limit}: {clk_scan_flops} clk scan flops over {SCAN_CHAINS - 1} chains; "
                f"{lengths}")
    mixed, pclk_chains = [], []
    for index, (chain, _) in chains.items():
        clocks = set().union(*(domains.get(flop, {"none"}) for flop in chain))
        if len(clocks) != 1:
            mixed.append(f"{index} ({', '.join(sorted(clocks))})")
        if "pclk" in clocks:
            pclk_chains.append(index)
    report.item(not mixed, "scan/clocks", "every chain has one clock" if not mixed
                else f"chains with other than one clock: {'; '.join(mixed)}")
    report.item(pclk_chains == [PCLK_CHAIN], "scan/pclk_chain",
                f"pclk flops on chain {', '.join(map(str, pclk_chains)) or 'none'} (the constraints time chain {PCLK_CHAIN} on pclk)")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on the placed design and the flow's settings")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lef", required=True, action="append", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="the flow's Tcl settings")
    parser.add_argument("--exempt", action="append",
                        default=["*u_first", "*reset_sync*"],
                        help="instance patterns of flops that stay off the chains")
    parser.add_argument("--pending", help="pending list whose floorplan_scan/ITEM rows make those items open")
    arguments = parser.parse_args()

    try:
        report = Report(read_pending(arguments.pending))
        settings = read_settings(arguments.settings)
        library = read_lef(arguments.lef)
        design = read_def(arguments.placed)
        floorplan = read_def(arguments.floorplan, with_nets=False)
        unknown = sorted({component.master for component in design.components.values()} - set(library.masters))
        if unknown:
            raise InputError(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")
    except (InputError, OSError, ValueError, IndexError, subprocess.SubprocessError) as error:
        print(f"FAIL floorplan_scan: cannot read the inputs: {error}")
        return 2

    try:
        halo = check_settings(report, settings)
        check_layers(report, design)
        check_outline(report, design, floorplan, library, settings)
        boxes = macro_boxes(design, library)
        check_keepouts(report, design, library, boxes, halo)
        check_orientation(report, design, boxes, settings.get("descriptor_pairs_swapped", "0") == "1")
        check_pins(report, design)
        check_scan(report, design, library, arguments.exempt)
        report.stale_rows()
    except (InputError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL floorplan_scan: stopped on the inputs: {error!r}")
        return 2

    print(f"{'FAIL' if report.failed else 'PASS'} floorplan_scan: {report.failed} items failed, "
          f"{report.open} open on the pending list")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
