============================
Fetlar-PFU integration notes
============================

Fetlar-PFU is delivered as one hard block, ``fetlar_pfu``, and the chip carries 96 copies of it,
one per ray-tracing core. Each copy sits between the traversal unit to its north, the L1 to its
south and the neighbours of the node-return bus to its west and east. It is built in ASAP7 on the
kit's stack with M8, M9, V7 and V8 removed, so it uses M1 to M7 and leaves nothing above M7. Power
comes in on M7 straps directly under the chip's bumps.

The block holds about 106,600 cells after synthesis and about 131,000 to 134,000 with taps after
placement, well above the 80,000 of the architecture plan, because the four prefetch lanes that the
candidate rate needs stay in. The first placed run (place1 in runs/) measured a core of 305.7 x
152.8 um, which with the 2.16 um margin gives a die of about 310.0 x 157.1 um. The outline follows
each synthesis by a few um until it is frozen at RTL freeze, so every dimension below that depends
on it is given for the place1 die. Port behaviour is in the interface specification, and the
floorplan and its derivations are in the specification, section Floorplan.

Ports, edges and layers
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - interface
     - edge
     - layer
     - place on the edge
   * - leaf
     - north
     - M5
     - west part, over the block's west region
   * - lookup 0 to 3
     - north
     - M5
     - four equal windows east of the leaf port, port 0 westmost
   * - L1 requests 0 and 1
     - south
     - M5
     - west part
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - a 30 um window at the middle of the edge
   * - L1 fill
     - south
     - M5
     - east part
   * - node-return in
     - west
     - M4
     - over the height of the macro band, in bit order
   * - node-return out
     - east
     - M4
     - over the height of the macro band, in bit order, at the same heights as the inputs
   * - APB, ``pclk``, ``presetn``
     - east
     - M4
     - above the macro band

Because each node-return bit leaves at the height at which it enters (bit i at the same height on
both edges, in steps of 0.17 um with the valid on top), copies that abut west to east can pass the
bus straight through. The chip may also route it around the block.

Descriptor index of a lookup
============================

The intersection unit forms the descriptor index of each lookup outside the block. It must use the
rule of the interface specification, section Leaf port: triangle t0 + k of a leaf uses descriptor
d0 + k, where t0 is the leaf's triangle base and d0 its micromap array base. A lookup that indexes
the array by triangle instead (d0 + t) names lines that the leaf never requests, and it misses.
The rule is stated here for the owners of the traversal and intersection units to confirm at
integration. It has not been confirmed with them yet.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``scan_shift``
     - notes
   * - ``clk``
     - 870 ps
     - 10 ns
     - core clock, shared with the L1 and traversal unit ports
   * - ``pclk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``, no phase relation assumed
   * - ``rst_n``
     - low at least 16 ``clk`` and 3 ``pclk`` cycles (30 ns)
     - low at least 160 ns
     - asynchronous assertion, released through a synchronizer inside. The L1 must share it and
       drop in it every request, credit and fill it holds for the block
   * - ``presetn``
     - low at least 3 ``pclk`` and 3 ``clk`` cycles (30 ns)
     - low at least 30 ns
     - APB side only
   * - ``scan_en``
     - held at 0
     - held at 1
     - static in each mode

Both clocks must run during either reset. The minimum lengths are derived in the interface
specification, section Resets. The raw resets drive only the block's reset synchronizers, and the
block constrains their path from the pin to one core period.

Timing budgets of the neighbours
================================

Every port is registered inside the block, so a neighbour has the rest of the cycle. The figures
are the port delays that the block is closed against, measured from the mean arrival of the clock
at the block's port registers. The Liberty views carry the block's clock insertion delay, so the
chip's timing sees the true latency.

.. list-table::
   :header-rows: 1

   * - interface
     - neighbour's input path (to our pin)
     - neighbour's output path (from our pin)
     - load on our outputs
   * - leaf
     - 350 ps
     - 350 ps (``leaf_ready``)
     - 5 fF
   * - lookup 0 to 3
     - 390 ps
     - 390 ps
     - 5 fF
   * - L1 requests, credits and fill
     - 435 ps
     - 435 ps
     - 10 fF
   * - node-return in
     - 475 ps
     -
     -
   * - node-return out
     -
     - 435 ps
     - 5 fF
   * - scan in and out
     - 435 ps
     - 435 ps
     - 10 fF
   * - APB (``pclk``)
     - 4 ns
     - 4 ns
     - 5 fF

- Every input is assumed to be driven by a cell at least as strong as ``BUFx4_ASAP7_75t_L``.
- Every minimum delay is 0 ps. The block meets hold at its inputs with that, so a neighbour's
  data may change right after the clock edge.
- The clock uncertainty is 26 ps for setup and 8 ps for hold on both clocks. Any skew between the
  chip's clock at the neighbour and at the block beyond that must come out of the neighbour's share.
- The APB port waits for the core through a handshake, so an access takes a few ``pclk`` cycles.
  The APB master must allow wait states. It may start an access in the first ``pclk`` cycle after
  ``presetn`` rises.
- The L1 must return exactly one fill for each request. The block drops a repeated fill only
  while the first copy is still in its fill skid.

Power feed
==========

The block has no power ring and no supply pins at its edges. It is fed only by the chip's power
bumps, which land on its M7 straps.

- Bumps sit on a 40 um grid with VDD and VSS alternating as a checkerboard.
- The block's bump sites are fixed by its phase. The lattice is centred on the die, with a VDD bump
  at the south-west site. For the place1 die the first site is about (15.0, 18.6) um from the
  die's south-west corner, which gives 8 columns and 4 rows of sites, 16 of each net. Any die from
  280 to 320 um wide and 120 to 160 um high has the same counts. The phase is fixed with the
  outline at RTL freeze.
- Under every bump column the block has a VDD strap and a VSS strap side by side on M7, so each bump
  lands on a strap of its own net.
- The static IR drop is held to 3% of 0.7 V, 21 mV, from the bump's landing point on M7 to the
  cells. The block takes the whole 3% because the bumps land on its own straps. If the chip puts
  any grid or routing between a bump and the block, that drop adds to the block's, and the limit
  must be shared out and the block's part lowered.

Placement of the copies
-----------------------

Every copy must see the same net on each of its sites. Two copies in the same orientation (R0) may
therefore have origins that differ by (40m, 40n) um only with m + n even. A step of 40 um across
or up alone swaps VDD and VSS.

- A regular array that holds the place1 die steps by 320 um across (m = 8) and 160 um up
  (n = 4), which leaves about 10 um and 3 um between copies. The 96 copies can stand, for example,
  as 12 by 8 copies in 3.84 x 1.28 mm. A chip that needs wider gaps can step by 360 um across
  (m = 9) and 200 um up (n = 5).
- With 8 columns and 4 rows, a copy turned by 180 degrees (R180) keeps its sites on the same nets,
  because the lattice is centred and both counts are even. Copies mirrored about either axis (MY,
  MX) swap the nets and must not be used. Both statements depend on the frozen outline's column
  and row counts and must be checked again at RTL freeze.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed block, M1 to M7, with the macros' layouts merged. No shape above M7
   * - LEF
     - abstract on the seven-layer stack: outline, signal pins on M4 and M5 at the edges, VDD
       and VSS on the M7 straps, obstructions on M1 to M7
   * - Liberty
     - one timing model per corner, SS (0.63 V, 100 C) for setup and FF for hold, with the port
       timing and clock insertion of the routed block, and a typical one for power
   * - netlist
     - the final routed Verilog netlist, with the 18 macros as instances
   * - SPEF
     - parasitics of the routed block per corner
   * - SDC
     - the block's constraints for the ``func`` and ``scan_shift`` modes

The Makefile builds these views from the routed database. They are not built yet, because the flow
reaches placement and global route so far, and the global route still overflows. The SRAM and
register-file macros have typical views only, so every timing figure in the Liberty views that
involves a macro is an estimate.

What is measured and what is not
================================

The placed runs and the bench measured the following, and the run records in runs/ carry them.

- Cell count and area, about 106,600 cells synthesized and 16,300 to 17,200 um2 of placed cell
  area, and the place1 outline above.
- Setup timing at placement, at SS with ideal clocks. place7 meets setup at +14.8 ps, and hold at
  placement is +31.1 ps.
- Lookup latency and rates and the candidate rate, from the bench (interface specification,
  section Rates).

Nothing below has been measured yet.

- The frozen die and core size, and with them the bump phase and copy pitch. They are fixed at RTL
  freeze.
- A routed layout. Every placed run still overflows at global route, and no clock tree or
  detailed route has been made.
- Timing at the ports and inside after routing, including the SRAM read cycle, from the routed
  runs and sign-off.
- Power (estimated at about 87 mW at TT, 20.2 mW of it in the macros) and static IR drop
  (estimated at 12 to 17 mV), from the sign-off run with the bench's workload activity.
- Clock insertion delay and the port timing in the Liberty views, from the routed run.
