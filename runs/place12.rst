=======
place12
=======

Floorplan trials that open the west pair's bank columns to the cross traffic, 2026-12-23, on the
flow of d8b1c86 with its netlist (107,285 cells), each judged at global route after placement, and
a detailed route of the best one. The floorplan change is commit 64468be on the branch ``floor``,
which main does not hold yet, because the CI trial and route3 of main ran on the earlier
floorplan and the change costs setup (below); the branch's own specification text describes it. The trials ran at FLOW_THREADS 2 or 4. The committed floorplan
gave the same placement at 2 and 4 threads, and so did the base at 4 and 8.

Cause
-----

Each tag store stood against the core edge at its bank's pin edge and blocked M1 to M4 over
16.8 um of the strip's 27 um. With the bank below it, the west pair's columns at x = 109 and
161 um left M2 and M4 free over about 13 um of the core height, so the wires between the west
region and the band crossed them on M6. The detailed route of route1 rested at 71,424
violations, nearly all in these columns and their channels.

The trial of the previous round put the tag stores in the middle of their banks' width, and the hot
columns moved with them. Wherever a tag store stands in a strip it cuts the strip's horizontal
tracks at its own x, and at x = 109 to 142 um every wire from the west region to the band passes.
The pair gap, in contrast, lies between two banks, whose M2 and M4 are blocked anyway.

Fix
---

- The eight tag stores stand in the pair gap, in four stacks of two against the backs of the inner
  banks (I1, D1, I2, D2), with the pins of both sides facing each other across 4.32 um. The index
  stacks sit at the top of the index row and the descriptor stacks at the bottom of the descriptor
  row, next to the strips that compare the tags. The band widens by 12.2 um to 185.5 um, and the
  west region narrows from 107.2 to 95.0 um.
- Each bank's tag word registers (33 bits) leave its write-register box. In the box beside D0 and
  I0 they sat in the west region, so their wires to the gap crossed two banks on M6.
- The clock, reset and scan ports stand under D0 (x 99.2 to 128.5 um), the request ports west of
  it. At the middle of the south edge they fell at x 139 to 169 um, beside D1's pin edge.

Global route
------------

Overflow is the router's total overflow in tracks and the share of the die above capacity. Timing
is at SS after placement with ideal clocks.

======================================================  =======  =====  ======  ======  ======  ========  ==========
floorplan                                               total    share  M2      M4      M6      WNS (ps)  TNS (ns)
======================================================  =======  =====  ======  ======  ======  ========  ==========
d8b1c86 as committed (tag stores in the strips)         82,927   29.5%  13,071  12,287  47,553  -22.0     -0.05
tag stores in the pair gap                              51,838   33.5%  9,789   11,874  27,775  -42.8     -0.86
the same, clock and scan ports under D0                 53,796   34.3%  10,353  12,522  28,875  -73.0     -14.75
the same, tag word registers free (committed)           34,717   25.1%  6,370   8,740   18,188  -55.4     -6.90
the same, tag stacks at the middle of the band          43,435   29.1%  8,117   10,114  22,658  -42.7     -7.41
pair gap, band 4.32 um north of the middle              65,438   36.3%  12,210  15,494  36,439  -71.5     -25.79
pair gap, ports under D0, fill window from channel 0    69,791   38.4%  13,304  15,768  38,494  -50.0     -1.71
strips, ports under D0, fill window from channel 0      88,429   30.7%  12,624  12,227  48,842  -68.4     -12.71
======================================================  =======  =====  ======  ======  ======  ========  ==========

The pair gap alone took M6 overflow down by 42% and cleared the column at x = 110 um (3,107
overflowing gcells in the 10 um column, now 318). Its hot spot moved to the south strip under D1
(x 150 to 180 um), where the fills to the west pair meet the descriptor read data, and over D1 on
M6. Freeing the tag word registers removed a third of what was left. The two trials with the
band moved north and with the fill window widened to the mouth of channel 0 were worse and are
not kept. The move of the clock and scan ports was within the spread of one placer seed, and it
stays because route1's worst router places lay under them.

Remaining overflow (committed floorplan), from the congestion map:

::

    horizontal: worst 10 um bins (x0 y0, overflowing gcells, worst usage)
       150.0    0.0    321   133%
       170.0    0.0    320   136%
       150.0   10.0    300   135%
    vertical: worst 10 um bins
       240.0   40.0     82   131%

.. image:: img/place12-congestion-before.png
   :width: 600

.. image:: img/place12-congestion.png
   :width: 600

The pictures show the global-route overflow of d8b1c86 (top) and of the committed floorplan
(bottom), horizontal in red and vertical in blue, macros in grey.

Detailed route
--------------

make cts route ran on the committed floorplan at FLOW_THREADS=4, with detail_route_threads set to
4 in a copy of the settings for this run only (6 stays committed), the default 64 iterations and
no ECO. The router went from 489,611 violations after the first routing to 14,013 after round 4
and 2,974 after round 5, and rested at 1,175 after 14 rounds because the count fell too slowly
(DRT-9984). No net is unrouted. Extraction again refused the layout (RCX-0577, 625 faults in
place of 14,764), so the timing below comes from the global routes, as in route1.

==========================  =================  =================
figure                      route1             place12
==========================  =================  =================
cells after clock tree      144,707            145,542
congested gcell edges       17,694             15,848
router DRC                  71,424             1,175
setup WNS / TNS at SS (ps)  -316.1 / -186,026  -421.2 / -394,278
setup WNS at FF (ps)        +96.0              +84.0
hold WNS / TNS at SS (ps)   -40.2 / -307       +12.9 / 0
hold WNS / TNS at FF (ps)   -58.2 / -7,545     +0.9 / 0
clk skew at SS (ps)         187.2              86.3 (limit 87)
detailed route              632 s, 6 threads   2,109 s, 4 threads
==========================  =================  =================

The columns of the west pair route nearly clean now. By 10 um column the violations went from
11,765 to 1 at x = 110 um and from 13,793 to 0 at x = 160 um. What is left sits at the mouths of
channel 1 and beside D3 (x 230 to 250 um, 688 violations) and at the mouth of channel 0 (x 140 um,
210), 251 of them shorts on M6:

::

    42 at ( 239.03 131.09 ) - ( 240.51 132.38 ): more nets than tracks
    21 at ( 239.15 25.18 ) - ( 240.47 25.85 ): more nets than tracks
    21 at ( 249.40 29.15 ) - ( 250.37 29.44 ): more nets than tracks

.. image:: img/place12-drc-before.png
   :width: 600

.. image:: img/place12-drc.png
   :width: 600

The pictures give the violations in 2 um squares, white for none and full red for 1,000 or more,
with macros in grey, for the routed database of route1 (top) and this run (bottom). They are drawn
by scripts/flow/drc_map.py from the router's report.

Setup at SS is 105 ps worse than in route1. The worst paths run from the descriptor crossbar's
``near[1]`` register in the south strip to ``u_lookup0.lookup_result`` in the north strip, through
about 20 buffers and resized cells. Their cause was not analysed in this run. The clock-tree check
passes the skew of clk but fails it on the macros, which arrive 108.8 ps after the register mean
(limit 87).

Not run
-------

make eco, extraction on a clean layout, routed timing on extracted parasitics and every sign-off
check were not run on this layout. Each trial is one placer seed. The committed combination was
not tried with the ports at the middle of the south edge, nor with the stream-state files moved,
which stand at x = 45 um where no overflow lies. The run table in runs/README.rst has no rows for
these runs yet.
