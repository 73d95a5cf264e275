#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Netlist, NetlistError, cell_pins
from scan_shift import Tracer


def instance_span(text, name):
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    if net.startswith("\\"):
        net += " "  # an escaped name ends at white space
    changed, count = re.subn(r"\.(" + pin + r")\s*\(((?:\\\S+\s|[^()])*)\)", lambda match: f".{pin}({net})", statement, count=1)
    if count != 1:
        raise NetlistError(f"instance {name} has no pin {pin}")
    old = re.search(r"\." + pin + r"\s*\(((?:\\\S+\s|[^()])*)\)", statement).group(1).strip()
    return text[:start] + changed + text[end:], old


def add_wire(text, net):
    header_end = text.index(";")
    return text[:header_end + 1] + f"\n wire {net};" + text[header_end + 1:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut-scan", nargs=2, type=int, metavar=("CHAIN", "FLOP"),
                       help="the scan input of one flop of a chain is left undriven")
    group.add_argument("--swap-scan", nargs=3, type=int, metavar=("CHAIN", "OTHER", "FLOP"),
                       help="the scan inputs of the same flop of two chains change places")
    group.add_argument("--cut-pin", nargs=2, metavar=("INSTANCE", "PIN"),
                       help="one pin of one instance is taken off its net")
    group.add_argument("--invert-port", metavar="PORT",
                       help="the inverter or buffer that drives an output port becomes the other")
    group.add_argument("--tie-low", nargs=2, metavar=("CELL", "PIN"),
                       help="one pin of every cell whose name starts with CELL is tied low")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
        if args.cut_pin:
            instance, pin = args.cut_pin
            text = add_wire(text, "fault_cut")
            text, old = set_pin(text, instance, pin, "fault_cut")
            print(f"{instance} {pin} taken off {old}")
        elif args.tie_low:
            prefix, pin = args.tie_low
            statement = re.compile(r"^\s*" + re.escape(prefix) + r"\S*\s+(?:\\\S+\s|[\w$]+)\s*\(.*?\);", re.S | re.M)
            connection = re.compile(r"\.(" + pin + r")\s*\(((?:\\\S+\s|[^()])*)\)")
            tied = 0

            def tie(match):
                nonlocal tied
                changed, count = connection.subn(f".{pin}(1'b0)", match.group(0), count=1)
                tied += count
                return changed

            text = statement.sub(tie, text)
            if tied == 0:
                raise NetlistError(f"no {prefix} cell with a pin {pin}")
            print(f"{pin} of {tied} {prefix} cells tied low")
        elif args.invert_port:
            netlist = Netlist(args.netlist)
            drivers, _ = netlist.connectivity(cell_pins())
            driver = drivers.get(netlist.aliases.get(args.invert_port, args.invert_port))
            if driver is None:
                raise NetlistError(f"no cell drives {args.invert_port}")
            cell = netlist.instances[driver[0]][0]
            swapped = re.sub(r"^INVx\w+?_", "BUFx2_", cell) if cell.startswith("INV") else re.sub(r"^BUFx\w+?_", "INVx2_", cell)
            if swapped == cell:
                raise NetlistError(f"{args.invert_port} is driven by {cell}, neither inverter nor buffer")
            start, _ = instance_span(text, driver[0])
            cell_start = text.rindex(cell, 0, start)
            text = text[:cell_start] + swapped + text[cell_start + len(cell):]
            print(f"{args.invert_port}: {driver[0]} {cell} -> {swapped}")
        else:
            tracer = Tracer(Netlist(args.netlist), cell_pins())
            if args.cut_scan:
                chain, position = args.cut_scan
                flop = tracer.chain(chain)["flops"][position]
                text = add_wire(text, "fault_cut")
                text, old = set_pin(text, flop, "SI", "fault_cut")
                print(f"chain {chain}: {flop} SI taken off {old}")
            else:
                chain, other, position = args.swap_scan
                first = tracer.chain(chain)["flops"][position]
                second = tracer.chain(other)["flops"][position]
                text, first_net = set_pin(text, first, "SI", "fault_swap")
                text, second_net = set_pin(text, second, "SI", first_net)
                text, _ = set_pin(text, first, "SI", second_net)
                print(f"chains {chain} and {other}: SI of {first} and {second} swapped")
    except (OSError, NetlistError, IndexError) as error:
        print(f"ERROR netlist_fault: {error}")
        return 2
    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
