=======
faults2
=======

The layout of release 1.2 with the stream fault of unused evictions mended and the APB input
registers held by their pins, and the recorded sign-off run on it. The RTL freeze of 1.2 was lifted
for the fault. Every stage ran from synthesis at FLOW_THREADS=8 in the working tree of main at
commit 7ccb694, whose RTL and flow are those of d708ac6. The same flow in another working tree at
d708ac6 gave the same final netlist, Liberty views and stage reports byte for byte.

Fault and mend
--------------

A stream emits while its lines ahead are below its distance, and a line stopped counting only at
its own first use or its own unused eviction. When other leaves' fills evicted a stream's index
lines unused, their descriptor partners stayed counted, and no lookup could use them without their
index lines. In a quiet system nothing evicted them, so the stream stayed open with 8 of its 50
lines requested and its other lines were never offered.

At each window end the sweep now clears lines ahead of every stream that was open for the whole
window and had no first use in it (specification, Lines ahead). The clear comes in the cycle in
which the stream's new level would be stored, the count restarts from that cycle's allocation, and
later decrements for older lines stop at 0. The gate of the lines-ahead registers opens for it as
well. A stream held by lines that no lookup can use therefore waits less than two windows,
whichever kind was lost. The reference model clears its count at the same window ends.

The bench test ``stale_partner`` (run ``throttle,levels,distance_zero,stale_partner``) opens two
streams at distance 4 with both offsets 0 and evicts the index lines of one and the descriptor
lines of the other by leaves whose lines lie 2^14 lines above theirs. It checks that the
evictions happened and that the streams stopped, then that lines 4 and 5 of both kinds are
requested within 300 cycles of the second window end and that lookups of triangles 32 to 63 hit.
On 57def93's scheduler it failed 10 checks (lines 4 and 5 never requested, 4 checks a stream;
lookups stalled at triangle 32, one a stream). On 7ccb694 all twelve bench runs passed in a
Verilator build at -O0 (428.5 s in all). A scheduler that clears every eligible stream, used or
not, failed 22 checks of the model in the same run.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - faults1 (57def93)
     - faults2 (7ccb694)
   * - synthesized cells, flops, clock gates
     - 104,861, 18,029, 587
     - 104,806, 18,030, 587
   * - setup WNS at SS: clock tree, routed, ECO, drop-in ECO
     - +22.5, +17.2, +17.1, +17.1 ps
     - +20.8, +21.5, +21.6, +21.5 ps
   * - hold WNS at FF after the drop-in ECO
     - +5.9 ps
     - +3.9 ps
   * - cells and utilization after the drop-in ECO
     - 138,582, 67.3%
     - 138,217, 67.4%
   * - drop-in buffers and flavor swaps
     - 642 and 406
     - 368 and 136
   * - router violations after the drop-in ECO
     - 0
     - 0
   * - bus arcs over the drop-in rule at SS, TT and FF
     - 12, 11 and 13 of 100
     - 10, 9 and 12 of 100

Drop-in losses
--------------

faults1 lost 111 to 194 ps at SS against 1.0's views on ``apb_pwrite``, ``apb_paddr``,
``apb_penable`` and ``scan_in[15]``, buses whose logic did not change. Path reports of faults1,
1.0 (997d72f) and 1.1 (ac5e758, built again here with 1.1's flow, which gave 11, 8 and 8 arcs
over as in run dropin1) showed the cause. 1.0 and 1.1 placed the registers behind ``apb_paddr``
and ``apb_pwrite`` 7 to 53 um from their pins on the east edge. On 1.2's RTL the placer drew the
APB interface some 60 um west towards the configuration crossing (``address[5]`` at 186 um and
``write`` at 197 um, against 269 and 258 um in 1.0), and repair put pairs of INVx1 repeaters on
the inputs' wires. ``apb_pwrite``'s path from the pin to its register grew from 128 to 192 ps at
SS, and the pclk root buffer moved from the pin to 94 um west of it.

Placement now holds the 47 registers that the APB inputs reach (and the two AND gates in front of
two of them) in a region 30 um deep by the pins, over their span and 4 um more (flow/place.tcl,
APB INPUT REGISTERS). In faults2 ``apb_pwrite``'s path is 50 ps at SS and ``apb_penable`` is within
the rule. The registers' clock now arrives 139 ps after the pclk edge at SS under the flow's
conditions, against 187 ps in 1.0, since the pclk tree is shallower and its root stands 83 um from
the pin, so the shorter path buys less than its length and two buses still lose a little:

.. list-table:: Loss against 1.0's views of the four buses that faults1 made worse (ps; a dash is within 5 ps)
   :header-rows: 1

   * - bus and arc
     - 1.1 (dropin1), SS / TT / FF
     - faults1, SS / TT / FF
     - faults2, SS / TT / FF
   * - ``apb_pwrite`` setup
     - - / 5.4 / -
     - 145.3 / 114.2 / 89.7
     - 7.1 / 16.0 / 17.9
   * - ``apb_paddr`` setup
     - - / - / -
     - 136.9 / 105.1 / 83.0
     - - / 13.0 / 16.6
   * - ``apb_penable`` setup
     - 28.8 / 32.8 / 32.7
     - 111.2 / 86.9 / 71.4
     - - / - / -
   * - ``scan_in[15]`` setup
     - - / - / -
     - 194.1 / 139.3 / 106.5
     - 119.3 / 94.1 / 82.8

``scan_in[15]`` enters at the south edge and feeds the first register of the pclk chain. The chain
starts at the lowest register of the western half of the pclk registers, which 1.0 and 1.1 placed
at a height of 88.6 um and 124 um of wire from the pin, driven by one BUFx10. In faults2 the whole
APB interface stands in the north strip, the first register lies 203 um from the pin behind a
BUFx3 and a BUFx12f, and its clock arrives 143 ps after the edge against 183 ps in 1.0. Both
add to the setup figure. The other new misses at FF are small: ``presetn`` and ``rst_n`` setup
(20.5 and 17.6 ps, repeater chains of eight BUFx2 on their 130 um to the reset synchronizers) and
a few clk outputs by 5 to 8 ps. ``l1_fill_valid`` (17.7 ps at FF against 48.8 in 1.1),
``lookup1_result_valid`` and ``node_return_in_valid`` lose less than in 1.1.

A second trial, faults3 (commit d089384, on a side branch merged without its changes), put the
34 APB output registers in the same region. It gave 14, 12 and 14 arcs over: ``apb_pslverr``
late lost 25.6 ps at SS, and the clk outputs ``l1_request0_tag`` and ``l1_request1_tag`` lost 16 to
25 ps, where faults2 had 9 at most. That commit also renewed the budget table
``constraints/fetlar_pfu_dropin.txt`` from faults2's figures; the table feeds the flow's repair
only when DROPIN_SDC is set, which it is not, so it changed nothing in faults3. Main keeps the
region of the input registers alone, and the table as 1.1 left it.

A third trial, faults4 (commit e584964, on a side branch merged without its changes, built after
the sign-off run below), started the pclk chain at the register nearest ``scan_in[15]`` and linked
each nearest register next, in place of the serpentine from the lowest register. The nearest pclk
register stood at (160.1, 131.0) um, still 189 um from the pin, since the whole APB interface lay
in the north strip. The drop-in ECO put a buffer behind the port for its hold arc, and
``scan_in[15]`` setup lost 144.8 ps at SS. With the changed chain the layout moved elsewhere too,
and 14, 12 and 18 arcs were over (``rst_n`` setup +48.9 ps, ``node_return_out_data`` late
+32.2 ps at SS), so main keeps the serpentine.

The rule is not met. 10, 9 and 12 bus arcs lose more than 5 ps at SS, TT and FF, against 11, 8
and 8 in 1.1, and ``scan_in[15]``, ``apb_pwrite`` and ``apb_paddr`` lose more than in 1.1. Meeting
it for the pclk inputs needs their registers' clock about as late as 1.0's and a pclk register
within about 120 um of ``scan_in[15]``, as 1.0 had at a height of 88.6 um; the flow sets neither
today, and three trials (faults2 to faults4) did not reach 1.1's figure. The pending row ``liberty_release``
gives this figure.

Sign-off
--------

``make signoff SIGNOFF_CONFIG="signoff/fetlar_pfu.toml --record" SIGNOFF_JOBS=8`` ran from 23:43
to 02:16 UTC on the build above (commit 7ccb694 when it started), with a CI trial beside it for
its first 52 minutes. It ended SIGNOFF PASS in both modes and wrote 18 figures into
``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 106 s
    PASS  structure    7 of 7 items passed, 155 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  crossings    7 of 7 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 741 s
    PASS  lvs          7 of 7 items passed, 962 s
    PASS  electrical   13 of 13 items passed, 1912 s
    PASS  parasitics   3 of 3 items passed, 1919 s
    PASS  slack        42 of 42 items passed, 1926 s
    PASS  bench        16 of 16 items passed, 1926 s
    PASS  corners      11 of 11 items passed, 1927 s
    PASS  macros       15 of 15 items passed, 2298 s
    PASS  coverage     3 of 3 items passed, 2347 s
    PASS  rtl          7 of 7 items passed, 2668 s
    PASS  power        4 of 4 items passed, 2917 s
    PASS  gatesim      24 of 24 items passed, 3022 s
    PASS  drc          3 of 3 items passed, 3557 s
    PASS  ir           2 of 2 items passed, 3708 s
    PASS  mutants      2 of 2 items passed, 4152 s
    PASS  routing      6 of 6 items passed, 4383 s
    PASS  exceptions   3 of 3 items passed, 9179 s
    PASS  clocks       16 of 16 items passed, 9180 s
    PASS  constrained  19 of 19 items passed, 9180 s
    PASS  sdc          21 of 21 items passed, 9185 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fetlar_pfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        7 of 7 items passed, 0 s

The timing audit behind exceptions, clocks, constrained and sdc ended 153 minutes into the run.
Its func and scan_shift audits at SS ran for two hours each, most of it in their pass over the
2,875 ports at 20 to 75 ports a minute. Figures from the run's report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release4 (1.1)
     - faults2
   * - setup slack at SS
     - +5.6 ps
     - +27.4 ps (``l1_fill_valid`` to the fill skid's clock gate)
   * - hold slack at FF
     - +5.6 ps
     - +3.3 ps (``apb_paddr[3]`` to ``u_apb_interface.address[3]``)
   * - worst slew at SS
     - 0.2657 ns
     - 0.2897 ns
   * - clk port registers from their mean at SS, clock pin slew at TT
     - 27.6 ps, 36.2 ps
     - 30.2 ps, 37.8 ps
   * - power at TT on the workload run
     - 47.2 mW
     - 49.18 mW
   * - IR drop on VDD and VSS
     - 1.87%, 1.92%
     - 1.85%, 1.92%
   * - lines and branches covered
     - 99.4%, 98.3%
     - 99.6%, 98.3%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 26 of 30 (one more equivalent), 18 of 20
   * - bench in sign-off's Verilator build
     - not read
     - 35.9 s

The worst hold slack at FF is now on an APB input, whose register stands by its pin, and the
integration notes give the top a hold limit of 3.3 ps at the APB inputs (Clock arrival and hold
margin). Mutant survivors are 2, 20, 28, 30 (all) and
91, 100 (control), with 28 and 30 the scheduler mutants that faults1's draw numbered 27 and 29.
Mutant 101 of faults1's draw (lane 1's room bit) is caught by run ``full,enable_stall``. Sign-off
proved mutant 24 (the usefulness count's saturation) equivalent.

The project's own checks passed on the same build, once while sign-off ran and again after it: SLVT
share (10.6% synthesized, 12.9% placed), grid share (M6 20.3%, M7 23.7%), power sources,
utilization (59.3% at the floorplan), floorplan and scan (18,023 of 18,023 scan flops on a chain),
placed slack (+17.3 ps, hold +19.0 ps), clock tree (clk 51.6 ps after the tree and 72.6 ps after
the drop-in ECO, limit 87 ps), GDS layers, routed result (setup +21.5 ps at SS, hold +3.9 ps at
FF, no violation, no unrouted net), scan shift of 256 bits through each of the 16 chains, the
reset four-state run, and the equivalence tool's proof of the synthesized netlist against the RTL.
``make check-liberty-release`` against 1.0's views failed as described above.

A CI trial of 7ccb694 (a clean clone, an empty HOME, ``.ci/run``) passed all 14 steps in 52
minutes. No release run (``signoff run --release`` on a clean clone) was made on faults2.
