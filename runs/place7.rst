======
place7
======

Scan chains that end at the south edge, and the committed flow on the RTL of 057a145, 2026-12-22.
The last run is a clean export of de11cba (RTL of 057a145 with the flow of place6 and this change)
at 8 threads. It gave the same figures as the trial of the change on 057a145, and placement meets
setup at SS for the first time.

.. image:: img/place7.png
   :width: 600

Cause
-----

With the node-return stages at the edges, the worst path of the design was a scan_out port:

::

    scan_out                             -52.9  from u_stream_scheduler.allocated
        logic    0.0  buffers  155.6  wire  235.3  best wire   95.5  gates   0  buffers   2  distance   295.0  mostly wire

Each chain is a vertical strip stitched from south to north, so its last flop sits at the north
edge while every scan_out is on the south edge near the middle. The flow leaves scan_en free, so
the shift path from that flop to the port is timed in func.

Fix
---

Each strip is now stitched north through its west half and back south through its east half.
Both ends of a chain are then near the south edge. The chains keep their length (1,085 or 1,086
flops, 128 on pclk) and the floorplan and scan check passes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (057a145)
     - flow of place6
     - chains end south
   * - setup WNS, TNS
     - -52.9 ps, -189 ps
     - +14.8 ps, 0
   * - hold WNS
     - +30.5 ps
     - +31.1 ps
   * - worst scan_out
     - -52.9 ps, 295 um
     - over +43.5 ps (off the late list)
   * - node-return input, hop, output
     - +198.4, +109.5, +117.4 ps
     - +201.6, +130.8, +116.4 ps
   * - overflow, total tracks
     - 41%, 187,648
     - 40%, 166,860
   * - M6 usage at global route
     - 94.8%
     - 92.6%
   * - cells with taps, cell area
     - 131,782, 16,384 um2
     - 131,872, 16,401 um2
   * - make place from a clean export
     - 103 s
     - 101 s (synthesis 16 s, place 75 s)

The worst late registers are now the lanes at +14.8 ps. The congestion is still the crossbar's, at
the channel mouths and beside the tag stores (the heaviest bins are at x 150 and 230 um, y 0 to 30
and 130 to 150 um):

.. image:: img/place7-congestion.png
   :width: 600

Not checked
-----------

The "before" run used the flow files of c34fbee with the grid stage's new feed-point table, on an
export of 9d78a97. No clock tree, detailed route or sign-off run was made. Shift timing in the
scan_shift mode was not run. The sign-off pending list still names the placed setup miss of
place5, which the placed-slack check will call stale on this run.
