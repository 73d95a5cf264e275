======
place5
======

The committed flow on the RTL of the day, 2026-12-22: band floorplan with 12 um channels and the
tag stores at the channel mouths, the grid of place3, and timing repair at placement. It ran
twice as the RTL moved, each time from a clean export of the commit at 8 threads.

.. image:: img/place5.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - 9117003
     - 3cc17d8
   * - synthesized cells, flops
     - 106,065, 16,535
     - 104,807, 16,399
   * - setup WNS, TNS
     - -39.4 ps, -823 ps
     - -164.6 ps, -73.3 ns
   * - hold WNS
     - +28.4 ps
     - +28.3 ps
   * - placed cells with taps, cell area
     - 133,525, 16,595 um2
     - 131,166, 16,316 um2
   * - utilization after placement
     - 65.8%
     - 65.7%
   * - overflow, total tracks, peak
     - 39%, 182,497, 594%
     - 44%, 204,058, 519%
   * - M6 and M7 share (grid check)
     - 23.7%, 22.9%
     - 23.8%, 22.6%
   * - make from a clean export
     - 92 s
     - about 105 s (synthesis 18 s, place 80 s)

The 3cc17d8 run also joins each scan_out to its chain only after timing repair (commit 3115864).
On 9117003, repair had hung chain 1's port behind six inverters and a port buffer, beyond the
six cells that the scan check follows, and the check failed. The chain was whole, since the
ladder inverts an even number of times. The port now joins after repair, design repair buffers
the wire, and the check passes every chain end.

Late paths
----------

The 9117003 run met the milestone's -43 ps. On 3cc17d8 the RTL of the scheduler, lanes and fill
unit changed, and the worst units are:

::

    u_stream_scheduler.decrement   -164.6  from u_stream_scheduler.event_in[4]
        logic 583.5  buffers 230.9  wire 75.7  gates 16  distance 57.1   mostly logic
    u_lookup0.lookup_result        -158.6  from u_bank_d0.u_tag.u_macro/rdata_out
        logic 269.7  buffers 193.8  wire 267.4  gates 14  buffers 13  distance 238.7   mostly wire
    u_inflight_table.is_free        -97.6  from u_inflight_table.is_pending
        logic 582.6  buffers 127.7  wire 143.1  gates 16  distance 34.0   mostly logic
    gen_lane[0].u_lane.current_room -87.0  from u_stream_scheduler.outcome_stream
        logic 749.3  gates 25  distance 44.7   mostly logic

The lookup path is the descriptor tag store in the south strip read by a port in the north
strip, 239 um of wire with 13 buffers. The others are 16 to 25 gates of logic in one cycle.
``build/fetlar_pfu/place/paths_by_unit.rpt`` lists every unit.

.. image:: img/place5-congestion.png
   :width: 600

A second run of 3cc17d8 at 8 threads wrote the same floorplan, grid, scan and placed DEFs, byte
for byte apart from their headers, and the same summary.

Not checked
-----------

No detailed route, clock tree, hold repair, IR analysis or sign-off run was made. The own check
of the IR feed points failed on both runs, because the configured points follow another outline
than the one that the committed RTL gives while the outline is not frozen. The figures of the
two columns rest on different RTL and are not a comparison of the flow.
