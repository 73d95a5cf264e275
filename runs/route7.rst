======
route7
======

Route7 starts from route6's layout (commit a0469ac) and asks where the global route runs out of
tracks, and why the detailed route stalls at channel 1. It is made of one measurement on route6's
clock tree and three runs of the full flow on 2026-12-23, at FLOW_THREADS=8: route7 itself, and
the two placement attempts place13 and place14, which were stopped at the placement or the global
route. Each run used the committed flow of 2d656c9 with the working-tree change that its section
names.

Demand by region
----------------

``make demand`` routes the clock tree's database globally as the route stage's first global route
does, writes the route guides, and weighs them against each region's capacity by layer. Capacity is
the region's track length after the macros on M2 to M4, the straps with a track's spacing, and the
25% adjustment. Demand is the guides' length less one gcell each, since only crossings of gcell edges
count. Over the bank columns the M2 to M4 capacity is only the 4.32 um gap between the bank rows, so
those cells of the table read high. Excerpt for route6's tree (percent of capacity):

::

    region                              um x um     M2     M3     M4     M5     M6     M7      H      V
    west, south strip               99.4 x 30.0     42     46     59     40     64     33     54     41
    column 0, south strip           33.2 x 30.0    103     59     98     48     95     22     99     48
    channel 0, band south           18.0 x 48.9     42     69     56     66     66     60     54     66
    column 1, south strip           33.2 x 30.0    115     48    104     37    100     12    107     37
    column 1, band south            33.2 x 48.9    114      7    113     26    100     23    101     24
    pair gap, south strip           16.5 x 30.0    107     58     98     51     94     18    101     48
    pair gap, band south            16.5 x 48.9     40     75     61     76     87     71     64     74
    column 2, north strip           33.2 x 29.8     98     59     98     55     93     30     97     52
    channel 1, south strip          18.0 x 30.0     86     69     89     67     85     55     87     65
    channel 1, band south           18.0 x 48.9     58     87     69     87     73     83     66     86
    east, band south                26.1 x 48.9     34     61     55     63     52     61     47     61

The strips above and below the bank columns are full in the horizontal direction (95 to 107%),
and M6, the only horizontal layer over the macros, is at 90 to 100% over every column, while M7
stays under 60% nearly everywhere and the west and east regions are near half full. Of the 1,176
horizontal tracks of the south strip over column 1, bank read data take 436 and the in-flight
table's nets 109. The congestion report puts 27,931 of the 52,419 tracks of overflow on M6.

The readings of route6 against these numbers:

- (a) Channel 1's south half is the most crowded channel cell (86% vertical), but below capacity.
  Its south mouth, where the channel meets the full strip, holds most of route6's router
  violations (4,908 between y 20 and 30 um). Partly confirmed: the mouth, not the channel.
- (b) The pair gap's overflowing edges carry mostly tag-store nets (377 and 485 nets in its south
  and north halves), though its demand is 64 to 74% on average. Confirmed as a local crowding.
- (c) M6 over the band: confirmed, as above.
- (d) Clock nets take 2 to 27 tracks of a region. Refuted as a main cause.
- (e) Cells added after synthesis, by stage, in route6:

  =====================  =======  =======  =======  =======  =======
  cells                  scan     place    tree     GR       ECO
  =====================  =======  =======  =======  =======  =======
  netlist                110,142  108,678  108,043  107,355  107,355
  taps and endcaps       5,684    5,684    5,684    5,684    5,684
  port buffers                    2,871    2,871    2,871    2,871
  timing repair                   15,583   14,945   18,618   18,618
  design repair                   807      526      2,560    2,560
  remapped gates                  1,443    1,838    2,556    2,556
  clock tree                               1,054    1,054    1,054
  hold buffers                             11,120   13,463   15,004
  =====================  =======  =======  =======  =======  =======

  Of the 11,120 hold buffers after the tree, the chains of 5,620 end at the data banks' write
  data pins, 1,429 at the tag stores' write data, 3,907 at flop D pins and 1,036 at scan inputs.
  Those at the banks stand in the channels beside the pins.

Cause
-----

The macros' hold time is 50 ps and their clock-to-output 218 ps, in every corner. The tree hung each
macro beside a leaf whose arrival lay within 20 ps of the register mean, but the macro's own buffer
and wire made it 49 ps late after the tree and 74 ps late after routing. The late macro clock
made the reads out of the tag stores the worst setup paths (sign-off -94.1 ps), and it made the
write data into the macros need about 7,000 hold buffers, which the placer put into the channels
where the router stalls.

Fix and result (route7)
-----------------------

The clock tree stage now times each macro clock pin on the nearest tree nets and keeps the tap
whose arrival lies nearest an aim against the register mean. route7 aimed the data banks and the
tag-store reads at the mean and the tag-store writes 60 ps early (their write paths had over 180
ps to spare).

==========================  ===============  ==================
figure                      route6           route7
==========================  ===============  ==================
macros from register mean   +49.1 ps         +21.7 ps
hold buffers after tree     11,120           9,796
clock tree setup SS         +9.3 ps          +22.5 ps
GR overflow (tracks)        52,419           50,937
GR repair setup SS          -159.1 ps        -194.9 ps
GR repair hold FF           -49.8 ps         -13.1 ps
router, iteration 3         74,038           13,734
router, after 6 iterations  17,755           2,319
routed setup SS             -124.7 ps        -178.0 ps
routed hold FF              -28.3 ps         -9.0 ps
clk skew after route        138.9 ps         111.9 ps
detailed route              3,558 s          2,486 s
==========================  ===============  ==================

The router's count fell to an eighth. Setup got worse: the repair on global routes stopped at
-135 ps on paths from the fill unit's state registers to the write registers of the west banks
(about 200 um, with the write registers' gated clock 59 ps before the state registers'), and those
paths are routed route7's worst (-178.0 ps). route7's ECO stage was not run. Its route log and
router report were overwritten by a second start of the route stage that was stopped, so the
figures above come from its summaries and from the log read during the run.

Attempts that failed
--------------------

place13 held each lookup port's registers in a region of the north strip over the part of the edge
that its pins take, since the crossbars pass each bank's half-lines to the ports of its own side and
the placer had put all four ports above the east pair. The global route after placement overflowed
by 379,516 tracks (route6's placement: 43,104) and setup fell to -409.7 ps. The lookup logic follows
the crossbars, tag stores and fill unit to the east, and the registers alone cannot pull it. The
run was stopped after placement, and the change was not kept.

place14 widened channel 1 to 22.32 um, the width taken from the west region, and capped the cell
density at 40% in the strips for 12 um at each end of both channels, for global placement only.
Placement overflow fell only from 43,104 to 42,661 and setup went from +31.2 to -15.0 ps; after
the tree the skew was 79.8 ps and the global route overflowed by 52,427 tracks, as route6 did. The
run was stopped at the global route, and the change was not kept.

What was not checked
--------------------

No sign-off was run on route7. Its routed timing rests on the extraction with connection faults
allowed.
