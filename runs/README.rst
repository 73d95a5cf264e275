====
Runs
====

Runs up to place10 take the full design through placement and a global route at SS in the func
mode, with ideal clocks, scan flops, clock gates, the SDC's 5% derates and 26 ps of setup
uncertainty. From route1 on, runs go through the clock tree, detailed routing and the ECO stage,
and their WNS, TNS and hold are those of the last stage reached, at SS. Up to route3 they are on
global-route parasitics, because extraction refused a route with shorts; from route4 on they are on
an extraction with the connection faults allowed. Overflow is the share of the die
above the router's capacity and the total overflow of its congestion table in tracks. DRC is the
router's count at the end of the last stage. Area is the placed standard-cell area, cells counts
every placed instance with taps. A run with its own record decided something, and the record
says what.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 14 7 8 6 14 5 7 8

   * - run
     - date
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - `place1 <place1.rst>`_
     - 2026-12-22
     - fda38d0
     - global route
     - -475.5
     - -677,150
     - +18.4
     - 27%, 119,004
     - not run
     - 16,620
     - 132,409
   * - `place2 <place2.rst>`_
     - 2026-12-22
     - 505c131
     - global route
     - -11.5
     - -11.5
     - +26.5
     - 26%, 119,223
     - not run
     - 16,912
     - 134,698
   * - `place3 <place3.rst>`_
     - 2026-12-22
     - 505c131
     - global route
     - -47.9
     - -35,396
     - +24.1
     - 32%, 179,281
     - not run
     - 16,796
     - 133,407
   * - place4-wide (`place4 <place4.rst>`_)
     - 2026-12-22
     - 505c131
     - global route
     - -18.7
     - -1,114
     - +30.5
     - 29%, 139,842
     - not run
     - 16,804
     - 133,792
   * - place4-wide-grid
     - 2026-12-22
     - 505c131
     - global route
     - -106.0
     - -140,968
     - +27.1
     - 34%, 179,676
     - not run
     - 16,675
     - 132,722
   * - place4-tags-beside
     - 2026-12-22
     - 9066bf2
     - global route
     - -134.2
     - -134,470
     - +30.4
     - 40%, 246,882
     - not run
     - 16,702
     - 132,180
   * - place4-edges
     - 2026-12-22
     - d75c8c0
     - global route
     - -30.5
     - -12,627
     - +30.4
     - 42%, 161,912
     - not run
     - 16,882
     - 134,181
   * - place4-band
     - 2026-12-22
     - c0908cb
     - global route
     - +1.3
     - 0
     - +29.5
     - 33%, 178,676
     - not run
     - 17,178
     - 137,969
   * - place4-band-wide
     - 2026-12-22
     - 2f2d5d6
     - global route
     - -17.8
     - -84
     - +27.4
     - 35%, 222,900
     - not run
     - 17,154
     - 137,987
   * - place4-edges-2
     - 2026-12-22
     - 2f2d5d6
     - global route
     - -129.7
     - -132,594
     - +30.3
     - 45%, 199,934
     - not run
     - 16,999
     - 135,910
   * - place4-edges-routability
     - 2026-12-22
     - 2f2d5d6
     - global route
     - -91.3
     - -40,106
     - +30.7
     - 41%, 186,510
     - not run
     - 17,013
     - 136,370
   * - place4-band-wide-routability
     - 2026-12-22
     - 2f2d5d6
     - global route
     - -54.8
     - -35,852
     - +27.5
     - 34%, 220,061
     - not run
     - 16,901
     - 134,957
   * - place5-9117003 (`place5 <place5.rst>`_)
     - 2026-12-22
     - 9117003
     - global route
     - -39.4
     - -823
     - +28.4
     - 39%, 182,497
     - not run
     - 16,595
     - 133,525
   * - `place5 <place5.rst>`_
     - 2026-12-22
     - 3cc17d8
     - global route
     - -164.6
     - -73,270
     - +28.3
     - 44%, 204,058
     - not run
     - 16,316
     - 131,166
   * - place6-before (`place6 <place6.rst>`_)
     - 2026-12-22
     - 5d58234
     - global route
     - -105.3
     - -19,944
     - +27.8
     - 31%, 151,826
     - not run
     - 16,302
     - 130,293
   * - `place6 <place6.rst>`_
     - 2026-12-22
     - 5d58234
     - global route
     - -66.8
     - -236
     - +28.3
     - 44%, 206,147
     - not run
     - 16,399
     - 131,370
   * - place7-before (`place7 <place7.rst>`_)
     - 2026-12-22
     - 9d78a97
     - global route
     - -52.9
     - -189
     - +30.5
     - 41%, 187,648
     - not run
     - 16,384
     - 131,782
   * - `place7 <place7.rst>`_
     - 2026-12-22
     - de11cba
     - global route
     - +14.8
     - 0
     - +31.1
     - 40%, 166,860
     - not run
     - 16,401
     - 131,872
   * - place8-place5-flow (`place8 <place8.rst>`_)
     - 2026-12-22
     - 09eb40e
     - global route
     - -56.3
     - -171
     - +28.8
     - 41%, 191,657
     - not run
     - 17,073
     - 136,550
   * - place8-regions
     - 2026-12-22
     - 09eb40e
     - global route
     - +10.4
     - 0
     - +28.0
     - 46%, 292,235
     - not run
     - 17,107
     - 137,742
   * - `place8 <place8.rst>`_
     - 2026-12-22
     - 67c6978
     - global route
     - -51.9
     - -1,123
     - +27.5
     - 38%, 190,006
     - not run
     - 17,026
     - 136,822
   * - `place9 <place9.rst>`_
     - 2026-12-22
     - d0e2158
     - global route
     - +3.1
     - 0
     - +29.7
     - 38%, 201,212
     - not run
     - 16,724
     - 134,447
   * - place9-regions
     - 2026-12-22
     - d0e2158
     - global route
     - -30.7
     - -62
     - +30.0
     - 28%, 113,952
     - not run
     - 16,694
     - 134,220
   * - `place10 <place10.rst>`_
     - 2026-12-22
     - d1087e0
     - global route
     - -133.8
     - -44,705
     - +25.3
     - 34.7%
     - not run
     - not read
     - 133,760
   * - `route1 <route1.rst>`_
     - 2026-12-23
     - 22b2d70
     - ECO after detailed route
     - -141.8
     - -36,310
     - +2.6
     - 30%, 82,927 at placement
     - 71,424 routed, 77,233 after ECO
     - not read
     - 152,857
   * - `route2 <route2.rst>`_
     - 2026-12-23
     - 08b5a95
     - final stage and GDS
     - -139.7
     - -65,278
     - +14.1
     - 29.5%, 82,927 at placement
     - 96,242
     - not read
     - 156,484
   * - `route3 <route3.rst>`_
     - 2026-12-23
     - 6d62e5d
     - final stage, GDS, sign-off (unfinished)
     - -269.6
     - -81,486
     - +16.2
     - not read
     - 53,565
     - not read
     - 161,606
   * - `route4 <route4.rst>`_
     - 2026-12-23
     - 33a1365
     - final stage, GDS, sign-off power and IR
     - -142.3
     - -48,427
     - -39.2 (FF)
     - not read, 43,104
     - 7,619 routed, 11,429 after ECO
     - not read
     - 155,659
   * - `route6 <route6.rst>`_
     - 2026-12-23
     - a0469ac
     - final stage, whole sign-off
     - -103.6
     - -6,735
     - -15.1 (FF)
     - 52,419 (after the tree)
     - 17,755 routed (capped), 22,810 after ECO
     - not read
     - 155,684
   * - `route7 <route7.rst>`_
     - 2026-12-23
     - 2d656c9 and tree change
     - detailed route
     - -178.0
     - -34,181
     - -9.0 (FF)
     - 50,937 (after the tree)
     - 2,319 routed (capped)
     - not read
     - 148,337
   * - `place13 <route7.rst>`_
     - 2026-12-23
     - 2d656c9 and lookup regions
     - placement
     - -409.7
     - -344,639
     - +28.5
     - 379,516 at placement
     - not run
     - not read
     - not read
   * - `place14 <route7.rst>`_
     - 2026-12-23
     - route7 and channel 1 at 22.32 um
     - global route after the tree
     - +10.6 (tree)
     - 0
     - +6.2 (FF, tree)
     - 52,427 (after the tree)
     - not run
     - not read
     - 147,027
   * - `route8 <route8.rst>`_
     - 2026-12-23
     - route7 and aims of 341e895
     - final stage and GDS
     - -32.1
     - -1,276
     - +5.6 (FF)
     - not kept
     - 486 routed (capped), 525 after ECO
     - not read
     - 149,962
   * - `route9 <route8.rst>`_
     - 2026-12-23
     - 341e895
     - detailed route
     - -137.4
     - -2,319
     - -3.5 (FF)
     - 48,499 (after the tree)
     - 685 routed (capped)
     - not read
     - 149,466
   * - `route10 <route10.rst>`_
     - 2026-12-23
     - 4979df0, ECO of d84c8ef
     - final stage, GDS and views
     - -88.6
     - -495
     - +8.0 (FF)
     - 49,913 (after the tree)
     - 413 routed (capped), 351 after ECO
     - not read
     - 145,673
   * - `route11 <route11.rst>`_
     - 2026-12-24
     - 4878d7e
     - final stage, GDS and views
     - +18.4
     - 0
     - +7.1 (FF)
     - 772 (after the tree)
     - 7 routed (capped), 0 after ECO
     - not read
     - 138,414
   * - `route12 <route12.rst>`_
     - 2026-12-24
     - b1588e1
     - final stage, GDS and views
     - +37.9
     - 0
     - +8.4 (FF)
     - 1,412 (after the tree)
     - 0 routed (capped), 0 after ECO
     - not read
     - 137,015
   * - `gate1 <gate1.rst>`_
     - 2026-12-24
     - 997d72f and working tree
     - clock tree
     - +28.3
     - 0
     - +5.8 (FF)
     - not run
     - not run
     - not read
     - 128,291
   * - `gate2 <gate2.rst>`_
     - 2026-12-24
     - d44c35d
     - ECO
     - +24.7
     - 0
     - +9.3 (FF)
     - not read
     - 0
     - not read
     - 133,118
   * - `gate3 <gate3.rst>`_ (pins2)
     - 2026-12-24
     - 476c78f
     - ECO
     - +2.3
     - 0
     - +8.2 (FF)
     - not read
     - 0
     - not read
     - 131,965
   * - `dropin1 <dropin1.rst>`_
     - 2026-12-25
     - 532477d
     - drop-in ECO
     - +2.2
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - not read
     - 132,733
   * - `faults1 <faults1.rst>`_
     - 2026-12-25
     - 57def93
     - drop-in ECO
     - +17.1
     - 0
     - +5.9 (FF)
     - not read
     - 0
     - not read
     - 138,582
   * - `faults2 <faults2.rst>`_
     - 2026-12-25
     - 7ccb694
     - drop-in ECO
     - +21.5
     - 0
     - +3.9 (FF)
     - not read
     - 0
     - not read
     - 138,217
   * - `faults5 <faults5.rst>`_
     - 2026-12-26
     - 5a24f0d
     - drop-in ECO
     - +21.4
     - 0
     - +4.3 (FF)
     - not read
     - 0
     - not read
     - 138,261

The overflow totals of place1, place2, place3 and place4-wide come from a second global route of
the saved database with the same layers and adjustment, because those runs did not yet print the
router's table. Every run before place5 was made on a clean export of its commit with the flow
files of the day, at 4 threads where two ran side by side and 8 otherwise. place5 on 3cc17d8 ran
with the scan-output change of commit 3115864.

place6 compares the flow of place5 with the node-return stages held at the block edges on the same
RTL, and its after column ran with the flow files that c34fbee committed (the per-net layer
command then stood in the place script). place7-before ran the flow of c34fbee on the RTL of
057a145, and place7 is a clean export of de11cba, whose RTL is the same. place8-place5-flow ran
the flow files of 9d78a97 on the RTL of 09eb40e, place8-regions is a clean export of 09eb40e, and
place8 one of 67c6978, whose RTL is the same.

place9 is a clean export of d0e2158 (RTL of 9ff93d4), and place9-regions the same export with the
place script and settings of 9a7896e.

The DRC column gives the router's count at the end of detailed routing and, where the ECO stage
ran, at its end. Up to route4 the router ran to its own limit of 64 iterations and stopped where it
rested. From route6 on the route stage is capped at 6 iterations and the ECO stage at 4 (route10's
ECO stage at 10), so those counts are capped ones. Up to route10 no routed run reached zero;
route8's routed database given 30 more iterations stopped after 16 at 139 (run record route8).
route11, on the RTL of the second freeze, ends its ECO stage with none, and route12 ends its route
stage with none.

Runs from route7 to route12 ran at FLOW_THREADS=8 from synthesis. route12 is a clean clone of
6bda601, whose flow files are those of b1588e1; the attempts in its record ran on copies of the
working tree. The release runs release1 (d87303f, route11's flow rebuilt with the same figures, SIGNOFF FAIL)
and release2 (7d97d7b, route12's layout, SIGNOFF PASS, release 1.0) have records of their own
and no rows here, and so have release3 (997d72f, the same layout, ``signoff run --release`` with
SIGNOFF PASS, the release bars of 1.0, with the audit record and two more DRC draws) and power1, the power table of release 1.0 by unit, kind and register
group with the groups' load rates in the bench run workload. candidate1, the recorded sign-off
run on the release 1.1 candidate (532477d, SIGNOFF PASS, 47.2 mW), has a record of its own and no
row here, and so has release4, the release runs of 1.1 on a clean clone of ac5e758 (``make
signoff`` and ``signoff run --release``, both SIGNOFF PASS, the same layout byte for byte). route11 ran the RTL and flow files
of c6554d6, which the merge 4878d7e brought to main unchanged; the runs of its record's middle
rows ran that branch's earlier commits. route7, place13, place14 and
route8 ran the committed flow of 2d656c9 with the working-tree change that their records name;
route9 is a clean run of the flow files of 341e895, and route10 one of 4979df0 with its ECO stage
run again at d84c8ef. Where a run stopped before the ECO stage, its WNS, TNS and hold are those of
the stage reached.

gate1 ran 997d72f's flow with the clock gating of its record in the working tree, from synthesis
through the clock tree at FLOW_THREADS=8, and stopped there.
gate2's row is its committed run through the hand-off views at FLOW_THREADS=8 (d44c35d, 04f27f4 on
main's line); its tree-stage run at FLOW_THREADS=4 on the working tree is in its record. gate3's
row is its last layout, pins2 (476c78f, 511ad90 on main's line), and its record compares gate3a
and pins1 as well, each a committed run at FLOW_THREADS=8. dropin1's row is its last run, the drop-in
ECO stage on pins2's ECO database (532477d); its record gives the earlier trials, run on the
working trees of branches dropin1 and dropin2 from pins2's databases. faults1 is the layout of release 1.2's RTL, every
stage from synthesis at FLOW_THREADS=8 in main's working tree at 57def93, with 1.1's flow files. faults2 is
release 1.2's layout, every stage from synthesis at FLOW_THREADS=8 in main's working tree at 7ccb694,
with the APB input registers' region; its record gives the trials faults3 (d089384, the APB output
registers in the region as well) and faults4 (e584964, the pclk chain from the register nearest
its scan input), each run in another working tree, and the recorded sign-off run that
wrote 3234f22's ``runs/signoff.csv``. faults5 is release 1.2's layout with the ``pclk`` registers
and the core reset synchronizer clocked late and chain 15 started by its scan input, every stage
from synthesis at FLOW_THREADS=8 in main's working tree at 5a24f0d; its record gives five trials,
two with the changes in placement and the clock tree stage, in main's working tree and another,
and three in another working tree on faults2's routed database.

route6 was started again from its own clock tree after the first try of 9f90d3a, which had let
the router run past 47 minutes, was stopped (run record route6). route6-m4, the same flow with the
clock nets on M4 to M7, ran beside it to its route stage and has no row of its own.

signoff.csv holds the main figures that sign-off's record check compares a run with, within 2%.
``signoff run --record`` writes the figures of the checks that it ran. Every figure now comes from
one recorded run of the whole sign-off on release 1.2's layout in main's working tree (run record
faults5, commit 5a24f0d), which wrote all 18. faults2's figures, from its recorded run on
7ccb694, stay in 3234f22's copy of the file. Release 1.1's figures came from the recorded run
candidate1 on 532477d, whose layout ac5e758 rebuilt byte for byte (run record release4), and stay
in ac5e758's copy of the file. Release 1.0's figures came from recorded runs on route12's layout (run
records route12 and release3) and stay in 997d72f's copy of the file, against which 1.0 signs off
from its own commit.
