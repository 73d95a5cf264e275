======
power1
======

The power table of release 1.0, made on 2026-12-24 from the release run (run record release2,
``make signoff`` on a clean clone of 7d97d7b, route12's layout). It read sign-off's power folder
(``instances.tsv``, 551,172 leaf instances), the activity that the power check was computed with
(``activity.tcl``, the bench run ``workload`` seed 1 in sign-off's Verilator build, clk at 0.870
ns) and the final netlist, and it ran the RTL bench of commit 997d72f, whose RTL, models and bench
equal 7d97d7b's. The next release must take the block from 61.0 to 52.0 mW, and every change will
be judged against these tables.

The instances add up to 40.80 mW. Sign-off's report gives 61.00 mW in all with 20.35 mW for the
macros, so 20.20 mW of macro figures are added outside ``instances.tsv``, whose 18 macro rows hold
0.15 mW. The standard cells draw 40.65 mW.

By kind
-------

===================  =======  ========  =========  =======  ======  =====
kind                 cells    internal  switching  leakage  total   share
                              (mW)      (mW)       (mW)     (mW)
===================  =======  ========  =========  =======  ======  =====
flops                17,090   17.134    0.677      0.013    17.824  43.7%
clock gates          32       0.028     0.007      0.000    0.034   0.1%
clock tree buffers   895      2.755     5.856      0.003    8.614   21.1%
repair buffers       17,726   1.003     6.197      0.064    7.264   17.8%
hold buffers         6,854    0.659     0.199      0.001    0.859   2.1%
macros               18       0.000     0.153      0.000    0.153   0.4%
other logic          88,734   2.111     3.765      0.175    6.051   14.8%
physical cells       419,823  0         0          0        0       0
total                551,172                                40.800
===================  =======  ========  =========  =======  ======  =====

Flops are the cells DFF*, SDF* and ASYNC*, clock gates ICG*, macros the fake RAM and register
files, physical cells FILLER*, TAPCELL* and DECAP*. Clock tree buffers are every buffer or
inverter on a net that the script traces from clk and pclk through buffers and gates; they are
exactly the instances named clkbuf_* (847), macro_clock_buffer_* (26) and write_clock_delay_* (22).
Repair buffers are the names rebuffer* (14,563 cells, 6.19 mW), input* (1,496, 0.24 mW), output*
(1,379, 0.51 mW), load_slew* (272, 0.32 mW) and scan_out_N__buffer* (16); the patterns split*,
wire*, max_cap* and max_length* are in the script too, and no instance here matches them. Hold
buffers are hold*. Other logic holds the synthesized cells, the 2,424 remap* cells of timing
repair (logic gates, 0.37 mW), the 16 scan_out_gate_* cells and the tie cells.

By unit
-------

Flops, gates, macros and ties carry their unit in their names. Every other cell of logic, repair or
hold gets the unit whose flops, gate enables or macro inputs its fan-out cone reaches, when that
is one unit (the cone runs through logic and buffers and stops at sequential pins). Where it reaches
none or several, the cell gets the unit whose flops or macros drive its fan-in cone, when that is
one. A clock tree buffer gets the unit of the flops and macros that it clocks, through further
buffers and gates, when they are of one unit. Cells whose fan-out reaches only scan-enable pins
form a row of their own. The table sums the four lanes, the four lookup ports, the eight banks,
the two crossbars, and the APB interface with the configuration crossing and the two reset
synchronizers; ``units.csv`` of the build has every unit. Each cell reads mW (cells).

============================  ==============  ===========  ==========  =============  ============  =========  =============  ===============
unit                          flops           clock gates  clock tree  repair         hold          macros     other logic    total
============================  ==============  ===========  ==========  =============  ============  =========  =============  ===============
u_stream_scheduler            5.39 (3,861)    -            1.66 (116)  0.21 (2,114)   0.01 (327)    0.00 (1)   0.34 (24,055)  7.60 (30,474)
u_node_return_pipe            1.83 (1,154)    0.00 (2)     0.41 (38)   3.76 (3,262)   0.68 (1,286)  -          0.55 (1,012)   7.23 (6,754)
u_inflight_table              3.91 (2,780)    -            1.46 (98)   0.44 (3,660)   0.00 (298)    -          1.28 (26,669)  7.08 (33,505)
lookup ports 0 to 3           1.66 (2,260)    0.02 (16)    0.44 (167)  1.14 (1,718)   0.10 (1,963)  -          1.30 (5,027)   4.64 (11,151)
banks I0 to D3                1.70 (1,160)    -            0.81 (45)   0.26 (596)     0.01 (73)     0.15 (16)  0.32 (13,492)  3.25 (15,382)
lanes 0 to 3                  1.25 (964)      0.01 (4)     0.53 (41)   0.30 (648)     0.01 (149)    -          0.44 (6,332)   2.53 (8,138)
u_stream_allocator            0.83 (616)      -            0.06 (4)    0.09 (722)     0.00 (281)    -          0.10 (2,304)   1.08 (3,927)
crossbars                     0.35 (152)      -            0.01 (1)    0.34 (205)     0.01 (40)     -          0.16 (449)     0.86 (847)
APB, config crossing, resets  0.69 (607)      -            0.10 (15)   0.01 (857)     0.00 (66)     -          0.03 (1,962)   0.83 (3,507)
u_fill_unit                   0.23 (3,536)    0.00 (10)    0.15 (187)  0.04 (2,451)   0.04 (2,335)  -          0.04 (3,259)   0.51 (11,778)
u_stream_state                -               -            0.04 (1)    -              0.00 (36)     0.00 (1)   0.00 (70)      0.04 (108)
shared clock tree             -               -            2.95 (182)  -              -             -          -              2.95 (182)
unassigned                    -               -            -           0.68 (407)     -             -          1.50 (4,103)   2.18 (4,510)
scan enable                   -               -            -           0.00 (1,086)   -             -          -              0.00 (1,086)
physical                      -               -            -           -              -             -          -              0 (419,823)
============================  ==============  ===========  ==========  =============  ============  =========  =============  ===============

The fan-out rule placed 75,159 logic cells (3.85 mW), 13,202 repair buffers (5.34 mW) and 6,605
hold buffers (0.80 mW); the fan-in rule 8,787 logic cells (0.70 mW), 4,117 repair buffers (1.24 mW)
and 249 hold buffers (0.06 mW). 713 clock tree buffers (5.66 mW) clock one unit. Left unassigned
are 4,510 cells with 2.18 mW (5.3% of the total). 2,271 of them (2.15 mW) reach two or more
lookup ports and are fed by the banks and a crossbar's select registers: they are the read paths of
the index crossbar (1,404 cells, 1.20 mW) and the descriptor crossbar (867 cells, 0.95 mW). The
other 2,239 reach several lanes, or the scheduler with the allocator or the configuration
crossing, and draw about 0.03 mW.

Register groups
---------------

A group is a flop's RTL name with its bit and array indexes taken off, so the lanes and the fill
unit's eight write registers form one group each, while the lookup ports and the banks, being
separate instances, keep their own. The 25 groups with the most power draw 11.09 mW in 7,999
flops:

====================================  =====  ====  =======  =====  =========  ======  ==============  ======  ==============
group                                 flops  uW    uW/flop  gated  Q toggles  change  element change  enable  element enable
====================================  =====  ====  =======  =====  =========  ======  ==============  ======  ==============
u_inflight_table.line                 960    1330  1.39     no     0.00002    0.0020  0.0001 (32)     0.0020  0.0001
u_node_return_pipe.first_data         576    992   1.72     yes    0.28822    0.5717  -               0.5717  -
u_stream_scheduler.allocated          640    889   1.39     no     0.00001    0.0022  0.0001 (64)     0.0029  0.0010
u_stream_scheduler.allocated_last     640    889   1.39     no     0.00000    0.0003  0.0001 (64)     0.0009  0.0009
u_node_return_pipe.out_data           576    833   1.45     yes    0.28817    0.5716  -               0.5717  -
u_inflight_table.age                  496    681   1.37     no     0.00006    0.0020  -               0.0020  -
u_stream_scheduler.done               448    623   1.39     no     0.00000    0.0062  0.0001 (64)     0.2720  -
u_stream_scheduler.descriptor_lines   384    530   1.38     no     0.00003    0.0054  0.0001 (64)     0.2716  0.0042
gen_lane.u_lane.current               380    489   1.29     yes    0.05369    0.8378  0.8360 (4)      0.8447  0.8432
gen_lane.u_lane.next                  380    447   1.18     yes    0.00227    0.1858  0.0465 (4)      0.8447  0.8432
u_config_crossing.counter             288    405   1.41     no     0.01521    0.8383  0.2389 (9)      1       1
u_stream_allocator.stream_generation  256    326   1.27     no     0.00197    0.2717  0.0043 (64)     0.2716  0.0042
u_stream_scheduler.decrement          192    267   1.39     no     0.00001    0.0017  0.0001 (64)     1       1
u_stream_scheduler.lines_ahead        192    267   1.39     no     0.00003    0.0033  0.0001 (64)     1       1
u_inflight_table.owner                192    266   1.39     no     0.00002    0.0020  0.0001 (32)     0.0020  0.0001
u_stream_scheduler.distance           192    262   1.37     no     0.00008    0.0163  0.0003 (64)     0.2716  -
gen_lane.u_lane.candidate_line        164    250   1.53     yes    0.13656    0.8377  0.8359 (4)      0.8447  0.8432
u_inflight_table.write_data           164    228   1.39     no     0.00017    0.0029  0.0009 (4)      1       1
u_inflight_table.line_equal           128    195   1.52     no     0.05225    0.8377  0.8359 (4)      1       1
u_inflight_table.pick_pending         128    178   1.39     no     0.00014    0.0029  0.0029 (4)      1       1
u_inflight_table.owner_generation     128    177   1.39     no     0.00002    0.0020  0.0001 (32)     0.0020  0.0001
u_stream_scheduler.format             128    176   1.38     no     0.00004    0.0054  0.0001 (64)     0.2716  0.0042
u_stream_scheduler.event_in           110    158   1.44     no     0.02444    0.5983  0.1625 (10)     1       1
u_inflight_table.generation           96     133   1.38     no     0.00002    0.0021  0.0002 (32)     0.0020  0.0001
u_lookup0.lookup_result               161    99    0.61     yes    0.10084    0.2052  -               0.2137  -
====================================  =====  ====  =======  =====  =========  ======  ==============  ======  ==============

- Gated means that a clock gate drives the group's clock net, found by following clock buffers up
  from each flop's clock pin.
- Q toggles is the mean over the group's flops of the toggles per cycle that the activity file
  gives the flop's output pin.
- Change is a change rate: the share of cycles in which any bit of the group changes, measured on
  the dump of the RTL bench. Element change is the same share for one element on average (the
  number of elements in brackets), for groups held per stream, per entry, per lane or per counter.
- Enable is an enable rate: the share of cycles in which the RTL's load condition holds, sampled
  before the clock edge, for some element, and element enable the share for one element on
  average. For a gated group the condition is the gate's (``open`` of its ``pfu_clock_gate``,
  the enable or the core reset). For the others it was probed for the top 25 only, with the
  conditions of ``scripts/power/enables.tsv`` (``entry_write`` of the in-flight table, for
  example), and a group that the RTL loads in every cycle reads 1. The allocation count's
  condition leaves its saturation out. Where the condition names a stream by number (``done``,
  ``distance``) or the group is one vector (``age``), there is no rate per element.

``runs/power1_registers.csv`` holds all 462 groups, with the clock gate, the share of cycles that
sign-off's activity gives the gate's output (gate_open_share), the cells, the synthesized flop type
and the enable condition; its first line names its generator.

The load rates come from a four-state run of ``workload`` seed 1 in the simulator with the kit's
cell models, as ``make -f mk/sim.mk sim-four-state-run`` builds it, with a VCD of every signal and
array (11,870 rising edges of clk). That simulator draws the bench's random numbers differently
from sign-off's Verilator build: pclk starts at 3.65 ns in place of 5.29 ns, and the run checks
9,784 results and 6,704 node beats against 9,792 and 6,761. Over the 125 one-bit groups the change
rate lies within 0.0113 per cycle of the Q toggle rate (0.0015 on average). A Verilator build of
the same bench with a dump, made outside the repository for this comparison, repeated sign-off's
draws exactly; there the one-bit groups agreed with the activity within 0.0001, and the top 25
groups' change rates came within 0.017 and their enable rates within 0.005 of the four-state
run's. In the four-state run a register's first load after it was unknown counts as a change, so
``done`` reads 0.0062 against 0.0008 in the Verilator run. The workload keeps a working set of 27
lines resident, so the in-flight table's entries load in 24 cycles of the run; other traffic loads
them more often.

What the table shows
--------------------

Clock gating. An SDFHx1 whose clock runs and whose data rarely changes draws 1.37 to 1.39 uW, and
one behind a gate that stays shut draws about 0.011 uW: the fill unit's 2,048 write-data flops,
whose gates open in 0.7% of cycles, draw 23.5 uW together. The 32 gates clock 7,334 flops with 4.08
mW, and the 9,756 ungated flops draw 13.75 mW. Of the ungated groups, 186 change in fewer than 1% of
cycles, and they hold 7,191 flops with 9.85 mW, about 1.37 uW per flop: the in-flight table's
``line``, ``age``, ``owner``, ``owner_generation`` and ``generation``, the scheduler's
``allocated``, ``allocated_last``, ``done``, ``descriptor_lines``, ``format``, ``decrement`` and
``lines_ahead``, and the banks' ``epoch``, ``valid`` and ``used`` among them. Their enables hold in
0.01% to 0.4% of cycles per element, and in 27% of cycles for some element where the condition is a
stream's opening. The gated groups differ in how often their gates open: the lanes' gates, open in
84% of cycles, keep ``next`` at 1.18 uW per flop although it changes in 4.6% of cycles per lane, and
the node-return stages are open in 58% of cycles.

Clock tree. The 895 clock tree buffers draw 8.61 mW, 5.86 mW of it switching. The 750 leaf buffers
(clkbuf_leaf_*) draw 6.87 mW, the 97 upper buffers 1.08 mW, the 26 macro clock buffers 0.60 mW and
the 22 write-clock delay buffers 0.07 mW. Of the 779 buffers that drive clock pins directly
(``clock_leaves.csv`` of the build), 382 with 5.47 mW clock 9,624 ungated clk flops, 341 with 1.13
mW lie below a gate and so feed only gated flops (7,334), 20 with 0.24 mW drive the gates, 26 the
macros and 10 with 0.01 mW the 132 pclk flops. Below the gates the power follows the gates'
opening: 37 lane leaves draw 0.46 mW and 31 node-return leaves 0.35 mW, the 137 leaves of the
lookup ports' gates 0.30 mW, and the 136 leaves below the fill unit's write and skid gates 0.015 mW.
The clk leaves cost 0.57 uW for each ungated flop that they clock, on top of the flop's own power.

Repair and hold buffers. The 17,726 repair buffers draw 7.26 mW, nearly all of it switching
(6.20 mW). 3.76 mW of it, in 3,262 buffers, belongs to the node-return pipe, whose 576-bit
registers toggle 0.29 times per bit and cycle; the lookup ports follow with 1.14 mW, and 0.68 mW
stays unassigned. The 1,086 buffers of the scan-enable tree draw no measurable power, since
scan_en is held low in the workload. The 6,854 hold buffers draw 0.86 mW, 0.68 mW of it in the
node-return pipe's 1,286, while the fill unit's 2,335 draw 0.04 mW, next to write-data flops that
toggle 0.0003 times per cycle.

Commands
--------

::

    make power-table POWER_DIR=/var/cache/fetlar/build-rel2/signoff/full/power \
        POWER_NETLIST=/var/cache/fetlar/build-rel2/fetlar_pfu/final/fetlar_pfu.v \
        POWER_OUT=/var/cache/fetlar/power-table/run2
    cp /var/cache/fetlar/power-table/run2/registers_rates.csv runs/power1_registers.csv

The target (``mk/power.mk``) runs ``scripts/power/power_table.py`` on the power folder, the activity
beside it and the netlist, runs the bench with a dump through ``dump_sim`` of ``tools/sim.mk``, and
then ``scripts/power/load_rates.py``. It took 41 s into an empty folder, and a run in another folder
wrote the same tables and the same dump. The power script fails, with exit 1 and a message, on a
line it can't parse, a missing column, a cell whose internal, switching and leakage power do not add
up to its total, or kinds and units that do not add up to the total within 0.1%. It was seen failing
on three damaged copies of ``instances.tsv``::

    power_table: .../damaged/power/instances.tsv:200000: a power figure can't be read: FILLER_407_545 ...
    power_table: .../damaged/missing/instances.tsv: column leakage_w missing
    power_table: clkbuf_leaf_16_clk: internal, switching and leakage add up to 5.2645 uW, its total is 15.2645 uW

It failed too on a copy of the netlist with one inverter's output pin renamed (``1 nets have loads
and no driver, first net21749``). The rate script failed on a dump cut after its header (no rising
edge of the clock) and on an enable condition naming a signal that the dump lacks. Nothing in the
project reads a CSV under ``runs/`` apart from sign-off's record check, which reads
``runs/signoff.csv`` alone, so the comment line of ``power1_registers.csv`` trips nothing.

Not covered
-----------

- Enable rates were probed for the top 25 groups and for every gated group, not for the other
  ungated groups.
- The macros' 20.20 mW outside ``instances.tsv`` are not broken down.
- Rates of the pclk groups are per clk cycle.
- The flops of a sign-off power run on another layout must carry the same RTL names for the rates
  to line up; the rate script fails if any flop is missing from the dump.
