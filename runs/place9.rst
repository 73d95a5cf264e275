======
place9
======

The committed flow on the RTL of 9ff93d4, which takes back the descriptor compare and the bank's
per-set claim answer, 2026-12-22. The run is a clean export of d0e2158 at 8 threads. A second run
put back the stage regions of place7 on the same export.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (9ff93d4)
     - registers at the edges (committed)
     - regions of place7
   * - setup WNS, TNS
     - +3.1 ps, 0
     - -30.7 ps, -62 ps
   * - hold WNS
     - +29.7 ps
     - +30.0 ps
   * - node-return input, hop, output
     - +230.3, +169.3, +182.9 ps
     - +209.5, +111.3, +132.3 ps
   * - overflow, total tracks
     - 38%, 201,212
     - 28%, 113,952
   * - router demand, all layers
     - 3,147,083
     - 2,905,554
   * - M6 usage
     - 91.3%
     - 84.8%
   * - cells with taps, cell area
     - 134,447, 16,724 um2
     - 134,220, 16,694 um2
   * - make place from a clean export
     - 99 s (synthesis 16 s, place 73 s)
     - not timed

Placement meets setup with the committed flow. The worst late registers are the lanes
(``gen_lane[3]``, +3.1 ps), and every unit is positive.

On this RTL the regions gave 87,000 fewer tracks of overflow, the opposite of place8, where they
cost about 100,000 on 09eb40e over two seeds. The 28% that the RTL change reports for this commit
is the figure of the regions. Each column here is a single seed, so the choice between the two
ways of holding the stages is still open, and the flow keeps the lined-up registers until more
seeds are run on one RTL.

.. image:: img/place9-congestion.png
   :width: 600

Not checked
-----------

No second seed was run on this RTL. No clock tree, detailed route or sign-off run was made.
