=======
dropin1
=======

Release 1.1 must drop in for release 1.0: each bus's worst port arc in the Liberty views at SS, TT
and FF may lose at most 5 ps against the same bus in 1.0's views (specification, section Release
1.1; ``make check-liberty-release``). pins2, the layout of gate3 (run record gate3), lost more
than that on 39, 40 and 38 of the 100 bus arcs. This record gives the two attempts after the fixed
pins of gate3: budgets for the flow's own repair (attempt 2), and a drop-in ECO stage on each
port's path (attempt 3), which main now builds. All runs started from pins2's databases
(511ad90's flow, FLOW_THREADS=8) on 2026-12-24 and 2026-12-25, on branches dropin1 and dropin2 of
the working tree. The last run is commit 532477d, which main builds.

.. image:: img/dropin1.png
   :width: 640

What the rule compares
----------------------

A port arc holds the clock's insertion delay to the port register and the port path's own
delay. The causes, read from sta paths on 1.0's and pins2's final netlists and SPEF at SS:

- Early outputs. 1.0 drives ``lookup3_ready`` through six repair cells after its register
  (INVx1, INVx2, BUFx3, BUFx4f, INVx1, BUFx5), pins2 through one inverter and the port buffer,
  so its earliest arrival comes 95 ps sooner at SS (83 ps at FF). The ready, result and valid
  outputs of the lookup ports, the L1 requests, the node-return outputs, ``leaf_ready`` and two
  APB outputs were early in the same way.
- Inputs. Both releases have the same clock gates, but their paths differ cell by cell: into the
  fill skid's clock gate 1.0 has BUFx3, AND3, OR2 and the gate's clock at 1,062.7 ps, pins2
  BUFx12f, two INVx8, AO21 and two inverters and the clock at 1,048.9 ps, a setup arc 65 ps
  larger. The APB inputs carry hold-repair inverter pairs (INVx1) that differ between the two.
- Clock arrival. Moving each interface's port registers to 1.0's mean arrival (an estimate on
  pins2's SS view with the port clock script's means) left 38 of the 39 failing buses failing.
  The clock is not the cause; the port paths are.
- Windows. Where a port's own early-to-late (or setup-plus-hold) spread is wider than its bus's
  in 1.0 plus 10 ps, no delay added or removed can meet both bounds: at SS ``apb_penable``,
  ``apb_psel``, ``lookup0_valid``, ``lookup3_valid`` and ``scan_in`` (pclk) were 1 to 12 ps over.

Attempt 2: budgets for the repair
---------------------------------

constraints/fetlar_pfu_dropin.sdc gives each port a threshold against a virtual clock of its
clock's period with no latency, in the flow's timing conditions. Its table
(constraints/fetlar_pfu_dropin.txt, scripts/flow/dropin_table.py) takes each bus's worst figure
in 1.0's views plus the rule's allowance, moved by the port's flow figure less its view figure on
pins2 (scripts/flow/dropin_figures.tcl); the SDC was seen to stop on a table cut short. Read at
different stages:

.. list-table:: Buses over the rule (SS/TT/FF), and the flow's figures
   :header-rows: 1

   * - trial
     - budgets read by
     - buses over
     - remark
   * - pins2
     - none
     - 39/40/38
     - setup +2.3 ps at SS, hold +28.0/+8.2 ps
   * - budgets1
     - tree, route and ECO stages
     - 29/25/27
     - the tree stage's repair changed other cells, and after routing the clk registers' mean
       arrival was 8.5 ps earlier (stage clock report), which moved every port
   * - budgets2
     - ECO stage (sizing only, hold capped at 1% new buffers)
     - 37/38/34
     - hold repair stopped at its cap with 1,108 buffers; 726 hold endpoints
   * - budgets3
     - route and ECO stages
     - 39/33/37
     - judged on estimated wires at the route stage; up to 38 ps off once extracted
   * - budgets4
     - ECO stage (buffering, cap 4%)
     - 32/26/21
     - functional setup -2.3 ps at SS; one threshold must serve both corners, and hold repair
       at FF overshot the late bound at SS by up to 55 ps (``lookup2_ready``)

The table's thresholds stayed within 0.2 ps on average when made again from budgets4's layout,
so the calibration was not the limit; the repair was. The budgets stay in the flow, off
(``DROPIN_SDC`` empty), and ``make dropin-table RELEASE_VIEWS=DIR`` remakes the table.

Attempt 3: the drop-in ECO stage
--------------------------------

flow/dropin.tcl works on the ECO stage's routed database with SS, TT and FF loaded and times
every port as the views are written (uncertainty 0, ideal input slews, no outside load, no
driving cell, outputs without derates), against each bus's worst arc in 1.0's views
(constraints/release_1.0_arcs.txt, written by ``scripts/flow/dropin_table.py --release-arcs``
from 1.0's views). For each port outside its bounds less 1 ps:

1. An output gets BUFx2 buffers in front of its port buffer, at that buffer's place, one at a
   time of the Vt flavor (SLVT, LVT, RVT) that leaves the smallest miss, and chains of one flavor
   alone are tried too, since one SLVT buffer took about 1.6 times as long at SS as at FF and one RVT buffer 1.9 to 2.0
   times.
   An input whose hold figure is over gets buffers after its port buffer the same way.
2. The new buffers are placed with every other cell held, and their nets routed again.
3. On extracted wires, the Vt flavors of each port's own buffers and inverters (those that
   drive nothing else) are swapped while the miss falls, and the other cells of an input's worst
   setup path may take a faster flavor. Flavors share footprint and pins, so no wire moves.

Two rounds run. Trials, in order:

.. list-table:: Buses over the rule (SS/TT/FF) after the drop-in ECO
   :header-rows: 1

   * - trial
     - change
     - buses over
   * - eco1
     - a fixed list of chains, first that fits on estimated wires
     - 29/28/26
   * - eco2
     - chains ranked by one buffer's measured delay, shortest inside the window first
     - 26/26/23
   * - eco3
     - flavor swaps on extracted wires
     - 19/21/20
   * - eco4
     - buffers one at a time, inputs too
     - 17/14/18
   * - eco5
     - two rounds
     - 16/14/17
   * - eco6
     - chains of one flavor tried too
     - 16/13/13
   * - eco7
     - the raw resets timed too
     - 15/12/11
   * - eco8
     - faster flavors on the other cells of an input's worst setup path
     - 11/8/8

eco2's first try put 1,986 buffers in and the final stage's placement check refused it (a name
pattern held the new buffers in place with the rest); the shortest-first ranking then put in
1,218. On estimated wires the buffers came out up to 53 ps slower at SS once routed
(``lookup2_result``), which is why the flavors are swapped on extracted wires.

eco6 is commit 882c00c, on which main's 3d6963d to d31215f built the same layout. The raw resets
(eco7) have no port delay in the SDC, so the stage times them against the clock of their arc in
the views; under the SDC's max delay their figure there is not the view's, but it falls with
their path's delay, and the swaps make their six and four own buffers SLVT. eco8 lets the cells
of an input's worst setup path that drive other paths too take a faster flavor; the flow's hold
at FF moved from +8.2 to +8.1 ps.

eco8 (commit 532477d) puts in 768 buffers and swaps 343 flavors. After the stage, on the flow's
own timing: setup +2.2 ps at SS and +177.9 ps at FF, hold +28.0 and +8.1 ps, 132,733 cells, 65.5%
utilization, router DRC 0, no unrouted net, clk skew 83.7 ps in the own clock check. The pin
groups of its abstract equal 1.0's. The own checks passed on it: slvt, grid, power sources,
utilization, floorplan, placed slack, clock tree, GDS layers, routed result, scan shift (16
chains of 256 bits), reset four-state run, equivalence of the synthesized netlist (26 s), the LEF
abstract and the Liberty views against the block's own timing (largest difference of a port
7.3 ps at SS, within 10 ps). eco6 passed the same checks.

What is left
------------

``make check-liberty-release`` against 1.0's views (build of 997d72f) on eco8, loss over 5 ps by
bus arc:

.. list-table::
   :header-rows: 1

   * - bus and arc
     - SS
     - TT
     - FF
     - cause read
   * - ``l1_fill_valid`` setup
     - 69.2
     - 56.8
     - 48.8
     - fill skid clock gate's enable, every cell of the path already SLVT
   * - ``apb_penable`` setup
     - 28.8
     - 32.8
     - 32.7
     - APB input logic; window wider than 1.0's
   * - ``lookup0_valid`` hold and setup
     - 17.9 (hold), 5.7
     - 11.3 (hold), 9.5
     - 13.8
     - window wider than 1.0's
   * - ``node_return_in_valid`` setup
     - 17.3
     - 11.0
     - 6.5
     - first stage's clock gate enable
   * - ``lookup1_result_valid`` early and late
     - 9.5
     - 8.5
     - 15.2
     - SS wants more delay than FF allows
   * - ``lookup2_result_valid`` early and late
     - 8.5
     -
     - 8.2
     - as ``lookup1_result_valid``
   * - ``apb_pslverr`` early
     - 12.4
     - 8.9
     -
     - a chain of six RVT buffers; SS short when FF is full
   * - ``scan_in`` (pclk) hold
     - 7.8
     -
     -
     - chain 15's first flop
   * - ``l1_request0_valid`` early
     - 7.1
     -
     -
     - window of 0.5 ps at SS
   * - ``apb_psel`` setup
     -
     -
     - 7.0
     - APB input logic
   * - ``lookup2_ready`` late
     - 6.5
     -
     -
     - its chain, after routing
   * - ``l1_fill_ready`` early
     -
     -
     - 6.2
     - after the flavor swap for its late bound
   * - ``apb_pwrite`` setup
     -
     - 5.4
     -
     - its hold fix

11, 8 and 8 of the 100 bus arcs fail at SS, TT and FF (largest loss 69.2 ps). The largest loss
of a single port is +219.2 ps (``apb_pwdata[21]`` setup at SS), within a bus whose worst port
is within the rule. The input setup misses left need shorter paths than faster flavors give; that means the
logic between the port and its first register or clock gate, which neither attempt changed. The drop-in rule stays unmet, on the pending list with this figure.

What a delay change could mend
------------------------------

``scripts/flow/dropin_windows.py`` (2026-12-25, on eco8's views against those of 997d72f's build)
gives, for each bus over the rule at some corner, the range of a delay d that, added alike to
every port of the bus, would bring it within the rule at each corner: a setup or late figure
grows with d, a hold figure shrinks with it, an early figure grows with it. A later clock at the
bus's registers or cells on its path are such a d, and either moves every corner the same way::

    python3 scripts/flow/dropin_windows.py build/fetlar_pfu/final RELEASE_1.0_BUILD/fetlar_pfu/final

.. list-table:: Range of d (ps) that meets the rule, by corner; * where the bus is over now
   :header-rows: 1

   * - bus
     - SS
     - TT
     - FF
     - class
   * - ``apb_pslverr``
     - [+7.4, +2.5]*
     - [+3.9, +5.9]*
     - [-0.3, +5.4]
     - window
   * - ``l1_request0_valid``
     - [+2.1, +0.4]*
     - [-0.5, +1.6]
     - [-1.7, +2.9]
     - window
   * - ``lookup0_valid``
     - [+12.9, -0.7]*
     - [+6.3, -4.5]*
     - [-1.3, -8.8]*
     - window
   * - ``scan_in`` (pclk)
     - [+2.8, +1.7]*
     - [-1.7, +3.3]
     - [-1.1, +5.4]
     - window
   * - ``lookup1_result_valid``
     - [+4.5, +11.0]*
     - [-11.2, -3.5]*
     - [-17.9, -10.3]*
     - corners
   * - ``lookup2_result_valid``
     - [+3.5, +8.1]*
     - [-7.1, +0.1]
     - [-11.2, -3.2]*
     - corners
   * - ``l1_fill_valid``
     - [-73.9, -64.2]*
     - [-62.7, -51.8]*
     - [-58.2, -43.8]*
     - shift
   * - ``node_return_in_valid``
     - [-40.6, -12.3]*
     - [-26.2, -6.0]*
     - [-19.7, -1.5]*
     - shift
   * - ``apb_penable``
     - [-34.6, -23.8]*
     - [-31.8, -27.8]*
     - [-28.6, -27.7]*
     - shift
   * - ``apb_psel``
     - [-0.2, +13.9]
     - [-3.5, +3.0]
     - [-4.6, -2.0]*
     - shift
   * - ``apb_pwrite``
     - [-0.8, +3.0]
     - [-6.8, -0.4]*
     - [-7.1, +0.3]
     - shift
   * - ``l1_fill_ready``
     - [-22.1, +5.5]
     - [-8.6, +8.2]
     - [+1.2, +13.0]*
     - shift
   * - ``lookup2_ready``
     - [-16.4, -1.5]*
     - [-10.4, +9.2]
     - [-2.9, +13.9]
     - shift

13 buses are over at some corner (11, 8 and 8 bus arcs at SS, TT and FF). For the four of class
window, the bus's own figures at one corner spread wider than 1.0's plus twice the margin, so no
d meets both its bounds there; its paths would have to come closer to each other. For the two of
class corners, SS wants the output later and FF (and TT) wants it earlier: 1.1's path from the
clock pin to the port scales less from FF to SS than 1.0's did, and a delay on it or on its
clock moves all three corners the same way. These six buses are beyond any change of delay on
their paths or clocks. Of the seven of class shift, ``apb_penable`` needs about 28 ps off at FF
and no more than 35 ps off at SS, where a cell or clock buffer of this block takes about 1.7
times as long at SS as at FF (the clk insertion of the integration notes, 346.9 against 201.6 ps),
so it is a shift only on paper; ``apb_psel`` needs d below -2.0 at FF and above -0.2 at SS,
likewise. The other five (``l1_fill_valid``, ``node_return_in_valid``, ``apb_pwrite``,
``l1_fill_ready``, ``lookup2_ready``) have a range of one sign at every corner.

Read on the sta paths at SS of both final netlists: 1.0's path from ``l1_fill_valid`` to the
fill skid gate's enable is the port buffer, AND3 and OR2 (115 ps from the port), 1.1's the port
buffer, two INVx8 repeaters, AO21, INVx6 and INVx8 (145 ps), and 1.1's gate takes its clock
14 ps earlier; both gates are ICGx2 in RVT, whose enable setup is 65 to 69 ps at SS.
No change to that path was tried in a layout. One was timed as a what-if on the same wires:
``make view-swap`` (scripts/flow/view_swap.tcl) writes the views again, one corner a session, with
chosen instances on another master of the same footprint. With the two fill skid gates and the
node-return stage-1 gate in SLVT (``SWAP_TO=ICGx2_ASAP7_75t_SL``, 2026-12-25, on 532477d's final
layout in the working tree of branch dropin2, views in a scratch folder):

.. list-table:: Loss against 1.0 (ps, SS/TT/FF), what-if with SLVT gates
   :header-rows: 1

   * - bus and arc
     - 532477d
     - gates in SLVT
   * - ``l1_fill_valid`` setup
     - 69.2/56.8/48.8
     - 45.8/40.8/41.8
   * - ``node_return_in_valid`` setup
     - 17.3/11.0/6.5
     - -15.7/-5.3/-3.3
   * - ``l1_fill_data`` setup
     - 3.8/1.5/3.0
     - 17.3/9.9/5.9
   * - ``node_return_in_data`` setup
     - 4.0/4.0/4.0
     - 12.9/9.0/7.1

The SLVT gate checks its enable about 23 ps later at SS, but passes the clock to its registers
about 13 ps sooner, so the data buses behind it lose what the enables gain: 12, 9 and 9 bus arcs
over at SS, TT and FF against 11, 8 and 8. A layout change of this kind would have to put that
delay back after the gate (a buffer at its output) and shorten the repeater chain ahead of the
skid gates' enable.

Not done here: sign-off on this layout (a recorded run followed, run record candidate1: SIGNOFF
PASS, 47.2 mW) and any change to the port logic itself.
