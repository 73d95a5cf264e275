======
place8
======

The node-return registers lined up at the edges in place of regions, on the RTL of 09eb40e,
2026-12-22. This RTL brings the crossbar's middle-crossing order, the descriptor compare as a unit
of its own and the new in-flight table, and synthesis gives 6,000 more cells than 057a145. The
last run is a clean export of 67c6978 at 8 threads.

Cause
-----

The clean export of 09eb40e with the flow of place7 met setup (+10.4 ps) but left 46% of the die
over capacity, 292,235 tracks, and M6 full:

::

    M6              689917        696585          100.97%            10 /  0 / 127185
    Total          5595876       3683742           65.83%            38 / 17 / 292235

The same RTL with the flow of place5 gave 41% and 191,657 tracks, so about 100,000 tracks came
from the flow. The two regions that held the stages at the edges are the cause. Against the flow of
place5, the router's demand rose on every layer, by 342,000 in all, and not only on M6, where the
hop runs.
Routing the hop on any layer changed nothing (46%, 287,471).

Fix
---

The place stage now puts each stage register against its own edge at the height of its pin,
side by side where two share a row, and holds it fixed through global placement. The clock gates,
the valid logic and the output inverters are left to the placer. After global placement the
registers are free again, so legalization and the placement optimizer can move them. Stage 2 then
spreads up to about 20 um from the east edge, since its output inverters and port buffers share
those rows:

.. image:: img/place8-node-return.png
   :width: 600

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (09eb40e)
     - flow of place5
     - regions (place7)
     - registers at the edges
   * - setup WNS, TNS
     - -56.3 ps, -171 ps
     - +10.4 ps, 0
     - -51.9 ps, -1.12 ns
   * - same with placer seed 2
     - not run
     - +19.9 ps, 0
     - -50.5 ps, -0.69 ns
   * - node-return input, hop, output
     - input and hop over +43.5 ps, output +10.3 ps
     - +221.1, +135.2, +155.0 ps
     - +232.8, +162.3, +191.5 ps
   * - overflow, total tracks
     - 41%, 191,657
     - 46%, 292,235
     - 38%, 190,006
   * - same with placer seed 2
     - not run
     - 46%, 278,898
     - 40%, 173,988
   * - router demand, all layers
     - 3,341,666
     - 3,683,742
     - 3,186,917
   * - M6 usage
     - 86.7%
     - 101.0%
     - 90.8%
   * - cells with taps, cell area
     - 136,550, 17,073 um2
     - 137,742, 17,107 um2
     - 136,822, 17,026 um2
   * - make place from a clean export
     - not timed
     - 117 s
     - 93 s (synthesis 15 s, place 68 s)

We kept the lined-up registers. They give the node-return paths more slack than the regions and
take back the 100,000 tracks, at the cost of the setup miss below, which the regions happened to
avoid. The worst late registers are now in the in-flight table, mostly logic:

::

    u_inflight_table.age                 -51.9  from u_inflight_table.age
        logic  531.3  buffers   63.7  wire  104.9  best wire    7.3  gates  14  buffers   4  distance    22.2  mostly logic
    u_stream_scheduler.load_index_line   -27.1  from u_stream_state.u_macro/rdata_out
        logic  501.2  buffers    0.0  wire   97.7  best wire   15.4  gates  19  buffers   0  distance    46.7  mostly logic

The congestion is still the crossbar's, now also over the east end of the band beside index bank
3 and at the south mouths of both channels (left the regions, right the lined-up registers):

.. image:: img/place8-regions-congestion.png
   :width: 300

.. image:: img/place8-congestion.png
   :width: 300

Not checked
-----------

Two seeds are too few to say that the regions buy the 60 ps of setup. No clock tree, detailed route
or sign-off run was made. The flow of place5 ran on this RTL once, without the scan chains of place7.
