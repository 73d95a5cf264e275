======
place4
======

Floorplan trials against the strip and channel congestion, 2026-12-22. The runs that compare
one change each share a synthesized netlist: commits 505c131 to d75c8c0 (106,441 cells) for the
first set, 2f2d5d6 and c0908cb (107,069 cells) for the second. Every run has place2's timing
repair and, except place4-wide, place3's power grid. Runs at different netlists are not
compared, because a netlist change of 600 cells alone moved the same floorplan's WNS from -30
to -130 ps.

Cause
-----

The overflow is horizontal. M2, M4 and M6 carry 95% of it, while M3, M5 and M7 stay near half
full. The band leaves the logic two strips of 27.4 um, and over the macros only M6 runs east to
west. Two things fill the strips.

- The crossbar is a flat AND-OR: every lookup port ORs the half-line and tag word of all four
  banks of its kind. Each port's gates therefore need all four banks' 302 bits, and about 1,200
  wires run along each strip past its middle. This is the case of the design review's finding
  B1. The slot map lets at most one half-line cross the middle in each direction in a cycle, but
  the logic does not use that. A second level that ORs the two left banks' lines for the two
  right ports before the middle (and back) would cut the crossing to about 600 wires, as the
  plan assumes. This is an RTL change in ``pfu_bank_crossbar``.
- Each channel mouth is flanked by two tag stores, which block M1 to M4 over 16.8 of the
  strip's 27.4 um, beside the place where 512 read-data wires leave the channel.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - floorplan (grid)
     - WNS (ps)
     - overflow
     - tracks
     - peak
     - edges short
   * - band, 12 um channels, tags at the mouth (place2 grid)
     - -11.5
     - 26%
     - 119,223
     - 269%
     - 11,036
   * - place4-wide: 16.2 um channels, tags at the banks' outer ends (place2 grid)
     - -18.7
     - 29%
     - 139,842
     - 311%
     - 8,531
   * - band, 12 um channels, tags at the mouth (place3)
     - -47.9
     - 32%
     - 179,281
     - 519%
     - 23,300
   * - place4-wide-grid: 16.2 um channels, tags at the outer ends
     - -106.0
     - 34%
     - 179,676
     - 626%
     - 19,704
   * - place4-tags-beside: tags in the bank rows, against the banks' backs
     - -134.2
     - 40%
     - 246,882
     - 217%
     - 8,442
   * - place4-edges: the plan's fallback, rows on the north and south edges
     - -30.5
     - 42%
     - 161,912
     - 186%
     - 1,683

Second netlist, each with the spec grid:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - floorplan
     - WNS (ps)
     - overflow
     - tracks
     - peak
     - edges short
   * - place4-band: band, 12 um channels, tags at the mouth
     - +1.3
     - 33%
     - 178,676
     - 545%
     - 22,009
   * - place4-band-wide: band, 16.2 um channels
     - -17.8
     - 35%
     - 222,900
     - 643%
     - 38,014
   * - place4-edges-2: fallback
     - -129.7
     - 45%
     - 199,934
     - 234%
     - 3,053
   * - place4-edges-routability: fallback, routability-driven placement, adjustment set only for
       the router
     - -91.3
     - 41%
     - 186,510
     - 216%
     - 1,855
   * - place4-band-wide-routability: band, 16.2 um channels, the same placement
     - -54.8
     - 34%
     - 220,061
     - 657%
     - 36,667

Decision
--------

- Channels. With 512 read pins of two facing banks on every M4 track of the edge, we sized the
  channel so that each bank's 256 read wires fit in its own half on M3, M5 and M7 at 70%,
  which gives about 16 um. The 16.2 um channels are clean on the map, but the wider band takes
  8.4 um from the west region and lengthens the strips' wires, and the total overflow rose by a
  quarter in both sets. The channels stay at 12 um.
- Tag stores. Moved to the outer ends of the banks, they dam the strips where the crossbar
  runs, and in the bank rows they block the pair gap. Both were worse, so they stay beside the
  channel mouth as planned.
- Fallback. With the rows on the edges all logic shares one middle band of 59 um. Its worst
  gcells fall from over 500% to about 200%, and the edges short of tracks from over 20,000 to
  2,000 to 3,000. But more of the die overflows a little (42 to 45%), the total is not lower
  on the second netlist, and the west region's lanes, scheduler and in-flight table lose 70 to
  110 ps, because the band grows by the tag stores and the west region shrinks. The band stays
  the default and the fallback is kept in the flow as ``macro_rows edges``. The floorplan check
  holds the band's orientations, so the fallback fails it as it stands.
- Routability-driven placement, with the routing adjustment set only before the global route,
  was worse on the band and mixed on the fallback, so placement stays timing-driven with the
  adjustment set before it.

Neither floorplan routes at global route. The crossbar change above is the fix we expect to
matter most, and it needs the RTL. After it, the channel width and the fallback should be tried
again.

.. image:: img/place4-band-congestion.png
   :width: 600

.. image:: img/place4-edges.png
   :width: 600

.. image:: img/place4-edges-congestion.png
   :width: 600

The pictures are place4-band's congestion map and place4-edges' layout and congestion map.

Not checked
-----------

Each setting ran once, with one seed, so differences under about 10% of the overflow total are
within what a netlist change moves. No detailed route was tried. The fallback's orientations and
pin windows were not reviewed against the specification's tables.
