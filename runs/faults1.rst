=======
faults1
=======

The layout of the RTL that mends five faults that release 1.1 (ac5e758) showed at its ports, and
the recorded sign-off run on it. The RTL freeze of 1.1 was lifted for these faults. The flow, its
settings and the pins are 1.1's, unchanged, and every stage ran from synthesis at
FLOW_THREADS=8 in the working tree of main at commit 57def93.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - fault
     - cause and mend
     - bench test (fails on ac5e758, passes after)
   * - a stream at distance 0 never fetched again after its lines were used
     - the level table kept the distance whenever R = 0, and a stream at 0 allocates nothing. The
       first row now needs U = 0 as well, so a window with uses and no allocation gives 7
     - ``distance_zero`` (run ``throttle,levels,distance_zero``)
   * - streams stopped for good when lines ahead filled with lines whose partner kind was not
       fetched, and at distance 1 no lookup could hit
     - one lines-ahead count for both kinds while the lanes alternated the kinds. Lines now leave
       in the order of the first triangle they hold, and a descriptor line that starts at the
       triangle of the index line before it follows that line at any count (specification,
       Streams)
     - ``stream_order`` (run ``collisions,line_pairs,stream_order``): formats 0 to 2, six offset
       pairs, DISTANCE_MAX 1, 2, 3, 4 and 7
   * - a repeated fill whose check fell in the cycle of the first copy's second write was taken
     - the duplicate term looked only at skid entries still writing. It now also counts the skid
       entry whose done pulse is in flight, until the table marks the entry FILLED
     - ``fill_repeat`` (run ``fill_hammer,claim_race,claim_write,fill_repeat``)
   * - with ENABLE clear a lane's stalled candidate was still taken
     - the table's candidate valid held only the flush term. It now holds ENABLE as well, in the
       same gate
     - ``enable_stall`` (run ``full,enable_stall``)
   * - a read ended OKAY with PRDATA 0 when rst_n fell while the acknowledge crossed to pclk
     - the core reset cleared the response registers under an acknowledge already on its way.
       They now have no reset and change only with the core's next answer
     - ``apb_core_reset`` (run ``apb,apb_core_reset``)

Each test was run on a build of ac5e758's RTL with the bench of 57def93 and failed (Verilator,
built at -O0): ``distance_zero`` 3 checks, ``stream_order`` 82 checks (the trimmed leaves of
8ef52e4), ``fill_repeat`` 322 checks, ``enable_stall`` 6 checks and ``apb_core_reset`` 36 checks.
On the mended RTL all twelve runs passed in the same build.

Layout
------

The flow ran every stage from synthesis with 1.1's files. The new per-stream state (index and
descriptor line counts, the offset difference and a wider lines-ahead count) adds 939 flops, and
synthesis made 107 more clock gates from register enables.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - dropin1 (1.1, 532477d)
     - faults1 (57def93)
   * - synthesized cells, flops, clock gates
     - 101,315, 17,090, 480
     - 104,861, 18,029, 587
   * - setup WNS at SS: clock tree, routed, ECO, drop-in ECO
     - -0.1, +2.2, +2.3, +2.2 ps
     - +22.5, +17.2, +17.1, +17.1 ps
   * - hold WNS at FF after the drop-in ECO
     - +8.1 ps
     - +5.9 ps
   * - cells and utilization after the drop-in ECO
     - 132,733, 65.5%
     - 138,582, 67.3%
   * - drop-in buffers and flavor swaps
     - 768 and 343
     - 642 and 406
   * - router violations after the drop-in ECO
     - 0
     - 0
   * - clk skew (own check, limit 87 ps)
     - 83.7 ps
     - 72.6 ps
   * - scan chains on ``clk``
     - 1,130 or 1,131 flops
     - 1,192 or 1,193 flops
   * - bus arcs over the drop-in rule at SS, TT and FF
     - 11, 8 and 8 of 100
     - 12, 11 and 13 of 100

The drop-in figures come from ``make check-liberty-release`` against 1.0's views, which were built
again from 997d72f for this comparison at FLOW_THREADS=8 (a build at 4 threads gave the same SS
view byte for byte). The worst bus arcs are now ``scan_in[15]`` setup (+194.1 ps at SS) and the APB
inputs ``apb_pwrite``, ``apb_paddr`` and ``apb_penable`` (+145.3, +136.9 and +111.2 ps at SS), which
1.1 had within the rule or close to it. Their cause was not looked for.

The stages took 22 minutes in all, against 13 for the same flow on 1.1's RTL earlier that day,
mostly because bench builds and a sign-off bench check ran beside them.

Sign-off
--------

``make signoff SIGNOFF_CONFIG="signoff/fetlar_pfu.toml --record" SIGNOFF_JOBS=8`` started at 18:15
UTC on the build above (commit 57def93). A first start at 17:57 was stopped after two minutes,
when a separate build of the new tests showed that shorter ``stream_order`` leaves made its
start-level check fail. When the session's work was committed, at about 20:10 UTC, these checks had
passed in both modes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  structure    7 of 7 items passed, 168 s
    PASS  grid         7 of 7 items passed, 237 s
    PASS  crossings    7 of 7 items passed, 450 s
    PASS  equiv        6 of 6 items passed, 835 s
    PASS  lvs          7 of 7 items passed, 1009 s
    PASS  electrical   13 of 13 items passed, 1678 s
    PASS  parasitics   3 of 3 items passed, 1689 s
    PASS  slack        42 of 42 items passed, 1693 s
    PASS  corners      11 of 11 items passed, 1697 s
    PASS  bench        16 of 16 items passed, 1760 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  macros       15 of 15 items passed, 2542 s
    PASS  coverage     3 of 3 items passed, 2569 s
    PASS  rtl          7 of 7 items passed, 2854 s
    PASS  power        4 of 4 items passed, 3042 s
    PASS  gatesim      24 of 24 items passed, 3494 s
    PASS  ir           2 of 2 items passed, 3865 s
    PASS  drc          3 of 3 items passed, 3871 s
    PASS  routing      6 of 6 items passed, 4458 s
    PASS  mutants      2 of 2 items passed, 4644 s
            note: survivor 2 (all): rtl/pfu_fill_unit.sv:357: u_fill_unit.index_write[310] stuck at 0 in 'busy | index_write[b].valid'
            note: survivor 20 (all): rtl/pfu_buffer_bank.sv:130: bit 3 of a constant inverted in 'use_claim[p].set == SET_BITS'(s)', in the logic of u_bank_i3.claim_hit
            note: survivor 27 (all): rtl/pfu_stream_scheduler.sv:504: 'credited_stream[e] == STREAM_BITS'(s)' inverted, in the logic of u_stream_scheduler.event_count
            note: survivor 29 (all): rtl/pfu_stream_scheduler.sv:409: bit 5 of the value after 'if (opened[s]) begin' stuck at 0, in the logic of u_stream_scheduler.index_emitted
            note: survivor 91 (control): rtl/pfu_apb_interface.sv:35: u_apb_interface.enable stuck at 1
            note: survivor 100 (control): rtl/pfu_apb_interface.sv:188: u_apb_interface.start stuck at 1
            note: survivor 101 (control): rtl/pfu_prefetch_lane.sv:251: gen_lane[1].u_lane.load_to_current stuck at 1 in '!load_to_current', in the logic of gen_lane[1].u_lane.next_room

frozen, rebuilt and antenna were not applicable. The timing audit behind clocks, constrained,
exceptions and sdc was still running (the func and scan_shift audits at SS for 68 and 84 minutes),
so goals, record and the verdict were not reached, and ``runs/signoff.csv`` was not rewritten.
The run ended with the session. Its reports give IR drops of 1.90% on VDD and 2.09% on VSS, and a
worst hold of +3.6 ps at FF in both modes (``u_lookup0`` result register to
``u_lookup1.descriptor_value_held[15]``). The slack, power and coverage figures were not read.

The project's own checks ran on the same build and passed: SLVT share (9.7% synthesized, 10.0%
of the final instances), grid share (M6 20.3%, M7 23.7%), power sources, utilization (59.3% at the
floorplan), floorplan and scan, placed slack (+29.9 ps, hold +27.7 ps), clock tree (clk 72.6 ps,
pclk 2.2 ps), GDS layers, routed result (setup +17.1 ps at SS, hold +5.9 ps at FF, no violation,
no unrouted net), scan shift of 256 bits through each of the 16 chains, the reset four-state run,
and the equivalence tool's proof of the synthesized netlist against the RTL (56 s).

Four mutants are new survivors against 1.1's draw: 20, 27, 29 and 101. The check passes with 26
of 30 and 17 of 20 caught, at its bars of 85% and 70%, and none of the four has a test yet.
Mutant 29 acts only on a stream whose leaf has more than 32 index lines (format 2 with more than
128 triangles) and is reloaded past them in the slot that it names. The others need a stimulus
on one port and set (20), one first-use lane and stream (27) or lane 1's load into its second
stream register (101).

A CI trial of 57def93 (a clean clone, an empty HOME, ``.ci/run``) ran beside the sign-off at a
lower priority and passed all 14 steps in 53 minutes.
