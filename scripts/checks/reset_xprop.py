#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

from gate_netlist import Netlist, NetlistError, write_cell_library


def pairs(items, what):
    result = {}
    for item in items:
        name, separator, value = item.partition("=")
        if not separator:
            raise ValueError(f"{what} '{item}' is not NAME=VALUE")
        result[name] = value
    return result


# BENCH

def write_bench(path, netlist, clocks, resets, data_outputs, data_inputs, held, idle_data, settle, window):
    lines = ["`timescale 1ns/1ps", "", "module reset_xprop_tb;", "", "    // CLOCKS"]
    for index, (clock, period) in enumerate(clocks.items()):
        # Each clock starts at its own phase, so the domains are not aligned.
        lines.append(f"    reg {clock} = 0;")
        lines.append(f"    initial begin #{0.37 * index * float(period):g}; forever #{float(period) / 2:g} {clock} = ~{clock}; end")

    lines += ["", "    // PORTS"]
    first_clock = next(iter(clocks))
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port in clocks:
            continue
        if direction != "input":
            lines.append(f"    wire {vector}{port};")
        elif port in resets:
            lines.append(f"    reg {port} = 0;")
        elif port in data_inputs:
            lines.append(f"    reg {vector}{port} = {'{' + str(width) + '{1' + chr(39) + 'bx}}' if idle_data == 'x' else '0'};")
        else:
            lines.append(f"    reg {vector}{port} = {held.get(port, '0')};")
    connections = [f".{port}({port})" for port in netlist.port_order]
    lines.append(f"    {netlist.top} dut (")
    lines += [f"        {connection}," for connection in connections[:-1]]
    lines += [f"        {connections[-1]}", "    );", ""]

    # Each reset is held low from time zero for its minimum length, counted in edges of every clock.
    lines += ["    // RESETS", "    integer released = 0;"]
    for reset, lengths in resets.items():
        lines.append("    initial begin")
        lines.append("        fork")
        for clock, cycles in lengths.items():
            lines.append(f"            repeat ({cycles}) @(posedge {clock});")
        lines += ["        join", f"        {reset} = 1;", f'        $display("released {reset} at %0t", $realtime);',
                  "        released = released + 1;", "    end"]

    lines += ["", "    // CHECK", "    integer errors = 0;", "    integer checked = 0;", "    initial begin",
              f"        wait (released == {len(resets)});",
              f"        repeat ({settle}) @(posedge {first_clock});",
              f"        repeat ({window}) begin",
              f"            @(negedge {first_clock});",
              "            checked = checked + 1;"]
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        if direction != "output":
            continue
        valid = data_outputs.get(port)
        condition = f"$isunknown({port})"
        if valid is not None:
            condition = f"{valid} === 1'b1 && {condition}"
        lines += [f"            if ({condition}) begin",
                  "                errors = errors + 1;",
                  f'                $display("UNKNOWN {port} = %b at %0t", {port}, $realtime);',
                  "            end"]
    lines += ["        end",
              '        $display("CHECKED %0d cycles, %0d unknown outputs", checked, errors);',
              "        $finish;", "    end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from X and look for unknown outputs")
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD_NS", required=True)
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK:CYCLES,...", required=True,
                        help="an active-low reset and its minimum low time in cycles of each clock")
    parser.add_argument("--data-output", action="append", default=[], metavar="BUS=VALID",
                        help="an output bus judged only while its valid is high")
    parser.add_argument("--data-input", action="append", default=[], metavar="BUS=VALID",
                        help="an input bus whose idle value is unknown while its valid is low")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an idle input at a value other than 0")
    parser.add_argument("--idle-data", choices=("x", "0"), default="x")
    parser.add_argument("--settle", type=int, default=8, help="cycles of the first clock after the later release")
    parser.add_argument("--window", type=int, default=64, help="cycles of the first clock that are checked")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()

    try:
        clocks = pairs(args.clock, "clock")
        resets = {}
        for reset, lengths in pairs(args.reset, "reset").items():
            resets[reset] = {clock: int(cycles) for clock, cycles in
                             (length.split(":") for length in lengths.split(","))}
        data_outputs = pairs(args.data_output, "data output")
        data_inputs = pairs(args.data_input, "data input")
        held = pairs(args.hold, "held input")
        os.makedirs(args.work, exist_ok=True)
        netlist = Netlist(args.netlist)
    except (ValueError, NetlistError) as error:
        print(f"ERROR reset_xprop: {error}")
        return 2

    missing = [port for port in list(clocks) + list(resets) + list(held) if netlist.ports.get(port, ("",))[0] != "input"]
    missing += [port for port in data_inputs if netlist.ports.get(port, ("",))[0] != "input"]
    missing += [port for port in data_outputs if netlist.ports.get(port, ("",))[0] != "output"]
    missing += [valid for valid in list(data_outputs.values()) + list(data_inputs.values()) if valid not in netlist.ports]
    missing += [clock for lengths in resets.values() for clock in lengths if clock not in clocks]
    if missing:
        print(f"ERROR reset_xprop: ports named for the bench are not in {netlist.top}: {', '.join(sorted(set(missing)))}")
        return 2

    work = os.path.abspath(args.work)
    bench = os.path.join(work, "reset_xprop_tb.sv")
    write_bench(bench, netlist, clocks, resets, data_outputs, data_inputs, held, args.idle_data, args.settle, args.window)
    write_cell_library(os.path.join(work, "cells.v"))
    with open(os.path.join(work, "files.f"), "w") as files:
        for path in [os.path.join(work, "cells.v")] + args.models + [args.netlist, bench]:
            files.write(os.path.abspath(path) + "\n")
    command = args.simulator.format(files=os.path.join(work, "files.f"), top="reset_xprop_tb")
    log_path = os.path.join(work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"ERROR reset_xprop: the simulation ran past {args.timeout} s ({log_path})")
        return 2
    log_lines = open(log_path).read().splitlines()
    summary = [line for line in log_lines if line.startswith("CHECKED ")]
    if status != 0 or len(summary) != 1:
        print(f"ERROR reset_xprop: the simulation ended with status {status} and no CHECKED line ({log_path})")
        print("\n".join(log_lines[-10:]))
        return 2
    match = re.match(r"CHECKED (\d+) cycles, (\d+) unknown outputs", summary[0])
    if not match or int(match.group(1)) != args.window:
        print(f"ERROR reset_xprop: cannot read '{summary[0]}'")
        return 2

    for line in log_lines:
        if line.startswith("released "):
            print(line)
    unknown = [line for line in log_lines if line.startswith("UNKNOWN ")]
    ports = sorted({line.split()[1] for line in unknown})
    print(f"total {time.time() - start:.1f} s")
    if unknown:
        for line in unknown[:10]:
            print(line)
        print(f"FAIL reset_xprop: unknown after reset: {', '.join(ports)} ({len(unknown)} port-cycles)")
        return 1
    print(f"PASS reset_xprop: no control output unknown in {args.window} cycles after the settle time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
