======
route1
======

The first detailed routes of the full design, 2026-12-23, on the flow of 22b2d70 with FLOW_THREADS=8
(detailed route on 6 threads), and the trials that found why earlier routes failed everywhere.

Cause
-----

The earlier trials routed placed databases, which have no clock trees. There clk is one net of
9,484 sinks and pclk one of 132, and the violations covered the whole die (picture, top). On the
same dense placed database, taking both nets off cut the count after the first routing
from 3,685,270 to 320,500 and after pass 0 from 1,027,579 to 256,182, and the first routing took
about a minute on 2 threads in place of 17 on 4. The sparse copy with core utilization 0.45 had the
same flaw, so its result said nothing about density.

On a clock-tree database the violations lie where the global route overflows. The widest net has
69 pins. The west region up to x = 120 um, cut from an earlier clock-tree database of this branch
(81,400 cells and the two stream-state register files), ends a one-pass route with 4,426
violations, mostly end-of-line rules on M2, and a 40 um square of it (7,744 cells) with none, so the
platform, the power grid and the placement route clean where the wires have room. On the whole
design most violations sit on the macro columns at x = 109 and 161 um. Their register files and banks stand from the south edge
of the core to the north edge with gaps of 10.5 um or less, which leave M2 and M4 free over about
13 um of the 152 um, so the nets between the west region and the band cross there on M6:

::

    x 110-116 um  2,017 horizontal markers  capacity  9.8  usage 15.0  tracks a gcell edge
    x 160-166 um  2,162 horizontal markers  capacity 10.1  usage 15.2
    hop nets of the node-return pipe: 16% and 17% of that usage

The scan ports sit on the south edge at x = 164.7 to 169.3 um, at 96 nm steps under and beside the
register file at x = 161 um, and the router's worst places are there:

::

    281 at ( 162.32 0.05 ) - ( 167.46 1.42 ): more nets than tracks
    239 at ( 159.48 0.05 ) - ( 163.76 1.44 ): more nets than tracks

Neither the hop's M5-M6 restriction nor the M6 straps is the cause. Without the restriction the
global route had 13,922 congested edges in place of 13,855, and without every M6 strap 12,778.

.. image:: img/route1-drc.png
   :width: 600

The picture gives the violations in 2 um squares, white for none and full red for 1,000 or more,
with macros in grey, as ``scripts/flow/drc_panels.py`` draws them. From top to bottom: the dense placed database with its clocks after pass 0, the
same without clk and pclk, and the routed database of make route (71,424).

Experiments
-----------

Counts are the router's own, after the first routing and at the end of the call. The first and
third rows were routed before this run, the rest are new. The runs had 2 to 6 threads, which move
the counts a little.

==================================================  ==================  =========  ==========
database and change                                 iterations          first      at the end
==================================================  ==================  =========  ==========
dense placed database (no trees), as routed before  4, rests after 0    3,685,270  1,027,579
same, clk and pclk taken off                        0                   320,500    256,182
sparse copy (no trees), as routed before            4, rests after 0    3,640,673  1,020,462
placed database of 22b2d70, clk and pclk taken off  0                   285,085    236,273
clock-tree database of 22b2d70                      1                   293,086    150,926
same, hop nets without set_net_routing              1                   239,641    162,594
same, every M6 strap and its vias removed           1                   199,673    146,834
west window, 81,400 cells, 2 macros                 1                   8,677      4,426
40 um window, 7,744 cells                           1                   495        0
clock-tree database of 22b2d70, make route          64, rests after 10  513,211    71,424
==================================================  ==================  =========  ==========

Fix
---

The routing stage now refuses a database with a net of more than 200 pins before it routes
(``route_max_net_pins``), so an unbuffered clock or enable stops it. On the placed database it
stops with ``net clk has 9485 pins (limit 200)``. The limit on congested gcell edges goes up to
20,000, the size of the congestion report, so that detailed routing runs on the current floorplan.
The ECO stage keeps going when its hold repair reaches the buffer cap (RSZ-0060), which had
stopped it on the routed database after 1,513 hold buffers.

The congestion itself needs the floorplan: a gap in each macro column, or a column that stops short
of the strips, would give the cross traffic M2 and M4, and the scan ports need a place away from
the register file.

Routed result
-------------

make route ran global route, repair on the global routes and detailed route with the default 64
iterations. The router went from 513,211 violations after the first routing to 160,202 after the
clean-up, started again, and rested at 71,424 after 10 rounds (DRT-9976). Only 12 lie west of
x = 100 um and none east of x = 285 um. All the others are in the macro columns and their channels.
No net is unrouted. Extraction refused the layout (RCX-0577, 14,764 faults), so the timing below
comes from the global routes.

==========================  ==========  =================  =================
figure                      clock tree  global route       detailed route
==========================  ==========  =================  =================
cells                       144,707     151,344            151,344
congested gcell edges       13,855      17,694
router DRC                                                 71,424
setup WNS / TNS at SS (ps)  +2.6 / 0    -259.1 / -248,946  -316.1 / -186,026
setup WNS at FF (ps)        +176.1      +56.3              +96.0
hold WNS / TNS at SS (ps)   +20.3 / 0   -88.7 / -4,628     -40.2 / -307
hold WNS / TNS at FF (ps)   +5.7 / 0    -118.3 / -39,241   -58.2 / -7,545
clk skew at SS (ps)                                        187.2 (limit 87)
run time                    64 s        25 s + 458 s       632 s
==========================  ==========  =================  =================

The repair on the global routes added 6,637 cells and did not recover the slack that the detours
around the columns cost. The worst setup path runs from the fill unit's ``kind[1]`` register to the
write registers of bank D2 (-316.1 ps), whose box lies beside the bank's write-data pins.

ECO
---

make eco on the routed database sized for setup, repaired hold until its cap of 1% new buffers
(1,513), destroyed the wires of the 19,768 nets it touched and routed again. The router rested at
77,233 violations after 11 rounds, again all in the macro columns. No net is unrouted, and the
timing is again on global-route parasitics (RCX-0577).

==========================  =================  =================
figure                      route              eco
==========================  =================  =================
cells                       151,344            152,857
router DRC                  71,424             77,233
setup WNS / TNS at SS (ps)  -316.1 / -186,026  -141.8 / -36,310
setup WNS at FF (ps)        +96.0              +148.3
hold WNS / TNS at SS (ps)   -40.2 / -307       +2.6 / 0
hold WNS / TNS at FF (ps)   -58.2 / -7,545     -24.2 / -280
clk skew at SS (ps)         187.2              183.7 (limit 87)
run time                    21 min 19 s        13 min 44 s
==========================  =================  =================

The run times are those of the whole make call, the route's including the stages before it, which
ran again because the settings changed and gave the same placement (setup WNS -22.0 ps).

Not run
-------

The stock flow ran only on its own small design (gcd, 420 components: 8 violations after the
first routing, none after pass 1), not on a unit of ours. Routes without scan stitching and with
the kit's technology LEF were not tried, because the window results had already shown that the
platform and the placement route clean; the kit's LEF also refuses our DEF, since the tree's
non-default rule has no M8 and M9. The timing above is on global-route parasitics, not extracted
ones, and no sign-off check ran on the routed database.
