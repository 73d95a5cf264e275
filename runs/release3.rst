========
release3
========

The release bars of 1.0: ``signoff run signoff/fetlar_pfu.toml --release -j 4`` on a clean clone
of commit 997d72f, on 2026-12-24 from 16:56 to 18:47 UTC, with no other sign-off run on the machine. It took
1 h 51 min of wall time and at most 15.8 GB of memory.
997d72f differs from 7d97d7b (release 1.0, run record release2) only in documents, comments and
the pending list, which it empties. Its build (``make views macro-views`` at FLOW_THREADS=8 into an
empty build folder) took 11 min 52 s.

Verdict
-------

::

    SIGNOFF PASS fetlar_pfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run (``"release": true``, nothing left unrun), so the
release bars of 1.0 are met on 997d72f. Its lock check found the pending list empty and every
locked file unchanged, its goals check passed the project's goals (logic cells 1.0603e+05 against at
most 1.2e+05, core and die areas, candidate rate, hit latency), and its record check found all 20
figures of runs/signoff.csv within their margins. Release 1.0 moves to 997d72f, whose design and
layout are 7d97d7b's.

Report lines
------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 824 s
    PASS  rtl          7 of 7 items passed, 1332 s
    PASS  lvs          7 of 7 items passed, 1385 s
    PASS  electrical   13 of 13 items passed, 1739 s
            slew/func/SS: 0 pins over; worst _107792_/A 0.2756 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1744 s
            setup/func/SS: 0.042236 ns (at least 0), u_stream_state.u_macro/rdata_out[32] to u_stream_scheduler.load_descriptor_line[19]$_DFFE_PP_/D
            hold/func/FF: 0.007843 ns (at least 0), u_fill_unit.gen_skid[0].entry_data[271]$_DFF_P_/QN to u_fill_unit.gen_skid[1].entry_data[271]$_DFF_P_/SI
    PASS  power        4 of 4 items passed, 1838 s
            total: 61 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 2506 s
            drop/VDD: 2.0461 % (at most 3), 14.3 mV at rebuffer16891 (235.926, 69.39)
            drop/VSS: 2.0994 % (at most 3), 14.7 mV at macro_clock_buffer_13 (189.756, 90.72)
    PASS  routing      6 of 6 items passed, 3382 s
    PASS  gatesim      24 of 24 items passed, 3905 s
    PASS  drc          3 of 3 items passed, 4468 s
            note: 148777 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4898 s
    PASS  clocks       16 of 16 items passed, 6632 s
            port_skew/func/SS/clk: 0.029089 ns (at most 0.0435), 0 of 3325 port registers over
            slew/func/TT: 30.476 ps (at most 60), 0 of 17090 pins over
    PASS  sdc          21 of 21 items passed, 6635 s
    PASS  goals        7 of 7 items passed, 0 s
            logic_cells: 1.0603e+05 (at most 1.2e+05)
    PASS  record       20 of 20 items passed, 0 s

Every figure equals release2's: setup +42.2 ps at SS, hold +7.8 ps at FF, 61.0 mW at TT, IR
drop 2.05% and 2.10%, port registers within 29.1 ps of their mean. The mutant survivors are 2,
91 and 100, as in release2. The timing audit (clocks, exceptions, constrained, sdc) ended last,
110 minutes after the start.

The same layout as release2
---------------------------

Every stage was rebuilt from the commit, and the layout files are those of release2's build,
byte for byte, but for the dates that the GDS writer stamps into its library and cell records.

=====================================  ==================  ==================
file (SHA-256, first 16 digits)        release2 (7d97d7b)  release3 (997d72f)
=====================================  ==================  ==================
synthesized netlist                    1fa8c20f5f219bc9    1fa8c20f5f219bc9
ECO stage DEF                          b4240bef5b9bd836    b4240bef5b9bd836
final DEF                              06d06aaacc10c019    06d06aaacc10c019
final netlist                          9067491caff2bb81    9067491caff2bb81
GDS without BGNLIB and BGNSTR records  540f38b1e6528b6b    540f38b1e6528b6b
=====================================  ==================  ==================

The two GDS files have the same size (257,715,942 bytes) and differ in 1,710 bytes, all of them
in the date fields of the BGNLIB and BGNSTR records. The last row hashes every other record.

Timing-audit figures
--------------------

The four timing-audit figures of runs/signoff.csv had been copied from release1's report. A
recorded run of the audit alone on release2's layout (clean clone of 7d97d7b, ``--only
sdc,constrained,exceptions --record -j 4``, 1 h 42 min, at most 4.6 GB) wrote them again::

    PASS  exceptions   3 of 3 items passed, 6129 s
    PASS  constrained  19 of 19 items passed, 6130 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 6134 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared

It wrote timed_endpoints 76278, exceptions 22, excepted_endpoints 704 and max_delays_ns 0.87,
the values that the file already held, so the file did not change. Each figure of the file now
comes from a recorded run on the release layout (runs README).

DRC draws
---------

Sign-off's DRC deck runs on 103 of the die's 512 windows, drawn by a seed and weighted toward the
windows with most wires. Two more draws ran on release2's layout (``--only drc --seed 1`` and
``--seed 2``, each with its own output folder, 22 minutes and 5.5 GB each). scripts/flow/drc_windows.py
finds which window of the 32 x 16 grid each window GDS of a draw covers and counts the markers
by rule::

    $PYTHON_EXE scripts/flow/drc_windows.py RELEASE2/signoff/full SO_DRC_SEED1 SO_DRC_SEED2

====================  ==================  ==================  ==================
                      release2 (seed 0)   seed 1              seed 2
====================  ==================  ==================  ==================
verdict               pass                pass                pass
windows               103                 103                 103
judged markers        0                   0                   0
stock markers         148,777             149,238             148,488
rules with markers    13                  15                  15
====================  ==================  ==================  ==================

The three draws cover 222 of the 512 windows together. Every marker lies in a rule that the
deck reports as broken by the kit's stock blocks too, and the check does not judge those (its
note: "149238 markers lie in 15 rules that stock blocks break too, and are not judged"):

================  ========  ========  ========
rule              seed 0    seed 1    seed 2
================  ========  ========  ========
GATE.S.1          88        99        143
LIG.LISD.S.7      184       842       652
LIG.S.4-5         4,673     4,935     4,899
LIG.SDT.S.8       0         2         2
M1.S.2            4,721     4,924     4,914
M4.S.3            91        106       106
M4.S.4            65        82        74
M4.S.5            7,719     7,352     7,402
M5.S.5            4,640     4,278     4,325
V0.S.1            58        224       171
V1.S.4            0         5         4
V2.M3.AUX.2       11,221    12,114    11,790
V4.M5.AUX.2       23,574    25,118    24,732
V5.M6.AUX.2       62,594    61,454    61,295
V6.M7.AUX.2       29,149    27,703    27,979
================  ========  ========  ========

No marker was judged, so none was fixed in the flow. The two rules that only the new draws show
(LIG.SDT.S.8 and V1.S.4, at most 5 markers a draw) are stock rules as well. The markers were not
read one by one. 290 windows have never been under the deck.

The script was seen to fail on a damaged copy of a draw's violation list (a line with four
fields), and it fails where a folder lacks window files, the violation list or the check's
figures.
