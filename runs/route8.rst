======
route8
======

route8 and route9 carry route7's macro clock taps further, on 2026-12-23 at FLOW_THREADS=8, each
from synthesis. route8 ran the committed flow of 2d656c9 with the clock tree stage of route7 and
the aims of commit 341e895 (data banks and tag-store reads 30 ps ahead of the register mean,
tag-store writes 60 ps ahead), without the write register delay. route9 ran the flow files of
341e895 as committed, which add that delay.

Cause
-----

In route7 the macros sat at the register mean, and the write data into the data banks still took
5,346 hold chains after the tree, since the macros hold their inputs 50 ps. The address paths into
the banks had 66 ps of setup to spare after the tree, and the tag-store read requests 92 ps, so the
banks could be clocked earlier. The worst setup paths of route7 ran from the fill unit's state
registers to the write registers of the west banks, whose gated clock came 59 ps before the state
registers', while the write registers' paths into the macros had over 400 ps of setup to spare.

Fix
---

- route8: the data banks and the tag-store reads aimed 30 ps ahead of the register mean.
- route9: as route8, and a chain of BUFx4 ahead of each of the eight write register clock gates,
  until the gate's clock is at least 60 ps later at SS. The chains came to 63 to 82 ps at SS and
  32 to 42 ps at FF. The clock tree check takes that lateness off those registers (60 ps at SS,
  40 ps at FF) before it measures the spread.

Result
------

==========================  ==========  ==========  ==========  ==========
figure                      route6      route7      route8      route9
==========================  ==========  ==========  ==========  ==========
hold buffers after tree     11,120      9,796       5,620       4,280
cells after tree            146,063     144,712     140,633     139,798
clock tree setup SS (ps)    +9.3        +22.5       +22.2       +21.6
clk skew after tree (ps)    37.1        34.0        40.4        51.0
GR overflow (tracks)        52,419      50,937      not kept    48,499
GR repair setup SS (ps)     -159.1      -194.9      -135.4      -109.5
GR repair hold FF (ps)      -49.8       -13.1       -17.9       -16.8
router after iteration 3    74,038      13,734      2,144       3,316
router after 6 iterations   17,755      2,319       486         685
detailed route              3,558 s     2,486 s     928 s       1,054 s
routed setup SS (ps)        -124.7      -178.0      -95.3       -137.4
routed setup TNS SS (ns)    -8.8        -34.2       -2.2        -2.3
routed hold FF (ps)         -28.3       -9.0        -8.0        -3.5
clk skew after route (ps)   138.9       111.9       117.1       138.9
ECO setup SS (ps)           -103.6      not run     -32.1       not run
ECO hold SS / FF (ps)       -4.4/-15.1  not run     +22.1/+5.6  not run
router after ECO            22,810      not run     525         not run
==========================  ==========  ==========  ==========  ==========

route9's skews count the write registers with the offset taken off. Fewer hold buffers in the
channels let the router converge: route8 ended its six iterations at 486 violations in 15
minutes, against 17,755 in route6. The ECO stage of route8 met hold at both corners and left
setup at -32.1 ps (TNS -1.3 ns). The worst routed paths of both runs read the west banks (D0 and
I0) into the result registers of the east lookup ports, across the whole band:

::

    -95.26 u_bank_i0.u_data.u_macro u_lookup3.lookup_result[69]$_SDFF_PP0_   (route8, routed)
    -137.44 u_bank_d0.u_data.u_macro u_lookup3.lookup_result[110]$_SDFF_PP0_ (route9, routed)

route9's repair on global routes ended 26 ps better than route8's and its hold at FF 4.5 ps better,
but the routed worst path was 42 ps worse (TNS the same). The clock of bank D0 missed its aim by
31 ps in both runs (331 ps for an aim of 300), since no tree net within reach gave an earlier tap.

The residual router violations lie at the pin edges of banks D1 and D2 (x near 150 and 233 um) and
at the tag stores beside column 2: in route8's ECO stage 189 of 525 are M6 shorts between signal
nets, where M6, the only horizontal layer over the band, meets the pins' escape.

Routing past the cap
--------------------

The routed database of route8, given up to 30 more iterations of the router on 6 threads, went
from 486 to 117 after 12 and ended after 16 iterations at 139 violations (631 s), 103 of them M6
shorts at the same pin edges. The router's default limit would therefore not close the route
either, and the cap of 6 in CI costs about 350 violations. A clean-up pass of the layout tool over
the markers of route8's ECO stage, in windows of 8 pitches, mended 5 of 522 and gave up on 176.

What was not checked
--------------------

No sign-off was run on route8 or route9. Their routed timing rests on the extraction with
connection faults allowed.
