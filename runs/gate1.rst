=====
gate1
=====

gate1 is the first step toward the next release, which must draw at most 52.0 mW at TT on the
workload, at the clock, outline and pins of release 1.0 (61.0 mW). Synthesis now turns the enable
of every register that has one into a clock gate, and the RTL stays as it is. The run went from
synthesis through the clock tree on 2026-12-24 at FLOW_THREADS=8, on the flow of 997d72f with the
working-tree change below. It is compared with the placement and tree stages of release 1.0's
build (run record release2), which ran the same flow on the same commit at the same thread count.

Where the power goes
--------------------

In sign-off's power check on release 1.0, the standard cells draw 40.65 mW and the flops alone
17.82 mW. 9,756 of the 17,090 flops had no clock gate, because the RTL instantiates only 32 gates
(lookup ports, fill unit, node-return pipe and lanes). Every one of them takes the full clock,
whether or not its enable is set, and so do the leaves of the tree that drive it.

Change
------

- Synthesis gates register enables with the RTL's own gate, ICGx2_ASAP7_75t_R, for sets of at
  least 4 bits (``clock_gate``, ``clock_gate_min_bits`` and ``clock_gate_max_bits`` in the
  settings). It adds 431 gates over 4,147 bits, in sets of 6 to 12 bits, and leaves 502 bits of
  smaller sets on their multiplexers. A least set of 2 bits gave the same netlist, and a limit of
  8 bits a gate gave 571 gates for the same bits, so the limit is left open.
- The gate cell comes off the synthesis dont-use list alone. The layout keeps every ICG barred.
- Registers keep their names. The 17,090 register instances of the netlist have exactly the names
  of release 1.0's.
- The scan stage moves the SE pin of every clock gate that is not on scan_en to scan_en.
  Synthesis ties these pins low, so in shift such a gate would follow enable logic of unknown
  state and stop its flops.
- The equivalence script adds the job key that the synthesis hints ask for (clock gates read as
  enables) and stops at any other key.
- The own checks' netlist reader takes ``$`` in a plain name, as in the new gates' names
  (``clockgate$_12``), and the scan shift self-test has a third case, with every gate's SE tied
  low.

Flops behind a clock gate, by unit:

========================  ======  ===========  ======
unit                      flops   release 1.0  gate1
========================  ======  ===========  ======
stream scheduler          3,861   0            1,241
fill unit                 3,536   3,402        3,484
in-flight table           2,780   0            1,488
lookup ports (four)       2,260   1,856        2,112
node-return pipe          1,154   1,152        1,152
lanes (four)              964     924          924
stream allocator          616     0            156
banks (eight)             1,160   0            0
configuration crossing    473     0            0
other                     286     0            0
total                     17,090  7,334        10,557
========================  ======  ===========  ======

The lane registers sit behind a new gate below their lane gate, so they pass two gates. The bank
write registers keep their own gates in the fill unit and got no new one.

Result
------

Timing is at SS, with ideal clocks after placement and the tree as built after it. Skew is that
of the own clock tree check (make check-clock-tree), with the bank write registers' intended
delay taken off.

=========================================  ==================  ==================
figure                                     release 1.0         gate1
=========================================  ==================  ==================
synthesized cells                          106,253             101,371
clock gates                                32                  463
flops behind a gate                        7,334               10,557
placed cells with taps, utilization        129,483, 64.4%      123,143, 63.5%
placed setup WNS                           +8.5 ps             +10.5 ps
placed hold WNS                            +28.2 ps            +27.3 ps
after the tree: setup WNS at SS            +10.6 ps            +28.3 ps
after the tree: hold WNS at SS and FF      +19.6 ps, +5.6 ps   +16.2 ps, +5.8 ps
clk skew at SS and FF                      53.0 ps, 28.6 ps    55.0 ps, 49.5 ps
clock buffers                              895                 1,070
hold buffers                               4,061               4,782
cells after the tree, utilization          133,755, 65.3%      128,291, 64.6%
=========================================  ==================  ==================

Clock buffers count the tree builder's buffers, the macro clock buffers and the delay chains of
the bank write gates. The worst setup path after the tree ends at the enable of the node-return
pipe's first gate, one of the RTL's own (+28.3 ps), and the worst path between registers has
+29.6 ps. The clk skew check passes, with the worse corner and the macros' offset both within
its 87 ps limit::

    clock     sinks macros  late min    mean     max  skew SS early min     max  skew FF macro off   limit
    clk       16958     18     331.1   350.3   386.1     55.0     156.3   205.8     49.5     -82.0    87.0
    PASS clock_tree clk: skew 55.0 ps, macros -82.0 ps from the register mean, insertion 156.3 to 386.1 ps (limit 87.0 ps)

The tree holds 175 more buffers. 332 of the 431 new gates drive their flops through a buffer of
their own, while the leaf buffers of the clk tree itself drop from 399 to 309. Hold repair adds
721 more buffers than in release 1.0. Other logic has 5,509 fewer cells after the tree, since the
gates replace the enable multiplexers, and the repair buffers are 1,282 fewer.

The skew at FF grew from 28.6 to 49.5 ps. The macros stand 82.0 ps ahead of the register mean,
against 75.8 ps in release 1.0 at this stage. Release 1.0 reached 83.9 ps after its ECO stage,
3.1 ps inside the limit, so this margin may run out once gate1 is routed.

Power after the tree
--------------------

Sign-off's power check cannot judge the tree stage. It ran with ``--only power -D layout=cts`` on
gate1 and, for release 1.0, in a clone of 997d72f whose build holds copies of release2's
synthesis, placement and tree stages. On both layouts it simulated the workload, then stopped at
the extraction::

    ERROR power        0 of 1 items passed, 400 s
            error run: extraction found no routed net; see /var/cache/fetlar/so-17b-power-cts/parasitics/SS.log

The power below is therefore an estimate by scripts/flow/stage_power.tcl in OpenROAD, the same
for both layouts: TT libraries, the functional constraints with propagated clocks, wires
estimated from the placement, and the activity file that sign-off's check wrote for the same
layout. scripts/flow/power_by_kind.py sums the instance table by kind. The macros are left out,
since the kit's views carry power of their own, which sign-off replaces by the figures of the
limits. Flops are DFF, SDF and ASYNC cells, the clock tree is clkbuf, macro clock buffers, write
delay chains and tree buffers, and repair buffers include the port buffers. For gate1 (release
1.0 the same, with its own layout and activity file)::

    POWER_DEF=build/fetlar_pfu/cts/fetlar_pfu.def \
        POWER_ACTIVITY=/var/cache/fetlar/so-17b-power-cts/activity/activity.tcl \
        POWER_TABLE=build/fetlar_pfu/power/cts.tsv \
        openroad -no_splash -no_init -threads 4 -exit scripts/flow/stage_power.tcl
    python3 scripts/flow/power_by_kind.py /var/cache/fetlar/base-cts/build/fetlar_pfu/power/cts.tsv \
        build/fetlar_pfu/power/cts.tsv

===============  =====================  =====================  ==========
kind (mW)        release 1.0            gate1                  change
===============  =====================  =====================  ==========
flops            17.84                  12.99                  -4.85
clock tree       8.44                   7.30                   -1.14
clock gates      0.03                   0.30                   +0.27
repair buffers   6.00                   6.03                   +0.03
hold buffers     0.72                   0.63                   -0.09
other logic      5.39                   5.35                   -0.04
total            38.42                  32.61                  -5.81
===============  =====================  =====================  ==========

On the release's routed layout, sign-off's check gives 40.65 mW for the same kinds, 2.2 mW above
this estimate of its tree stage. If the 5.8 mW saved here held through routing, the block would
draw about 55 mW with its macros, still about 3 mW above the goal. That was not measured. 6,533
flops still take the free-running clock, 2,620 of them in the stream scheduler, 1,292 in the
in-flight table, 1,160 in the banks and 473 in the configuration crossing.

Checks
------

- The equivalence tool proved the synthesized netlist equal to the RTL in 28 s and the placed
  netlist in 34 s (make equiv), with the gates read as enables. Its self-test still fails, as it
  must, on the netlist with leaf_ready inverted (161 s).
- The scan shift passes on the placed netlist, 16 chains of 256 bits. With every gate's SE tied
  low it fails: 13 of the 16 chains, such as chain 0 with 256 unknown bits of 256. The other two
  self-test cases still fail as before.
- The four-state reset run from X passes on the placed netlist.
- Sign-off's RTL check passes on the tree stage's layout (``--only rtl -D layout=cts``, 518 s).
  It proves all 17,090 registers' clocks and edges equal to the RTL, and the next states of
  17,085 of them, as in the release run. The other five (``u_inflight_table.occupied_entries``)
  rest on 20,000 random cycles.

Routed
------

The same working tree then ran through routing, the ECO stage and the hand-off views (``make
views``, FLOW_THREADS=8), in 171 s of routing and 68 s of ECO. The router ends clean, and the
project's routed-result and clock tree checks pass on the ECO stage.

=========================================  ==================  ==================
figure after the ECO stage                 release 1.0         gate1
=========================================  ==================  ==================
setup WNS at SS and FF                     +37.9 ps, +198.1   +11.9 ps, +187.9
hold WNS at SS and FF                      +23.9 ps, +8.4 ps  +27.9 ps, +4.9 ps
router violations, unrouted nets           0, 0               0, 0
cells, utilization                         137,015, 66.0%     132,094, 65.3%
clk skew at SS and FF (own check)          70.5 ps, 45.5 ps   63.9 ps, 45.5 ps
macros from the register mean              -83.9 ps           -83.2 ps
=========================================  ==================  ==================

The same estimate as above on the ECO stage's DEF, with each layout's activity file (release
1.0's from its release run, gate1's from its tree stage, which lacks the nets that the ECO stage
added), gives::

    kind                    mW    cells        mW    cells
    flops                17.83    17090     12.98    17090
    clock gates           0.03       32      0.30      463
    clock tree            8.44      895      7.30     1070
    repair buffers        6.17    17710      6.24    16670
    hold buffers          0.87     6854      0.82     7806
    other logic           5.49    88750      5.35    83311
    standard cells       38.83   131331     32.98   126410

The estimate reads 1.8 mW below sign-off's routed figure for release 1.0 (40.65 mW). Taken at
the same offset, gate1 would draw about 55.2 mW with its macros. Sign-off's power check has not
run on gate1's routed layout. Setup at SS has 11.9 ps left, against 37.9 ps in release 1.0.

Not run or not judged: sign-off's power check on the routed gate1 layout, and the rest of
sign-off. The estimate leaves 7,173 of 508,795 pins in
gate1 and 7,078 of 533,172 in release 1.0 without workload activity, nearly all pins of the
macros and loads of their read data. The tree stage has no picture, since the flow draws only the
placed and the final layouts. The final layout of the routed run, with the supply nets left out:

.. image:: img/gate1.png
   :width: 100%
