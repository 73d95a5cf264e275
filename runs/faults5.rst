=======
faults5
=======

Release 1.2's layout with the drop-in losses of faults2 mended at their cause, and the recorded
sign-off run on it. Every stage ran from synthesis at FLOW_THREADS=8 in the working tree of main
at commit 5a24f0d. Its route stage equals faults2's byte for byte (the DEF of the route stage of a
CI clone of 8a932fd, whose flow is faults2's), and the RTL is faults2's. A worktree that ran the
ECO, drop-in and final stages of 5a24f0d's flow on that route stage gave the same Liberty views and
final netlist byte for byte, with a flow that differed from 5a24f0d's in comments only.

Cause
-----

faults2 lost more than 5 ps against release 1.0's views on 10, 9 and 12 of the 100 bus arcs at
SS, TT and FF, and more than release 1.1 on ``scan_in[15]``, ``apb_pwrite``, ``apb_paddr``,
``presetn`` and ``rst_n`` (run record faults2). Three causes lay in the layout.

- The pclk registers were clocked 160 ps after the pin at SS and 82 ps at FF under the flow's
  conditions, against 209 and 115 ps in 1.0. The APB inputs' hold budgets count from the pclk
  registers' mean arrival, so hold repair keeps each input path at least as long as its register's
  lead over that mean allows, and an input's setup figure in the views can fall only as far as the
  mean is late. Moving the registers by their pins (faults2) shortened the paths but could not
  take the setup figures below that floor.
- Chain 15 began 203 um of wire from ``scan_in[15]`` behind a BUFx3 and a BUFx12f, since every
  pclk register stands in the north strip with the APB interface. 1.0's chain began 124 um from
  the pin.
- ``rst_n`` reached the core reset synchronizer through eight BUFx2 repeaters (113 ps at FF,
  against 85 ps in 1.0), and ``presetn`` lost what the earlier pclk clock cost it.

Mend
----

The ECO stage now changes the routed layout before its repair (flow/eco.tcl, PCLK CLOCKS):

- three BUFx4_ASAP7_75t_SL ahead of the clock pins of the 95 pclk registers other than the 34
  behind the APB outputs and the 2 behind ``apb_psel`` and ``apb_penable``, one chain on each
  leaf net;
- ``u_apb_interface.request_write_data[18]`` moved to (96, 80) um, west of bank D2 between the
  bank rows and 87 um from ``scan_in[15]``, as the new head of chain 15, with its own chain of
  three buffers spread from its leaf to it; the former head ``apb_prdata[1]`` follows it, its old
  neighbours are linked to each other, and the repeater of ``scan_in[15]`` goes;
- two BUFx4_ASAP7_75t_SL ahead of the core reset synchronizer's registers, whose paths into the
  core had 103.5 ps of setup slack at SS in faults2.

These cells are placed, their nets routed and the layout extracted before the SDC is read again
and the repair runs, so that the repair sees the new clock arrivals and the SDC's reference pin is
a delayed register. The drop-in ECO may now also swap the flavors of clock buffers that serve only
one input's register, and gave the last buffer of the head's chain the RVT flavor. The stitching
report of the ECO stage carries the new head, and the scan shift check reads it with the final
netlist. SLVT was chosen for the chains since of the flavors tried on faults2's tree (BUFx2 and
BUFx4 in RVT and SLVT, BUFx4 in LVT), it added the least at SS for what it added at FF (50.3 ps
at SS for 27.8 ps at FF with two BUFx4_ASAP7_75t_SL, against 60.5 and 30.4 with LVT)::

    # pclk registers delayed: 95 and the head of chain 15; left on the tree: 34 APB output registers and 2 behind apb_psel apb_penable
    # routed and extracted: mean arrival (ps; late at SS, early at FF)
    pclk registers delayed   late  235.1, early  123.8
    head of chain 15         late  266.1, early  141.0
    core reset synchronizer  late  449.5, early  233.3

Trials
------

The first two trials made the same changes in placement and the clock tree stage. They mended the
APB inputs and ``presetn``, but the new placement moved the clk tree: the tree builder formed
other clusters, ``u_lookup1.lookup_ready`` was clocked 10 ps earlier, and clk ports that faults2
had within the rule went over by up to 46 ps. The others worked on faults2's routed database
(the route stage of the CI clone above), in a worktree of their own.

.. list-table:: Bus arcs over the drop-in rule at SS, TT and FF, and the worst misses
   :header-rows: 1
   :widths: 10 40 12 38

   * - trial
     - change
     - arcs over
     - worst misses (ps)
   * - faults2
     - APB input registers by their pins
     - 10, 9, 12
     - ``scan_in[15]`` setup 119.3 SS, ``apb_pwrite`` setup 17.9 FF
   * - 1
     - head moved after global placement, pclk chains of two or three buffers in the clock tree
       stage (the APB read data registers delayed too, since their names were compared in two
       escapings), reset chain
     - 10, 7, 12
     - ``l1_fill_valid`` 57.8 SS, ``node_return_in_valid`` 41.0 SS, ``scan_in[15]`` 60.0 SS
   * - 2
     - as 1, APB read data registers left on the tree
     - 11, 8, 11
     - ``lookup1_valid`` setup 46.4 SS, ``scan_in[15]`` 53.9 SS
   * - 3
     - the changes of faults5 in the ECO stage, unrouted, with the SDC read before them
     - 9, 8, 12
     - ``scan_in[15]`` 169.9 SS, ``apb_pwrite`` 48.0 SS, ``apb_paddr`` 42.0 SS
   * - 4
     - as 3, SDC read again after the chains
     - 7, 6, 11
     - ``scan_in[15]`` 156.0 SS, ``apb_psel`` hold 13.6 FF
   * - 5
     - as 4, the changes routed and extracted before the repair
     - 6, 4, 10
     - ``apb_psel`` hold 12.9 FF, ``scan_in[15]`` 8.3 SS
   * - faults5
     - as 5, ``apb_psel`` and ``apb_penable`` registers on the tree, clock buffer flavors in the
       drop-in ECO
     - 6, 5, 8
     - ``l1_fill_valid`` 15.2 SS, ``node_return_in_valid`` 13.8 SS

In trial 3 the SDC had picked its reference pin before the chains, an APB output register, so
hold repair saw every delayed input register's clock 40 ps late at FF and put five to eight hold
buffers on each APB input. In trial 4 the nets of the head's clock chain had no parasitics yet, the head's
clock looked later than it was once routed (409 against 266 ps at SS, 258 against 141 ps at FF),
and hold repair put eight BUFx4 on ``scan_in[15]``. With the select and enable registers delayed (trials 4 and 5),
their hold figures at FF went over 1.0's by up to 13.6 ps. Buffers that take that back at FF add
about twice as much at SS, where ``apb_psel``'s setup figure had 8 ps left (33.2 against 1.0's
36.2 ps). Their setup figures had been within the rule on the tree's arrival.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - faults2 (7ccb694)
     - faults5 (5a24f0d)
   * - setup WNS at SS after the drop-in ECO
     - +21.5 ps
     - +21.4 ps
   * - hold WNS at FF after the drop-in ECO
     - +3.9 ps
     - +4.3 ps
   * - cells and utilization
     - 138,217, 67.4%
     - 138,261, 67.4%
   * - drop-in buffers and flavor swaps
     - 368 and 136
     - 374 and 111
   * - router violations after the drop-in ECO
     - 0
     - 0
   * - bus arcs over the drop-in rule at SS, TT and FF
     - 10, 9 and 12
     - 6, 5 and 8

Drop-in losses
--------------

``make check-liberty-release`` against 1.0's views rebuilt from 997d72f fails on 6, 5 and 8 of
100 bus arcs at SS, TT and FF. The table gives every bus that lost more than 5 ps at some corner
in 1.1, faults2 or faults5 (ps at SS / TT / FF; a dash is within the rule):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - bus and arc
     - 1.1 (release4)
     - faults2
     - faults5
   * - ``apb_paddr`` setup
     - \- / - / -
     - \- / 13.0 / 16.6
     - \- / - / -
   * - ``apb_penable`` setup
     - 28.8 / 32.8 / 32.7
     - \- / - / -
     - \- / - / -
   * - ``apb_pready`` early
     - \- / - / -
     - \- / - / -
     - \- / 5.4 / 7.5
   * - ``apb_pready`` late
     - \- / - / -
     - 13.1 / - / -
     - 9.6 / - / -
   * - ``apb_psel`` setup
     - \- / - / 7.0
     - \- / - / -
     - \- / - / -
   * - ``apb_pslverr`` early
     - 12.4 / 8.9 / -
     - \- / 8.9 / 10.2
     - \- / 9.1 / 12.5
   * - ``apb_pslverr`` late
     - \- / - / -
     - 8.2 / - / -
     - 12.6 / - / -
   * - ``apb_pwrite`` setup
     - \- / 5.4 / -
     - 7.1 / 16.0 / 17.9
     - \- / - / -
   * - ``l1_fill_ready`` early
     - \- / - / 6.2
     - \- / - / -
     - \- / - / -
   * - ``l1_fill_valid`` setup
     - 69.2 / 56.8 / 48.8
     - 25.9 / 19.0 / 17.7
     - 15.2 / 12.1 / 13.3
   * - ``l1_request0_valid`` early
     - 7.1 / - / -
     - \- / - / 7.4
     - \- / - / 6.7
   * - ``l1_request0_valid`` late
     - \- / - / -
     - 5.6 / - / -
     - \- / - / -
   * - ``l1_request1_tag`` late
     - \- / - / -
     - 8.7 / 8.3 / 6.1
     - 8.7 / 8.3 / 6.1
   * - ``lookup0_valid`` hold
     - 17.9 / 11.3 / -
     - \- / - / -
     - \- / - / -
   * - ``lookup0_valid`` setup
     - 5.7 / 9.5 / 13.8
     - \- / - / -
     - \- / - / -
   * - ``lookup1_result_valid`` early
     - 9.5 / - / -
     - \- / - / -
     - \- / - / -
   * - ``lookup1_result_valid`` late
     - \- / 8.5 / 15.3
     - \- / - / 6.2
     - \- / - / 6.3
   * - ``lookup2_ready`` late
     - 6.5 / - / -
     - \- / - / -
     - \- / - / -
   * - ``lookup2_result_valid`` early
     - 8.5 / - / -
     - \- / - / -
     - \- / - / -
   * - ``lookup2_result_valid`` late
     - \- / - / 8.2
     - \- / - / -
     - \- / - / -
   * - ``node_return_in_valid`` setup
     - 17.3 / 11.0 / 6.5
     - 13.7 / 10.6 / 5.5
     - 13.8 / 10.6 / 5.5
   * - ``node_return_out_data`` late
     - \- / - / -
     - \- / - / 5.7
     - \- / - / 7.8
   * - ``presetn`` setup
     - \- / - / -
     - 8.0 / 15.1 / 20.5
     - \- / - / -
   * - ``rst_n`` setup
     - \- / - / -
     - 8.9 / 13.5 / 17.6
     - \- / - / -
   * - ``scan_in[15]`` hold
     - 7.8 / - / -
     - \- / - / -
     - \- / - / -
   * - ``scan_in[15]`` setup
     - \- / - / -
     - 119.3 / 94.1 / 82.8
     - 6.4 / - / -

``apb_pwrite``, ``apb_paddr``, ``presetn`` and ``rst_n`` are within the rule at every corner, and
``scan_in[15]`` loses 6.4 ps at SS, 3.6 ps at TT and 2.8 ps at FF. The count is within 1.1's 11, 8
and 8. Six buses still lose more than in 1.1 at some corner: ``scan_in[15]`` (6.4 against 3.3 ps
at SS), ``apb_pready``, ``apb_pslverr``, ``l1_request0_valid`` (early at FF),
``l1_request1_tag`` and ``node_return_out_data`` (late at FF). ``l1_request1_tag`` is faults2's
figure to the tenth, and the others moved by up to 4.4 ps against faults2's.
``scripts/flow/dropin_windows.py`` on faults5's views gives the delay that would bring each bus
within the rule::

    bus                      clock        SS range of d        TT range of d        FF range of d  class
    apb_pready               pclk         [-1.0, -4.6]*        [+0.4, +5.1]*       [+2.5, +12.1]*  window
    apb_pslverr              pclk         [-9.4, -7.6]*        [+4.1, +9.9]*       [+7.5, +16.7]*  corners
    l1_request0_valid        clk          [-7.6, +2.4]         [-2.5, +5.7]         [+1.7, +9.0]*  shift
    l1_request1_tag          clk         [-12.5, -3.7]*        [-8.4, -3.3]*        [-4.1, -1.1]*  shift
    node_return_out_data     clk          [-1.3, +5.7]         [-7.9, +3.4]        [-11.7, -2.8]*  shift
    scan_in                  pclk         [-4.0, -1.4]*        [-3.7, +1.4]         [-3.7, +2.2]   shift

``apb_pready``'s figures spread wider than 1.0's plus twice the margin at SS, and ``apb_pslverr``
needs an earlier output at SS and a later one at FF, so no delay on their paths or clocks mends
them. The other four need a few ps at one end of a window that the drop-in ECO's buffers and
flavor swaps did not reach. Not tried: flavor swaps of the registers that drive the outputs, and
a second head place for chain 15.

Sign-off
--------

``make signoff SIGNOFF_CONFIG="signoff/fetlar_pfu.toml --record" SIGNOFF_JOBS=8`` ran from 06:14
to 08:30 UTC on the build above (commit 5a24f0d), with a CI trial beside it for most of that
time. It ended SIGNOFF PASS in both modes and wrote 18 figures into ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 1766 s
    PASS  electrical   13 of 13 items passed, 1757 s
    PASS  ir           2 of 2 items passed, 2995 s
    PASS  drc          3 of 3 items passed, 3634 s
    PASS  routing      6 of 6 items passed, 3920 s
    PASS  mutants      2 of 2 items passed, 4167 s
    PASS  clocks       16 of 16 items passed, 8178 s
    PASS  sdc          21 of 21 items passed, 8182 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fetlar_pfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - faults2
     - faults5
   * - setup slack at SS
     - +27.4 ps (``l1_fill_valid`` to the fill skid's clock gate)
     - +31.0 ps (``u_stream_scheduler.outcome_stream[13]`` to lane 3's room register)
   * - hold slack at FF
     - +3.3 ps (``apb_paddr[3]``)
     - +2.8 ps (``gen_skid[1].entry_data[156]`` to the scan input of ``gen_skid[0].entry_data[439]``)
   * - worst port hold at FF
     - +3.3 ps (``apb_paddr[3]``)
     - +6.4 ps (``apb_pwdata[13]``), +7.4 ps at ``scan_in[15]``
   * - worst slew at SS
     - 0.2897 ns
     - 0.2898 ns
   * - port registers from their mean at SS, clk and pclk
     - 30.2 ps, 2.3 ps
     - 30.4 ps, 64.8 ps (limit 500 ps; the head of chain 15)
   * - clock pin slew at TT
     - 37.8 ps
     - 37.8 ps
   * - power at TT on the workload run
     - 49.18 mW
     - 49.19 mW
   * - IR drop on VDD and VSS
     - 1.85%, 1.92%
     - 1.85%, 1.92%
   * - lines and branches covered
     - 99.6%, 98.3%
     - 99.6%, 98.3%
   * - mutants caught, all and control
     - 26 of 30 (one more equivalent), 18 of 20
     - 26 of 30 (one more equivalent), 18 of 20

The worst hold path at FF is a scan input inside the fill skid, not one that the ECO's clock
changes touched; it had +3.3 ps or more in faults2, and the ECO stage's repair ran again on the
same layout with the changed ``pclk`` side. Mutant survivors are 2, 20, 28, 30 (all) and 91, 100
(control), as in faults2.

The project's own checks passed after it: SLVT share, grid share, power sources, utilization,
floorplan and scan (18,023 of 18,023 scan flops on a chain), placed slack, clock tree at the tree
stage (51.6 ps), GDS layers, routed result (setup +21.4 ps at SS, hold +4.3 ps at FF, no
violation, no unrouted net), scan shift of 256 bits through each of the 16 chains with the new
head of chain 15, the reset four-state run and the equivalence tool's proof of the synthesized
netlist against the RTL. Run by hand after it, the LEF abstract check and the Liberty view check
pass, the clock tree check gives 72.4 ps after the ECO stage and 72.5 ps after the drop-in ECO,
and ``make check-liberty-release`` fails on 6, 5 and 8 arcs as above.

A CI trial of 5a24f0d (a clean clone, an empty HOME, ``.ci/run``) failed one of 14 steps, the
clock tree check after the drop-in ECO (``ci-routed-result``)::

    FAIL clock_tree clk: skew 94.7 ps, macros -84.9 ps from the register mean, insertion 169.9 to 449.6 ps (limit 87.0 ps)

The latest ``clk`` sink was the core reset synchronizer, late on purpose by its new chain. The
check now takes that lateness (50 ps at SS, 27 ps at FF) off those two sinks from the ECO stage
on, as it does for the bank write registers (7376301), and a CI trial of 7376301 passed all 14
steps in 44 minutes. No release run (``signoff run --release`` on a clean clone) was made on
faults5.

The final layout, with the supply nets left out (the flow's picture, scaled down by 2 with
scripts/flow/shrink_png.py):

.. image:: img/faults5.png
   :width: 100%
