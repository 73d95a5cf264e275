=====
gate2
=====

gate2 is the second step toward the next release, which must draw at most 52.0 mW at TT on the
workload. gate1 left about 55 mW by its own estimate, with 6,533 flops on the free-running clock.
Synthesis gates only plain register enables of at least 4 bits, so registers with a synchronous
reset or clear kept the full clock even where they change in fewer than 5% of the workload's
cycles. gate2 puts these groups behind clock gates of the RTL's own. The run went from synthesis
through the clock tree on 2026-12-24 at FLOW_THREADS=4, on 37b10b1 with the working-tree change
below, in build-17c. gate1's layout ran at FLOW_THREADS=8, so the two layouts differ by the thread
count as well as by the change.

Change
------

- 17 instances of ``pfu_clock_gate`` in the scheduler, the in-flight table, the eight banks and
  the configuration crossing, each in front of the always_ff blocks of one register group. The
  registers, their names and their next-state expressions are as before. Two blocks were split
  so that a group has a block of its own: the scheduler's ``entry_valid`` and the in-flight
  table's ``write_lane`` and ``write_data``.
- Every enable covers each cycle in which a register behind it can change, in any state and not
  only in reachable ones. The equivalence check can then prove each gate against the RTL of
  release 1.0, and no assertion was needed.
- The enables take registered terms or short logic on them. Where the event itself is late, an
  earlier cause stands for it: a fresh candidate for an allocation, the fill unit's registered
  valids for a fill or an eviction, the registered allocation outcomes for the scheduler's
  allocation vector, and a new lane output ``closing`` (the candidate is its stream's last line)
  for a close, which waits for the filter's taken bit.
- Each gate's test enable is ``scan_en``. The scheduler, the in-flight table, the banks and the
  configuration crossing take ``scan_en`` as a new port.
- ``make equiv-release RELEASE=COMMIT`` proves the synthesized netlist against the RTL of an
  earlier commit, taken from git into the work folder.
- ``make -f mk/verify.mk workload-activity`` runs the bench's workload on a stage's netlist in the
  four-state simulator and writes an activity file for the power estimate.

Gates, their flops and the share of clock edges that passed each gate in the workload run on the
tree stage's netlist:

==========================================  ======  =======================================  ======
gate                                        flops   enable                                   open
==========================================  ======  =======================================  ======
``u_stream_scheduler.u_count_gate``         1,280   window end, any registered allocation    0.98%
``u_stream_scheduler.u_ahead_gate``         384     flush, allocation, credited use,         1.11%
                                                    eviction, decrement not zero, open of a
                                                    stream with lines ahead
``u_stream_scheduler.u_distance_gate``      192     any open, new level of an eligible       27.84%
                                                    stream
``u_stream_scheduler.u_window_gate``        128     flush, window end, open or ``closing``   4.87%
                                                    of a stream with a window flag
``u_stream_scheduler.u_entry_gate``         64      usefulness write to an entry not valid   1.22%
``u_inflight_table.u_age_gate``             496     any fresh candidate                      0.88%
``u_inflight_table.u_entry_gate``           416     flush, fresh candidate, issue, fill      1.28%
                                                    first write or done, advance,
                                                    ``match_enable`` unlike the state
``u_inflight_table.u_slot_gate``            180     fresh candidate, write register not      0.96%
                                                    zero
``u_bank_*.u_flag_gate`` (eight)            1,024   flush, fill write, claim that hits       0.76 to 0.83%
``u_config_crossing.u_access_gate``         147     request seen, state not idle, flush,     7.56%
                                                    wait count not zero
==========================================  ======  =======================================  ======

The in-flight entry gate holds ``is_*``, ``match_enable``, ``pick_pending``, ``generation`` and
``advance``, and the bank gates ``valid``, ``used`` and ``epoch``. Every gate also opens in reset.

Flops behind a clock gate, by unit:

========================  ======  ===========  ======  ======
unit                      flops   release 1.0  gate1   gate2
========================  ======  ===========  ======  ======
stream scheduler          3,861   0            1,241   3,289
fill unit                 3,536   3,402        3,484   3,484
in-flight table           2,780   0            1,488   2,580
lookup ports (four)       2,260   1,856        2,112   2,112
node-return pipe          1,154   1,152        1,152   1,152
lanes (four)              964     924          924     924
stream allocator          616     0            156     156
banks (eight)             1,160   0            0       1,024
configuration crossing    473     0            0       147
other                     286     0            0       0
total                     17,090  7,334        10,557  14,868
========================  ======  ===========  ======  ======

Result
------

Timing is at SS, with ideal clocks after placement and the tree as built after it. Skew is that
of make check-clock-tree, with the bank write registers' intended delay taken off.

=========================================  ==================  ==================  ==================
figure                                     release 1.0         gate1               gate2
=========================================  ==================  ==================  ==================
synthesized cells                          106,253             101,371             101,315
clock gates                                32                  463                 480
flops behind a gate                        7,334               10,557              14,868
placed cells with taps, utilization        129,483, 64.4%      123,143, 63.5%      122,914, 63.5%
placed setup WNS                           +8.5 ps             +10.5 ps            +8.4 ps
placed hold WNS                            +28.2 ps            +27.3 ps            +29.6 ps
after the tree: setup WNS at SS            +10.6 ps            +28.3 ps            +26.9 ps
after the tree: hold WNS at SS and FF      +19.6 ps, +5.6 ps   +16.2 ps, +5.8 ps   +21.6 ps, +5.7 ps
clk skew at SS and FF                      53.0 ps, 28.6 ps    55.0 ps, 49.5 ps    70.0 ps, 34.9 ps
clock buffers                              895                 1,070               1,393
hold buffers                               4,061               4,782               4,428
cells after the tree, utilization          133,755, 65.3%      128,291, 64.6%      128,439, 64.6%
=========================================  ==================  ==================  ==================

Clock buffers count the tree builder's buffers (1,345), the macro clock buffers (26) and the
delay chains of the bank write gates (22). The new gates drive 4,311 flops, so the tree builds a
subtree below each of them, and the tree holds 323 more buffers than gate1's.

The worst setup path after the tree ends at the enable of ``u_bank_i3.u_flag_gate`` (+26.9 ps).
It starts at the fill unit's ``write_set`` register, whose clock comes about 60 ps late on purpose
through the write delay chain, and runs through the claim compare into ``claimed``. The other
bank gates have +41.0 to +56.1 ps, the scheduler's +44.3 ps and more, the in-flight table's
+99.5 ps and more and the configuration crossing's +268.6 ps. gate1's worst path, the node-return
pipe's first gate, now has +31.8 ps. The clk skew check passes::

    clock     sinks macros  late min    mean     max  skew SS early min     max  skew FF macro off   limit
    clk       16958     18     337.7   366.3   407.7     70.0     165.3   200.2     34.9     -72.9    87.0
    PASS clock_tree clk: skew 70.0 ps, macros -72.9 ps from the register mean, insertion 165.3 to 407.7 ps (limit 87.0 ps)

Power after the tree
--------------------

The estimate is that of gate1's record, scripts/flow/stage_power.tcl on the tree stage's DEF,
with a new activity file. Sign-off's activity file names pins of gate1's netlist. On gate2 it left
186,030 of 512,134 pins to the estimate's own propagation and 7,183 without activity, and it gives
the flops behind the new gates the full clock of gate1, so it cannot show what the gates save. Its
figures are below for the record only.

The activity in the main table comes from the bench's workload run (``+test=workload +seed=1``,
11,860 cycles) on each layout's tree-stage netlist in the four-state simulator, with the kit's
cell models, written by ``make -f mk/verify.mk workload-activity``. Each run took under 30 s and
passed the bench. For the two older layouts the same target took their databases (ACTIVITY_BUILD
set to base-cts's and build-17b's build folders). On release 1.0 and gate1 this activity gives
totals within 0.17 mW and 0.11 mW of the estimates with sign-off's activity files. All pins but
the macros' and the loads of their read data (7,078 to 7,183 pins) take activity from the file.
For gate2::

    make -f mk/verify.mk workload-activity VERIFY_THREADS=4
    POWER_DEF=build/fetlar_pfu/cts/fetlar_pfu.def \
        POWER_ACTIVITY=build/fetlar_pfu/verify/activity_cts/activity.tcl \
        POWER_TABLE=build/fetlar_pfu/power/cts_workload.tsv \
        openroad -no_splash -no_init -threads 2 -exit scripts/flow/stage_power.tcl
    python3 scripts/flow/power_by_kind.py build/fetlar_pfu/power/release_cts_workload.tsv \
        build/fetlar_pfu/power/gate1_cts_workload.tsv build/fetlar_pfu/power/cts_workload.tsv

===============  ===========  ======  ======  ==================
kind (mW)        release 1.0  gate1   gate2   change from gate1
===============  ===========  ======  ======  ==================
flops            17.79        12.98   7.18    -5.80
clock tree       8.44         7.30    5.32    -1.98
clock gates      0.03         0.30    0.31    +0.01
repair buffers   5.98         6.02    5.90    -0.12
hold buffers     0.72         0.63    0.66    +0.03
other logic      5.28         5.28    5.11    -0.17
total            38.25        32.50   24.47   -8.03
===============  ===========  ======  ======  ==================

With sign-off's activity files (gate1's file for gate2) the totals are 38.42, 32.61 and 29.42 mW,
and the flops 17.84, 12.99 and 13.02 mW.

gate2's estimate is 13.78 mW below release 1.0's. If that difference held through routing, the
block would draw about 47 mW with its macros against the goal of 52.0 mW. That was not measured:
on release 1.0 sign-off's check on the routed layout gave 2.2 mW more for these kinds than the
estimate of its tree stage, and gate2 has not been routed.

The distance gate opens at every stream open, in 27.8% of the cycles, although the distance
changes in 1.6% of them. An enable that compares each opened stream's distance with its open
level would save about 0.07 mW more. It was not tried.

Checks
------

- The bench passes in all twelve runs (make -f mk/sim.mk sim, 10.1 s). In the four-state
  simulator with the kit's cell models, the workload run passes (make -f mk/sim.mk
  sim-four-state-run), and so does the run from X that wants no control output unknown after the
  resets (sim-four-state).
- The equivalence tool proved the synthesized netlist equal to the current RTL in 25 s and the
  placed netlist in 25 s (make equiv).
- ``make equiv-release RELEASE=997d72f`` proved the synthesized netlist equal to the RTL of
  release 1.0 in 55 s, with the synthesis hints of gate2, the gates read as enables and
  ``scan_en`` held low. The netlist was thus proved against the old RTL by hints, and no direct
  proof of new RTL against old RTL was needed.
- On a copy of the change whose lines-ahead gate missed the term ``|decrement``, synthesized the
  same way, the same target failed after 166 s with exit 2 (INCONCLUSIVE). The tool found 384
  points that differ, the next states of ``decrement`` and ``lines_ahead``, but no trace to a
  port. The copy was deleted.
- The scan shift passes on the placed netlist, 16 chains of 256 bits, and the four-state reset run
  from X passes.
- The clock tree check passes, and so do the placement checks (placed slack, floorplan and scan
  chains, SLVT share, utilization, grid share, power sources).

Not run or not judged: routing, the ECO stage and all that follows, sign-off's power check, the
rest of sign-off, and the own check self-tests. The bank gates' +26.9 ps after the tree is the
margin that routing will take from. The estimate's wires are those of the placement.

Routed
------

The committed change (d44c35d on its branch, 04f27f4 on main's line) then ran from synthesis
through the hand-off views at FLOW_THREADS=8 (``make views macro-views``), in 113 s of routing
and 42 s of ECO. The router ends clean.

=========================================  ==================  ==================
figure after the ECO stage                 gate1               gate2
=========================================  ==================  ==================
setup WNS at SS and FF                     +11.9 ps, +187.9    +24.7 ps, +197.3
hold WNS at SS and FF                      +27.9 ps, +4.9 ps   +29.5 ps, +9.3 ps
router violations, unrouted nets           0, 0                0, 0
cells, utilization                         132,094, 65.3%      133,118, 65.6%
clk skew at SS and FF (own check)          63.9 ps, 45.5 ps    92.2 ps, 75.5 ps
macros from the register mean              -83.2 ps            -75.3 ps
=========================================  ==================  ==================

The own clock tree check fails after routing: 92.2 ps against its 87 ps (70.0 ps after the
tree). The latest sinks are the hold registers of lookup port 1 (428.8 ps at SS against a mean of
389.7 ps), behind their RTL gate, a BUFx8 with 13 loads and a BUFx4 leaf at 60 to 70 ps of slew.
CI's routed-result step fails on it (CI trial of 04f27f4, 13 of 14 steps passed). Run record
gate3 mends it in the clock tree settings.

Sign-off on the routed layout ran in the worktree (``signoff run --record -j 4``) and was stopped
after 39 minutes, once the skew miss was known, so no figure of it was recorded. Every check that
had reported passed::

    PASS  electrical   13 of 13 items passed, 1694 s
    PASS  slack        42 of 42 items passed, 1697 s
    PASS  power        4 of 4 items passed, 1877 s
    PASS  ir           2 of 2 items passed, 2247 s
    PASS  macros       15 of 15 items passed, 2340 s

with lock, size, structure, design, placement, crossings, equiv, lvs, grid, bench, coverage, rtl,
parasitics and corners passed before them. Its power table (power/instances.tsv) sums to
27.04 mW for the standard cells and the macros' Liberty power, against 40.80 mW in release 1.0
(release2), so the block draws about 47.2 mW with the macros' 20.2 mW of the targets. By kind
(scripts/flow/power_by_kind.py on the two tables)::

    kind                    mW    cells        mW    cells
    flops                17.82    17090      7.18    17090
    clock gates           0.03       32      0.31      480
    clock tree            8.61      895      5.43     1393
    repair buffers        7.26    17710      7.23    17071
    hold buffers          0.86     6854      0.95     7835
    other logic           6.05    88750      5.80    83565
    standard cells       40.65   131331     26.89   127434
    macros                0.15       18      0.15       18

On the ECO stage the estimate with the workload activity of that stage reads 25.15 mW for the
standard cells, 1.74 mW under sign-off's figure.
