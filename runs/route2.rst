======
route2
======

The whole flow on commit 08b5a95, 2026-12-23, from synthesis to the final stage and the hand-off
views, on a clean worktree of that commit at FLOW_THREADS=8 with detailed routing on 6 threads.
It is the first run to reach a GDS. The final stage ran with the change of 6d62e5d, which lets it
write the views when extraction refuses the layout. The floorplan is the one of the floorplan
section of the specification (a channel for each bank, write registers at their pins, M6 thinned
over the band), and the clock tree has no non-default rule (69a13f6).

Result
------

Placement and the clock tree meet setup and hold. Detailed routing does not close: the router
rests at 98,466 violations after the route stage and 96,242 after the ECO stage, with no net
unrouted. The violations lie in the four macro columns and in the channels of the two inner
banks of each pair (picture, route above, ECO below). The west region and the east region are
nearly clean, as in route1. Extraction refuses the layout (RCX-0577, 15,842 faults), so every
routed figure below is on global-route parasitics and the final stage wrote no SPEF.

.. image:: img/route2-drc.png
   :width: 600

.. image:: img/route2.png
   :width: 600

The second picture is the final layout, in which the M7 straps cover most of the die.

==========================  =========  ==========  =================  ================
figure                      placement  clock tree  detailed route     ECO
==========================  =========  ==========  =================  ================
cells                       134,511    144,707     155,744            156,484
setup WNS / TNS at SS (ps)  -22.0      +2.6 / 0    -258.0 / -123,367  -139.7 / -65,278
setup WNS at FF (ps)                   +176.1      +26.1              +148.8
hold WNS at SS (ps)         +27.9      +20.3       +8.9               +14.1
hold WNS / TNS at FF (ps)              +5.7 / 0    -7.7 / -12.6       +3.4 / 0
clk skew at SS (ps)                    33.6                           131.3 (limit 87)
router DRC                                         98,466             96,242
run time                    74 s       62 s        1,703 s            965 s
==========================  =========  ==========  =================  ================

The final stage took 9 s, the GDS merge 26 s and each corner's timing view about 8 s. The GDS has
shapes on M1 to M7 and none above (check-gds-layers). The picture was drawn by
``scripts/flow/drc_panels.py`` from the router's reports of the route and ECO stages.

Sign-off on the clock-tree database
-----------------------------------

Before this run, ``signoff run -D layout=cts --only logic,timing`` on the clock-tree database of
69a13f6 (same RTL) passed the structure, equivalence, crossing and RTL checks, which failed only
on their stale pending rows. Its first attempt stopped on the tree's non-default rule, which names
no M8 (ODB-0387), hence 69a13f6. The timing checks could not run, because that database has no
routed net:

::

    FAIL  structure    7 of 8 items passed   fail pending/*: nothing fails under the pending row
    FAIL  equiv        6 of 7 items passed   note: compared only with scan_en = 0
    FAIL  crossings    7 of 8 items passed   note: mode scan_shift only shifts scan chains
    FAIL  rtl          7 of 8 items passed   note: 5 of 55305 compare points rest on 20000 random cycles
    OPEN  slack        error run: extraction found no routed net

Not run
-------

The whole sign-off on this layout was not run, because the RTL changed after it (ed3f19f). The
routed timing is on global-route parasitics, not extracted ones.
