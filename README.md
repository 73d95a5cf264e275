# Fetlar-PFU

Fetlar-PFU is the index and micromap prefetch unit of one ray-tracing core. It turns each BVH leaf
that the traversal unit fetches into a stream of triangle index lines and micromap descriptor
lines, filters duplicates in a 32-entry in-flight table, requests new lines from the L1 on two
credited ports, and keeps the returned lines in eight single-port SRAM banks. Four intersection
lookup ports read vertex indices and a descriptor from the banks within 7 cycles. A 576-bit
node-return bus from the L1 to the traversal unit passes through the block in two stages, and
control sits behind an APB port on its own clock. The block is one flat level, `fetlar_pfu`, in
ASAP7 on a stack cut at M7, at 870 ps (SS, 0.63 V, 100 C).

![Routed layout](runs/img/route3.png)

The picture is the routed design of run route3 after the ECO stage (macro band in the middle,
stream engine in the west region, M7 straps over the whole die).

## Targets and results

Figures come from run route3, the CI trial of commit 6d62e5d (RTL of ed3f19f), unless a row names
another run; later commits changed only the pending list, run records, documents and this file.
Detailed routing does not close, so every routed timing figure is on global-route parasitics,
because extraction refuses a route with shorts, and every figure that rests on the typical-only
SRAM views is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps | placement +11.7 ps, clock tree +21.6 ps, after routing and ECO -269.6 ps, TNS -81.5 ns (global-route parasitics) | route3 |
| hold at SS and FF | met at both | clock tree +20.5 ps at SS, +5.2 ps at FF; after ECO +16.2 ps at SS and -1.7 ps at FF | route3 |
| sustained candidate rate | at least 3,600 lines per 1,000 cycles | 4,000 (bench run `workload`) | sign-off bench check, 6d62e5d |
| lookup hit latency | at most 7 cycles | 7, asserted on every result of every run | sign-off bench check, 6d62e5d |
| lookup rate per port | one per 5 cycles guaranteed | one per 3.93 cycles on average | sign-off bench check, 6d62e5d |
| size | about 80,000 cells (the plan) | 110,124 synthesized, 134,891 placed with taps, 161,606 after ECO; LANES = 4 | route3 |
| Vt mix | SLVT at most 35% of instances | 10.0% placed | route3 |
| outline | 2:1 at 60% starting utilization | core 306.77 x 153.36 um, 59.8% at the floorplan, 65.5% placed (not frozen) | route3 |
| power straps | at most 25% of M6 and of M7 tracks | M6 25.0% outside the macro band and 13.1% over it, M7 23.7% (grid stage count) | route3 |
| routing layers | signals on M2 to M7, nothing above M7 | M2 to M7; the GDS has no shape above M7 (check-gds-layers) | route3 |
| routing | no DRC violation | the router rests at 53,565 after the ECO stage violations, nearly all in the macro columns and inner channels | route3 |
| clock tree | bounded skew | clk 38.0 ps after the tree (own check, limit 87 ps), pclk 4.4 ps | route3 |
| static IR drop | at most 3% per rail | 9.1% on VDD, 10.3% on VSS, worst at the east tag stores (sign-off, at the figures of the requirements for the macros) | route3 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 14 of 20 | sign-off mutants, 6d62e5d |
| coverage | 90% of lines and branches | sign-off's coverage check passes (figures not read) | route3 |
| equivalence | netlist equal to the RTL | synthesized and placed netlists proved equal by the equivalence tool in CI | route3 |

## Status

RTL freeze has not been declared, and the outline still follows the synthesized area. The design
is not signed off. The open items, each with its figure and cause, are listed in `signoff/pending`.

Closed:
- The specification, interface specification, design review table and integration notes (`doc/`), with the cases of a second review of the plan (rows R2-1 to R2-5), each covered by a directed test and, for four of them, an RTL assertion.
- The Murphi models of the L1 protocol and the in-flight pipeline (`make model`).
- The full RTL at LANES = 4 and the bench: all twelve runs pass under sign-off's bench check, and the mutant bars are met.
- Placement meets setup at SS (+11.7 ps): the in-flight filter's line compares run a cycle ahead (ed3f19f), which gave the match path +75 ps.
- The flow through clock tree, detailed routing, the ECO stage, the final stage with GDS, LEF abstract, Liberty views for SS, TT and FF, netlists and SDC (`make views`).
- The project's own checks: scan shift through all 16 chains and the four-state reset run on the placed netlist, equivalence of the synthesized and placed netlists, clock skew, routed result, GDS layers, SLVT share, grid share, utilization, floorplan and scan, feed points.
- Sign-off on the routed layout of route3 passes size, design, bench, coverage, structure, equivalence, crossings, RTL, placement, grid, antenna, macros, parasitics, corners and power; the rest is listed in `signoff/pending`.
- CI runs the function checks, the self-tests, the flow at full size through detailed routing and the ECO stage, the early sign-off checks, the netlist checks and equivalence, and fails on a router violation or negative slack that `signoff/pending` does not list.

Open:
- Detailed routing does not close. The macro columns leave M2 and M4 free over about 13 um of the core height, so the traffic between the west region and the band crosses on M6, and the router rests with violations left there (runs/route1.rst, route2.rst, route3.rst). The floorplan must open the columns.
- Because of that, extraction refuses the layout, routed timing is read on global-route parasitics, and sign-off on the routed layout finds setup at SS -243.5 ps on its own extraction, hold within 10 ps, slew over the limit on 36 pins, 712 shorts in LVS and an IR drop of about 10% (runs/route3.rst). Its DRC, routing, clock and SDC checks had not finished when the session ended.
- Gate-level simulation from a random start state fails at cycle 0 on a bench check added in this session (a lookup result must hold without a result pulse), which fires before the core has left reset there.
- Scan chains hold about 1,100 flops against the plan's 600.
- The size is 110,124 synthesized cells against the plan's 80,000. LANES stays 4 because the candidate goal needs four lanes.
- RTL freeze, the frozen outline and bump phase, and the whole sign-off on a closed layout.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pfu_pkg.sv` holds sizes, hash and slot map |
| `models/` | simulation models of the three macros with the LEF's pins |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the in-flight table's L1 protocol and fill pipeline (`make model`) |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | one Tcl script per stage (platform, floorplan, grid, scan, placement, clock tree, routing, ECO, final) and the settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/checks/` | the project's own checks (SLVT share, grid share, utilization, floorplan and scan, placed slack, routed result, clock tree, GDS layers, scan shift, reset from X, feed points) |
| `scripts/flow/` | pictures, maps of congestion and router violations, the GDS merge, timing views, the IR estimate and the feed-point copy |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Running

The tools are those of the machine image: the four tools named in `tools/README.rst`, OpenROAD
for pictures, Verilator, Python 3 and the ASAP7 platform under `$FLOW_HOME`. The project also
needs the `signoff` command, which is its sign-off.

    make ci            # the test command: function checks, self-tests, the flow through detailed
                       # routing and ECO, early sign-off checks, netlist and routed-result checks
    make place         # synthesis, floorplan, grid, scan, placement (build/fetlar_pfu/)
    make cts route eco # clock tree, global and detailed routing, ECO on the routed database
    make views         # final stage, GDS, LEF, Liberty for SS, TT and FF, netlists and SDC
    make equiv         # the equivalence tool on the synthesized netlist (mk/verify.mk)
    make -f mk/sim.mk sim   # the twelve bench runs in Verilator
    make model         # the Murphi models (outside CI; needs Debian's rumur)
    make checks        # the own checks on the last layout

`build/` may be a link to a cache folder; every result rebuilds from committed files.
