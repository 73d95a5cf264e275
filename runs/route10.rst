=======
route10
=======

Commit 4979df0, 2026-12-23, from synthesis at FLOW_THREADS=8: route9's flow with a port buffer on
each scan_out port and a repair of slew and load in the ECO stage. Its ECO stage ran first with
the cap of 4 iterations and then, at commit d84c8ef (the same flow with a cap of 10, which no
earlier stage reads), again from the same routed database. It is the layout that CI builds at
d84c8ef and later.

Result
------

==========================  ===============  ===============  ===============
figure                      route6           route8           route10
==========================  ===============  ===============  ===============
placed setup / hold (ps)    +31.2 / +28.5    +31.2 / +28.5    -12.3 / +28.5
cells after tree            146,063          140,633          140,304
clock tree setup SS (ps)    +9.3             +22.2            +19.0
GR overflow (tracks)        52,419           not kept         49,913
GR repair setup SS (ps)     -159.1           -135.4           -269.9
router after 6 iterations   17,755           486              413
routed setup SS (ps)        -124.7           -95.3            -170.4
routed hold FF (ps)         -28.3            -8.0             +4.6
ECO setup SS (ps)           -103.6           -32.1            -88.6
ECO setup TNS SS (ns)       -6.7             -1.3             -0.50
ECO hold SS / FF (ps)       -4.4 / -15.1     +22.1 / +5.6     +23.1 / +8.0
router after ECO            22,810           525              351 (1,901 at 4 iterations)
slew over limit (flow)      not read         59               9
cells after ECO             155,684          149,962          145,673
clk skew after ECO (ps)     140.0            117.5            94.7
detailed route              3,558 s          928 s            710 s
==========================  ===============  ===============  ===============

route10's skews count the bank write registers with their intended lateness taken off (60 ps at
SS, 40 ps at FF). The placed miss is one path, from the last flop of chain 13 to scan_out[13],
which now passes the port buffer; the tree stage repairs it. The repair on global routes started
from a worse point than route8's and ended at -269.9 ps, and the routed worst paths are again
the reads of bank D0 into the east lookup ports' result registers:

::

    -88.61 u_bank_d0.u_data.u_macro -> u_lookup2.lookup_result[118]  (ECO stage, SS)

The ECO stage's setup repair resized 17,116 cells and put in 1,440 hold buffers, so it rerouted
40,722 nets. With 4 iterations that route ended at 1,901 violations, with 10 at 351 (751 s).
Of these, 158 are M6 shorts at the sides of channels 0 and 1 (x near 150, 233 and 251 um), as the
map shows (2 um squares, full red at 100):

.. image:: img/route10-drc.png
   :width: 600

.. image:: img/route10.png
   :width: 600

Clock skew after routing
------------------------

The skew still grows after the tree, now from 57 to 95 ps. Timed on route9's databases, every
register's clock arrives later at global route than the tree's estimate said, by 70 to 78 ps in the
west region and by 100 to 126 ps over the band and in the east region, and routing takes back
about 25 ps of that everywhere. The tree's wire model thus underrates the clock wires where they
cross the crowded strips and the band, and more so the farther east. The layout tool's own
balancing of a routed tree, run on route9's routed database with a bound of 40 ps, kept the skew
where it was (249 s) and changed setup by 2 ps. The cause is named but not mended.

Sign-off slack and electrical
-----------------------------

``signoff run signoff/fetlar_pfu.toml --only slack,electrical -j 2`` on route10's layout took 41
minutes, beside the CI trial. Excerpts:

::

    OPEN  slack        41 of 42 items passed, 2440 s
            fail setup/func/SS: -0.044502 ns (at least 0), u_bank_d0.u_data.u_macro/rd_out[214] to
                 u_lookup2.lookup_result[118]$_SDFF_PP0_/D; 8 of 36764 endpoints miss, by 0.08715 ns in all
    figures: period_ns=0.87 setup_slack_ns=-0.044502 hold_slack_ns=0.007887
            fail slew/func/SS: 6 pins over; worst load_slew56216/A 0.5237 ns (at most 0.32), ...

Against route6's whole run (setup -94.1 ps on 181 endpoints, hold -17.2 ps at FF on 193, slew on
48 pins, 15 scan_out ports without a buffer), hold now passes at every corner in both modes, setup
misses on 8 endpoints by 44.5 ps, slew is over on 6 pins at SS, and the port buffer item passes.

What was not checked
--------------------

The routed timing rests on the extraction with connection faults allowed. The whole sign-off was
not run on route10: routing, DRC, LVS, IR drop, power and the timing audit have no result on it.
