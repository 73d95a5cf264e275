======
route4
======

The pair-gap floorplan of place12 (commit 64468be on the branch ``floor``) on the frozen netlist of
ed3f19f, 2026-12-23: make eco and make views at FLOW_THREADS=8 on the flow that main holds as
b49d424 and 33a1365. It decided that main takes the pair-gap floorplan, and it gave the first
sign-off IR figure within the limit.

Cause
-----

route3 rested at 53,565 router violations in the macro columns of the west pair, where the tag
stores stood against the core edge and left M2 and M4 free over about 13 um of the core height.
place12 had shown on the older netlist that tag stores in the pair gap clear those columns, at
some cost in placed setup. With the in-flight change of ed3f19f the placed setup had 34 ps more to
spend, so the floorplan was tried again on the frozen netlist.

The same run also carries a change to the routed reports: where extraction refuses a route with
shorts (RCX-0577), it runs again with the connection faults allowed, so the routed timing below
rests on extracted metal and not on global routes.

Result
------

==========================  ===============  =====================  ======================
figure                      route3, ECO      route4, route stage    route4, ECO stage
==========================  ===============  =====================  ======================
placed setup / hold (ps)    +11.7 / +26.6    +31.2 / +28.5
global-route overflow       80,918           43,104
clock tree setup SS (ps)    +21.6            +5.9
clock tree hold FF (ps)     +5.2             +4.3
cells                       161,606          154,118                155,659
setup WNS at SS (ps)        -269.6 (GR)      -131.2                 -142.3
setup TNS at SS (ns)        -81.5 (GR)       -39.5                  -48.4
hold WNS at FF (ps)         -1.7 (GR)        -63.2                  -39.2
router DRC                  53,565           7,619                  11,429
detailed route              675 s            1,592 s                339 s
==========================  ===============  =====================  ======================

route3's routed figures are on global-route parasitics (GR), route4's on the extraction with
faults allowed. The router's violations fell by a factor of seven. What is left sits in channel 1
(x 230 to 250 um, 4,353), in the pair gap beside the tag stacks (x 190 to 200 um, 1,207) and at
channel 0 (x 130 to 150 um, 1,666), on M6 (2,306), M4 and M5, mostly end-of-line keep-outs
(2,945) and shorts (2,072). The picture gives them in 2 um squares, white for none and full red
at 1,000 or more, drawn by scripts/flow/drc_map.py from the route stage's report.

.. image:: img/route4-drc.png
   :width: 600

.. image:: img/route4.png
   :width: 600

The ECO stage made the layout worse: its sizing on extracted parasitics lost 11 ps of setup, and
the new route of the 4,031 nets that it touched added 3,810 violations.

The worst paths after routing run from the tag store of D3 to the lookup ports' result registers.
The tag store's clock arrived 130 ps after the register that captures the result, because its own
clock buffer, a copy of a BUFx4 leaf, took 122 ps to drive the register file's two clock pins. The
whole tree also moved after global routing: skew grew from 33.8 ps after the tree to 131.8 ps after
the route (own check, limit 87 ps), and hold at FF fell from +4.3 to -63.2 ps. The clock nets had
been left to the router's layers, and parts of them ran on M2 and M3, at twice the resistance of
the M5 that the tree was built for. Commit b88a245 holds the clock nets to M5 to M7 and gives every
macro the strongest clock buffer (route5).

IR drop
-------

``signoff run --only power,ir`` on this layout, with the macros' Liberty views without their
power groups (947708a), so that each macro counts at the requirements' figure:

::

    PASS  power        4 of 4 items passed, 714 s
          total: 65.27 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  drop/VDD: 2.6376 % (at most 3), 18.5 mV at _118276_ (235.899, 128.25)
    PASS  drop/VSS: 2.607 % (at most 3), 18.2 mV at _127810_ (235.926, 115.02)

Of the 65.3 mW, 21.5 mW are the macros. On route3's layout the same views gave 4.17% and 3.79%
(29.2 mV at a clock buffer in channel 1 of that floorplan), and the kit's own macro views had
given 9.1% and 10.3% at 154 mW.

Not run
-------

The whole sign-off, the CI steps and the own checks other than the floorplan check were not run on
this layout. Each figure is one placer seed at one thread count.
