======
route6
======

Commit a0469ac on the frozen netlist of ed3f19f, 2026-12-23: ``make eco`` and ``make views`` at
FLOW_THREADS=8, with the route stage started from the clock tree of the same flow. It is the
layout of the first whole sign-off run, and the flow that CI runs.

Cause
-----

route4 had shown the pair-gap floorplan routing to 7,619 violations, but the clock tree's skew grew
from 34 to 132 ps after routing and the tag stores' clock arrived 130 ps late. Commit b88a245 holds
the clock nets to M5 to M7 and gives each macro the strongest clock buffer, and 9f90d3a repairs on
global routes at an area price of 10 (route5, whose figures stand in those commits' messages).

A first run of 9f90d3a let the router go to its default of 64 iterations. It had 20,484
violations after iteration 5, at 35 minutes, and then stalled near 15,000 in iteration 6 after 47
minutes, 8,375 of them shorts on M6. A route of that length does not fit CI's three hours, so
a0469ac ends detailed routing after 6 iterations and the ECO stage's after 4, and the run was
stopped and started again from its clock tree.

Result
------

==========================  ===============  ==================  ==================
figure                      route4, route    route6, route       route6, ECO
==========================  ===============  ==================  ==================
placed setup / hold (ps)    +31.2 / +28.5    +31.2 / +28.5
clock tree setup SS (ps)    +5.9             +9.3
clock tree hold FF (ps)     +4.3             +4.4
clk skew after tree (ps)    33.8             37.1
global-route repair SS      -172.2           -159.1
global-route hold FF        -109             -49.8
cells                       154,118          154,143             155,684
setup WNS at SS (ps)        -131.2           -124.7              -103.6
setup TNS at SS (ns)        -39.5            -8.8                -6.7
hold WNS at SS (ps)                          -16.1               -4.4
hold WNS at FF (ps)         -63.2            -28.3               -15.1
router DRC                  7,619            17,755              22,810
clk skew after route (ps)   131.8            138.9               140.0
detailed route              1,592 s          3,558 s             157 s
==========================  ===============  ==================  ==================

Routed figures are on the extraction with connection faults allowed (RCX-0577 refuses the
layout). Setup and hold improved over route4, and the ECO stage gained a further 21 ps of setup and
13 ps of hold at FF, but the router ends with more than twice route4's violations, and the ECO's
new route of 3,241 nets added 5,055. Of the 22,810, 17,342 lie between x 230 and 260 um (channel 1
and the tag stores beside it) and 2,634 in the pair gap at x 200 to 220 um, mostly end-of-line
keep-outs (8,573) and shorts (6,470, of which 3,126 on M6). The picture gives them in 2 um
squares, white for none and full red at 1,000 or more, drawn by scripts/flow/drc_map.py from the
ECO stage's report.

.. image:: img/route6-drc.png
   :width: 600

.. image:: img/route6.png
   :width: 600

Holding the clock nets to M5 to M7 did not keep the tree's skew: it grew from 37.1 to 138.9 ps after
routing, as in route4, and the macros' mean arrival ended 74 ps after the registers'. Since every
horizontal clock segment must then use M6, which also carries the band's crossing traffic, the same
flow with the clock nets on M4 to M7 was run beside it (route6-m4). Judged at global route it was
worse, and it was stopped in its ECO stage:

==========================  ==================  ==================
figure                      route6              route6-m4
==========================  ==================  ==================
global-route repair SS      -159.1              -263.4
global-route hold FF        -49.8               -46.9
setup WNS at SS, routed     -124.7              -227.6
hold WNS at FF, routed      -28.3               -24.7
router DRC, routed          17,755              8,788
clk skew after route (ps)   138.9               137.3
==========================  ==================  ==================

The M4 layer halves the router's violations but costs 100 ps of setup, and leaves the skew where it
was. The skew growth therefore does not come from the clock's layers, and its cause is still open.

Sign-off
--------

``signoff run signoff/fetlar_pfu.toml -j 4 --record`` on this layout, in both modes, took 156
minutes beside the CI trial of the same commit. Excerpts:

::

    OPEN  lvs          6 of 7 items passed, 2227 s
            fail shorts: 952 shorts: l1_fill_data[102] to net20375 to net80319 to net80399, ...
    PASS  power        4 of 4 items passed, 3158 s
    OPEN  electrical   6 of 13 items passed, 3355 s
            fail slew/func/SS: 48 pins over; worst rebuffer4167/A 0.4962 ns (at most 0.32), ...
            fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], ...
    OPEN  slack        35 of 42 items passed, 3366 s
            fail setup/func/SS: -0.094149 ns (at least 0), u_bank_d2.u_tag.u_macro/rdata_out[2] to
                 u_lookup1.lookup_result[117]$_SDFF_PP0_/D; 181 of 36764 endpoints miss, by 3.942 ns in all
            fail hold/func/FF: -0.017228 ns (at least 0), ... 193 of 36761 endpoints miss, by 1.096 ns in all
    PASS  ir           2 of 2 items passed, 4114 s
    OPEN  drc          3 of 12 items passed, 6895 s
    OPEN  sdc          0 of 1 items passed, 7291 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    OPEN  routing      4 of 44 items passed, 9090 s
    PASS  mutants      2 of 2 items passed, 9366 s
    SIGNOFF FAIL fetlar_pfu (not signed off): 18 passed; failed: gatesim, record; open: routing, drc,
        lvs, slack, clocks, electrical, sdc, constrained, exceptions

The static drop is 2.56% on VDD and 2.77% on VSS (17.9 and 19.4 mV) at 65.7 mW. The gate-level
and record checks failed only on pending rows that had nothing left to cover, and those rows are
removed. The exceptions, constraint, clock and SDC checks share one timing audit, which did not
finish within the command's time-out while the machine also ran the CI trial, so they have no
result.

Timing audit with more time
---------------------------

After this record was written, ``signoff run signoff/fetlar_pfu.toml --only
sdc,exceptions,constrained,clocks -j 2`` ran on route6's layout with ``patience = 4`` in the
configuration, with later layout runs beside it. It finished after 288 minutes:

::

    FAIL  exceptions   3 of 4 items passed, 17262 s
    OPEN  clocks       11 of 16 items passed, 17264 s
    FAIL  constrained  19 of 20 items passed, 17264 s
    FAIL  sdc          21 of 22 items passed, 17270 s
            fail pending/*: nothing fails under the pending row fetlar_pfu:sdc: remove the row
            port_skew/func/SS/clk fail 0.070632 ns (at most 0.0435), ... 743 of 3323 port registers over
            slew/func/TT fail 102.94 ps (at most 60), u_fill_unit.gen_kind[1].gen_bank[0].write_tag[28]$_DFF_P_/CLK

The SDC, exception and constraint checks pass every item of their own, and failed only on their
pending rows, which are removed. The clock check stays open on the skew at the port registers
(70.6 ps at SS against 43.5 ps) and on the clock slew of 2 pins at TT.

What was not checked
--------------------

The routed timing rests on an extraction that allows connection faults, and the clock tree check
after the ECO stage fails (140.0 ps against 87 ps). The timing audit had no result until the later run above, and the DRC
deck ran on 103 of the die's 512 windows, a fifth, as sign-off does for a die this large.
