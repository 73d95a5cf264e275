==========
candidate1
==========

A recorded sign-off run on the release 1.1 candidate: ``signoff run signoff/fetlar_pfu.toml
--record -j 4`` on a clean clone of commit 532477d (layout of run dropin1, pins2 with the
drop-in ECO stage), on 2026-12-25 from 01:38 to 03:26 UTC, with no other sign-off run on the
machine. It took 1 h 47 min of wall time and at most 14.7 GB of memory. The build (``make views
macro-views`` at FLOW_THREADS=8) gave a final DEF and netlist equal by checksum to those of the
working tree's run dropin1. This is not a release run: 1.1's release runs (``make signoff`` and
``signoff run --release`` on a clean clone of the release commit) followed on ac5e758, with the
same layout (run record release4).

Verdict
-------

::

    SIGNOFF PASS fetlar_pfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check does not compare a run that records. It wrote all 18 figures of
runs/signoff.csv, the four timing-audit figures among them, and main carries the file.

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 343 s
    PASS  lvs          7 of 7 items passed, 1361 s
    PASS  electrical   13 of 13 items passed, 1987 s
            slew/func/SS: 0 pins over; worst rebuffer12455/A 0.2657 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1991 s
            setup/func/SS: 0.005643 ns (at least 0), l1_fill_valid to u_fill_unit.gen_skid[0].u_skid_gate.u_cell/ENA
            hold/func/FF: 0.005585 ns (at least 0), l1_fill_data[210] to u_fill_unit.gen_skid[0].entry_data[210]$_DFF_P_/D
    PASS  power        4 of 4 items passed, 2033 s
            total: 47.21 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  gatesim      24 of 24 items passed, 3156 s
    PASS  ir           2 of 2 items passed, 3284 s
            drop/VDD: 1.8731 % (at most 3), 13.1 mV at macro_clock_buffer_22 (195.75, 90.99)
            drop/VSS: 1.9196 % (at most 3), 13.4 mV at macro_clock_buffer_22 (195.75, 90.72)
    PASS  routing      6 of 6 items passed, 3953 s
    PASS  drc          3 of 3 items passed, 4606 s
            note: 146903 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5008 s
    PASS  clocks       16 of 16 items passed, 6417 s
            port_skew/func/SS/clk: 0.027604 ns (at most 0.0435), 0 of 3324 port registers over
            slew/func/TT: 36.164 ps (at most 60), 0 of 17090 pins over
    PASS  sdc          21 of 21 items passed, 6420 s
    PASS  goals        7 of 7 items passed, 0 s
            logic_cells: 1.01e+05 (at most 1.2e+05)

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release2)
     - 1.1 candidate (candidate1)
   * - power at TT, workload run
     - 61.0 mW
     - 47.2 mW (goal at most 52.0)
   * - setup at SS
     - +42.2 ps
     - +5.6 ps
   * - hold at FF
     - +7.8 ps
     - +5.6 ps
   * - IR drop VDD / VSS
     - 2.05% / 2.10%
     - 1.87% / 1.92%
   * - port registers from their mean (SS)
     - 29.1 ps
     - 27.6 ps
   * - worst clock pin slew (TT)
     - 30.5 ps
     - 36.2 ps
   * - worst slew (SS)
     - 0.2756 ns
     - 0.2657 ns
   * - synthesized cells
     - 106,253
     - 101,315
   * - cell area
     - 17,155 um2
     - 16,928 um2
   * - mutant survivors
     - 2, 91, 100
     - 2, 91, 100

Setup is met by 5.6 ps at SS on sign-off's extraction, and its worst path is the one that also
misses the drop-in rule, ``l1_fill_valid`` into the fill skid's clock gate enable. Hold at FF
has 5.6 ps, against 7.8 ps in 1.0. Both are thin. The power goal of release 1.1 (at most 52.0 mW, specification, section Release 1.1) is met with
4.8 mW to spare.

Not run or not met here: the release bars (``--release``), the drop-in rule on the Liberty views
(pending row ``liberty_release``, run record dropin1), and DRC beyond the deck's draw of 103 of
512 windows.

Two earlier recorded runs were stopped when a better layout replaced theirs: one on pins2's layout
(clean clone of a67b522) after 39 minutes, and one on the first drop-in layout (3d6963d) after
57 minutes. Each had passed every check that had reported (18 and 20, among them slack, power and
IR drop); neither wrote figures.
