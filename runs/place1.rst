======
place1
======

First full-size run, 2026-12-22, commit fda38d0 (LANES = 4). Synthesis gave 106,441 cells with
16,864 flops, and the placed design holds 125,245 cells (132,409 with taps) in a core of
305.7 x 152.8 um at 59.7% (65.4% after placement). The place stage ran design repair and
legalization but no timing repair, so its slack only shows how far the netlist starts from the
clock.

.. image:: img/place1.png
   :width: 600

Timing
------

Setup WNS is -475.5 ps and TNS -677 ns at SS in func with ideal clocks. Hold is +18.4 ps. The
worst path runs from the descriptor crossbar select in the south strip to ``u_lookup1``'s result
register in the north strip, 200 um apart:

::

    u_lookup1.lookup_result   -475.5  from u_descriptor_crossbar.select[2]
        logic 381.8  buffers 359.7  wire 429.3  best wire 64.9  gates 11  distance 200.1
    u_fill_unit...write       -422.4  from u_fill_unit.kind
        logic 306.0  buffers 467.9  wire 353.8  best wire 16.8  gates 8   distance 52.6

Both are mostly wire and x1 cells that only timing repair would size and buffer, so place2 adds it.

Congestion
----------

The global route left 27% of the die over capacity, peak 249% near (232.6, 152.8) um. A second
route of the saved database gave a total overflow of 119,004 tracks, nearly all on the horizontal
layers:

::

    M2   839577  381872  45.48%   8 / 0 / 19416
    M4   912130  557177  61.09%   7 / 0 / 20624
    M6   824575  652924  79.18%   6 / 0 / 68362
    Total                          21 / 13 / 119004

.. image:: img/place1-congestion.png
   :width: 600

The map (red for horizontal and blue for vertical overflow, macros grey) shows three hot spots.
The channel columns overflow horizontally over their whole height, where the M4 pins of two
facing banks meet. The strips overflow between and around the channel mouths, where the tag
stores block M1 to M4 beside the mouth. The row gap between the index and descriptor rows
overflows along its length. The west region, east region and stream engine are clean.

Not checked
-----------

No detailed route, clock tree, hold repair or sign-off run was made. The power grid was the
first sizing (M6 7.5% and M7 13% of the tracks), which the specification's IR estimate rejects.
