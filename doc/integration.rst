============================
Fetlar-PFU integration notes
============================

Fetlar-PFU is delivered as one hard block, ``fetlar_pfu``, and the chip carries 96 copies of it,
one per ray-tracing core. Each copy sits between the traversal unit to its north, the L1 to its
south and the neighbours of the node-return bus to its west and east. It is built in ASAP7 on the
kit's stack with M8, M9, V7 and V8 removed, so it uses M1 to M7 and leaves nothing above M7. Power
comes in on M7 straps directly under the chip's bumps.

The RTL was first frozen at commit ed3f19f, and its outline with it. The second RTL freeze, at
commit c6554d6, cuts each crossbar word down to the owner port's fields at the bank, feeds the bank
write registers over two write data buses, one for each half of the band, and stands the
descriptor row as D2 D3 D0 D1 from the west under I0 to I3 (specification, sections Bank frame and
slot map, Fill skid to bank writes and Size). The ports and the outline did not change. The core
is 306.774 x 153.36 um, and with a margin of 2.16 um on every side the die is 311.094 x 157.68 um.
Every position below is given for that die, from its south-west corner. Port behaviour is in the
interface specification, and the floorplan and its derivations are in the specification, section
Floorplan.

The views and the figures in these notes come from run route11, the first layout whose detailed
route closes (the RTL and flow files of commit c6554d6, which the merge 4878d7e brought to main
unchanged), unless a figure names another run. After the ECO stage route11 has no router
violation, its extraction needs no connection faults allowed, and it meets setup by 18.4 ps at SS
and hold by 15.1 ps at SS and 7.1 ps at FF.

Route11 is not signed off:

- The whole sign-off has not been run on it. Of sign-off's checks only slack and electrical have
  run on route11's layout, and they pass every item. DRC, LVS, power, IR drop and the other checks
  have no result on route11.
- The last whole sign-off ran on route6's layout (commit a0469ac), passed 18 checks, among them
  static IR drop, power, the bench, gate-level simulation, equivalence and coverage, and ended
  SIGNOFF FAIL with routing, DRC, LVS, slack, electrical and the timing audit open. The power and
  IR drop figures below are route6's sign-off figures. Route11's come from the whole sign-off run
  on the release layout, which has not ended.
- The macros have typical timing views only, so every timing figure that involves a macro is an
  estimate.

The last section lists what is not signed off.

Pins by edge and layer
======================

The positions are the pin centres along the edge in the LEF view of route11, grouped by
scripts/flow/pin_groups.py. The project's LEF abstract check (``make check-lef-abstract``) finds
every pin of that view at its floorplan place.
Against route10, the pins of lookup ports 1 and 2, of the L1 request ports and of the fill port
stand at other places in their windows, and every other group is where it was. The windows are in
the specification, section Pins.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 8 36

   * - ports
     - edge
     - layer
     - pins
     - position along the edge (um)
   * - ``leaf_valid``, ``leaf_ready``, ``leaf_record[127:0]``
     - north
     - M5
     - 130
     - x 4.2 to 97.4
   * - lookup port 0
     - north
     - M5
     - 228
     - x 127.9 to 149.7
   * - lookup port 1
     - north
     - M5
     - 228
     - x 161.6 to 202.1
   * - lookup port 2
     - north
     - M5
     - 228
     - x 206.3 to 246.6
   * - lookup port 3
     - north
     - M5
     - 228
     - x 258.6 to 280.4
   * - L1 requests 0 and 1, with their credits
     - south
     - M5
     - 116
     - x 49.9 to 91.8
   * - ``clk``
     - south
     - M5
     - 1
     - x 106.6
   * - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - south
     - M5
     - 33
     - x 101.4 to 130.5 (``scan_en`` at 115.8)
   * - ``rst_n``
     - south
     - M5
     - 1
     - x 130.6
   * - ``l1_fill_valid``, ``l1_fill_ready``, ``l1_fill_tag``, ``l1_fill_data``
     - south
     - M5
     - 522
     - x 175.5 to 252.3
   * - ``node_return_in_valid``, ``node_return_in_data[575:0]``
     - west
     - M4
     - 577
     - y 4.3 to 153.4, in bit order, valid on top
   * - ``node_return_out_valid``, ``node_return_out_data[575:0]``
     - east
     - M4
     - 577
     - y 4.3 to 153.4, at the heights of the inputs
   * - APB, ``pclk`` (y 139.5), ``presetn`` (y 139.6)
     - east
     - M4
     - 83
     - y 129.9 to 139.6, between the node-return pins

Every node-return bit leaves at the height at which it enters (bit i at the same height on both
edges, in steps of about 0.26 um), so copies that abut west to east can pass the bus straight
through. The chip may also route it around the block. The VDD and VSS pins are the block's M7
straps, 54 of each net, and the LEF gives no supply pin at an edge.

Port budgets and registers
==========================

Every port is registered at the block edge, so a neighbour has the rest of the cycle. The
budgets are the port delays that the block is closed against, in both modes. They are measured
from the mean clock arrival at the block's registers: the SDC refers every port delay to the
register nearest that mean. Every minimum delay is 0 ps. The port registers are those that the
port clock script (below) finds at the ends of the port paths of route11.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 8 54

   * - interface
     - outside, in
     - outside, out
     - load
     - port registers (unit, region)
   * - leaf
     - 350 ps
     - 350 ps
     - 5 fF
     - 73 registers of ``u_stream_allocator``, west region. Bits ``[127:72]`` of the record are
       not read
   * - lookup 0 to 3
     - 390 ps
     - 390 ps
     - 5 fF
     - 69 query and 163 result registers in each ``u_lookupN``, north strip
   * - L1 requests and credits
     - 435 ps
     - 435 ps
     - 10 fF
     - 2 credit and 114 request registers of ``u_inflight_table``, west region
   * - L1 fill
     - 435 ps
     - 435 ps
     - 10 fF
     - 1,046 registers of ``u_fill_unit``, most of them the fill skid, south strip.
       ``l1_fill_valid`` also reaches the enables of the two skid clock gates
   * - node-return in
     - 475 ps
     -
     - 5 fF
     - 577 stage-1 registers of ``u_node_return_pipe``, each against the west edge at its pin's
       height. ``node_return_in_valid`` also reaches the enable of the stage-1 clock gate
   * - node-return out
     -
     - 435 ps
     - 5 fF
     - 577 stage-2 registers, each against the east edge at its pin's height
   * - APB on ``pclk``
     - 4 ns
     - 4 ns
     - 5 fF
     - 47 input and 34 output registers of ``u_apb_interface``, east region
   * - scan in and out
     - 435 ps
     - 435 ps
     - 10 fF
     - the first flop of each chain, and the last behind its scan-out gate and port buffer.
       Chain 15 is on ``pclk``

- Every input is assumed to be driven by a cell at least as strong as ``BUFx4_ASAP7_75t_L``. The
  clock, reset and ``scan_en`` pins get the same driver and no delay.
- The clock uncertainty is 26 ps for setup and 8 ps for hold on both clocks. Skew between the
  chip's clock at a neighbour and the block's mean arrival beyond that must come out of the
  neighbour's share.
- The raw resets go only to the block's reset synchronizers, and the block bounds their path from
  the pin to 870 ps.
- The APB port waits for the core through a handshake, so an access takes a few ``pclk`` cycles.
  The APB master must allow wait states. It may start an access in the first ``pclk`` cycle after
  ``presetn`` rises.
- The L1 must return exactly one fill for each request. The block starts with 8 credits on each
  request port after the core reset, so the L1 must take 8 requests on each port before it returns
  a credit. The block drops a repeated fill only while the first copy is still in its fill skid.

Clock arrival and hold margin
=============================

We measured the clock tree of route11 in sta with scripts/flow/port_clocks.tcl, on the final
netlist and its SPEF with one corner's libraries loaded per session, under the functional SDC with
propagated clocks. The three tables of this section come from those sessions at SS, TT and FF. An
arrival is the mean of the early and late arrival under the 5% OCV, from the edge at the clock
pin. Clock gates are not counted as sinks, and the 18 macros, which have clock buffers of their
own, are given apart.

.. list-table:: Clock insertion delay of route11 (ps)
   :header-rows: 1

   * - corner
     - ``clk`` registers, min
     - mean
     - max
     - ``clk`` macros, mean
     - ``pclk`` registers, mean
   * - SS
     - 318.1
     - 346.5
     - 432.8
     - 310.5
     - 208.1
   * - TT
     - 230.1
     - 252.6
     - 319.2
     - 228.0
     - 159.4
   * - FF
     - 180.6
     - 199.6
     - 255.4
     - 181.9
     - 130.9

The register figures include the bank write registers, whose clock a chain of buffers ahead of
their clock gates makes at least 60 ps late at SS on purpose. The macros are clocked ahead of the
register mean on purpose (data banks and tag-store reads aimed 30 ps early, tag-store writes 60 ps
early). In this measure the macro mean lies 36.0 ps ahead of the register mean at SS and 17.7 ps
ahead at FF.

The chip's clock tree should treat each copy's ``clk`` pin as a sink with the mean insertion
above, because the port budgets are taken from that mean. The Liberty views of route11 carry the
insertion as clock tree path arcs on ``clk``, and their minimum period for ``clk`` is 851.8 ps at
SS, 674.4 ps at TT and 593.9 ps at FF, under the 870 ps period at every corner. The project's
Liberty view check (``make check-liberty-model``) passes on these views at all three corners. Their
port arcs lie within 5.7 ps of the block's own port timing (hold of ``leaf_valid`` at SS), and the
``scan_out`` ports, which are constant while ``scan_en`` is held at 0, have no arc. The registers
behind each interface sit at their own mean, up to about 24 ps from the mean of the block (the
node-return inputs at SS), and the slacks below include that.

.. list-table:: Mean clock arrival at the port registers of route11 (ps)
   :header-rows: 1

   * - port registers
     - SS
     - TT
     - FF
   * - leaf in
     - 324.0
     - 235.4
     - 185.2
   * - ``leaf_ready``
     - 323.4
     - 235.0
     - 185.0
   * - lookup in
     - 351.0
     - 257.6
     - 205.1
   * - lookup out
     - 350.8
     - 256.1
     - 202.7
   * - L1 credits
     - 341.5
     - 248.5
     - 196.7
   * - L1 requests out
     - 329.3
     - 240.6
     - 190.5
   * - L1 fill in
     - 342.1
     - 248.2
     - 196.0
   * - ``l1_fill_ready``
     - 354.1
     - 259.2
     - 206.4
   * - node-return in
     - 322.4
     - 234.4
     - 185.0
   * - node-return out
     - 323.4
     - 237.4
     - 189.0
   * - APB in (``pclk``)
     - 210.1
     - 161.1
     - 132.4
   * - APB out (``pclk``)
     - 207.0
     - 159.0
     - 131.0
   * - scan in, ``clk`` chains
     - 336.9
     - 245.8
     - 194.8
   * - scan in, ``pclk`` chain
     - 203.8
     - 155.6
     - 127.7

.. list-table:: Worst port slack of route11 against the budgets, on the flow's extraction (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at SS
     - hold at TT
     - hold at FF
   * - leaf in
     - 119.6
     - 54.3
     - 34.0
     - 21.1
   * - ``leaf_ready``
     - 315.0
     - 133.4
     - 83.8
     - 56.4
   * - lookup in
     - 96.7
     - 69.7
     - 37.2
     - 17.5
   * - lookup out
     - 93.5
     - 134.9
     - 85.0
     - 57.3
   * - L1 credits
     - 156.4
     - 81.4
     - 53.5
     - 34.2
   * - L1 requests out
     - 140.2
     - 105.3
     - 68.0
     - 47.5
   * - L1 fill in
     - 41.6
     - 23.5
     - 17.0
     - 7.0
   * - ``l1_fill_ready``
     - 140.3
     - 206.3
     - 142.7
     - 104.9
   * - node-return in
     - 50.1
     - 45.1
     - 25.7
     - 14.4
   * - node-return out
     - 154.7
     - 89.7
     - 59.4
     - 42.3
   * - APB in
     - 5,533.8
     - 46.4
     - 25.5
     - 13.9
   * - APB out
     - 5,345.9
     - 253.6
     - 166.2
     - 114.6
   * - scan in, ``clk`` chains
     - 97.3
     - 63.8
     - 40.8
     - 25.2
   * - scan in, ``pclk`` chain
     - 9,386.5
     - 42.7
     - 30.6
     - 22.8

Every port path meets setup at SS and hold at every corner, and the worst setup path of the block
lies inside it, from stage 1 to stage 2 of the node-return pipe (+18.4 ps at SS after the ECO
stage). The same script under the layout tool's timer gives the same clock arrivals within 0.1 ps
and the input slacks within 1.2 ps, but reads the ``clk`` output slacks 13 to 37 ps lower. The
tables keep the sta figures. Sign-off's slack check, on its own extraction of route11's layout,
reads the worst port paths within 9 ps of them:

- input hold at FF +5.4 ps (``l1_fill_data[364]``), against +7.0 ps in the table;
- output setup at SS +102.0 ps (``lookup3_ready``), against +93.5 ps;
- output hold at FF +41.8 ps (``node_return_out_data[337]``), against +42.3 ps.

The scan outputs are held at 0 in the functional mode, and their paths were not measured here.
Sign-off times them in the ``scan_shift`` mode, where its slack check gives every output at least
5.38 ns of setup slack at SS and 41.8 ps of hold slack at FF.

The hold margin that the top must leave follows from the FF column and sign-off's figures.

- Inputs. Every input meets hold at FF with the minimum input delay of 0 and the 8 ps of hold
  uncertainty, so a copy needs no input held past the block's mean clock arrival. Any further
  skew by which a neighbour's clock leads the block's mean arrival must stay below 5.4 ps at the
  L1 fill inputs and below 13.9 ps at every other input.
- Outputs. An output changes at the earliest 237.4 ps after the edge at the ``clk`` pin at FF
  (the node-return outputs), 38 ps after the block's mean arrival, and the output hold slack is
  at least 41.8 ps at FF. A neighbour's hold time plus the skew by which its clock lags the
  block's mean arrival must stay below 41.8 ps at the node-return outputs, below 47.5 ps at the
  L1 request ports and below 56.4 ps at every other ``clk`` output.

Node-return bus
===============

The node-return outputs equal the inputs delayed by exactly two ``clk`` cycles. A beat sampled at
the input pins at edge k is at the output pins after edge k + 2, between 237.4 ps (FF, early) and
624.1 ps (SS, late) after that edge at the ``clk`` pin. A chain of copies therefore adds two
cycles per copy. During the core reset, and in the two cycles after the core leaves it, the out
valid is 0, and beats that enter during the reset are dropped. A beat followed by an idle cycle
leaves exactly once.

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
   * - ``scan_en``
     - held at 0
     - held at 1
     - static in each mode

Both resets are active low, asserted asynchronously and released inside the block through its
own reset synchronizers. The core leaves reset at most 3 ``clk`` cycles after ``rst_n`` rises.
Both clocks must run during either reset. No port accepts a transfer while the logic behind it is
in reset. The derivation of the lengths is in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - reset
     - what it does alone
     - minimum low time
   * - ``rst_n``
     - Resets the core domain: configuration, status and counters, the in-flight entries (all
       free, 8 credits on each request port), the streams, the valid flags, the fill skid, the
       lookup pipelines and the node-return stages. The ready outputs and the result and request
       valids are low. Every APB access, also one pending at the reset, ends at once with
       PSLVERR and PRDATA 0 and writes nothing. The APB side is not reset. The L1 shares this
       reset and must drop in it every request, credit and late fill that it holds for the block
     - 16 ``clk`` cycles and 3 ``pclk`` cycles: 30 ns in ``func``, 160 ns in ``scan_shift``
   * - ``presetn``
     - Resets the APB side only, its handshake and read-data holding register. An access in
       progress is aborted, and a write in it is performed once or not at all. ``apb_pready``
       is 0 while the reset is low, and the next access waits until the core has closed the
       aborted handshake. Configuration and core state are unchanged
     - 3 ``pclk`` cycles and 3 ``clk`` cycles: 30 ns in both modes

The two resets may come in any order and overlap, and each then does what it does alone.

Scan chains
===========

The block has 16 scan chains, and ``scan_in[i]`` and ``scan_out[i]`` belong to chain i. In the
``scan_shift`` mode both clocks run at 10 ns with ``scan_en`` high, which also opens every clock
gate. The reset synchronizers and the first stages of the synchronizers are not on the chains.

.. list-table:: Scan chains of route11
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - shift at 100 MHz
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12 and 13
     - ``clk``
     - 1,130
     - 11.30 us
   * - 2, 5, 8, 11 and 14
     - ``clk``
     - 1,131
     - 11.31 us
   * - 15
     - ``pclk``
     - 128
     - 1.28 us

A full load or unload takes 1,131 shift cycles, 11.31 us at 100 MHz, set by the longest chain.
The lengths are those that the project's scan shift check (``make check-scan-shift``) traced in
route11's final netlist, and they match the stitching report of its place stage. The check then
shifted 256 bits through each of the 16 chains with the resets released, and every chain passed.
Every ``scan_out`` pin of route11 is driven by a port buffer behind its chain's scan-out gate.
Sign-off's scan shift check last ran on route6's final netlist and has not run on route11's.

Descriptor index of a lookup
============================

The intersection unit forms the descriptor index of each lookup outside the block. It must use the
rule of the interface specification, section Leaf port: triangle t0 + k of a leaf uses descriptor
d0 + k, where t0 is the leaf's triangle base and d0 its micromap array base, both set by the
traversal unit in the leaf record. A lookup that indexes the array by triangle instead (d0 + t)
names lines that the leaf never requests, and it misses. The traversal and intersection units
have not confirmed this rule, so it stays open, as the design review's finding R2-5 records.

Power feed
==========

The block has no power ring and no supply pins at its edges. It is fed only by the chip's power
bumps, which land on its M7 straps. The power and IR drop figures in the table below are route6's
sign-off figures, from the whole sign-off run on route6's layout. They were not measured on
route11, whose grid the flow draws from the same settings. Route11's power and IR drop figures
come from the whole sign-off run on the release layout, which has not ended.

.. list-table:: Power and IR drop, route6's sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - workload power at TT
     - 65.7 mW, with the activity of the bench's workload run, of which 21.5 mW in the macros
       (20.2 mW at the figures of the targets) and 8.5 mW in the clock network. 96 copies take
       about 6.3 W
   * - block's own static IR drop
     - 2.56% on VDD (17.9 mV) and 2.77% on VSS (19.4 mV) of 0.7 V, from the bump landing points
       on M7 to the cells
   * - left to the chip's grid
     - 0.44% on VDD (3.1 mV) and 0.23% on VSS (1.6 mV) of the 3% limit
   * - bump pitch and pattern
     - 40 um, VDD and VSS alternating as a checkerboard
   * - bump phase
     - (15.547, 18.84) um, the south-west site, a VDD bump, frozen with the outline

The 3% limit holds from the bump to the cell, and the drops of the levels add. The block's grid
takes the figures above, so any grid, via stack or routing that the chip puts between a bump and
the block's M7 straps may drop no more than what is left.

The bump lattice is centred on the die and has 8 columns and 4 rows of sites, 16 of each net.
Site (i, j) lies at x = 15.547 + 40i and y = 18.84 + 40j um, for i = 0 to 7 and j = 0 to 3, and
carries VDD where i + j is even and VSS where it is odd. Under every bump column the block has a
VDD strap and a VSS strap side by side on M7, centred at x = 14.976 + 40i and 15.616 + 40i um in
route11's LEF, so each bump lands on a strap of its own net. The feed points, which sign-off's IR
analysis takes as sources, lie on the east edge of those straps at the bump rows.

.. list-table:: Feed points on M7 (um)
   :header-rows: 1

   * - net
     - x
     - y
   * - VDD
     - 15.248, 95.248, 175.248, 255.248
     - 18.84, 98.84
   * - VDD
     - 55.248, 135.248, 215.248, 295.248
     - 58.84, 138.84
   * - VSS
     - 15.888, 95.888, 175.888, 255.888
     - 58.84, 138.84
   * - VSS
     - 55.888, 135.888, 215.888, 295.888
     - 18.84, 98.84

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
     - one timing model per corner, SS (0.63 V, 100 C) for setup, FF for hold and TT, with the
       port timing and clock insertion of the routed block, written one corner per session
   * - netlist
     - the final routed Verilog netlist, with the 18 macros as instances
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints for the ``func`` and ``scan_shift`` modes

``make views`` builds these views from the routed database of the ECO stage, and route11 built
them. Its detailed route ends the ECO stage with no router violation, so the GDS, the LEF and the
netlist are those of a layout without shorts, and the SPEF comes from an extraction that needed
no connection faults allowed. The macros' typical-only views still make every timing figure that
involves a macro an estimate.

What is not signed off
======================

Route11 has not been through the whole sign-off. Sign-off's slack and electrical checks, run
alone on its layout, pass every item in both modes and at every corner: setup +29.5 ps (stage 1
to stage 2 of the node-return pipe at SS) and hold +5.4 ps on sign-off's own extraction, slew and
capacitance within their limits, and a buffer at every port. From the flow's reports after the
ECO stage and the project's own checks on route11:

- Routing. No router violation and no unrouted net. The ECO stage repairs the 7 violations with
  which the route stage ends (run record route11).
- Setup and hold. Setup +18.4 ps at SS, worst from stage 1 to stage 2 of the node-return pipe.
  Hold +15.1 ps at SS and +7.1 ps at FF.
- Clock tree. With the planned lateness of the bank write registers taken off, the ``clk`` skew is
  57.0 ps after the tree, 64.5 ps after routing and 65.0 ps after the ECO stage, inside the 87 ps
  of the project's check (``make check-clock-tree`` on each stage's clock report). The macros
  stand at most 72.2 ps ahead of the register mean, inside the same limit, and the ``pclk`` skew
  is 13.3 ps.
- Electrical. The flow's report after the ECO stage lists no pin over its limits. Sign-off's worst
  slew is 0.310 ns at SS against 0.32 ns.
- Size. The locked cell count of 160,000 is twice the planned 80,000, and this is the one row left
  in sign-off's pending list. The block has 106,253 synthesized cells, 130,157 placed with taps
  and 138,414 after the ECO stage.

The pending rows for routing, DRC, LVS, slack and electrical went on route11's router result and
on sign-off's slack and electrical checks. Of the misses that the whole sign-off found on route6's
layout, the router violations (22,810) are gone by the router's own count, and the slack (setup
-94.1 ps, hold -17.2 ps) and slew (48 pins) misses by sign-off's checks on route11. DRC (faults on
103 of 512 windows) and LVS (952 shorts) have not run on route11's layout.

These figures were not measured at all:

- the whole sign-off of route11, among it DRC, LVS, sign-off's parasitics and corners checks, the
  gate-level simulation and scan shift on its netlist, equivalence, power and IR drop;
- setup and hold of the paths through the macros with views of the SS and FF corners, since the
  macros have typical views only;
- the scan output paths one by one in the ``scan_shift`` mode, since sign-off's slack check gives
  only the worst output of that mode.
