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
write registers over two write data buses, one for each half of the band, and stands the descriptor
row as D2 D3 D0 D1 from the west under I0 to I3 (specification, sections Bank frame and slot map,
Fill skid to bank writes and Size). Release 1.1 adds clock gates to that RTL. The equivalence tool
proves 1.1's synthesized netlist equal to the RTL of release 1.0 (commit 997d72f) with ``scan_en``
held at 0 (run record gate3), and the ports and the outline did not change. The core is 306.774 x
153.36 um, and with a margin of 2.16 um on every side the die is 311.094 x 157.68 um. Every position
below is given for that die, from its south-west corner. Port behaviour is in the interface
specification, and the floorplan and its derivations are in the specification, section Floorplan.

The views and the figures in these notes come from the layout of run faults5, built from commit
5a24f0d, unless a figure names another run. Its RTL mends the six port faults of the
specification, section Release 1.2. Its flow is that of release 1.1: pins2 of run record gate3
(clock gates from the RTL and from synthesis, a clock tree of BUFx8 and BUFx12 alone, every
signal pin fixed at 1.0's place) followed by the drop-in ECO stage of run record dropin1, which
works towards the port arcs of 1.0's views. The stage puts in buffers and swaps the Vt flavors of
cells that serve a single port, and it may give a faster flavor to a cell on an input's worst
setup path that serves other paths too. It also times the raw resets. Two changes to that flow
came with 1.2. Placement holds the APB input registers in a region by the APB pins (run record
faults2). The ECO stage clocks most ``pclk`` registers and the core reset synchronizer later on
purpose, and moves one ``pclk`` register by ``scan_in[15]`` as the head of chain 15, on the
routed layout before its repair (run record faults5). After the drop-in ECO stage faults5 has no
router violation and no unrouted net, and it meets setup by 21.4 ps at SS and 195.3 ps at FF and
hold by 17.1 ps at SS and 4.3 ps at FF.

Figures of the earlier releases are kept where a comparison helps, and are named by their
layouts. Dropin1 is the layout of release 1.1 (commit ac5e758, whose release runs rebuilt run
dropin1's layout of commit 532477d byte for byte, run record release4), and route12 is the
layout of release 1.0 (run records route12 and release2). The section Drop-in for release 1.0
lists the port arcs in which faults5 asks more of the top than 1.0.

Faults5 is signed off. The recorded sign-off run on its build (``make signoff`` with the record
option, run record faults5) ended SIGNOFF PASS with 28 checks passed in both modes, and the
project's own checks passed after it. Its figures, beside those of faults2 and of 1.1's release
runs on dropin1 (run record release4, the same as in the recorded run candidate1 on 532477d):

- Static IR drop and power. 1.85% on VDD (13.0 mV) and 1.92% on VSS (13.4 mV) against the 3%
  limit, at 49.19 mW at TT (faults2: 1.85% and 1.92% at 49.18 mW; dropin1: 1.87% and 1.92% at
  47.2 mW; route12: 2.05% and 2.10% at 61.0 mW).
- Slack. Setup +31.0 ps at SS and hold +2.8 ps at FF on sign-off's own extraction, in both modes
  and at every corner (faults2: +27.4 ps and +3.3 ps; dropin1: +5.6 ps and +5.6 ps; route12:
  +42.2 ps and +7.8 ps). The worst setup path runs from ``u_stream_scheduler.outcome_stream[13]``
  to lane 3's room register, and the worst hold path is a scan input of the fill skid, from
  ``gen_skid[1].entry_data[156]`` to ``gen_skid[0].entry_data[439]``.
- Electrical. Worst slew 0.2898 ns at SS against 0.32 ns (faults2: 0.2897 ns; dropin1:
  0.2657 ns).
- Clocks. The ``clk`` port registers stand within 30.4 ps of their mean at SS (limit 43.5 ps),
  the ``pclk`` port registers within 64.8 ps (limit 500 ps; the head of chain 15, counted with
  them, is the latest), and the worst clock pin slew is 37.8 ps at TT (faults2: 30.2 ps and
  37.8 ps).
- Routing, DRC (103 of the die's 512 windows) and LVS pass, as do the timing audit's clocks,
  constraints, exceptions and SDC checks.

No release run (``signoff run --release`` on a clean clone) has been made of faults5.

In 1.1's release runs on a clean clone of ac5e758 (run record release4), ``make signoff`` ended
SIGNOFF PASS with 29 checks in both modes and the project's own checks passed after it, and
``signoff run --release`` after it ended SIGNOFF PASS as a release run.

The macros have typical timing views only, so every timing figure that involves a macro is an
estimate.

The release run of 1.0 (commit 7d97d7b, run record release2) rebuilt route12 from a clean clone
and ended SIGNOFF PASS with 29 checks passed.

The last section lists what is not signed off.

Pins by edge and layer
======================

The positions are the pin centres along the edge in the LEF view of faults5, grouped by
scripts/flow/pin_groups.py. From release 1.1 on the floorplan fixes every signal pin at the place
that 1.0's floorplan gave it (specification, section Pins). Faults5's LEF, with its 2,952 signal
pins and the VDD and VSS straps, is byte for byte the LEF of 1.0's views as built from commit
997d72f, so the groups below are route12's. The project's LEF abstract check (``make
check-lef-abstract``) finds every pin of faults5's view at its floorplan place. The windows are in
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
register nearest that mean. Every minimum delay is 0 ps. The budgets and the SDC are 1.0's. The
port registers are those that the port clock script (below) finds at the ends of the port paths of
faults5. Their counts are route12's.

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
       not read. The leaf inputs also reach the enables of six clock gates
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
     - 47 input and 34 output registers of ``u_apb_interface``, east region. The input registers
       but those of ``apb_psel`` and ``apb_penable`` are clocked later than the others on purpose
       (section Clock arrival and hold margin)
   * - scan in and out
     - 435 ps
     - 435 ps
     - 10 fF
     - the first flop of each chain, and the last behind its scan-out gate and port buffer.
       Chain 15 is on ``pclk``, and its first flop stands by ``scan_in[15]`` on the south edge
       (section Scan chains)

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
  a credit. The block drops a repeated fill only until its entry has been allocated 8 more times,
  when the same entry generation comes round and the repeat is taken.

Clock arrival and hold margin
=============================

We measured the clock tree of faults5 in sta with scripts/flow/port_clocks.tcl, on the final
netlist and its SPEF with one corner's libraries loaded per session, under the functional SDC with
propagated clocks. The three tables of this section come from those sessions at SS, TT and FF,
with the same script and timer that gave the figures of faults2, dropin1 and route12 quoted here.
An arrival is the mean of the early and late arrival under the 5% OCV, from the edge at the clock
pin. Clock gates are not counted as sinks, and the 18 macros, which have clock buffers of their
own, are given apart.

.. list-table:: Clock insertion delay of faults5 (ps)
   :header-rows: 1

   * - corner
     - ``clk`` registers, min
     - mean
     - max
     - ``clk`` macros, mean
     - ``pclk`` registers, mean
   * - SS
     - 330.7
     - 365.6
     - 448.2
     - 319.6
     - 202.1
   * - TT
     - 237.2
     - 267.5
     - 333.4
     - 235.5
     - 149.4
   * - FF
     - 183.4
     - 211.3
     - 268.3
     - 187.6
     - 119.6

The register figures include the bank write registers, whose clock a chain of buffers ahead of
their clock gates makes at least 60 ps late at SS on purpose. The macros are clocked ahead of the
register mean on purpose (data banks and tag-store reads aimed 30 ps early, tag-store writes 60 ps
early). In this measure the macro mean lies 46.0 ps ahead of the register mean at SS and 23.7 ps
ahead at FF (faults2: 45.5 ps and 23.5 ps; route12: 38.0 ps and 20.7 ps). The ``clk`` register
mean lies within 0.3 ps of faults2's at every corner, and 15.8 ps later than route12's at SS,
9.6 ps at TT and 4.9 ps at FF.

The ``pclk`` registers stand in two groups on purpose. The APB inputs' hold budgets count from the
``pclk`` registers' mean arrival, so their setup figures in the views can fall only as far as that
mean is late. The ECO stage therefore puts a chain of three ``BUFx4_ASAP7_75t_SL`` ahead of the
clock pin of every ``pclk`` register but the 34 behind the APB outputs, whose outputs a later
clock would make later by as much, and the 2 behind ``apb_psel`` and ``apb_penable``. Those 36
stay at the tree's arrival. In this measure the 95 delayed registers, the APB reset
synchronizer's two among them, are clocked at 221.1 ps at SS, 163.9 ps at TT and 131.6 ps at FF
(means), the 36 on the tree at 150.2, 109.9 and 87.0 ps, and the first flop of chain 15, which
has a chain of three buffers of its own, at 266.8, 195.6 and 154.7 ps. The ``pclk`` mean of the
table lies between the groups, 51.0 ps later than faults2's at SS, 38.8 ps at TT and 32.0 ps at
FF, and within 5.6 ps of route12's. The register nearest it, to which the SDC refers the ``pclk``
port delays, is the earliest of the delayed registers: ``u_apb_interface.address[8]`` at 216.9 ps
at SS and 161.0 ps at TT, and ``u_apb_interface.u_acknowledge_sync.gen_bit[0].u_second`` at
129.6 ps at FF (each session picks its own).

Most registers take their clock through a clock gate. The block has 587 gates, all of them
``ICGx2_ASAP7_75t_R``: 49 written in the RTL (17 of them new in 1.1) and 538 that synthesis made
from register enables of at least 4 bits. 15,731 of the 18,030 flops sit behind a gate, against
14,868 of 17,090 behind 480 gates in dropin1 and 7,334 behind 32 gates in route12 (specification,
section Clock gating). The insertion delays above run through the gates. Every gate's test enable
is ``scan_en``, so every gate is open in the ``scan_shift`` mode. A gate checks its enable at its
own clock pin, which the clock reaches earlier than the flops behind it, and three groups of
inputs end at gate enables: ``l1_fill_valid`` at the two fill skid gates,
``node_return_in_valid`` at the node-return stage-1 gate and the leaf inputs at six gates. The
path from ``l1_fill_valid`` has the least setup slack of any port (below).

The chip's clock tree should treat each copy's ``clk`` pin as a sink with the mean insertion
above, because the port budgets are taken from that mean. That mean is up to 15.8 ps later than
route12's, so a chip tree balanced for 1.0 must be balanced again. The Liberty views of faults5
carry the insertion as clock tree path arcs on ``clk``, and their minimum period for ``clk`` is
848.6 ps at SS, 665.1 ps at TT and 586.3 ps at FF, under the 870 ps period at every corner. At SS
that leaves 21.4 ps, where faults2's views gave 848.6 ps, dropin1's 867.8 ps and route12's
832.1 ps. The project's Liberty view check (``make check-liberty-model``) passes on these views at
all three corners. The worst arc of each bus of more than one port lies within 1.5 ps of the
block's own port timing (``lookup0_result``, late at SS), and the arc of every single port within
4.3 ps (setup of ``lookup3_valid`` at SS). The ``scan_out`` ports, which are constant while
``scan_en`` is held at 0, have no arc. The ``clk`` registers behind each interface sit at their
own mean, up to about 25 ps from the mean of the block (the node-return inputs at SS). The
registers behind the APB outputs stand 51.5 ps ahead of the ``pclk`` mean at SS and 32.4 ps at
FF, and the first flop of chain 15 64.7 ps and 35.1 ps after it. The slacks below include that.

.. list-table:: Mean clock arrival at the port registers of faults5 (ps)
   :header-rows: 1

   * - port registers
     - SS
     - TT
     - FF
   * - leaf in
     - 341.5
     - 249.8
     - 197.1
   * - ``leaf_ready``
     - 343.1
     - 251.8
     - 199.4
   * - lookup in
     - 351.7
     - 257.1
     - 203.1
   * - lookup out
     - 367.6
     - 271.9
     - 217.1
   * - L1 credits
     - 353.8
     - 258.8
     - 204.2
   * - L1 requests out
     - 351.8
     - 255.5
     - 200.0
   * - L1 fill in
     - 373.9
     - 271.7
     - 213.4
   * - ``l1_fill_ready``
     - 359.5
     - 260.6
     - 203.9
   * - node-return in
     - 340.8
     - 250.7
     - 199.3
   * - node-return out
     - 365.4
     - 272.0
     - 218.9
   * - APB in (``pclk``)
     - 214.4
     - 159.2
     - 128.2
   * - APB out (``pclk``)
     - 150.6
     - 110.1
     - 87.2
   * - scan in, ``clk`` chains
     - 358.4
     - 260.9
     - 204.9
   * - scan in, ``pclk`` chain
     - 266.8
     - 195.6
     - 154.7

Against faults2 the ``clk`` groups lie within 0.8 ps at every corner but the L1 fill input
registers, which are 5.8 ps later at SS, 3.6 ps at TT and 2.3 ps at FF. The APB input registers,
whose row counts those of ``apb_psel`` and ``apb_penable`` with the delayed ones, are 65.4 ps
later than faults2's at SS, 49.9 ps at TT and 41.3 ps at FF, the first flop of chain 15 is
114.0, 84.0 and 66.7 ps later, and the APB output registers lie within 1.5 ps of faults2's.
Against route12 the APB input registers are 16.8 ps later at SS, 8.7 ps at TT and 5.2 ps at FF,
and the APB output registers 44.7, 39.7 and 35.7 ps earlier.

.. list-table:: Worst port slack of faults5 against the budgets, on the flow's extraction (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at SS
     - hold at TT
     - hold at FF
   * - leaf in
     - 158.1
     - 54.4
     - 30.4
     - 20.2
   * - ``leaf_ready``
     - 318.5
     - 142.7
     - 91.8
     - 63.3
   * - lookup in
     - 99.5
     - 41.4
     - 21.9
     - 13.4
   * - lookup out
     - 76.8
     - 132.7
     - 87.3
     - 62.0
   * - L1 credits
     - 153.4
     - 87.6
     - 61.5
     - 45.0
   * - L1 requests out
     - 133.7
     - 111.7
     - 72.3
     - 48.7
   * - L1 fill in
     - 36.4
     - 29.6
     - 17.8
     - 10.7
   * - ``l1_fill_ready``
     - 175.7
     - 194.8
     - 133.5
     - 98.2
   * - node-return in
     - 45.7
     - 62.6
     - 36.4
     - 20.6
   * - node-return out
     - 236.2
     - 93.4
     - 65.9
     - 50.4
   * - APB in
     - 5,737.8
     - 35.9
     - 17.9
     - 7.1
   * - APB out
     - 5,394.9
     - 316.9
     - 202.0
     - 135.2
   * - scan in, ``clk`` chains
     - 119.1
     - 60.0
     - 37.2
     - 23.8
   * - scan in, ``pclk`` chain
     - 9,401.9
     - 22.8
     - 13.1
     - 8.7

Every port path meets setup at SS and hold at every corner. The L1 fill inputs have 36.4 ps of
setup in hand at SS, on the path from ``l1_fill_valid`` to the enable of the first fill skid gate,
where faults2 had 26.8 ps and route12 48.6 ps. The APB inputs have the least hold slack at FF,
7.1 ps (``apb_pwdata[13]``), where faults2 had 3.7 ps and route12 15.8 ps. Their registers stand
in the region by the APB pins. The first flop of chain 15 follows with 8.7 ps at FF and has the
least at SS and TT, 22.8 and 13.1 ps, where faults2 had 52.6 ps at FF: its clock comes 25.1 ps
after that of the ``pclk`` reference register at FF, and its path from the pin is the port
buffer and two hold buffers by the flop. The APB outputs' hold slacks are 41.8 to
64.3 ps smaller than faults2's, and the APB inputs' setup slack at SS 72.6 ps smaller, since the
SDC's ``pclk`` reference register is now a delayed one. The worst setup path of the block lies
inside it, from ``u_fill_unit.check_tag[0]`` to ``u_fill_unit.l1_fill_ready`` (+21.4 ps at SS
after the drop-in ECO stage). The same script in OpenROAD, with the LEFs read ahead of it, gives
every clock arrival and output pin time of the SS tables unchanged and every slack within 0.4 ps.
The layout tool's own timer gives the clock arrivals, the output pin times and the input slacks
within 0.2 ps, but reads every output slack 12 to 41 ps lower at SS (faults2's 10 to 39 ps
lower), so the tables keep the sta figures.

Sign-off's slack check passed in the recorded sign-off run on faults5's build (run record
faults5). On its own extraction it reads these worst port paths:

- input setup at SS +37.7 ps (``l1_fill_valid`` to the first fill skid gate's enable);
- input hold at FF +6.4 ps (``apb_pwdata[13]``), and +7.4 ps at ``scan_in[15]``;
- output setup at SS +83.0 ps (``lookup3_ready``);
- output hold at FF +48.8 ps (``l1_request1_tag[0]``).

On faults2's layout it read +27.4 ps, +3.3 ps (``apb_paddr[3]``), +86.5 ps and +48.9 ps for the
same four, and on dropin1's +5.6 ps, +5.6 ps (``l1_fill_data[210]``), +66.2 ps and +51.4 ps
(``node_return_out_data[170]``) (run records faults2, candidate1 and release4).

The scan outputs are held at 0 in the functional mode, and their paths were not measured here.
Sign-off times them in the ``scan_shift`` mode, where its slack check on faults5's layout gives
every output at least 5.41 ns of setup slack at SS and 48.8 ps of hold slack at FF.

The hold margin that the top must leave follows from the FF column and sign-off's figures, the
lower of the two at each interface.

- Inputs. Every input meets hold at FF with the minimum input delay of 0 and the 8 ps of hold
  uncertainty, so a copy needs no input held past the block's mean clock arrival. Any further skew
  by which a neighbour's clock leads the block's mean arrival must stay below 6.4 ps at the APB
  inputs (sign-off's ``apb_pwdata[13]``) and below 7.4 ps at ``scan_in[15]`` (sign-off's), both
  against the ``pclk`` reference register above, below 10.7 ps at the L1 fill inputs
  (``l1_fill_data[286]``), below 13.4 ps at the lookup inputs (``lookup1_query[25]``) and below
  20.2 ps at every other input (``leaf_record[17]``). Faults2's limits were 3.3 ps at the APB
  inputs (sign-off's), and its FF column gave 52.6, 15.9, 13.3 and 20.1 ps for the other groups,
  and route12's limits were 10.3 ps at the L1 fill inputs and 14.0 ps at every other input
  (sign-off's ``apb_pwdata[3]``). The limits at the APB inputs and at ``scan_in[15]`` are therefore
  about half of what a top built for 1.0 allowed, and that at the lookup inputs 0.6 ps below it.
  The clocks of the APB master and of the source of ``scan_in[15]`` must be checked against them.
- Outputs. An output changes at the earliest 254.7 ps after the edge at the ``clk`` pin at FF (the
  L1 request outputs), 43.4 ps after the block's mean arrival, and the output hold slack is at
  least 48.7 ps at FF (sign-off: 48.8 ps). A neighbour's hold time plus the skew by which its clock
  lags the block's mean arrival must stay below 48.7 ps at the L1 request ports
  (``l1_request1_tag[0]``), below 50.4 ps at the node-return outputs
  (``node_return_out_data[355]``) and below 62.0 ps at every other ``clk`` output
  (``lookup2_result[6]``), and below 135.2 ps at the APB outputs (``apb_pready``, against the
  ``pclk`` reference register). Faults2's FF column gave 48.8, 50.7, 62.1 and 177.0 ps. The ``clk``
  limits are wider than route12's (46.2, 40.6 and 51.6 ps at the L1 request ports, the node-return
  outputs and the other outputs), and the APB limit is 5.2 ps narrower than route12's FF column
  (140.4 ps).

Drop-in for release 1.0
=======================

The block is placed where 1.0 stood. Faults5's outline, pins, supply straps, feed points and port
budgets are 1.0's (its LEF is byte for byte that of 1.0's views), and its ports behave as 1.0's do
but for the six mended faults (specification, section Release 1.2). Its scan chains are longer than
1.0's, 1,193 flops on each ``clk`` chain against 1,130 or 1,131, as the stitching report of
faults5's ECO stage gives them, and chain 15 starts by ``scan_in[15]`` (section Scan chains). What
changes for the top beyond that is the timing behind the ports: the clock insertion and hold limits
of the previous section, the minimum period at SS (848.6 ps against route12's 832.1 ps) and the port
arcs of the Liberty views.

The project's Liberty release check (``make check-liberty-release RELEASE_VIEWS=DIR``) compares the
worst port arc of each bus in faults5's views with the worst port of the same bus in 1.0's views
(the build of commit 997d72f) at SS, TT and FF. A loss is what the arc asks of the top beyond 1.0's:
a larger setup or hold constraint on an input, an earlier earliest clock-to-output delay (early)
or a later latest one (late) on an output. An early loss takes from the top's hold margin, and a
late or setup loss from its setup margin. The check allows 5 ps, and of the 100 bus arcs that it
compares at each corner 6 lose more at SS, 5 at TT and 8 at FF (faults2's views: 10, 9 and 12;
dropin1's views: 11, 8 and 8). The drop-in rule of the specification (section Release 1.1) is
therefore not met. A top closed with 1.0's views must re-time with faults5's views the paths to
the 9 buses of the table below: ``l1_fill_valid``, ``node_return_in_valid``, ``scan_in[15]``,
``apb_pready``, ``apb_pslverr``, ``l1_request0_valid``, ``l1_request1_tag``,
``lookup1_result_valid`` and ``node_return_out_data``.

.. list-table:: Bus arcs of faults5 that lose more than 5 ps against 1.0's views at one corner or more (ps)
   :header-rows: 1
   :widths: 34 10 12 12 12

   * - bus (clock)
     - arc
     - loss at SS
     - loss at TT
     - loss at FF
   * - ``l1_fill_valid`` (``clk``)
     - setup
     - 15.2
     - 12.1
     - 13.3
   * - ``node_return_in_valid`` (``clk``)
     - setup
     - 13.8
     - 10.6
     - 5.5
   * - ``apb_pslverr`` (``pclk``)
     - late
     - 12.6
     - -4.9
     - -11.7
   * - ``apb_pslverr`` (``pclk``)
     - early
     - -4.4
     - 9.1
     - 12.5
   * - ``apb_pready`` (``pclk``)
     - late
     - 9.6
     - -0.1
     - -7.1
   * - ``l1_request1_tag`` (``clk``)
     - late
     - 8.7
     - 8.3
     - 6.1
   * - ``node_return_out_data`` (``clk``)
     - late
     - -0.7
     - 1.6
     - 7.8
   * - ``apb_pready`` (``pclk``)
     - early
     - 4.0
     - 5.4
     - 7.5
   * - ``l1_request0_valid`` (``clk``)
     - early
     - -2.6
     - 2.5
     - 6.7
   * - ``scan_in[15]`` (``pclk``)
     - setup
     - 6.4
     - 3.6
     - 2.8
   * - ``lookup1_result_valid`` (``clk``)
     - late
     - -4.4
     - 3.7
     - 6.3

A negative loss asks less of the top than 1.0 did. Five of the 11 arcs are on ``pclk``. An input's
setup arc grows by as much as its register's clock comes earlier, unless the path to the register
shortens as much. The delayed ``pclk`` registers, among them those behind ``apb_pwrite``,
``apb_paddr`` and ``apb_pwdata`` and the APB reset synchronizer's, are clocked 23.5 ps later at SS
and 8.6 ps later at FF than route12's APB input registers were (means, in the measure of the
previous section), and these inputs are within the rule at every corner: ``apb_pwrite`` and
``apb_paddr`` ask 9.5 and 10.4 ps less setup than 1.0 at SS and 1.9 and 2.0 ps less at FF, and the
worst port of ``apb_pwdata`` 247.4 ps less at SS. ``scan_in[15]`` loses 6.4 ps at SS, 3.6 ps at TT
and 2.8 ps at FF. Its chain now starts at ``u_apb_interface.request_write_data[18]``, placed at
(95.9, 79.9) um, about 86 um from the pin at x 102.0 on the south edge, where the first flop of
1.0's chain 15 at (138.1, 88.6) um was about 125 um from it. That flop has a clock chain of its own,
one buffer of which the drop-in ECO stage gave the R flavor, and its path from the pin is the port
buffer and two hold buffers. The output registers of ``apb_pready`` and ``apb_pslverr`` stay at the
tree's arrival, and their losses were not traced to a cause. On ``clk``, ``l1_fill_valid`` and
``node_return_in_valid`` still run into clock gate enables, and their losses at SS are 15.2 and
13.8 ps (faults2: 25.9 and 13.7 ps; dropin1: 69.2 and 17.3 ps). No ``clk`` output loses more than
8.7 ps (``l1_request1_tag``, late at SS). A shorter path for the gate enables would need a change of
the logic between the port and its first gate (run record dropin1).

``presetn`` and ``rst_n`` have no port delay in the SDC. Their arcs are the recovery checks of the
reset synchronizers, which the drop-in ECO stage times as well. In faults5 both are within the
rule at every corner, since the APB reset synchronizer's registers are among the delayed ``pclk``
registers and the core reset synchronizer's have a later clock too (section Clocks and resets).
The release of ``presetn`` may come 66.0 ps later than 1.0 allowed at SS and 24.7 ps later at FF,
and that of ``rst_n`` 27.9 ps later at SS and 6.7 ps later at FF.

The check judges each bus by its worst port. A single port can lose more inside a bus whose worst
port is within the rule: ``apb_pwdata[22]`` asks 218.3 ps more hold at SS than in 1.0 (155.9 ps
at TT, and ``apb_pwdata[25]`` 125.9 ps at FF), while the worst port of ``apb_pwdata`` asks 8.1 ps
less hold at SS. A top that timed 1.0's ports one by one against their own arcs must therefore
re-time every port with faults5's views, and not only the buses of the table.

Node-return bus
===============

The node-return outputs equal the inputs delayed by exactly two ``clk`` cycles. A beat sampled at
the input pins at edge k is at the output pins after edge k + 1, between 256.3 ps (FF, early)
and 562.5 ps (SS, late) after that edge at the ``clk`` pin in faults5, and is sampled there at
edge k + 2. A chain of copies therefore adds two cycles per copy. During the core reset, and in the two cycles after the core leaves it, the out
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

The ``pclk`` registers of faults5 are clocked in two groups: those behind the APB outputs,
``apb_psel`` and ``apb_penable`` at the tree's arrival, and the others through three more
buffers, 70.9 ps later at SS and 44.6 ps later at FF, the first flop of chain 15 later still
(section Clock arrival and hold margin).

Both resets are active low, asserted asynchronously and released inside the block through its own
reset synchronizers. In faults5 two ``BUFx4_ASAP7_75t_SL`` ahead of the clock pins of the core reset
synchronizer's two registers clock them at 422.9 ps at SS, 311.7 ps at TT and 248.6 ps at FF, 57.3,
44.2 and 37.3 ps after the ``clk`` register mean, and the APB reset synchronizer's registers are
among the later ``pclk`` group. The core leaves reset at most 3 ``clk`` cycles after ``rst_n``
rises. Both clocks must run during either reset. No port accepts a transfer while the logic behind
it is in reset. The derivation of the lengths is in the interface specification, section Resets.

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
       valids are low. An APB access whose acknowledge has already reached the APB side ends as
       the core answered it, and a write that ends OKAY was performed before the reset returned
       the register to its reset value. Every other APB access, also one pending at the reset, ends
       with PSLVERR and PRDATA 0. The APB side is not reset. The L1 shares this reset and must
       drop in it every request, credit and late fill that it holds for the block
     - 16 ``clk`` cycles and 4 ``pclk`` cycles: 40 ns in ``func``, 160 ns in ``scan_shift``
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

.. list-table:: Scan chains of faults5, as its ECO stage reports them
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - shift at 100 MHz
   * - 0 to 14
     - ``clk``
     - 1,193
     - 11.93 us
   * - 15
     - ``pclk``
     - 128
     - 1.28 us

A full load or unload takes 1,193 shift cycles, 11.93 us at 100 MHz. The lengths are those of the
stitching report of faults5's ECO stage, which is that of its place stage with a new first flop
for chain 15. Chain 15 starts at ``u_apb_interface.request_write_data[18]``, which the ECO stage
moves to (95.9, 79.9) um, by ``scan_in[15]`` on the south edge, and its former first flop,
``u_apb_interface.apb_prdata[1]``, follows it. The scan stage swaps 18,023 flops for scan flops and
leaves the four reset synchronizer flops and the three synchronizer first stages off the chains.
The project's scan shift check (``make check-scan-shift``) shifted 256 bits through each of the 16
chains of faults5's final netlist, stitched as the ECO stage's report gives them, with the resets
released, and every chain passed. Every ``scan_out`` pin of faults5 is driven by a port buffer
behind its chain's scan-out gate.

Descriptor index of a lookup
============================

The intersection unit forms the descriptor index of each lookup outside the block. It must use the
rule of the interface specification, section Leaf port: triangle t0 + k of a leaf uses descriptor
d0 + k, where t0 is the leaf's triangle base and d0 its micromap array base, both set by the
traversal unit in the leaf record. A lookup that indexes the array by triangle instead (d0 + t)
names lines that the leaf never requests, and it misses. The traversal and intersection units
have not confirmed this rule, so it stays open, as the design review's finding R2-5 records.

Lines lost to other leaves
==========================

A line that another leaf's fill evicts before a lookup uses it is not fetched again, and lookups
of its triangles miss. The stream goes on with its next lines within two throttle windows (2,048
``clk`` cycles), also when the lines it still holds can no longer be used (specification, section
Lines ahead). If the lines it fetches then are lost or cannot be used either, its distance falls
to 0 and it fetches nothing more until it is replaced. Tops that expect many leaves to share a bank
set should expect such misses.

Power feed
==========

The block has no power ring and no supply pins at its edges. It is fed only by the chip's power
bumps, which land on its M7 straps. The power and IR drop figures in the table below come from
the reports of sign-off's power and static IR drop checks in the recorded sign-off run on
faults5's build. Release 1.1 must draw at most 52.0 mW at TT on the same workload (specification,
section Release 1.1), and its straps and feed points are 1.0's, as are faults5's.

.. list-table:: Power and IR drop of faults5, sign-off's figures
   :header-rows: 1

   * - figure
     - value
   * - workload power at TT
     - 49.19 mW at TT on the bench's workload run (sign-off's power check)
       (faults2: 49.18 mW, dropin1: 47.2 mW, route12: 61.0 mW). 96 copies take about 4.7 W
   * - block's own static IR drop
     - 1.85% on VDD (13.0 mV) and 1.92% on VSS (13.4 mV) of 0.7 V, from the bump landing points
       on M7 to the cells (faults2: 1.85% and 1.92%, dropin1: 1.87% and 1.92%). The worst point
       of both nets is the rail of ``macro_clock_buffer_23`` in the pair gap, at (195.3, 91.0) um
       on VDD and (195.3, 90.7) um on VSS
   * - left to the chip's grid
     - 1.15% on VDD (8.0 mV) and 1.08% on VSS (7.6 mV) of the 3% limit
   * - bump pitch and pattern
     - 40 um, VDD and VSS alternating as a checkerboard
   * - bump phase
     - (15.547, 18.84) um, the south-west site, a VDD bump, frozen with the outline

The 3% limit holds from the bump to the cell, and the drops of the levels add. The block's grid
takes the figures above, so any grid, via stack or routing that the chip puts between a bump and
the block's M7 straps may drop no more than what is left.

The bump lattice is centred on the die and has 8 columns and 4 rows of sites, 16 of each net. Site
(i, j) lies at x = 15.547 + 40i and y = 18.84 + 40j um, for i = 0 to 7 and j = 0 to 3, and carries
VDD where i + j is even and VSS where it is odd. Under every bump column the block has a VDD strap
and a VSS strap side by side on M7, centred at x = 14.976 + 40i and 15.616 + 40i um in faults5's LEF
as in route12's, so each bump lands on a strap of its own net. The feed points, which sign-off's IR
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

``make views`` builds these views from the routed database of the drop-in ECO stage, which follows
the ECO stage, and faults5's build made them. The route stage, the ECO stage and the drop-in ECO
stage each end with no router violation, so the GDS, the LEF and the netlist are those of a layout
without shorts, and the SPEF comes from an extraction that needed no connection faults allowed. The
macros' typical-only views still make every timing figure that involves a macro an estimate.

What is not signed off
======================

Faults5 passed every sign-off check (run record faults5), but it has had no release run on a
clean clone, and the drop-in rule below is not met. The figures below come from the flow's reports
after the drop-in ECO stage and the project's own checks on faults5:

- Routing. No router violation and no unrouted net. The route stage already ends with none, and
  the ECO stage and the drop-in ECO stage keep it so.
- Setup and hold. Setup +21.4 ps at SS and +195.3 ps at FF, hold +17.1 ps at SS and +4.3 ps at
  FF. Faults2 had +21.5 ps and +3.9 ps, dropin1 setup +2.2 ps at SS and hold +8.1 ps at FF, and
  route12 setup +37.9 ps at SS.
- Clock tree. With the planned lateness of the bank write registers taken off, and from the ECO
  stage on that of the core reset synchronizer, the ``clk`` skew is 51.6 ps after the tree,
  72.4 ps after routing and the ECO stage and 72.5 ps after the drop-in ECO stage, inside the
  87 ps of the project's check (the script of ``make check-clock-tree`` on each stage's clock
  report) by at least 14.5 ps. The macros stand at most 84.9 ps ahead of the register mean. The
  ``pclk`` skew is 129.0 ps after the drop-in ECO stage, against a limit of 1,000 ps, since most
  ``pclk`` registers are clocked late on purpose (section Clock arrival and hold margin).
- Electrical. The flow's report after the drop-in ECO stage lists no pin over its limits, and
  sign-off's worst slew is 0.2898 ns at SS against 0.32 ns (faults2: 0.2897 ns; dropin1:
  0.2657 ns).
- Size. The locked cell count of 160,000 is a ceiling at twice the planned 80,000, and the
  project's goal of at most 120,000 logic cells is the tighter bar (specification, Size). The
  block has 104,788 synthesized cells, among them 587 clock gates, 127,712 placed with taps,
  137,887 after the ECO stage and 138,261 after the drop-in ECO stage, which puts in 374 buffers
  and swaps the Vt flavor of 111 cells. Sign-off's size check counts 1.0455e+05 cells with
  buffers and ties aside. Faults2 had 138,217 cells after the drop-in ECO stage, and dropin1
  101,315 synthesized cells and 132,733 after the drop-in ECO stage. Route12 had 106,253
  synthesized cells (106,034 as sign-off counts them) and 137,015 after the ECO stage.
- Drop-in. 6, 5 and 8 of the 100 bus arcs lose more than 5 ps against 1.0's views at SS, TT and
  FF, and six buses lose more than in 1.1 at some corner (section Drop-in for release 1.0).

These figures were not measured at all:

- setup and hold of the paths through the macros with views of the SS and FF corners, since the
  macros have typical views only;
- the scan output paths one by one in the ``scan_shift`` mode, since sign-off's slack check gives
  only the worst output of that mode.
