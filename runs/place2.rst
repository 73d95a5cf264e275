======
place2
======

Timing repair at placement, 2026-12-22, commit 505c131, whose synthesized netlist is the same
size as place1's (106,441 cells). The place stage now runs ``repair_timing -setup`` after design
repair and legalization, then legalizes again. It works at SS with the SDC's derates and
uncertainty and ideal clocks. Hold is left for the stage after the clock tree. The floorplan and
power grid are place1's.

.. image:: img/place2.png
   :width: 600

Cause and fix
-------------

place1's worst paths were long wires driven by x1 cells across the band and through the crossbar
logic. The repair removed 5,377 buffers, inserted 6,709, resized most cells (mostly Vt swaps) and
swapped pins on 1,572, for 1% more area and 26 s of run time at 8 threads:

::

    final | 5377 | 139003 | 6709 | 0 | 1572 | +1.0% | -6.513 | -6.5 | 1 | u_node_return_pipe...
    [INFO RSZ-0051] Resized 139003 instances: 17791 up, 0 up match, 17939 down, 103273 VT

.. list-table::
   :header-rows: 1

   * - figure
     - place1
     - place2
   * - setup WNS
     - -475.5 ps
     - -11.5 ps
   * - setup TNS
     - -677 ns
     - -11.5 ps
   * - hold WNS
     - +18.4 ps
     - +26.5 ps
   * - SLVT share of cells
     - 12.1%
     - 18.3%
   * - placed cells with taps
     - 132,409
     - 134,698
   * - utilization after placement
     - 65.4%
     - 66.0%
   * - overflow, total tracks
     - 27%, 119,004
     - 26%, 119,223

The one failing register is a stream scheduler path of 17 gates that is mostly logic:

::

    u_stream_scheduler.load_index_line   -11.5  from u_stream_scheduler.data_stream
        logic 536.8  buffers 43.4  wire 195.5  best wire 18.5  gates 17  distance 57.6

The repair does not change the congestion, which place3 and place4 take up.

Not checked
-----------

Results hold for one thread count. Runs at 4 and 8 threads were not compared, and a second
global route of the same database at 4 threads moved the peak and the total a little. No detailed route, clock tree or sign-off run was made.
