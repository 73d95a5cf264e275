========
release1
========

The first release run of 1.0: ``make signoff`` from a clean clone of commit d87303f, on 2026-12-24 from
04:14 to 06:19 UTC, with an empty build folder. It rebuilt every stage at FLOW_THREADS=8 from
synthesis to the hand-off views (route11's RTL and flow; every stage figure equalled route11's),
then ran the whole sign-off in both modes with 4 jobs and patience 4, then the project's own
checks. It took 2 h 5 min of wall time and at most 14.4 GB of memory; other runs shared the
machine for most of it (the padding and grid attempts of run record route12).

Verdict
-------

::

    SIGNOFF FAIL fetlar_pfu (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

d87303f is therefore not signed off, and release 1.0 moved to 7d97d7b (run record release2),
which carries both fixes below. The project's own checks after it all passed (floorplan
and scan, grid share, feed points, utilization, SLVT share, clock tree, GDS layers, routed result,
scan shift through all 16 chains, reset from X, equivalence of the synthesized netlist).

=============  =======  ========  =================================================================
check          result   time (s)  what it read
=============  =======  ========  =================================================================
lock           PASS     0         the locked limits equal the specification's
size           PASS     57        106,030 cells, buffers and ties aside
design         PASS     92
structure      PASS     102
grid           PASS     170
crossings      PASS     316
equiv          PASS     378
placement      PASS     383       legal, taps within 12.42 um
lvs            PASS     723       no short, every port labelled; no LVS deck for the kit
rtl            PASS     1460      5 of 55,905 compare points rest on 20,000 random cycles
bench          PASS     1615      16 of 16 items
parasitics     PASS     1978      every loaded net extracted at SS, TT and FF
electrical     PASS     1978      worst slew 0.3098 ns at SS (limit 0.32), capacitance 15.49 fF
slack          PASS     1983      setup +29.5 ps, hold +5.4 ps, both modes, every corner
corners        PASS     1984
coverage       PASS     2028
power          PASS     2073      60.99 mW at TT on the workload run
ir             FAIL     2442      3.13% on VDD and 3.17% on VSS (limit 3%)
macros         PASS     2566
routing        PASS     3717      no open, no short, no rule violation, nothing above M7
gatesim        PASS     3907      24 of 24 items
drc            PASS     4667      258 rules on 103 of 512 windows
mutants        PASS     5318      survivors 2, 91 and 100
clocks         PASS     7002      port registers within 28.6 ps of their mean at SS (limit 43.5)
exceptions     PASS     7002      22 exceptions, each with its reason and a path
constrained    PASS     7002
sdc            PASS     7006
goals          PASS     0
record         FAIL     0         runs/signoff.csv held route6's figures
=============  =======  ========  =================================================================

Report lines
------------

::

    FAIL  ir           0 of 2 items passed, 2442 s
            fail drop/VDD: 3.1331 % (at most 3), 21.9 mV at rebuffer16749 (235.953, 88.83)
            fail drop/VSS: 3.1681 % (at most 3), 22.2 mV at rebuffer16963 (235.926, 88.56)
    PASS  clocks       16 of 16 items passed, 7002 s
            port_skew/func/SS/clk: 0.028591 ns (at most 0.0435), u_node_return_pipe.out_data[300]$_DFF_P_/CLK at 0.3174, mean 0.3459; 0 of 3325 port registers over
            slew/func/TT: 37.107 ps (at most 60), u_bank_i2.epoch[6][1]$_SDFFE_PP0P_/CLK; 0 of 17090 pins over
    PASS  slack        42 of 42 items passed, 1983 s
            setup/func/SS: 0.029454 ns (at least 0), u_node_return_pipe.first_data[558]$_DFF_P_/QN to u_node_return_pipe.out_data[558]$_DFF_P_/D
            hold/func/SS: 0.016134 ns (at least 0), u_lookup3.lookup_ready$_SDFF_PP0_/QN to u_lookup2.descriptor_value_held[25]$_DFF_P_/SI
    PASS  routing      6 of 6 items passed, 3717 s
    PASS  drc          3 of 3 items passed, 4667 s
            note: the deck ran on 103 of the die's 512 windows; --seed draws others
    FAIL  record       9 of 16 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
            fail setup_slack_ns: 0.029454, recorded as -0.094149 (within 0.0174)
            fail power_mw: 60.989, recorded as 65.689 (within 1.31)
    figures: synth_cells=1.0625e+05 die_area_um2=49053 core_area_um2=47047 cell_area_um2=17335
             wire_length_um=1.4555e+06 power_mw=60.989 period_ns=0.87 setup_slack_ns=0.029454
             hold_slack_ns=0.005428 timed_endpoints=76278 exceptions=22 excepted_endpoints=704

Causes and what followed
------------------------

- ir: a row of strong clock buffers in channel 1 drew about 70 uW from one 5.4 um segment of its
  rails between two M5 straps. Run record route12 gives the map, three attempts and the fix kept
  on main (M5 pairs every 2.7 um: 2.05% and 2.10%).
- record: runs/signoff.csv had not been written since route6 (``signoff run --record``), so it
  held route6's figures and lacked the four figures of the timing audit. It now holds route12's
  figures (runs table notes).
- The timing audit (clocks, exceptions, constrained and sdc) ran from about 04:57 to 06:12, 75
  minutes beside the other checks, against 288 minutes on route6's layout, whose route was not
  clean. The whole run fits a session with room for a rebuild.

The clocks check passes on the port registers, which failed on route6 at 70.6 ps: 28.6 ps at SS,
21.9 ps at TT and 18.6 ps at FF against 43.5 ps, and the worst clock pin slew at TT is 37.1 ps
against 60 ps.
