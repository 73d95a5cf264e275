"""Activity of a stage's netlist on the bench's workload, for scripts/flow/stage_power.tcl.

The bench runs on the netlist in four states and writes the toggles of every
net as SAIF. The Tcl file written here gives each net's toggle rate and duty
to all pins of that net, and the input ports their own, when it is sourced
after the layout is read.
"""
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from gate_netlist import write_cell_library  # noqa: E402

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}

APPLY = r"""
# APPLY
set annotated 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists ::workload::activity($name)]} {
        foreach pin [get_pins -of_objects $net] {
            sta::set_power_pin_activity $pin {*}$::workload::activity($name)
            incr annotated
        }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [info exists ::workload::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::workload::activity($name)
        incr annotated
    }
}
puts "workload activity on $annotated pins and ports"
"""


class ActivityError(Exception):
    pass


def read_saif(path, scope):
    """Toggle rate per second and duty of every net directly in the scope."""
    timescale = None
    duration = None
    stack = []              # instance names, with None for a NET list
    nets = {}
    for line in open(path):
        line = line.strip()
        match = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", line)
        if match:
            timescale = int(match.group(1)) * UNITS[match.group(2)]
            continue
        match = re.match(r"\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
            continue
        match = re.match(r"\(INSTANCE (\S+)", line)
        if match:
            stack.append(match.group(1).replace("\\", ""))
            continue
        if line == "(NET":
            stack.append(None)
            continue
        if line == ")":
            if stack:
                stack.pop()
            continue
        entry = ENTRY.match(line)
        if entry and stack and stack[-1] is None and stack[:-1] == scope:
            low, high, toggles = int(entry.group(2)), int(entry.group(3)), int(entry.group(5))
            nets[entry.group(1).replace("\\", "")] = (toggles, high / (low + high) if low + high else 0.0)
    if timescale is None or not duration:
        raise ActivityError(f"no timescale or duration in {path}")
    seconds = duration * timescale
    return {name: (toggles / seconds, duty) for name, (toggles, duty) in nets.items()}, seconds


def main():
    parser = argparse.ArgumentParser(description="Workload activity of a netlist for the power estimate")
    parser.add_argument("netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files with the macro models")
    parser.add_argument("--include", action="append", default=[], help="include folders of the bench")
    parser.add_argument("--top", required=True, help="bench top")
    parser.add_argument("--scope", required=True, help="instance of the netlist in the bench, as top/instance")
    parser.add_argument("--plusargs", default="", help="plusargs of the run")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top}, {saif} and {scope}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True, help="Tcl file of the activity")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cells = write_cell_library(os.path.join(work, "cells.v"))
    with open(os.path.join(work, "files.f"), "w") as files:
        for folder in args.include:
            files.write(f"-I{os.path.abspath(folder)}\n")
        files.write(f"-v {cells}\n")
        for path in [args.netlist] + args.bench:
            files.write(os.path.abspath(path) + "\n")

    # WORKLOAD RUN
    saif = os.path.join(work, "workload.saif")
    if os.path.exists(saif):
        os.remove(saif)
    scope = args.scope.split("/")
    command = args.simulator.format(files=os.path.join(work, "files.f"), top=args.top, saif=saif,
                                    scope=".".join(scope)) + " " + args.plusargs
    log_path = os.path.join(work, "simulation.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, cwd=os.getcwd(), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"ERROR workload_activity: the run went past {args.timeout} s ({log_path})")
        return 2
    lines = open(log_path).read().splitlines()
    if status != 0 or "BENCH PASS" not in lines or not os.path.exists(saif):
        print(f"ERROR workload_activity: the run ended with status {status} and no BENCH PASS or SAIF ({log_path})")
        print("\n".join(lines[-10:]))
        return 2

    # ACTIVITY FILE
    try:
        nets, seconds = read_saif(saif, scope)
    except (OSError, ActivityError) as error:
        print(f"ERROR workload_activity: {error}")
        return 2
    if not nets:
        print(f"ERROR workload_activity: no net of {args.scope} in {saif}")
        return 2
    with open(args.output, "w") as out:
        out.write(f"# Written by scripts/flow/workload_activity.py from {os.path.basename(saif)}: "
                  f"{len(nets)} nets over {seconds * 1e6:.3f} us.\n")
        out.write("namespace eval ::workload {}\n")
        for name in sorted(nets):
            density, duty = nets[name]
            out.write(f"set \"::workload::activity({tcl_quote(name)})\" {{{density:.6g} {duty:.6g}}}\n")
        out.write(APPLY)
    print(f"workload activity: {len(nets)} nets over {seconds * 1e6:.3f} us in {time.time() - start:.0f} s, "
          f"{args.output}")
    return 0


def tcl_quote(name):
    return re.sub(r"([\[\]$\\\"{}])", r"\\\1", name)


if __name__ == "__main__":
    sys.exit(main())
