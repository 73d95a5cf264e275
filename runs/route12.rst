=======
route12
=======

route12 is route11's flow with the M5 straps of the core grid every 2.7 um in place of 5.4 um
(commit b1588e1), run on 2026-12-24 at FLOW_THREADS=8 from synthesis through the hand-off views.
The RTL is that of the second freeze. It answers the one check that the release run (run record
release1) failed: static IR drop.

.. image:: img/route12.png

What the release run found
--------------------------

Sign-off's IR check on the release run's layout (route11's flow, rebuilt at d87303f) read::

    FAIL  ir           0 of 2 items passed, 2442 s
            fail drop/VDD: 3.1331 % (at most 3), 21.9 mV at rebuffer16749 (235.953, 88.83)
            fail drop/VSS: 3.1681 % (at most 3), 22.2 mV at rebuffer16963 (235.926, 88.56)

route6 had passed at 2.56% and 2.77% with 65.7 mW; the release run's layout draws less, 61.0 mW.
The drop map of that run (the largest drop of any cell in each 10 um square, from the check's
voltage file) lies at 12 to 16 mV over most of the die, and rises to 19.5 to 21.9 mV only in
channel 1, at x 230 to 240 um and y 60 to 90 um. The cells there, by the power that sign-off's
power check gives each instance:

========================  ==================  ===========  ==========
instance                  cell                power (uW)   place (um)
========================  ==================  ===========  ==========
clkbuf_leaf_16_clk        BUFx12_ASAP7_75t_L  32.2         236.8, 88.8
macro_clock_buffer_18     BUFx12_ASAP7_75t_L  21.8         237.7, 88.8
clkbuf_0__019637_         BUFx12_ASAP7_75t_L  4.5          239.4, 88.8
clkbuf_leaf_3__019658_    BUFx12_ASAP7_75t_L  3.3          238.5, 88.8
rebuffer3009              INVx2_ASAP7_75t_SL  4.6          236.2, 88.8
rebuffer18611             INVx4_ASAP7_75t_SL  3.1          236.7, 88.8
========================  ==================  ===========  ==========

About 70 uW sit in one row between two M5 straps (VDD straps at x 234.7 and 240.1 um), so their
current runs along the M1 and M2 rails of one 5.4 um segment to the stacked vias at its ends, and
the drop there is 6 to 7 mV above that of the rows around it. In the pair gap two BUFx12 macro
clock buffers of 22.6 uW each stand side by side in one row and read 16.2 mV, about 2 mV above
their surroundings. The band's drop is higher than the regions' to begin with, since only every
second M6 pair crosses it.

Attempts
--------

Each attempt ran the whole flow from synthesis at FLOW_THREADS=8 and then sign-off's power and IR
checks alone (``--only power,ir``) on its final layout, and the port clock script
(scripts/flow/port_clocks.tcl) in sta at SS. The first two changed the clock tree stage: before
the legalization that follows the tree, the BUFx8 and BUFx12 buffers that drive clock nets got 25
sites of placement padding on each side (1.35 um), so that strong buffers fall into rail segments
of their own. The third changed only the grid.

=====================================  ===========  ===========  ===========  =====================
attempt                                IR VDD, VSS  clk skew     setup after  clk port registers
                                       (%)          tree, ECO    ECO at SS    at SS, min to max
                                                    (ps, own)    (ps)         (ps)
=====================================  ===========  ===========  ===========  =====================
none (release run, route11's flow)     3.13, 3.17   57.0, 65.0   +18.4        318.1 to 361.4
strong clock buffers padded, all 621   2.47, 2.57   73.6, 76.5   +17.3        314.1 to 383.1
the 337 of them in the macro band      2.39, 2.69   68.9, 80.4   +25.2        313.5 to 381.4
the same with 50 sites                 not run      not read     -11.3        not run
M5 pairs every 2.7 um (kept)           2.05, 2.10   53.0, 70.5   +37.9        319.0 to 365.3
=====================================  ===========  ===========  ===========  =====================

- Padding met the limit, but the legalizer moved the padded buffers away from the centres of
  their loads. The clk skew rose by 12 to 16 ps, and the lookup ports' result registers came up to
  22 ps later, so the port registers spread over 68 to 69 ps at SS against 43 ps in route11. The
  latest of them lay 40.5 ps (all padded) and 36.6 ps (band only) after the mean of all clk
  registers. Sign-off's clocks check holds every port register within 5% of the period (43.5 ps)
  of the port registers' mean, and reads 28.6 ps on the release run's layout, so padding would
  have spent most of that margin. It was not run on these layouts. With 50 sites the ECO stage
  ended at -11.3 ps, and the run was stopped before its views. Not kept.
- M5 pairs every 2.7 um halve every rail segment, whatever sits in it, and leave the tree alone.
  M5 straps take 17.6% of the M5 track length in the core (8.7% before); the targets set no limit
  on M5, and M6 and M7 keep their shares (20.3% and 23.7%). Kept.

The padding attempts ran on copies of the working tree outside the repository, with the padding
code in the clock tree stage; it was not committed.

Result
------

==========================================  ====================  ====================
figure                                      route11               route12
==========================================  ====================  ====================
placed cells with taps, utilization         130,157, 64.8%        129,483, 64.4%
placed setup at SS                          +6.9 ps               +8.5 ps
setup at SS after the tree                  +26.9 ps              +10.6 ps
global-route overflow after the tree        772 tracks            1,412 tracks
repair on global routes, setup at SS        +13.7 ps              +27.1 ps
router after 6 iterations                   7                     0
routed setup at SS, hold at FF              +18.2 ps, +5.4 ps     +37.9 ps, +6.8 ps
after the ECO stage: router violations      0                     0
after the ECO stage: setup at SS            +18.4 ps              +37.9 ps
after the ECO stage: hold at SS and FF      +15.1 ps, +7.1 ps     +23.9 ps, +8.4 ps
clk skew after tree and ECO (own check)     57.0, 65.0 ps         53.0, 70.5 ps
cells after the ECO stage, utilization      138,414, 66.4%        137,015, 66.0%
detailed routing, route and ECO stages      41 s and 54 s         126 s and 62 s
static IR drop, VDD and VSS (sign-off)      3.13%, 3.17%          2.05%, 2.10%
power at TT (sign-off)                      61.0 mW               61.0 mW
==========================================  ====================  ====================

The route11 column gives the release run's rebuild of route11's flow, which repeated route11's
stage figures; its routing times, like route12's, were taken beside other runs. The route stage
ends with no router violation at its cap of 6 iterations, so route12 has no
violation map. The worst drop now lies at rebuffer16891 in channel 1 (235.9, 69.4) um on VDD,
14.3 mV, and at macro_clock_buffer_13 in the pair gap (189.8, 90.7) um on VSS, 14.7 mV. The port
clock script puts the clk port registers at SS between 319.0 ps (node-return inputs) and 365.3 ps
(lookup results), 30.8 ps before and 15.5 ps after the register mean of 349.8 ps.

::

    PASS  power        4 of 4 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1114 s
            drop/VDD: 2.0461 % (at most 3), 14.3 mV at rebuffer16891 (235.926, 69.39)
            drop/VSS: 2.0994 % (at most 3), 14.7 mV at macro_clock_buffer_13 (189.756, 90.72)
    figures: power_mw=61

Sign-off on route12
-------------------

Before the release run, sign-off's size, placement, routing, power and slack checks ran together
on route12's layout (clean clone of 6bda601) and wrote their figures to runs/signoff.csv::

    PASS  slack        42 of 42 items passed, 940 s
    PASS  power        4 of 4 items passed, 1180 s
    PASS  routing      6 of 6 items passed, 1395 s
    figures: synth_cells=1.0625e+05 die_area_um2=49053 core_area_um2=47047 cell_area_um2=17155
             wire_length_um=1.45e+06 power_mw=61 period_ns=0.87 setup_slack_ns=0.042236
             hold_slack_ns=0.007843

The whole sign-off on route12 is the release run of 1.0 (run record release2).
