# Fetlar-PFU

Fetlar-PFU is the index and micromap prefetch unit of one ray-tracing core. It turns each BVH leaf
that the traversal unit fetches into a stream of triangle index lines and micromap descriptor
lines, filters duplicates in a 32-entry in-flight table, requests new lines from the L1 on two
credited ports, and keeps the returned lines in eight single-port SRAM banks. Four intersection
lookup ports read vertex indices and a descriptor from the banks within 7 cycles. A 576-bit
node-return bus from the L1 to the traversal unit passes through the block in two stages, and
control sits behind an APB port on its own clock. The block is one flat level, `fetlar_pfu`, in
ASAP7 on a stack cut at M7, at 870 ps (SS, 0.63 V, 100 C).

![Routed layout](runs/img/faults5.png)

The picture is the final layout of release 1.2 (run record faults5), drawn by `make views`
(scripts/flow/picture.tcl) and shrunk by scripts/flow/shrink_png.py: the macro band in the middle
(index banks I0 to I3 above the descriptor row D2, D3, D0, D1, the tag stores in the pair gap), the
stream engine in the west region, and the strips above and below the band. Release 1.1's final
layout is runs/img/release4.png and release 1.0's routed layout runs/img/route12.png.

## Targets and results

The release 1.1 column comes from 1.1's release runs on a clean clone of commit ac5e758 (run
record release4). The release 1.2 column comes from the recorded sign-off run faults5 on commit
5a24f0d, whose layout the flow built in main's working tree from synthesis, and from the flow's
stage reports of that build. Release 1.0's figures are in 997d72f's README and run records release2
and release3. Flow figures are those of the flow's own stage reports.

| target | specification | release 1.1 (ac5e758), run release4 | release 1.2 (5a24f0d), run faults5 |
|---|---|---|---|
| core clock, setup at SS | 870 ps | after the drop-in ECO +2.2 ps; sign-off's slack check +5.6 ps (`l1_fill_valid` into the fill skid's clock gate) | after the drop-in ECO +21.4 ps; sign-off's slack check +31.0 ps (`u_stream_scheduler.outcome_stream[13]` into lane 3's room register) |
| hold at SS and FF | met at both | after the drop-in ECO +28.0 ps at SS and +8.1 ps at FF; sign-off's slack check +5.6 ps | after the drop-in ECO +17.1 ps at SS and +4.3 ps at FF; sign-off's slack check +2.8 ps at FF (a fill skid scan input, `entry_data[156]` to `entry_data[439]`) |
| slew | at most 0.32 ns | sign-off's electrical check passes: worst slew 0.2657 ns at SS | sign-off's electrical check passes: worst slew 0.2898 ns at SS |
| sustained candidate rate | at least 3,600 lines per 1,000 cycles | 4,000 | 4,000 (bench run `workload`) |
| lookup hit latency | at most 7 cycles | 7 | 7, asserted on every result of every run |
| lookup rate per port | one per 5 cycles guaranteed | one per 3.93 cycles on average | one per 3.93 cycles on average |
| size | measured size replaces the planned 80,000 cells (specification, section Size) | 101,315 synthesized, 132,733 after the drop-in ECO | 104,788 synthesized, 138,261 after the drop-in ECO |
| Vt mix | SLVT at most 35% of instances | 11.0% placed | 12.9% placed |
| outline | 2:1 at 60% starting utilization | 1.0's outline, 65.5% after the drop-in ECO | 1.0's outline, 67.4% after the drop-in ECO |
| drop-in for 1.0 | 1.0's outline, pins, straps, feed points and port budgets; each bus's Liberty arc at SS, TT and FF within 5 ps of 1.0's (specification, section Release 1.1) | outline, straps, feed points and port budgets are 1.0's, and the pin groups equal 1.0's; **missed**: 11, 8 and 8 of 100 bus arcs lose more than 5 ps at SS, TT and FF (`make check-liberty-release`, pending row `liberty_release`, run record dropin1) | outline, straps, feed points, port budgets and pins are 1.0's; **missed**: 6, 5 and 8 of 100 bus arcs lose more than 5 ps at SS, TT and FF against 1.0's views rebuilt from 997d72f (faults2: 10, 9 and 12), and six buses lose more than in 1.1 at some corner (`make check-liberty-release`, pending row `liberty_release`, run record faults5) |
| power | from the workload | 47.2 mW at TT on the workload run (goal at most 52.0 mW) | 49.19 mW at TT on the workload run (goal at most 52.0 mW, sign-off's goals check passes) |
| power straps | at most 25% of M6 and of M7 tracks | 1.0's grid; the own grid check passes | 1.0's grid; the own grid check passes (M6 20.3%, M7 23.7%) |
| routing layers | signals on M2 to M7, nothing above M7 | M2 to M7; nothing above M7 (own GDS layer check) | M2 to M7; nothing above M7 (own GDS layer check) |
| routing | no DRC violation | no router violation after the drop-in ECO; sign-off's routing, DRC (103 of 512 windows) and LVS checks pass | no router violation after the drop-in ECO; sign-off's routing, DRC (103 of 512 windows) and LVS checks pass |
| clock tree | bounded skew | clk 64.4 ps after the tree and 83.7 ps after the drop-in ECO (own check, limit 87 ps); sign-off: port registers within 27.6 ps of their mean, worst clock pin slew 36.2 ps at TT | clk 51.6 ps after the tree and 72.5 ps after the drop-in ECO, with the planned lateness of the bank write registers and the core reset synchronizer taken off (own check, limit 87 ps); sign-off: port registers within 30.4 ps of their mean, worst clock pin slew 37.8 ps at TT |
| static IR drop | at most 3% per rail | 1.87% on VDD and 1.92% on VSS (13.1 and 13.4 mV) | 1.85% on VDD and 1.92% on VSS (13.0 and 13.4 mV) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20, the same three survivors | 26 of 30 (one more proved equivalent) and 18 of 20 caught; survivors 2, 20, 28, 30, 91 and 100 |
| coverage | 90% of lines and branches | 99.4% of lines and 98.3% of branches | 99.6% of lines and 98.3% of branches |
| equivalence | netlist equal to the RTL | sign-off's equivalence and RTL checks pass; CI proves the synthesized and placed netlists | sign-off's equivalence and RTL checks pass; the equivalence tool proves the synthesized netlist in the own checks, and CI the synthesized and placed netlists |

## Status

**Release 1.2** is commit dae13f3 of 2026-12-26, whose design and layout are those of 5a24f0d
(run record faults5). It is release 1.1 with six faults at its ports mended, each with a bench
test that fails on the RTL before its mend and passes on 1.2's (run records faults1 and faults2):

- A stream at distance 0 stayed there after its lines were used, since the level table kept the
  distance whenever R was 0. The first row now needs U = 0 as well (specification, Throttle).
- Streams stopped for good when lines ahead filled with lines whose partner of the other kind was
  not fetched, and at distance 1 no lookup could hit. Lines now leave in the order of the first
  triangle they hold, and a descriptor line that starts at the triangle of the index line before
  it follows that line whatever the lines ahead (specification, Emission order and Lines ahead).
- Streams also stopped for good when lines of one kind were evicted unused and their partners,
  which no lookup could use any more, filled lines ahead. A stream that was open for a whole
  window and had no first use in it now starts its lines ahead again at the window end, so it
  waits less than two windows, whichever kind was lost (specification, Lines ahead).
- A repeated fill whose entry check fell in the cycle of the first copy's second write was taken.
  It is now dropped until the first copy has made the entry FILLED.
- With ENABLE clear a lane's stalled candidate was still taken. The table now takes none.
- A read could end OKAY with PRDATA 0 when rst_n fell while the acknowledge crossed to pclk. The
  response registers now hold through the core reset (interface specification, Resets).

The RTL freeze of 1.2, declared at 57def93, was lifted for the unused-eviction fault, and the RTL
of 5a24f0d (the same as d708ac6's) is frozen for 1.2. The flow is 1.1's with two additions.
Placement holds the 47 registers behind the APB inputs in a region by their pins, because on
1.2's RTL the placer had drawn them 60 um west (run record faults2). The ECO stage, on the routed
layout and before its repair, clocks the `pclk` registers but those behind the APB outputs,
`apb_psel` and `apb_penable` about as late as 1.0's and the core reset synchronizer later, and
starts chain 15 at a `pclk` register that it moves by `scan_in[15]` (run record faults5). The
pins, the outline and the grid are 1.1's. No ECO script or metal patch became unneeded: 1.1's
drop-in ECO is a stage of the flow and ran again. The layout was built from synthesis at
FLOW_THREADS=8 in main's working tree at 5a24f0d, and `make signoff` with the record option on
that build (run record faults5) ended **SIGNOFF PASS** in both modes, with 28 checks passed and 18
figures written into `runs/signoff.csv`, and the project's own checks passed after it. The goals
check holds the power of 49.19 mW to the goal of 52.0 mW. 1.2 builds and signs off from its
commit: `git checkout dae13f3 && make signoff`. It misses the drop-in rule on 6, 5 and 8 of the
100 bus arcs at SS, TT and FF, within 1.1's 11, 8 and 8, and six buses still lose more than in
1.1 at some corner (Open, below).
The rst_n minimum is now 16 clk and 4 pclk cycles (40 ns in func), since 3 pclk cycles let the
APB side drop its request after rst_n rose.

**Release 1.0** is commit 997d72f of 2026-12-24, whose design and layout are those of 7d97d7b. `make signoff` on a clean clone of 7d97d7b (run record release2) ended **SIGNOFF PASS** in both modes, with 29 checks passed and the project's own checks passed after it. `signoff run --release` on a clean clone of 997d72f (run record release3), with no other sign-off run beside it, ended **SIGNOFF PASS** as a release run: the release bars are met, with every figure equal to release2's and the layout files equal to release2's by their checksums. 997d72f empties sign-off's pending list: the locked limit of 160,000 cells is a ceiling at twice the requirements' planned 80,000, no check fails under it, and the project's goal of at most 120,000 logic cells is the tighter bar (106,034 as sign-off counts them, 106,253 synthesized; specification, Size). 1.0 builds and signs off from its commit: `git checkout 997d72f && make signoff`.

**Release 1.1** is commit ac5e758 of 2026-12-25, whose design and layout are those of 532477d (run records gate1, gate2, gate3 and dropin1). `make signoff` on a clean clone of ac5e758 (run record release4) ended **SIGNOFF PASS** in both modes, with 29 checks passed, the record of all 20 figures of `runs/signoff.csv` among them, and the project's own checks passed after it. `signoff run --release` in the same clone after it ended **SIGNOFF PASS** as a release run: the release bars are met, with every figure equal to the first run's. 1.1 draws 47.2 mW at TT on the workload run (61.0 mW in 1.0, goal at most 52.0 mW) at 1.0's clock, outline, straps, feed points, port budgets and pins, and keeps every target of 1.0 in the table above. It misses one drop-in rule: 11, 8 and 8 of the 100 bus arcs of its Liberty views ask more of the top than 1.0's by over 5 ps at SS, TT and FF (Open, below). The RTL freeze, lifted for 1.1 with release 1.0's power table (run record power1) as its reason, is declared again: the RTL of ac5e758 is frozen for 1.1. 1.1 builds and signs off from its commit: `git checkout ac5e758 && make signoff`.

What 1.1 changes against 1.0:

- Synthesis turns register enables into clock gates (431 gates), and the RTL puts 17 gates of its own on the register groups that seldom load, so 14,868 of the 17,090 flops sit behind a gate (specification, Clock gating). The equivalence tool proves the synthesized netlist equal to the RTL of 997d72f (`make equiv-release RELEASE=997d72f`).
- The clock tree takes BUFx8 and BUFx12 alone, the floorplan fixes every pin at 1.0's place (`flow/pin_places.txt`), so the pin groups equal 1.0's, and placement repairs the scan_out paths that the fixed pins lengthened (run record gate3).
- The drop-in ECO stage (`flow/dropin.tcl`, run record dropin1) times each port as the Liberty views do at SS, TT and FF and changes only the ports' paths towards 1.0's port arcs: 768 buffers in front of outputs that came early and behind inputs that held long, and 343 Vt flavor swaps on extracted wires, faster flavors only where a cell serves other paths too. The bus arcs that lose more than 5 ps against 1.0 fall from 39, 40 and 38 to 11, 8 and 8 at SS, TT and FF. After the stage setup is +2.2 ps at SS, hold +28.0 and +8.1 ps, there is no router violation, clk skew is 83.7 ps, and the own checks pass. Budgets for the flow's repair, tried before it, stay in the flow turned off (dropin1).
- `runs/signoff.csv` holds the figures that the recorded sign-off run candidate1 wrote on the same layout (532477d); release4's record check compared all 20 and passed. 1.0 signs off against its own copy of the file in 997d72f.

The RTL was frozen again at 4878d7e (the second freeze), after the first freeze at ed3f19f. The
demand table of run record route7 and the violation trace of run record route11 showed that the
strips and channels overflowed because of how many wires the RTL sent across them, so the
crossbars now cut each bank's half-line down to the fields that the reading port asked for before
the long wires, and the fill unit feeds the write registers over two 256-bit buses, one for each
half of the band. The outline frozen at ed3f19f stays (core 306.774 x 153.36 um, die 311.094 x
157.68 um, bump phase (15.547, 18.84) um), and the core and die areas are locked goals.

The first release run, on d87303f (route11's layout, run record release1), ended SIGNOFF FAIL. It
passed 27 checks, among them routing, DRC, LVS, slack, electrical, gate-level simulation, mutants
and the whole timing audit, and failed static IR drop (3.13% and 3.17%) and the record of figures
(runs/signoff.csv still held route6's). Run route12 cures the IR drop with M5 straps every 2.7 um,
and the figures file holds route12's figures. Release 1.0 moved to the commit that carries both.

Closed:
- Release 1.2's six port faults (run records faults1 and faults2): mended in the RTL, the reference model and the documents, each with a bench test that fails on the RTL before its mend and passes on 1.2's.
- Release 1.2's layout (run record faults5): the drop-in losses of faults2 mended at their cause, with the `pclk` registers and the core reset synchronizer clocked late on purpose and chain 15 started by `scan_in[15]`. `apb_pwrite`, `apb_paddr`, `presetn` and `rst_n` are within the drop-in rule at every corner, `scan_in[15]` loses 6.4 ps at SS against faults2's 119.3, and the bus arcs over the rule fall from 10, 9 and 12 to 6, 5 and 8 at SS, TT and FF. `make signoff` with the record option on that layout ended SIGNOFF PASS in both modes (28 checks), with the own checks passed after it, and `runs/signoff.csv` holds its figures.
- The bench runs in 35.9 s in sign-off's bench check (run faults2), under the 40 s that keeps gate-level simulation and mutants short.
- Release 1.1 (run record release4): `make signoff` on a clean clone of ac5e758, SIGNOFF PASS with the own checks passed; `signoff run --release` in the same clone after it, SIGNOFF PASS as a release run (1 h 33 min).
- The power of 1.1: 47.2 mW at TT on the workload run by sign-off's power check, against 61.0 mW in 1.0 and a goal of at most 52.0 mW (run records power1, gate1 to gate3, candidate1, release4).
- The release bars of 1.0: `signoff run --release` on 997d72f (release3), SIGNOFF PASS.
- Every figure of 1.0's `runs/signoff.csv` (in 997d72f) written by a recorded run on its release layout, the four timing-audit figures by a recorded audit in release3; 1.1's file (in ac5e758) holds the figures that candidate1 wrote on 1.1's layout and release4 compared; main's holds 1.2's, all written by the recorded run faults5 (runs README).
- Every sign-off check in both modes on route12's layout (release2), among them routing, DRC, LVS, slack, electrical, clocks, SDC, constraints, exceptions, IR drop, power, gate-level simulation, coverage, mutants and the record of figures.
- The detailed route: no router violation after the route stage (capped at 6 iterations) or the ECO stage. The crossbar words cut at the bank and the write buses by band half took the global-route overflow after the tree from 49,913 tracks (route10) to 772 (route11) and 1,412 (route12).
- Setup and hold at SS and FF in both modes on a clean extraction, with the macro clocks aimed against the register mean and the bank write registers clocked late on purpose.
- The clock tree: skew 53.0 ps after the tree and 70.5 ps after the ECO stage in the own check (limit 87 ps), port registers within 29.1 ps of their mean in sign-off.
- Static IR drop with M5 straps every 2.7 um (run record route12), after the first release run failed at 3.13% and 3.17%.
- The specification, interface specification, design review table and integration notes (`doc/`), the integration notes from 1.1's layout (dropin1) with release4's sign-off figures.
- CI runs the function checks with coverage, the self-tests, the flow at full size through detailed routing and the ECO stage, the early sign-off checks, the netlist checks and equivalence. A CI trial on a clean clone of 997d72f with an empty HOME passed all 14 steps in 27 minutes, with route12's figures, one of 511ad90 all 14 in 23 minutes, with pins2's figures, one of ac5e758 (release 1.1) all 14 in 28 minutes, with dropin1's figures, one of a96f418 (the release records, the stage hashes and the what-if views on top of it) all 14 in 23 minutes, with the same figures, and one of 57def93 (release 1.2's RTL and bench) all 14 in 53 minutes, beside a sign-off run, with faults1's stage figures, and one of 7ccb694 (faults2's RTL, flow and bench) all 14 in 52 minutes, beside the sign-off run faults2, with faults2's stage figures, and one of 8a932fd (7ccb694 with the records and documents) all 14 in 43 minutes, with the same figures. A trial of 5a24f0d (faults5's flow) failed one step of 14, the clock tree check after the drop-in ECO, which read the core reset synchronizer's planned lateness as skew (94.7 ps against 87 ps); with that lateness taken off, one of 7376301 passed all 14 in 44 minutes, beside the sign-off run faults5, with faults5's stage figures, and one of 6275513 (7376301 with the records and documents) all 14 in 48 minutes, with the same figures.

Open:
- Release 1.2 has no release run yet: `make signoff` on a clean clone of its commit and `signoff run --release` have not run. Its sign-off run faults5 ran in main's working tree on the layout built there.
- Three mutants of 1.2's RTL survive sign-off's mutant check without a test that catches them, and the check passes with them (runs faults2 and faults5, whose draws number them alike): 20 (bank I3, bit 3 of the set constant in one port's claim compare), 28 (scheduler, one first-use lane's stream compare inverted for one stream) and 30 (scheduler, bit 5 of one stream's index-line count stuck at 0, which matters only for a leaf of more than 32 index lines reloaded past them). Each needs a better test. The lane 1 mutant that survived faults1's draw (101) is caught in faults2's by run `full,enable_stall`, and sign-off took mutant 24 (the usefulness count's saturation) as equivalent.
- A stream that opens at distance 0 (start level 0 with no credit on either request port) allocates nothing, so its U and R stay 0 and it keeps distance 0 until it is replaced. The interface specification states it (Leaf port), and no test covers it.
- The reference model has no rule for ENABLE: the bench's own checks in `enable_stall` stand in for it.
- The new emission order makes more consecutive fills share a write bus in formats 0 and 2, since the descriptor row under index bank b XOR 2 assumed alternating kinds: in `levels`' stimulus with every lookup port idle the mean time from request to fill rose from 11.5 to 22 cycles (specification, Fill skid to bank writes). In run `full`, 55 of 64 replacing streams requested their first line, against 63 of 64 on 1.1 (the check allows 16 missing).
- The integration notes follow faults5 for pins, port registers, clock insertion, arrivals, slacks, hold limits, the drop-in table, the scan chains and the sign-off figures; the sections that quote 1.0's, 1.1's or faults2's figures say so.
- The drop-in rule on the Liberty arcs (specification, section Release 1.1) is missed by 1.2's layout on 6, 5 and 8 of 100 bus arcs at SS, TT and FF (run record faults5), against 11, 8 and 8 in 1.1 and 10, 9 and 12 in faults2. Six buses still lose more than in 1.1 at some corner: `apb_pready` (late at SS +9.6 ps, early at TT and FF), `apb_pslverr` (late at SS +12.6 ps, early at TT and FF +9.1 and +12.5 ps), `scan_in[15]` (setup +6.4 ps at SS against 1.1's +3.3), `l1_request0_valid` (early at FF +6.7 ps), `l1_request1_tag` (late +8.7, +8.3 and +6.1 ps, faults2's figures) and `node_return_out_data` (late at FF +7.8 ps). The figures of `apb_pready` spread wider than 1.0's plus twice the margin at SS, and `apb_pslverr` needs an earlier output at SS and a later one at FF, so no delay on their paths or clocks mends them; the other four need a few ps at one end of a window that the drop-in ECO's buffers and flavor swaps did not reach (`scripts/flow/dropin_windows.py`). Not tried: flavor swaps of the registers that drive those outputs, and another place for the head of chain 15. The same clock changes made in placement and the clock tree stage moved the `clk` tree, and `clk` ports that faults2 had within the rule lost up to 46 ps (trials 1 and 2 of run record faults5). 1.1 missed the rule after three attempts (fixed pins, run record gate3; budgets for the repair and the drop-in ECO, run record dropin1). The row `liberty_release` of `signoff/pending` gives the figure, and the integration notes list the buses that a top closed on 1.0's views must re-time. The row is the project's own (sign-off compares no view with an earlier release's), and 1.1's release run passed with it on the pending list.
- Thin hold margin in 1.2: sign-off's worst hold is +2.8 ps at FF, on a scan input of the fill skid (`u_fill_unit.gen_skid[1].entry_data[156]` to `gen_skid[0].entry_data[439]`), where faults2 had +3.3 ps on `apb_paddr[3]` and 1.1 +5.6 ps. Setup is +31.0 ps at SS. At TT the worst hold is `scan_in[15]` into the new head of chain 15, +11.8 ps.
- Survivors 2, 91 and 100 have written reasons (see Verification, a table of 1.1's draw). Survivor 2 is believed equivalent, which is not proved.
- Sign-off's DRC deck checks 103 of the die's 512 windows in a draw. Three draws on 1.0's release layout (seeds 0, 1 and 2, run record release3) cover 222 windows and pass, with no judged marker; their stock markers (148,488 to 149,238 in 13 to 15 rules) are listed by rule and not read one by one, and 290 windows have not been checked. On 1.1's layout only the default draw (seed 0) ran, in candidate1 and release4.
- The macros have typical timing views only, so every path through them is an estimate.

## Verification

The bench has twelve runs, which sign-off's bench check runs in Verilator. Nine runs chain
tests (`phases,tag_bits`, `collisions,line_pairs,stream_order`, `full,enable_stall`,
`throttle,levels,distance_zero,stale_partner`, `apb,apb_core_reset`, `node_return,review`,
`bad_leaf,level_steps` and `fill_hammer,claim_race,claim_write,fill_repeat`), because the check
takes twelve runs at most. Every test
checks the rules of the specification and the interface specification against the bench's own
record of leaves, requests, fills and uses, and not against the RTL. The project's own
Verilator build (`make -f mk/sim.mk sim`) runs the same twelve runs with models of the three cells
that the RTL instantiates, written from their Liberty functions (`tb/cell_models.sv`). With the
kit's Verilog models in their place, run `throttle,levels` allocated 61 lines in its checked
window and failed, where sign-off's build allocates 66. The four-state simulator keeps the kit's
models.

The five tests of release 1.2 each failed on a build of 1.1's RTL (ac5e758) with the bench of
57def93 and pass on 1.2's (run record faults1):

- `distance_zero`: a stream that falls to distance 0 in a window without lookups, whose four
  lines are all used in the next window, must show 7 after it and request the rest of its 50
  lines, and every later lookup of the leaf must hit.
- `stream_order`: a traversal that looks up each triangle once both of its lines are filled walks
  leaves of formats 0, 1 and 2 with six offset pairs at DISTANCE_MAX 1, 2, 3, 4 and 7. Every line
  must be requested and every lookup must hit. On 1.1 no leaf got past its first lines.
- `fill_repeat`: a fill repeated with other data, accepted at each edge from w2 - 3 to w2 + 3
  around the first copy's second write in every frame slot, must be dropped and counted in
  FILL_DROP_COUNT, and lookups must return the first copy's data; then 3,000 cycles of traffic in
  which every taken fill is repeated 1 to 12 cycles later.
- `enable_stall`: with every entry REQUESTED and the lanes stalled, ENABLE is cleared. No
  candidate may be taken and no request of a new entry may leave while the fills return, and the
  held candidates must go first once ENABLE is set again. Clearing ENABLE at full candidate rate
  must stop CANDIDATE_COUNT.
- `apb_core_reset`: reads of ID and CONTROL and writes of CONTROL and ID with rst_n falling every 2
  ns from the setup phase to 80 ns after it. Each access must end OKAY with the value the register
  held, or PSLVERR with PRDATA 0, and a write of ID never OKAY.

`stale_partner` covers the clear of lines ahead at a window end (d708ac6). Two streams of 200
triangles open early in a window, after a window with no allocation and no lookup, and stop at the
start distance 4 once leaves whose lines share a bank and set with theirs have evicted their
first four index lines (one stream) or descriptor lines (the other) unused. Each must request lines
4 and 5 of both kinds within 300 cycles of the end of the next window, which it was open for with no
first use, and lookups of triangles 32 to 63 must hit. The test also checks that the evictions
happened and that the streams did stop. With 57def93's scheduler the run fails 10 checks. The
reference model clears a stream's count at such a window end as well.

Six earlier tests were changed where they checked the old alternation of index and descriptor
lines or relied on its timing: the review tests' order check takes the order from the reference
model, `full` expects 128 requests at DISTANCE_MAX 1 (a line and its partner per stream),
`credit_rounds` and `claim_write` follow the partner rule, `level_steps` uses format 1 leaves one
triangle into their line, and `levels` reads a resident pair on port 2 in its checked window, since
the fills of its idle-port stimulus came slower with the new order. The lookup feed that uses
filled lines takes only lines that are still the last fill of their set.

- `line_pairs`: leaves whose lines differ from another leaf's in one line bit (bits 14, 17, 22
  and 29) are timed so that a lane presents such a line just as the other line enters its entry.
  In two trials a short stream frees lane 0 for the bit-17 copy of a fourth stream, so that the
  earlier line sits in the third write register. Every line of every leaf must be requested.
- `levels`: a fully used stream and a stream with one line in four used and the rest evicted
  unused stay open for the whole third window, in slots 6 and 50 behind short streams opened
  under DISTANCE_MAX 0. The partly used stream allocates more than 64 lines in that window. Each
  must show in its own STREAM_STATUS slot the level of its own U and R.
- `level_steps`: two streams in adjacent slots are held exactly on a level step for three
  windows, one at 4U = 3R (level 7) and one at 2U = R (level 5). Their lines are used or evicted
  unused one at a time, with no request or use in the 60 cycles before a window end, so the
  bench's U and R are exact. The last uses of each window come from one stream, the two taking
  turns. After every window each stream must show the level of its own U and R in its own
  STREAM_STATUS slot, and one use credited to the other stream or to the next window moves it a
  level.
- `claim_race`: a lookup reads the old line of a set in bank D2 while the fill of a new line to
  that set waits for its write slots, with the other ports reading other banks. The new line's
  stream is held at DISTANCE_MAX 1 and must emit its next line after that line's own first use.
  Odd trials use set 17.
- `tag_bits`: one index line and one descriptor line for each tag bit, with that bit alone set
  and each in a set of its own, are filled. Every port looks up each pair, which must hit, and
  the pair with the bit of one line cleared, which was never filled and must miss. From line bit
  14 up the cleared line names the resident line's set.
- `claim_write`: in 128 trials, one for each set of bank I1 and each port, a lookup hit on a line
  in I1 sends its first-use claim in slot 4, in the cycle in which the next trial's fill writes
  its first half to another set of I1. The line's stream is held at DISTANCE_MAX 1 and must then
  request its descriptor line. Each descriptor line is the lookup partner two trials later, so
  that no unused line is evicted. An eviction-unused event of a closed stream would match a
  stream that has reopened the slot 16 times since, and free a line ahead.
- `throttle` now also checks the useful stream's own slot after the second window.

Sign-off's mutant check changes one cell of the elaborated design, so a mutant inside a loop acts
on one index only. The drawn mutants 25, 92, 97 and 108 act on lane 0 against write register 2,
set 17 of bank D2, stream slot 6 and stream slot 50, and the tests reach these. Before the
sign-off run each of the five mutations was applied by hand to a copy of the RTL outside the
repository, and the new test was seen to fail on it in the four-state simulator
(`make -f mk/sim.mk sim-four-state-run`) and to pass on the unchanged copy.

Mutant 90 was made by hand in the same way, with bit 0 of `queue_head` inverted where the
scheduler reads the use queue (`queue[{queue_head[2:1], ~queue_head[0]}]`). On that copy run
`bad_leaf,level_steps` fails in the four-state simulator for seeds 1 to 12, and in a Verilator
build for seed 6, with `level_steps: the stream on the level 7 step in slot 0 shows distance 5
after window 1, expected 7 from 9 uses of 12 lines`. It passes on the unchanged RTL in both. With
the bit also inverted where the head advances, the same check fails on the level 5 stream, which
shows 3. `signoff --only bench` on the branch with this test passed all 16 items, and the twelve
runs took 20.9 s of the 40 s budget.

`signoff --only bench,coverage,mutants` on commit 4367fbb passed all three checks. All twelve
runs pass in 39.5 s of the 40 s budget, against about 32.5 s before the three chained tests.
The mutant check caught 29 of the 30 mutants over all modules that are not proved equivalent
and 17 of 20 in control logic, with four survivors.

Once the crossbars cut each word down at the bank, the mutant check drew two more survivors, 6
and 30, which `tag_bits` and `claim_write` were written for. Each mutation was applied by hand to
a copy of the project outside the repository, and sign-off's bench check on the copy, with only
the run that holds the new test, failed. Mutant 6 acts on port 2: in the design as the mutant
check reads it, port 0 stands at the top of the flattened `port_bits`, so bit 153 is bit 21 of
port 2's word, line tag bit 18. Mutant 30 is the set compare of port 3's claim for set 29. Such
a compare belongs to one port and one set, so `claim_write` takes every pair. On commit fa7b227 sign-off's bench check passed all twelve
runs with 20.4 s of RTL simulation (`phases,tag_bits` 0.82 s and
`fill_hammer,claim_race,claim_write` 1.61 s, against 0.50 s and 0.93 s before). Its mutant check
caught 29 of the 30 mutants over all modules that are not proved equivalent and 18 of 20 in
control logic. The survivors are 2, 91 and 100, and `levels` caught mutant 90 in that run.

| mutant | change | result |
|---|---|---|
| 2 | fill unit: index bank 0's write valid stuck at 0 in `busy` | survives. In the cycle after the grant of a fill's second write to bank I0 the skid entry is already empty, so the fill unit's `busy` falls a cycle early. A bounded check of the fill unit against its mutated copy with Yosys (`sat`, 12 cycles from reset, clock gates taken as open) finds that difference at the seventh cycle, so the modules differ at their ports. STATUS.BUSY and the base-write wait use it ORed with the in-flight table's busy, and the fill's entry is still REQUESTED in that cycle, because the done pulse of the second write moves it to FILLED only at the end of the cycle. The entry cannot leave REQUESTED earlier, since only that write, a core reset or a flush (which waits for BUSY) moves it. We expect no stimulus to tell the mutant apart, but this is not proved: no induction over the fill unit and the in-flight table together was run |
| 6 | descriptor crossbar: `port_bits[153]` stuck at 0, line tag bit 18 of port 2's word | caught by `tag_bits` in run `phases,tag_bits` on fa7b227. On the mutated copy the pair with descriptor line bit 25 set missed on port 2 and the pair with it cleared hit: `BENCH FAIL: cycle 6951: lookup port 2 query 9000036b08000048 accepted at 6944 missed, but index line 02000012 and descriptor line 0200006d were filled by 6904 and never evicted` |
| 25 | in-flight table: line bit 17 of write register 2 stuck at 1 in lane 0's `following_written` | caught by `line_pairs` in run `collisions,line_pairs` (four-lane trial 0: the bit-17 leaf has none of its 9 lines requested) |
| 30 | bank I1: the set compare stuck at 1 in the first-write guard of port 3's claim for set 29 | caught by `claim_write` in run `fill_hammer,claim_race,claim_write` on fa7b227. On the mutated copy: `BENCH FAIL: cycle 18311: claim write trial 125: the stream of index line 0002c075 (bank I1 set 29) did not request its descriptor line after its lookup on port 3` |
| 90 | scheduler: `queue_head[0]` inverted | survived sign-off on 4367fbb. The mutant pops the neighbouring slot of the use queue, so a use is credited to the stream of a use queued just before or after it, and the totals per stream are kept on average. `level_steps` (run `bad_leaf,level_steps`) fails on the mutation made by hand: the stream on the level 7 step in slot 0 shows 5 after the first window, where its own 9 uses of 12 lines give 7. Sign-off's mutant check on fa7b227 and in the release runs drew it again and caught it |
| 91 | APB: `enable` stuck at 1 | survives. `enable` is read only in the start condition, which then differs only when, in the cycle after the block drove PREADY, the registered bus shows PSEL high with PENABLE low. The bus it registered is that of the PREADY cycle, and the AMBA APB protocol specification requires the master to hold PSEL and PENABLE high, with PADDR, PWRITE and PWDATA unchanged, through the access phase until PREADY is high. No legal stimulus tells it apart |
| 92 | bank D2: the epoch of set 17 never advances | caught by `claim_race` in run `fill_hammer,claim_race` (trials 1, 3, 5 and 7: the new line's stream does not emit its next line after that line's first use) |
| 97 | scheduler: the stream-6 compare in `distance_next` inverted | caught by `levels` in run `throttle,levels` (the fully used stream in slot 6 shows 2, the other stream's level, in place of 7) |
| 100 | APB: `start` stuck at 1 on the held request fields | survives. The fields then load the registered bus in every pclk cycle. By the same APB rule a legal master keeps the transfer's address, write flag and data from its setup phase until PREADY, and PREADY follows the core's acknowledge. After PREADY, or after presetn cuts an access, the fields can change no earlier than the second pclk edge after the request falls, 10 ns later, while the core sees the request fall within three clk cycles (2.6 ns). No legal stimulus tells it apart |
| 108 | scheduler: bit 6 of stream 50's allocation count stuck at 0 | caught by `levels` in run `throttle,levels` (the partly used stream in slot 50, at 15 uses of 68 lines, shows 7 in place of 2) |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pfu_pkg.sv` holds sizes, hash and slot map |
| `models/` | simulation models of the three macros with the LEF's pins |
| `tb/` | the self-checking testbench, its reference model and models of the instantiated cells for Verilator |
| `model/` | Murphi models of the in-flight table's L1 protocol and fill pipeline (`make model`) |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | one Tcl script per stage (platform, floorplan, grid, scan, placement, clock tree, routing, ECO, drop-in ECO, final), the settings and the pin places |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/checks/` | the project's own checks (SLVT share, grid share, utilization, floorplan and scan, placed slack, routed result, clock tree, GDS layers, scan shift, reset from X, feed points) |
| `scripts/flow/` | pictures, maps of congestion and router violations, the GDS merge, timing views and what-if views, the IR estimate, the feed-point copy, the power table and the drop-in tables |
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
    make equiv-release RELEASE=997d72f   # the same netlist against an earlier commit's RTL
    make -f mk/verify.mk workload-activity   # workload activity of the tree stage, for the power estimate
    make check-liberty-release RELEASE_VIEWS=DIR   # Liberty views against a release's views (a final folder of its build)
    python3 scripts/flow/dropin_windows.py build/fetlar_pfu/final DIR   # which drop-in misses a delay change could mend
    make view-swap SWAP_INSTS="..." SWAP_TO=MASTER SWAP_OUT=DIR   # what-if views with instances on another master
    make -f mk/sim.mk sim   # the twelve bench runs in Verilator
    make model         # the Murphi models (outside CI; needs Debian's rumur)
    make checks        # the own checks on the last layout
    make power-table POWER_DIR=build/signoff/full/power
                       # sign-off's power by unit, kind and register group, with the
                       # groups' load rates in the bench run workload (build/power/)

`build/` may be a link to a cache folder; every result rebuilds from committed files.
