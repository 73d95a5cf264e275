========
release4
========

The release runs of 1.1, on a clean clone of commit ac5e758 (main on 2026-12-25, whose design and
layout are those of 532477d, run records dropin1 and candidate1), with an empty HOME, one after
the other in the same clone and with no other sign-off run on the machine:

1. ``make signoff`` (every stage to the hand-off views at FLOW_THREADS=8, sign-off at 4 jobs,
   then the project's own checks), from 04:08 to 05:53 UTC: 1 h 45 min of wall time, at most
   16.2 GB of memory.
2. ``signoff run signoff/fetlar_pfu.toml --release -j 4 --out build/signoff/release``, from
   05:53 to 07:26 UTC: 1 h 33 min of wall time, at most 14.9 GB of memory.

A CI trial of ac5e758 (a clean clone, an empty HOME, ``.ci/run``) ran beside the first for 28
minutes and passed all 14 steps.

make signoff
------------

::

    SIGNOFF PASS fetlar_pfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

make exited 0: after sign-off the project's own checks passed (SLVT share, grid share, power
sources, utilization, floorplan, placed slack, clock tree, GDS layers, routed result, scan shift
of 16 chains, the reset four-state run, and the equivalence tool's proof of the synthesized
netlist against the RTL in 23 s). Its record check compared all 20 figures of runs/signoff.csv,
written by candidate1, and passed them.

Report lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 567 s
    PASS  equiv        6 of 6 items passed, 615 s
    PASS  rtl          7 of 7 items passed, 988 s
    PASS  electrical   13 of 13 items passed, 1199 s
            slew/func/SS: 0 pins over; worst rebuffer12455/A 0.2657 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1202 s
            setup/func/SS: 0.005643 ns (at least 0), l1_fill_valid to u_fill_unit.gen_skid[0].u_skid_gate.u_cell/ENA
            hold/func/FF: 0.005585 ns (at least 0), l1_fill_data[210] to u_fill_unit.gen_skid[0].entry_data[210]$_DFF_P_/D
    PASS  bench        16 of 16 items passed, 1777 s
    PASS  coverage     3 of 3 items passed, 1917 s
    PASS  power        4 of 4 items passed, 2535 s
            total: 47.21 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 3138 s
            drop/VDD: 1.8731 % (at most 3), 13.1 mV at macro_clock_buffer_22 (195.75, 90.99)
            drop/VSS: 1.9196 % (at most 3), 13.4 mV at macro_clock_buffer_22 (195.75, 90.72)
    PASS  gatesim      24 of 24 items passed, 3844 s
    PASS  routing      6 of 6 items passed, 3923 s
    PASS  drc          3 of 3 items passed, 4746 s
            note: 146903 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5267 s
    PASS  clocks       16 of 16 items passed, 5689 s
            port_skew/func/SS/clk: 0.027604 ns (at most 0.0435), 0 of 3324 port registers over
            slew/func/TT: 36.164 ps (at most 60), 0 of 17090 pins over
    PASS  constrained  19 of 19 items passed, 5689 s
    PASS  exceptions   3 of 3 items passed, 5690 s
    PASS  sdc          21 of 21 items passed, 5692 s
    PASS  goals        7 of 7 items passed, 0 s
            logic_cells: 1.01e+05 (at most 1.2e+05)
    PASS  record       20 of 20 items passed, 0 s

Both modes pass: the slack check's items cover the func and scan_shift modes at SS, TT and FF
(setup at SS +5.6 ps in func and +131.8 ps in scan_shift, hold at FF +5.6 ps in both). The
mutant survivors are 2, 91 and 100, as in 1.0.

signoff run --release
---------------------

::

    SIGNOFF PASS fetlar_pfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run (``"release": true``, nothing left unrun), so the
release bars of 1.1 are met on ac5e758. Every figure of its report equals that of the make
signoff run before it, but for the RTL simulation's run time; its record check again passed all
20 figures of runs/signoff.csv, and its lock check found every locked file unchanged. The
project's pending list held one row, liberty_release, the project's own (no sign-off check is
named in it), and the release run passed with it there.

Report lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 548 s
    PASS  rtl          7 of 7 items passed, 694 s
    PASS  bench        16 of 16 items passed, 1082 s
    PASS  electrical   13 of 13 items passed, 1412 s
            slew/func/SS: 0 pins over; worst rebuffer12455/A 0.2657 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1417 s
            setup/func/SS: 0.005643 ns (at least 0), l1_fill_valid to u_fill_unit.gen_skid[0].u_skid_gate.u_cell/ENA
            hold/func/FF: 0.005585 ns (at least 0), l1_fill_data[210] to u_fill_unit.gen_skid[0].entry_data[210]$_DFF_P_/D
    PASS  power        4 of 4 items passed, 1658 s
            total: 47.21 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  coverage     3 of 3 items passed, 1702 s
    PASS  ir           2 of 2 items passed, 2009 s
            drop/VDD: 1.8731 % (at most 3), 13.1 mV at macro_clock_buffer_22 (195.75, 90.99)
            drop/VSS: 1.9196 % (at most 3), 13.4 mV at macro_clock_buffer_22 (195.75, 90.72)
    PASS  routing      6 of 6 items passed, 2835 s
    PASS  gatesim      24 of 24 items passed, 3145 s
    PASS  drc          3 of 3 items passed, 3853 s
            note: 146903 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4335 s
    PASS  clocks       16 of 16 items passed, 5548 s
            port_skew/func/SS/clk: 0.027604 ns (at most 0.0435), 0 of 3324 port registers over
            slew/func/TT: 36.164 ps (at most 60), 0 of 17090 pins over
    PASS  constrained  19 of 19 items passed, 5548 s
    PASS  exceptions   3 of 3 items passed, 5548 s
    PASS  sdc          21 of 21 items passed, 5550 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

The DRC deck ran on 103 of the die's 512 windows with the default seed, as in the make signoff
run, and its list of markers equals that run's byte for byte; no other draw ran on this layout.


The same layout as candidate1
-----------------------------

Every stage was rebuilt from the commit. The layout files equal those of candidate1's build
(532477d) and of the working tree's run dropin1, byte for byte, but for the dates that the GDS
writer stamps into its records (the two GDS files have the same size, 246,982,950 bytes, and
differ in 1,710 bytes):

=====================================  ==================
file (SHA-256, first 16 digits)        ac5e758 and 532477d
=====================================  ==================
synthesized netlist                    37b67b8b0ec4ac80
ECO stage DEF                          a7c5f7656fe309b7
drop-in ECO stage DEF                  0d0f5cf113143330
final DEF                              1de871dc6973645d
final netlist                          b58dd6601b88af39
Liberty view SS                        dfbf640a402821ac
Liberty view TT                        abcfad953cff08dd
Liberty view FF                        6d6af92f8acfa2a9
LEF abstract                           4f67aa46c015b96b
=====================================  ==================

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release2, release3)
     - 1.1 (release4)
   * - power at TT on the workload
     - 61.0 mW
     - 47.2 mW (goal at most 52.0 mW)
   * - setup at SS (sign-off)
     - +42.2 ps
     - +5.6 ps
   * - hold at FF (sign-off)
     - +7.8 ps
     - +5.6 ps
   * - worst slew at SS
     - 0.2756 ns
     - 0.2657 ns
   * - static IR drop, VDD and VSS
     - 2.05% and 2.10%
     - 1.87% and 1.92%
   * - port registers from their mean (SS)
     - 29.1 ps
     - 27.6 ps
   * - worst clock pin slew (TT)
     - 30.5 ps
     - 36.2 ps
   * - synthesized cells
     - 106,253
     - 101,315
   * - mutant survivors
     - 2, 91, 100
     - 2, 91, 100

What the release leaves open
----------------------------

The drop-in rule on the Liberty arcs is not met: 11, 8 and 8 of 100 bus arcs at SS, TT and FF lose
more than 5 ps against 1.0's views (the row liberty_release of signoff/pending, the project's
own, after three attempts in run records gate3 and dropin1). The integration notes list them,
and a top closed on 1.0's views must re-time the paths to those buses with 1.1's. Sign-off judges
no Liberty view against an earlier release's, so this row is the project's own; the release run
passed with it on the pending list.
