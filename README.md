# Fetlar-PFU

Fetlar-PFU is the index and micromap prefetch unit of one ray-tracing core. It turns each BVH leaf
that the traversal unit fetches into a stream of triangle index lines and micromap descriptor
lines, filters duplicates in a 32-entry in-flight table, requests new lines from the L1 on two
credited ports, and keeps the returned lines in eight single-port SRAM banks. Four intersection
lookup ports read vertex indices and a descriptor from the banks within 7 cycles. A 576-bit
node-return bus from the L1 to the traversal unit passes through the block in two stages, and
control sits behind an APB port on its own clock. The block is one flat level, `fetlar_pfu`, in
ASAP7 on a stack cut at M7, at 870 ps (SS, 0.63 V, 100 C).

![Placed layout](runs/img/place10.png)

The picture is the placed design of run place10 (macro band in the middle, index row above
the descriptor row, stream engine in the west region).

## Targets and results

Figures come from run place10, the CI trial of commit d1087e0, whose RTL and flow the README's commit keeps (later commits changed only the sign-off lists, run records and this file), unless a row names another run. The flow ends at placement
and a global route, so every timing figure is the placement estimate with ideal clocks, and every
figure that rests on the typical-only SRAM views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps | WNS -133.8 ps, TNS -44.7 ns (placement estimate, ideal clocks, 5% OCV, 26 ps uncertainty); +3.1 ps on the netlist of db7ebb4 (place9) | place10 |
| hold at SS and FF | met at both | SS +25.3 ps at placement; FF not run | place10 |
| sustained candidate rate | at least 3,600 lines per 1,000 cycles | 4,000 (bench run `workload`) | sign-off bench check, d1087e0 |
| lookup hit latency | at most 7 cycles | 7, asserted on every result of every run | sign-off bench check, d1087e0 |
| lookup rate per port | one per 5 cycles guaranteed | one per 3.93 cycles on average | sign-off bench check, d1087e0 |
| size | about 80,000 cells (the plan) | 107,285 synthesized, 133,760 placed with taps; LANES = 4 | place10 |
| Vt mix | SLVT at most 35% of instances | 6.7% synthesized, 10.6% placed | place10 |
| outline | 2:1 at 60% starting utilization | core 304.56 x 152.01 um, 60.1% at the floorplan, 65.7% placed | place10 |
| power straps | at most 25% of M6 and of M7 tracks | M6 24.7%, M7 23.8% | place10 |
| routing layers | signals on M2 to M7, nothing above M7 | settings and placed DEF hold M2 to M7; no GDS yet | place10 |
| global-route overflow | none before detailed routing | 34.7% of the die over capacity, worst 601% at a channel mouth in the north-east | place10 |
| static IR drop | at most 3% per rail | not measured (estimate 12 to 17 mV of 21 mV in the specification) | none |
| mutants | 26 of 30, 14 of 20 in control | 22 of 30 and 16 of 20 | sign-off mutants, d1087e0 |
| coverage | 90% of lines and branches | 99.4% lines, 98.6% branches at 057a145 | sign-off coverage |

## Status

RTL freeze has not been declared. The design is not signed off: only the function checks
(lock, design, bench, mutants) and the early constraint checks have run under `signoff`. The
open items, each with its figure and cause, are listed in `signoff/pending`.

Closed:
- The specification, interface specification, design review table and integration notes (`doc/`).
- The Murphi models of the L1 protocol and the in-flight pipeline, with two findings folded into the RTL (`make model`).
- The full RTL at LANES = 4, and the bench: all twelve runs pass under sign-off's bench check, with both figures.
- The flow through placement on the designed floorplan, with timing repair (setup was met at placement, +3.1 ps, on the netlist of db7ebb4, but not on the final one; see Open).
- CI: function checks, own-check self-test, flow through placement, early sign-off checks, floorplan and scan, placed slack and feed points.

Open:
- Global route overflows (34.7% of the die in place10): the channel columns between the macro pairs and their mouths in the strips are over capacity. Detailed routing has not been tried.
- Setup at placement misses by 133.8 ps on the final netlist: the in-flight table's outcome path into the lanes, which a small netlist change moves by over 100 ps. An RTL change is the next step.
- Mutants: 22 of 30 over all modules against 26. The survivors and their causes are in `signoff/pending`.
- The size is 107,285 synthesized cells against the plan's 80,000. LANES stays 4 because the candidate goal needs four lanes, and the documents carry the measured size.
- Scan chains hold about 1,086 flops against the plan's 600.
- Clock tree, routing, GDS, sign-off in both modes, power, IR and equivalence are the next milestone.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pfu_pkg.sv` holds sizes, hash and slot map |
| `models/` | simulation models of the three macros with the LEF's pins |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the in-flight table's L1 protocol and fill pipeline (`make model`) |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | one Tcl script per stage (platform, floorplan, grid, scan, placement) and the settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/checks/` | the project's own checks (SLVT share, grid share, utilization, floorplan and scan, placed slack, feed points) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Running

The tools are those of the machine image: the four tools named in `tools/README.rst`, OpenROAD
for pictures, Verilator, Python 3 and the ASAP7 platform under `$FLOW_HOME`. The project also
needs the `signoff` command, which is its sign-off.

    make ci            # the test command: function checks, own-check self-test, flow through
                       # placement, early sign-off checks, floorplan, scan and placed-slack checks
    make place         # synthesis, floorplan, grid, scan, placement (build/fetlar_pfu/)
    make -f mk/sim.mk sim   # the twelve bench runs in Verilator
    make model         # the Murphi models (outside CI; needs Debian's rumur)
    make checks        # the own checks on the last layout

`build/` may be a link to a cache folder; every result rebuilds from committed files.
