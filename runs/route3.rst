======
route3
======

The CI trial of commit 6d62e5d (RTL of ed3f19f), 2026-12-23: a clean clone run by ``.ci/run``
with an empty HOME, the flow at full size through detailed routing, the ECO stage, the final
stage and the hand-off views at FLOW_THREADS=8 (detailed routing on 6 threads), and then the whole
sign-off on its layout. The figures of the README come from this run.

Cause
-----

Commit ed3f19f moved the in-flight filter's line compares a cycle ahead, so that the match cycle
holds only registered compare bits. Synthesis grew from 107,285 to 110,124 cells, the outline by
about 2 um in each direction, and the feed points of the grid moved with it.

Result
------

Placement and the clock tree meet setup and hold at both corners. The match path that set the
WNS in place10 (-133.8 ps) now has +75 ps at placement. Detailed routing still does not close:
the router rests at 59,341 violations after the route stage and 53,565 after the ECO stage, in the
same macro columns and inner channels as route2 (picture, route above and ECO below, drawn by
``scripts/flow/drc_panels.py``). Extraction refuses the layout (RCX-0577), so the routed timing is
on global-route parasitics and no SPEF was written.

.. image:: img/route3-drc.png
   :width: 600

.. image:: img/route3.png
   :width: 600

==========================  =========  ==========  =================  ================
figure                      placement  clock tree  detailed route     ECO
==========================  =========  ==========  =================  ================
cells                       134,891    147,146     160,006            161,606
setup WNS / TNS at SS (ps)  +11.7 / 0  +21.6 / 0   -318.8 / -178,267  -269.6 / -81,486
setup WNS at FF (ps)                   +194.2      -55.7              +153.3
hold WNS at SS (ps)         +26.6      +20.5       +5.3               +16.2
hold WNS at FF (ps)                    +5.2        -1.1               -1.7
clk skew at SS (ps)                    38.0
router DRC                                         59,341             53,565
run time                    76 s       51 s        1,159 s            736 s
==========================  =========  ==========  =================  ================

Other figures of this run: SLVT 10.5% of the placed cells, utilization 59.9% at the floorplan and
65.5% placed, M6 straps on 25.0% of the tracks outside the macro band and 13.1% over it, M7 on
23.7%, and a GDS with shapes on M1 to M7 only. The CI trial took 52 minutes. Its placed-slack and
feed-point steps failed on a stale pending row and on feed points of the old outline, which
23eaf48 and 068a4da then corrected; both steps pass on this build with those files.

Sign-off
--------

``signoff run signoff/fetlar_pfu.toml -j 4`` ran on this build with the configuration of 068a4da.
The session ended before it finished, 39 minutes in, so the DRC, routing, clock, SDC, constraint,
exception and mutant checks have no result from it. What it printed (checks that failed only on
their stale pending rows are given as passing, and those rows went):

::

    PASS  size, design, bench (16 of 16), coverage, structure, equiv, crossings, rtl
    PASS  placement, grid, antenna, macros, parasitics, corners, power
    OPEN  lvs          6 of 7   fail shorts: 712 shorts: ... l1_fill_data[314] to l1_fill_data[488] ...
    OPEN  electrical   6 of 13  fail slew/func/SS: 36 pins over; worst rebuffer4389/A 0.5038 ns (at most 0.32)
    OPEN  slack        34 of 42 fail setup/func/SS: -0.24354 ns, u_stream_scheduler.outcome_stream[15] to
                                gen_lane[1].u_lane.current_room[1]; 1310 of 36764 endpoints miss
                                fail hold/func/FF: -0.009597 ns, u_bank_d0.valid[28] to u_lookup3...SI
    OPEN  ir           0 of 2   fail drop/VDD: 9.1406 % (at most 3), 64 mV at u_bank_d3.u_tag.u_macro
                                fail drop/VSS: 10.312 % (at most 3), 72.2 mV at u_bank_i3.u_tag.u_macro
    OPEN  gatesim      12 of 24 fail synth/test=workload,seed=1: fails from seed2: BENCH FAIL: cycle 0:
                                lookup port 0 result changed ... with no result pulse

Sign-off extracted the routed layout itself, so its setup figure (-243.5 ps) is the first on
extracted parasitics. The worst drop sits at the east tag stores, far from the 15.3 mV that the
router's own estimate gave with a uniform 70 mW, so the supply path of those macros comes first.
The gate-level failure comes from a bench check added in this session, which fires at cycle 0
when the netlist starts from a random state.

Not run
-------

Timing on extracted parasitics, because the extractor refuses the layout. The pair-gap floorplan
of place12, which routes to 1,175 violations, was not part of this run.
