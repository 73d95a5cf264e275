=======
route11
=======

route11 is the first layout whose detailed route closes. It ran the RTL and flow files of commit
c6554d6, which the merge 4878d7e brought to main unchanged (the second RTL freeze), through every
stage to the hand-off views, on 2026-12-24 at FLOW_THREADS=8 from synthesis. Against route10 it changes what the RTL sends across the strips and
into the channels, not where the cells sit: the crossbars cut each bank's half-line down to the
fields that the reading port asked for before the long wires, and the fill unit feeds the write
registers over two buses of 256 bits, one for each half of the band, in place of both skid halves
to every write register. The descriptor row stands the other way round (D2 D3 D0 D1 from the
west), so that each bus serves the banks of one half of the band.

.. image:: img/route11.png

Where route10's violations were
-------------------------------

``make violations`` (scripts/flow/violation_nets.py) reads the router's report of a routed stage
and gives each violation the groups of the nets in it. A net between gates that have no unit in
their names takes the group of the named pins that its cone reaches, backward to a macro's read
data or a named register, forward to the write registers. Of route10's 351 violations after the
ECO stage:

=========================  ==========  =====================================================
group of a net in it       violations  where
=========================  ==========  =====================================================
fill skid                  164         band south of both channels and over columns 1 to 3
bank read data             113         channel 0 band south (31), column 3 north strip (22)
node-return pipe           85          over column 3 and the pair gap
lookup ports               36          channel 1 band south
fill write data            27          channel 1 band south (20)
tag-store macros (pair)    12          M1 to M3 at x 183.9 um, the tag stacks against bank 1
=========================  ==========  =====================================================

By layer, 158 of the 351 were M6 shorts and 36 M6 end-of-line faults. They lie in the descriptor
half of the band, where the fill skid's nets run east and west over the bank columns on M6, the
only horizontal layer over the macros, toward the write registers in the channels, and meet the
banks' read data turning out of the pins. The skid nets come from the two 256-bit halves that
reached every write register (512 wires into each channel), and the read data from the 292-bit
crossing words. The global route after the tree agrees: bank read data took 427 of the 1,176
horizontal tracks of the south strip over column 1, and 49,913 tracks overflowed in all.

The 12 macro pairs were a floorplan fault of their own. The tag stacks of the west pair stood
0.014 um from bank 1's edge, and the blockages of the two macros broke M1 to M3 spacing. The tag
stacks now stand 0.108 um clear (commit 91b36c2).

Changes judged at global route
------------------------------

Each change ran on the same outline, with the frozen floorplan otherwise, through placement, the
clock tree and the first global route (``make demand``, overflow and wirelength after the tree),
and then the repair on global routes of the route stage.

=============================================  ==========  ============  ==========  ===========
RTL and floorplan                              overflow    wirelength    GR repair   congested
                                               (tracks)    (um)          WNS (ps)    edges
=============================================  ==========  ============  ==========  ===========
route10                                        49,913      2,371,564     -269.9      11,599
crossbar words narrowed                        6,561       1,948,121     -220.6      15,552
narrowed, one write bus per bank pair          1,594       1,778,172     +4.6        1,081
narrowed, buses by band half, D row unchanged  not run     not run       -220.4      4,705
narrowed, buses by band half, D row swapped    772         1,748,720     +13.7       934
=============================================  ==========  ============  ==========  ===========

- Crossbar words. A word now carries 96 vertex bits (index) or 64 descriptor bits, with the 33
  tag bits, valid and epoch: 132 and 100 bits against 292. Each bank registers its read owner's
  field select at the end of the read cycle, so the extraction at the bank has no wire from the
  port ahead of it. Kept: the overflow fell to an eighth. The tag compare stays at the port,
  because at the bank it needs each port's 23-bit tag at every bank, about the wires it saves. It
  was not tried.
- Write data. With one bus per bank pair (banks 0 and 1, banks 2 and 3) each location of write
  registers gets 256 wires, and the global route met timing. The route ended at 12 violations,
  all the macro pairs above, and at none once the tag stacks moved. But a leaf's index and
  descriptor lines of one bank number now waited for each other on one bus: sign-off's bench
  failed the runs full (streams opened without a free credit) and throttle,levels, and the
  hammered fill rate fell from 158 to 99 lines per 1,000 cycles. Not kept.
- Buses by band half with the descriptor row unchanged (bus 0 to I0, I1, D2, D3) keep index and
  descriptor lines of one bank number apart, but the index bus then crosses the channel's south
  half to reach the north half, and the repair on global routes ended at -220.4 ps. Not kept.
- Buses by band half with the descriptor row swapped: each bus again serves only the banks of one
  half of the band, and I_b and D_b never share a bus. Kept. The bench's full run passes and the
  hammered rate stays 158. throttle,levels then allocated 61 lines in its checked window, under
  the 64 that its check needs to reach bit 6 of the count, because fills still take turns where
  two go to one half of the band. That run's L1 now answers in 1 to 4 cycles in place of 2 to 6
  (commit c6554d6), and all twelve runs pass.
- Channel width. The measured vertical demand after the tree is at most 71% in channel 1's south
  half and 42% in channel 0 (route10: 86 to 87% in channel 1), and neither channel has a violation
  after the ECO stage. The channels stay 18 um and the write register boxes as they were; the
  outline is frozen in any case.
- Node-return and clock layers. M6 over the bank columns is at 74 to 82% after the tree (route10:
  90 to 100%), and node-return nets are in 85 of route10's violations but in one of route11's
  route stage and none after its ECO stage. They stay on M5 and M6, and the clock nets on M5 to
  M7, as before.

Result
------

==========================================  ====================  ====================
figure                                      route10               route11
==========================================  ====================  ====================
synthesized cells                           110,124               106,253
placed cells with taps, utilization         135,064, 65.8%        130,157, 64.8%
placed setup at SS                          -12.3 ps              +6.9 ps
setup at SS after the tree                  +19.0 ps              +26.9 ps
global-route overflow after the tree        49,913 tracks         772 tracks
repair on global routes, setup at SS        -269.9 ps             +13.7 ps
router after 6 iterations                   413                   7
routed setup at SS, hold at FF              -170.4 ps, +4.6 ps    +18.2 ps, +5.4 ps
after the ECO stage: router violations      351                   0
after the ECO stage: setup at SS            -88.6 ps              +18.4 ps
after the ECO stage: hold at SS and FF      +23.1 ps, +8.0 ps     +15.1 ps, +7.1 ps
extraction after the ECO stage              connection faults     clean
clk skew after tree, route, ECO (own)       57.1, -, 94.7 ps      57.0, 64.5, 65.0 ps
cells after the ECO stage, utilization      145,673, 68.4%        138,414, 66.4%
route and ECO stages                        504 s and 390 s       71 s and 60 s
==========================================  ====================  ====================

The route stage's 7 violations (M2 shorts between fill skid nets at the south mouth of channel 1,
and one M6 short in the east region) are repaired by the ECO stage, which ends clean after its
detailed route, so extraction needs no faults allowed there. The clock tree's skew now grows by
8 ps from the tree to the ECO stage, against 38 ps in route10, since the clock nets no longer
detour round full strips.

Sign-off's slack and electrical checks alone on route11's layout failed only on their pending
rows, which then went: setup +29.5 ps and hold +5.4 ps over both modes and every corner, slew,
capacitance and port buffers clean. The port clock script puts the clk port registers at SS
between 318.1 ps (node-return) and 361.4 ps (lookup ports), within 25 ps of their mean, and the
worst register clock pin slew at TT is 38.2 ps.

::

    FAIL  electrical   13 of 14 items passed, 727 s
            fail pending/*: nothing fails under the pending row fetlar_pfu:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 729 s
            fail pending/*: nothing fails under the pending row fetlar_pfu:slack: remove the row
    figures: period_ns=0.87 setup_slack_ns=0.029454 hold_slack_ns=0.005428

On the new RTL, sign-off's function checks pass: lock, design, coverage, mutants (27 of 30 and 18
of 20 in control, survivors 2, 6, 30, 91 and 100), and the bench (16 of 16 items, figures below).

::

    PASS  bench        16 of 16 items passed, 154 s
    figures: bench_candidate_lines_per_kcycle=4000 bench_max_hit_latency_cycles=7 bench_cycles=11862
             bench_lookup_interval_hundredths_of_cycle=393 bench_hammered_bank_fill_lines_per_kcycle=158

The route stage stays capped at 6 iterations and the ECO stage at 10, as in CI. A copy of the flow
with the route stage at the router's default limit of 64 iterations (settings changed outside the
repository, same thread count) ended the route stage itself with no violation after 75 s of
detailed routing, at setup +18.5 ps at SS, hold +5.7 ps at FF and a clk skew of 63.9 ps; its ECO
stage was not run.

Router violation map of the route stage (7 markers; none after the ECO stage):

.. image:: img/route11-route-drc.png

What was not checked
--------------------

The runs of the table's middle rows stopped at the global route or the route stage; only the
pair-bus run went through the ECO stage. The
project's own Verilator build (mk/sim.mk) fails throttle,levels on main as on this RTL, while
sign-off's build passes it; the two builds differ in their options and cell models. The cause
was found later: with the kit's Verilog model of the clock gate the run allocated 61 lines in its
checked window, and with models of the cells' Liberty functions 66, as in sign-off's build (commit
ea3d452).
