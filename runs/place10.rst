=======
place10
=======

The CI trial of d1087e0, 2026-12-22: a clean clone run by ``.ci/run`` with an empty HOME, the flow
through placement at 8 threads beside the sign-off function checks.

Cause
-----

Commit d1087e0 declares the bank crossbar's select copies as packed arrays, so that the mutant
check's reading of the RTL keeps them as flops (the reason is in the commit). The logic and the flop
count are unchanged, but synthesis gave 107,285 cells in place of 106,619, and placement with
timing repair then lost 137 ps on the in-flight table's outcome path into the lanes:

::

    gen_lane[3].u_lane.current_room     -133.8  from u_inflight_table.line[9]
        logic  552.7  buffers  185.4  wire   99.5  best wire   46.7  gates  20  buffers   6  distance   145.4  mostly logic
    u_stream_scheduler.held              -73.2  from u_inflight_table.line[9]
    u_inflight_table.generation[5]       -62.6  from u_inflight_table.line[9]

The path is the known risk of the plan: every lane's candidate is matched against all 32 entries
and the other lanes, and the outcome reaches the lane's room count in the same cycle. It has about
20 gates of logic and little margin, so a small change of the netlist moves it by more than 100 ps.

Fix
---

None in this run. The figure is listed in ``signoff/pending`` as ``placed_slack/setup``. The next
step is in the RTL: register the part of the lane's room update that does not need the outcome,
or take the lane's next candidate from a precomputed pair, so that the outcome drives one mux.

.. image:: img/place10.png
   :width: 600

.. image:: img/place10-congestion.png
   :width: 600

Figures
-------

==================  ==================  =====================
figure              place9 (db7ebb4)    place10 (d1087e0)
==================  ==================  =====================
synthesized cells   106,619             107,285
setup WNS           +3.1 ps             -133.8 ps
setup TNS           0                   -44.7 ns
hold WNS            +29.7 ps            +25.3 ps
overflow            38%                 34.7% of the die
placed cells        134,447             133,760
==================  ==================  =====================

Not run: clock tree, detailed routing, hold at FF, sign-off beyond the function and early checks.
The CI trial took 15.5 minutes, of which the function checks with mutants took 10.
