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
