============================
Fetlar-PFU integration notes
============================

Fetlar-PFU is delivered as one hard block, ``fetlar_pfu``, and the chip carries 96 copies of it,
one per ray-tracing core. Each copy sits between the traversal unit to its north, the L1 to its
south and the neighbours of the node-return bus to its west and east. It is built in ASAP7 on the
kit's stack with M8, M9, V7 and V8 removed, so it uses M1 to M7 and leaves nothing above M7. Power
comes in on M7 straps directly under the chip's bumps.

The RTL is frozen at commit ed3f19f. Its netlist holds 110,124 cells after synthesis, 17,098 of
them flops, and about 135,000 with taps after placement, well above the 80,000 of the architecture
plan, because the four prefetch lanes that the candidate rate needs stay in. The outline is frozen
with that netlist. The core is 306.774 x 153.36 um, and with a margin of 2.16 um on every side the
die is 311.094 x 157.68 um. Every dimension below is given for that die, from its south-west
corner. Port behaviour is in the interface specification, and the floorplan and its derivations
are in the specification, section Floorplan.

Ports, edges and layers
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - interface
     - edge
     - layer
     - window on the edge (um)
   * - leaf
     - north
     - M5
     - x 4.2 to 97.4, over the block's west region
   * - lookup 0 to 3
     - north
     - M5
     - four windows of 48.4 east of the leaf port, from x 101.4 to 306.9, port 0 westmost
   * - L1 requests 0 and 1
     - south
     - M5
     - x 4.2 to 97.4
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 101.4 to 130.7, under the westmost descriptor bank
   * - L1 fill
     - south
     - M5
     - x 175.5 to 306.9
   * - node-return in
     - west
     - M4
     - y 4.2 to 153.5, the core height less 2 um at each end, in bit order
   * - node-return out
     - east
     - M4
     - y 4.2 to 153.5, in bit order, at the same heights as the inputs
   * - APB, ``pclk``, ``presetn``
     - east
     - M4
     - y 129.8 to 153.5, above the macro band

Because each node-return bit leaves at the height at which it enters (bit i at the same height on
both edges, in steps of 0.26 um with the valid on top), copies that abut west to east can pass the
bus straight through. The chip may also route it around the block. The exact pin positions are
those of the LEF view.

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
  at the south-west site. For the frozen die the first site is at (15.547, 18.84) um from the die's
  south-west corner, which gives 8 columns and 4 rows of sites, 16 of each net. The phase is frozen
  with the outline.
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

- A regular array steps by 320 um across (m = 8) and 160 um up (n = 4), which leaves 8.906 um and
  2.32 um between copies. The 96 copies can stand, for example, as 12 by 8 copies in
  3.84 x 1.28 mm. A chip that needs wider gaps can step by 360 um across (m = 9) and 200 um up
  (n = 5), which leaves 48.906 um and 42.32 um.
- With 8 columns and 4 rows, a copy turned by 180 degrees (R180) keeps its sites on the same nets,
  because the lattice is centred and both counts are even. Copies mirrored about either axis (MY,
  MX) swap the nets and must not be used.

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

``make views`` builds these views from the routed database of the ECO stage, and route6 built
them. The detailed route does not close yet (route6 rests at 22,810 router violations after the
ECO stage), so the GDS, the LEF and the netlist are those of a layout with shorts. Extraction
refuses such a layout, so the flow takes the SPEF from an extraction with connection faults
allowed. Its shorted nets carry wrong parasitics, so every timing view built on it is an estimate.
The SRAM and register-file macros have typical views only, so every timing figure in the Liberty
views that involves a macro is an estimate as well.

What is measured and what is not
================================

The runs and the bench measured the following, and the run records in runs/ carry them. Run route6
is the committed flow on the frozen netlist and the committed floorplan (tag stores in the pair
gap).

- The frozen netlist and outline above, with 14,414.6 um2 of standard cells and 59.9% utilization
  at the floorplan.
- Timing at placement with ideal clocks, with setup +31.2 ps at SS and hold +28.5 ps.
- The clock tree, with setup +9.3 ps at SS, hold +4.4 ps at FF and 37.1 ps of skew on ``clk``,
  which grows to 140.0 ps after routing.
- Detailed routing and the ECO stage. The router ends at 17,755 violations after 6 iterations and
  the ECO stage at 22,810, most of them at channel 1.
- Timing after the ECO stage, on the flow's extraction with connection faults allowed, with setup
  -103.6 ps at SS and hold -15.1 ps at FF.
- The first whole sign-off run, on route6's layout. It reads setup -94.1 ps at SS and hold
  -17.2 ps at FF on its own extraction, finds 952 shorts in LVS
  and slew over the limit on 48 pins at SS, and passes static IR drop with 2.56% on VDD and 2.77%
  on VSS. Its timing audit did not finish within the command's 60 minutes.
- Lookup latency and rates and the candidate rate, from the bench (interface specification,
  section Rates).

Nothing below has been measured yet.

- A detailed route that closes, and with it a SPEF without shorted nets.
- Setup and hold after routing on extracted parasitics of a clean layout, including the SRAM read
  cycle and the port paths.
- Clock insertion delay and the port timing in the Liberty views of a closed route.
