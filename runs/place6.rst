======
place6
======

The node-return pipe at the block edges, on the RTL of 5d58234, 2026-12-22. Every run was made on a
clean export of that commit at 8 threads, with the flow of the day or with the change below.

Cause
-----

With the flow of place5, ``u_node_return_pipe.first_data`` missed from the input ports, at -92.9 ps
on 3cc17d8 and at -60.0 ps on 5d58234:

::

    u_node_return_pipe.first_data        -60.0  from node_return_in_data
        logic    0.0  buffers  233.7  wire  113.6  best wire  111.2  gates   0  buffers   5  distance   334.4  mostly wire

The input has 369 ps inside the block. Nothing held the stage registers near their pins, so the
timing-driven placer drew stage 1 (red) east to stage 2 (blue) and into the channels and the pair
gap, 334 um from the west pins. The pins themselves were packed at the least pin distance into 56 um
of the band's 98 um.

.. image:: img/place6-node-return-before.png
   :width: 600

Fix
---

We made three changes:

- The floorplan gives bit i of ``node_return_in`` and ``node_return_out`` the same height, in even
  steps of 0.17 um (3.5 M4 tracks) over the band, with the valid on top.
- The place stage finds stage 1 from the ``node_return_in`` ports forward and stage 2 from the
  ``node_return_out`` ports backward, each with its clock gate, and holds each in a region at its
  own edge over the pin span. A stage fills 40% of its region, so the strips are 5.3 um wide in the
  west and 6.0 um in the east. The regions are removed after legalization, so the DEF has none.
- The 1,155 hop nets (register outputs and the inverters that synthesis put between the stages)
  are held to M5-M6 by the layout tool's per-net layer setting (see ``tools/``). Repair buffers
  the hop. We did not place the plan's BUFx8 by hand.

.. image:: img/place6-node-return-after.png
   :width: 600

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (5d58234)
     - flow of place5
     - stages at the edges
   * - input to stage 1
     - -60.0 ps
     - +212.7 ps
   * - stage 1 to stage 2
     - +409.7 ps
     - +146.3 ps
   * - stage 2 to output
     - +57.1 ps
     - +141.5 ps
   * - setup WNS, TNS
     - -105.3 ps, -19.9 ns
     - -66.8 ps, -0.24 ns
   * - same with placer seed 2
     - -115.5 ps, -61.5 ns
     - -61.9 ps, -0.29 ns
   * - hold WNS
     - +27.8 ps
     - +28.3 ps
   * - overflow, total tracks
     - 31%, 151,826
     - 44%, 206,147
   * - same with placer seed 2
     - 32%, 148,467
     - 40%, 193,018
   * - M6 usage at global route
     - 84.7%
     - 95.1%
   * - cells with taps, cell area
     - 130,293, 16,302 um2
     - 131,370, 16,399 um2

``node_return.rpt`` of the new run:

::

    stage_1   580 cells  x    2.16 ..    7.49  y   28.69 ..  127.52 um
    stage_2  1155 cells  x  299.68 ..  305.64  y   28.69 ..  127.52 um
    input to stage 1        212.7 ps  node_return_in_data[399] -> u_node_return_pipe.first_data[399]$_DFF_P_/D
    stage 1 to stage 2      146.3 ps  u_node_return_pipe.first_data[346]$_DFF_P_/QN -> u_node_return_pipe.out_data[346]$_DFF_P_/D
    stage 2 to output       141.5 ps  u_node_return_pipe.out_data[344]$_DFF_P_/QN -> node_return_out_data[344]

Three variants on the same commit decided the settings:

.. list-table::
   :header-rows: 1

   * - variant
     - hop slack
     - WNS
     - overflow
   * - committed (M5-M6, 40%, spread pins)
     - +146.3 ps
     - -66.8 ps
     - 44%, 206,147
   * - hop on any layer
     - +101.6 ps
     - -60.3 ps
     - 44%, 208,187
   * - strips at 70% (3.0 and 3.4 um)
     - +7.9 ps
     - -43.6 ps
     - 48%, 232,020
   * - pins packed as before
     - +94.8 ps
     - -57.3 ps
     - 43%, 192,193

The layer setting gains 45 ps on the hop at equal overflow, and the spread pins about 50 ps. The
design's worst path is now the scan_out of a chain that ends at the north edge (-66.8 ps, 255 um),
which place7 takes up.

The overflow rose by 8 to 13 points of the die in both seeds. It rose in the south strip and
beside the west end of the band, not over the band where the hop runs, while the lanes and the
fill unit, which had most of the TNS, now pass. We have not isolated the cause.

Not checked
-----------

No clock tree, detailed route or sign-off run was made. Whether the detailed router keeps the hop
on M6 was not seen. Each stage's clock gate drives 577 registers over 99 um with ideal clocks, and
hold at FF was not run.

place8 replaces the regions, which cost about 100,000 tracks of overflow there, by registers fixed
at the edges during global placement.
