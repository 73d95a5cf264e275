======
place3
======

Power grid sized for IR drop, 2026-12-22, commit 505c131, with place2's floorplan and timing
repair. The grid now follows the specification's IR estimate, which needs close to the full 25%
of M6 and M7 to stay under 21 mV.

Grid
----

- M6 straps of 0.544 um in VDD and VSS pairs every 5.44 um (85 tracks), in place of 0.288 um
  every 10.8 um.
- M7 straps of 0.544 um in pairs, seven to each 40 um bump pitch, one centred on every bump
  column and six between, in place of four pairs at 10 um.
- Every strap is centred on a routing track, with 0.096 um inside a pair, so a pair blocks 21
  tracks. The 40/7 um spacing of the M7 pairs is snapped to the track grid (625 tracks a bump
  pitch), so the pairs stand 89 or 90 tracks apart.
- Vias between M6 and M7 keep the 0.08 um cut pitch that the deck's V6 spacing asks for.

The flow's own share report now counts a track as taken when it comes closer to a strap than the
spacing of the strap's width (0.072 um), not the layer's minimum:

::

    M6 588 of 2387 tracks 24.6% limit 25%
    M7 1134 of 4776 tracks 23.7% limit 25%

The project's grid-share check, which weighs the tracks of the whole die by length, reads 23.7%
on M6 and 22.9% on M7 on place5's layout, and passes.

Cost
----

.. image:: img/place3-congestion.png
   :width: 600

The straps take 17% of the M6 capacity, and M6 was already the fullest layer. The overflow rises
by half, mostly on M6, M4 and M2, and the worst gcells sit at the channel mouths:

.. list-table::
   :header-rows: 1

   * - figure
     - place2
     - place3
   * - M6 capacity after straps and adjustment
     - 824,575
     - 686,938
   * - M6 overflow
     - 69,208
     - 81,594
   * - total overflow
     - 119,223
     - 179,281
   * - die over capacity, peak
     - 26%, 269%
     - 32%, 519%
   * - setup WNS
     - -11.5 ps
     - -47.9 ps

The grid stays as the IR estimate asks. A sparser M6 would give back tracks but miss the drop
limit by the specification's own sheet estimate (22.9 mV with half the strap metal).

Not checked
-----------

No IR analysis was run on this grid, so the 21 mV margin is still the specification's estimate.
Via and strap shapes were not checked against the deck, which only sign-off will do.
