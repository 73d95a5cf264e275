#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

from gate_netlist import Netlist, NetlistError, cell_pins, write_cell_library

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


# CHAIN TRACE

class Tracer:
    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.drivers, self.loads = netlist.connectivity(pins)
        self.port_of_net = {}
        for port_bit, net in netlist.aliases.items():
            self.port_of_net.setdefault(net, []).append(port_bit)
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                self.port_of_net.setdefault(bit, []).append(bit)

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def scan_ends(self, net, inverted=0, seen=None):
        """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        ends = [("port", bit, inverted) for bit in self.port_of_net.get(net, []) if bit.startswith("scan_out")]
        for instance, pin in self.loads.get(net, []):
            cell = self.netlist.instances[instance][0]
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    ends.append(("flop", instance, inverted))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                onward = self.net(instance, "Y")
                if onward is not None:
                    ends += self.scan_ends(onward, inverted ^ bool(INVERTER.match(cell)), seen)
            elif cell.startswith("AND2") and self.enable_net(self.net(instance, "B" if pin == "A" else "A")):
                onward = self.net(instance, "Y")
                if onward is not None:
                    ends += self.scan_ends(onward, inverted, seen)
        return ends

    # Repair may buffer scan_en with a pair of inverters, so the enable is followed through
    # buffers and inverters and must arrive true.
    def enable_net(self, net):
        inverted = False
        for _ in range(64):
            if net is None:
                return False
            if "scan_en" in self.port_of_net.get(net, []):
                return not inverted
            driver = self.drivers.get(net)
            if driver is None:
                return False
            cell = self.netlist.instances[driver[0]][0]
            if INVERTER.match(cell):
                inverted = not inverted
            elif not BUFFER.match(cell):
                return False
            net = self.net(driver[0], "A")
        return False

    def clock_port(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return None
            ports = [bit for bit in self.port_of_net.get(net, []) if self.netlist.ports.get(bit, ("",))[0] == "input"]
            if ports:
                return ports[0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell = self.netlist.instances[driver[0]][0]
            if CLOCK_GATE.match(cell):
                net = self.net(driver[0], "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net(driver[0], "A")
            else:
                return None
        return None

    def chain(self, index):
        """Flops of one chain from scan_in to scan_out, and the inversions on the way."""
        net = f"scan_in[{index}]"
        inverted = 0
        flops = []
        visited = set()
        while True:
            ends = self.scan_ends(net)
            if len(ends) != 1:
                where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
                what = "reaches no scan input or scan_out" if not ends else \
                    "forks to " + ", ".join(end[1] for end in ends[:4])
                return {"flops": flops, "inverted": inverted, "error": f"chain {index} {what} {where}"}
            kind, name, inversion = ends[0]
            inverted ^= inversion
            if kind == "port":
                error = None if name == f"scan_out[{index}]" else f"chain {index} ends at {name}"
                return {"flops": flops, "inverted": inverted, "error": error}
            if name in visited:
                return {"flops": flops, "inverted": inverted, "error": f"chain {index} loops at {name}"}
            visited.add(name)
            flops.append(name)
            inverted ^= 1  # the scan flops drive QN only
            net = self.net(name, "QN")


def read_chain_report(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain report {path}: {error}")
    for line in lines:
        if not line.strip():
            continue
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\S+) \.\. (\S+)$", line.strip())
        if not match:
            raise CheckError(f"cannot read chain report line: {line}")
        chains[int(match.group(1))] = {
            "clock": match.group(2), "length": int(match.group(3)),
            "first": match.group(4).replace("\\", ""), "last": match.group(5).replace("\\", ""),
        }
    return chains


# BENCH

def write_bench(path, netlist, chains, patterns, period_ns, held):
    clocks = sorted({chain["clock"] for chain in chains.values()})
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("    // CLOCKS")
    for clock in clocks:
        lines.append(f"    reg {clock} = 0;")
        lines.append(f"    always #{period_ns / 2:g} {clock} = ~{clock};")
    lines += ["", "    // PORTS"]
    connections = []
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and port in clocks:
            pass
        elif direction == "input":
            value = held.get(port, "1'b1" if port == "scan_en" else "0")
            lines.append(f"    reg {vector}{port} = {value};")
        else:
            lines.append(f"    wire {vector}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"    {netlist.top} dut (")
    lines += [f"        {connection}," for connection in connections[:-1]]
    lines += [f"        {connections[-1]}", "    );", ""]

    lines.append("    // PATTERNS")
    for index, pattern in patterns.items():
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"    localparam [{len(pattern) - 1}:0] pattern_{index} = {len(pattern)}'b{bits};")
        lines.append(f"    integer cycle_{index};")
    lines += ["", "    // SHIFT", "    integer stream;", "    initial begin",
              '        stream = $fopen("streams.txt", "w");', "        fork"]
    for index, pattern in patterns.items():
        clock = chains[index]["clock"]
        lines += [
            f"            for (cycle_{index} = 0; cycle_{index} < {len(pattern)}; cycle_{index} = cycle_{index} + 1) begin",
            f"                @(negedge {clock});",
            f'                $fwrite(stream, "{index} %0d %b\\n", cycle_{index}, scan_out[{index}]);',
            f"                scan_in[{index}] = pattern_{index}[cycle_{index}];",
            "            end",
        ]
    lines += ["        join", "        $fclose(stream);", '        $display("SHIFT DONE");', "        $finish;",
              "    end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def read_streams(path, patterns):
    streams = {index: ["?"] * len(pattern) for index, pattern in patterns.items()}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"the simulation wrote no streams: {error}")
    for line in lines:
        match = re.match(r"(\d+) (\d+) (\S)$", line)
        if not match:
            raise CheckError(f"cannot read stream line: {line}")
        index, cycle, value = int(match.group(1)), int(match.group(2)), match.group(3).lower()
        streams[index][cycle] = value
    return streams


def best_delay(stream, pattern, inverted):
    """The delay at which the output follows the input longest, for the failure message."""
    best = (0, None)
    for delay in range(len(pattern)):
        matched = sum(1 for cycle in range(delay, len(pattern))
                      if stream[cycle] == str(pattern[cycle - delay] ^ inverted))
        if matched > best[0]:
            best = (matched, delay)
    return best


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16, help="chains that the netlist must have")
    parser.add_argument("--chain-report", help="the stitching report, whose lengths and ends must match the netlist")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True, help="folder for the bench, the cell models and the log")
    parser.add_argument("--pattern", type=int, default=256, help="bits checked at each scan_out")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at a value other than 0 (scan_en is held at 1)")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    start = time.time()

    try:
        os.makedirs(args.work, exist_ok=True)
        netlist = Netlist(args.netlist)
        tracer = Tracer(netlist, cell_pins())
        report = read_chain_report(args.chain_report) if args.chain_report else None
    except (NetlistError, CheckError) as error:
        print(f"ERROR scan_shift: {error}")
        return 2

    failures = []
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            failures.append(f"no port {port}")
    if failures:
        for failure in failures:
            print(f"FAIL scan_shift: {failure}")
        return 1
    width = min(netlist.ports["scan_in"][1], netlist.ports["scan_out"][1])
    if width < args.chains:
        failures.append(f"{width} scan ports, wanted {args.chains}")
    if report is not None and sorted(report) != list(range(args.chains)):
        failures.append(f"the chain report lists chains {sorted(report)}, wanted 0 to {args.chains - 1}")

    # Trace each chain; the report, where given, sets the length that the shift must show.
    chains = {}
    for index in range(min(width, args.chains)):
        traced = tracer.chain(index)
        if traced["error"]:
            failures.append(traced["error"])
        flops = traced["flops"]
        clocks = {tracer.clock_port(flop) for flop in flops}
        if len(clocks) > 1:
            failures.append(f"chain {index} has flops on clocks {sorted(map(str, clocks))}")
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        length = len(flops)
        if report is not None and index in report:
            listed = report[index]
            if not traced["error"] and (length, clock) != (listed["length"], listed["clock"]):
                failures.append(f"chain {index}: {length} flops on {clock} in the netlist, "
                                f"{listed['length']} on {listed['clock']} in the chain report")
            ends = (flops[0].lstrip("\\"), flops[-1].lstrip("\\")) if flops else None
            if not traced["error"] and ends != (listed["first"], listed["last"]):
                failures.append(f"chain {index}: ends {flops[0]} .. {flops[-1]} differ from the chain report")
            length = listed["length"]
            clock = clock or listed["clock"]
        if clock is None or clock not in netlist.ports:
            failures.append(f"chain {index}: no clock port found")
            continue
        # A broken trace leaves the inversion unknown; the flops alone give one per cell.
        inverted = traced["inverted"] if not traced["error"] else length % 2
        chains[index] = {"clock": clock, "length": length, "inverted": inverted}
    if not chains:
        for failure in failures:
            print(f"FAIL scan_shift: {failure}")
        return 1

    # Simulate the shift.
    patterns = {}
    for index, chain in chains.items():
        generator = random.Random(1000 + index)
        patterns[index] = [generator.randint(0, 1) for _ in range(chain["length"] + args.pattern)]
    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        held[port] = value
    work = os.path.abspath(args.work)
    write_bench(os.path.join(work, "scan_shift_tb.sv"), netlist, chains, patterns, args.period_ns, held)
    write_cell_library(os.path.join(work, "cells.v"))
    with open(os.path.join(work, "files.f"), "w") as files:
        for path in [os.path.join(work, "cells.v")] + args.models + [args.netlist, os.path.join(work, "scan_shift_tb.sv")]:
            files.write(os.path.abspath(path) + "\n")
    command = args.simulator.format(files=os.path.join(work, "files.f"), top="scan_shift_tb")
    streams_path = os.path.join(work, "streams.txt")
    if os.path.exists(streams_path):
        os.remove(streams_path)
    log_path = os.path.join(work, "simulation.log")
    sim_start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"ERROR scan_shift: the simulation ran past {args.timeout} s ({log_path})")
        return 2
    sim_seconds = time.time() - sim_start
    log_text = open(log_path).read()
    if status != 0 or "SHIFT DONE" not in log_text:
        print(f"ERROR scan_shift: the simulation ended with status {status} and no SHIFT DONE ({log_path})")
        print("\n".join(log_text.splitlines()[-10:]))
        return 2
    try:
        streams = read_streams(streams_path, patterns)
    except CheckError as error:
        print(f"ERROR scan_shift: {error}")
        return 2

    # Compare each scan_out with its scan_in, delayed by the chain length.
    for index, chain in sorted(chains.items()):
        pattern, stream = patterns[index], streams[index]
        length, inverted = chain["length"], chain["inverted"]
        unknown = sum(1 for cycle in range(length, len(pattern)) if stream[cycle] not in "01")
        wrong = [cycle for cycle in range(length, len(pattern))
                 if stream[cycle] in "01" and stream[cycle] != str(pattern[cycle - length] ^ inverted)]
        polarity = "inverted" if inverted else "true"
        if unknown == 0 and not wrong:
            print(f"pass  chain {index:2d}  {chain['clock']:5s} {length:5d} flops, {args.pattern} bits out {polarity}")
            continue
        matched, delay = best_delay(stream, pattern, inverted)
        checkable = len(pattern) - delay if delay is not None else 0
        detail = f", but it follows a delay of {delay}" if delay is not None and matched >= 0.95 * checkable > 0 else ""
        failures.append(f"chain {index}: {unknown} unknown and {len(wrong)} wrong of {args.pattern} bits "
                        f"after {length} cycles{detail}")
        print(f"fail  chain {index:2d}  {chain['clock']:5s} {length:5d} flops, {unknown} unknown, {len(wrong)} wrong")

    print(f"simulation {sim_seconds:.1f} s, total {time.time() - start:.1f} s")
    if failures:
        for failure in failures:
            print(f"FAIL scan_shift: {failure}")
        return 1
    print(f"PASS scan_shift: {len(chains)} chains shift {args.pattern} bits each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
