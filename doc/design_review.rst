=========================
Fetlar-PFU design review
=========================

The first design of the block was reviewed before design work began, and every finding below was
fixed in it before the specification was written, which carries the fixes. Each finding has a
failing case, the fix that followed, and the bench run or layout result that covers it. A row
passes only when that run exists and passes, and stays open otherwise.

Bench runs are named as in the testbench's run list (design.json). All twelve pass under the
sign-off bench check (16 of 16 items) from commit 057a145 on, which fixed an APB access that hung
in the first ``pclk`` cycle after ``presetn``, and they passed again in the release run of
d87303f (run record release1). Layout rows are covered by the placed and routed runs (runs/) and
by the whole sign-off runs. The release run of d87303f rebuilt route11, the first layout whose
detailed route closes, and sign-off passed 27 checks on it in both modes, among them routing,
DRC, LVS, slack, electrical, clocks and the rest of the timing audit. It failed static IR drop
(3.13% on VDD, 3.17% on VSS) and the record of figures. Run route12 changes only the grid (M5
straps every 2.7 um) and reads 2.05% and 2.10% in sign-off's IR check.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 22 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - O1
     - A lookup whose bank slot falls in cycle 1 waited a whole frame behind a registered bank
       address and returned in cycle 8, about 35% of random lookups.
     - high
     - Read address and chip enable go from the cycle-1 hash through the slot multiplexer
       straight to the macro pins. Only write data and write enables are registered.
     - phases (every port, bank pair and frame phase, 7-cycle bound asserted on every result), and
       the placed timing of the cycle-1 path. place7 meets setup at placement (+14.8 ps), this
       path included
     - passes
   * - O2
     - Line B replaced line A in one set, and a lookup of A between the two half-line writes hit
       on B's first half. A's FILLED entry then kept filtering A after its eviction.
     - high
     - The first write clears the set's valid flag and the second sets it with the tag. Entries
       keep bank and set, and a fill frees every FILLED entry of its kind, bank and set.
     - collisions (a lookup in every cycle between the writes, and an evicted line offered
       again)
     - passes
   * - O3
     - Allocation, lane write-back, counter updates and the window sweep all needed the single
       write port of a 64x64 register file in one cycle.
     - high
     - The stream-state file has one writer (allocator) and one reader (lane load). Pointers,
       lines ahead, distance and owner are flops. Usefulness updates go through a queue, one a
       cycle, and overflow is counted.
     - throttle (a leaf and four first-use lookups accepted together, counters checked)
     - passes
   * - O4
     - At one leaf a cycle a stream slot saw about 16 leaves per window, a 1-bit generation
       credited half the hits to the wrong leaf, and a slot at distance 0 never recovered.
     - medium
     - A new stream starts from the usefulness of all streams, at least 1 while credits remain.
       Only streams open for the whole window are set from their own counts. The generation has
       4 bits.
     - throttle (useful and useless streams over several windows, each distance against the
       model)
     - passes
   * - O5
     - Four candidate lines a cycle could not be reached as new lines, which two request ports,
       one fill port and 32 entries bound.
     - high
     - The figure counts lines checked by the filter, duplicates included, in a sustained
       workload of coherent rays. A lane without an entry stalls and never drops its line. The
       new-line rate is stated apart.
     - workload (``candidate_lines_per_kcycle`` 4,000 against 3,600), and full (no line lost with
       the table full)
     - passes
   * - O6
     - With the valid bit gated with the data, an idle cycle after a node-return beat repeated
       the beat.
     - low
     - Valid flops are clocked every cycle, and only the data flops are gated.
     - node_return (single beats with gaps, two-cycle latency, no repeat)
     - passes
   * - L1
     - Entry 5 was reused for line B while a late fill for line A still carried tag 5, and A's
       data were written as B.
     - high
     - The tag carries a 3-bit entry generation. A fill is taken only for a REQUESTED entry of
       that generation, and every other fill is dropped and counted.
     - collisions (a duplicate fill after reuse, and a fill naming a PENDING entry)
     - passes
   * - L2
     - A fill for a request issued under the old pool base arrived after a base change and was
       written as a line of the new pool.
     - high
     - A base write needs ENABLE clear, waits until BUSY is 0, then frees every entry, clears
       every valid flag and closes every stream in one cycle. After 1,024 cycles it ends with
       PSLVERR.
     - apb (a base write with requests outstanding, and one that times out)
     - passes
   * - L3
     - After ``presetn`` alone the APB side read back defaults while the core ran on the old
       values, and the core could sample a torn base.
     - high
     - Configuration and status registers live in the core domain and are reset by ``rst_n``
       only. The APB side keeps only the handshake. The interface specification tables what each
       reset does.
     - reset_mid (each reset alone in mid-traffic, then a read-back of every register)
     - passes
   * - L4
     - An APB write during a long core reset never completed, and a reset controller waiting for
       it deadlocked.
     - high
     - A synchronized core-in-reset flag ends every access whose answer has not reached the APB
       side with PSLVERR, one pending at the reset included. The handshake has four phases.
     - reset_mid and reset_min (accesses across each reset and in the first ``pclk`` cycle
       after it, resets falling in each cycle of an APB write)
     - passes
   * - L5
     - A lane stopped at its distance had its clock gate closed through the core reset, kept its
       old stream and later wrote it over a new leaf.
     - medium
     - Every gate's enable is ORed with the synchronized core reset. Valid and occupancy bits were
       on ungated flops up to release 1.0; from 1.1 on the bank flags and the in-flight and
       scheduler state sit behind gates that also open in reset (specification, Clock gating),
       and both four-state runs pass on the RTL of d44c35d.
     - the four-state simulation from unknown state after reset (``sim-four-state``), and
       reset_mid (a reset in mid-traffic). On 08b5a95 both pass in the four-state simulator, as
       do apb and every run in Verilator
     - passes
   * - L6
     - With 64 streams whose lookups never came, every stream stopped at its distance, no fill
       evicted its lines and ``leaf_ready`` stayed low.
     - high
     - With no free stream the allocator replaces the least recently active one, and a line
       evicted unused stops counting against its stream.
     - full (64 streams with no lookups, held at distance 1, then 64 leaves that must replace
       them) and throttle (an evicting source takes a stream's lines unused, and that stream must
       fall to distance 0). In every run the reference model also fails a stream with more lines
       ahead than its distance, counting neither used nor evicted lines. Both runs pass under the
       sign-off bench check on ed3f19f
     - passes
   * - B1
     - With the first slot map all four half-lines crossed the middle of the north strip, 1,208
       wires for about 1,230 tracks, and both crossbars together needed 197%.
     - high
     - A slot map with one half-line each way across the middle, the index crossbar in the north
       strip and the descriptor crossbar in the south strip. Each side picks its crossing word
       before the middle, so only two words cross.
     - the placed runs' congestion maps and the routed runs. place7 left 40% of the die over
       capacity (166,860 tracks). With the two-level crossbar (commit 2a72b1b, 584 crossing
       wires) and the pair-gap floorplan, route6 and route10 still overflowed by about 50,000
       tracks at global route and ended the ECO stage at 22,810 and 351 violations, most of them
       M6 shorts over the band. Once each crossing word was cut down at the bank (finding C1),
       route11 overflows by 772 tracks after the tree and ends the ECO stage with no violation,
       and sign-off's routing, DRC and LVS checks pass on its layout in the release run of
       d87303f. route12 ends its route stage with none
     - passes
   * - B2
     - The 12 um channels were planned to hold tags, registers, hold cells and read-data wires, at
       103% of their area and 112% of their vertical tracks.
     - high
     - Tag stores move to the strips, the index row is flipped so its read pins face north, and
       the channels keep only write registers and hold cells.
     - the placed runs' utilization and congestion maps and the routed runs. The channel columns
       overflow at global route in place1 to place7, and 16.2 um channels (place4) raised the
       total overflow. In route6, 17,342 of the 22,810 router violations lay between x 230 and
       260 um, at channel 1 and the tag stores beside it, and in route10 285 of 351 lay at the
       sides of the two channels. With the write data on one bus for each half of the band
       (finding C2) and the tag stacks clear of bank 1 (C3), route11's channels route clean, and
       sign-off's routing, DRC and LVS checks pass on its layout in the release run of d87303f
     - passes
   * - B3
     - With the outline's corner on a VDD bump, the opposite corner lay 66 um from the nearest VDD
       bump, and a sheet model gave 25 to 41 mV against 21 mV.
     - high
     - The bump lattice is centred on the outline, fixed with it at RTL freeze, and the
       integration notes give the placement pitch of the copies.
     - the sign-off IR figure with sources on the bump grid, the frozen phase and the macros at
       the targets' figures. On the routed layout of route6 it gives 2.56% on VDD and 2.77% on
       VSS (17.9 and 19.4 mV) at 65.7 mW of workload power. On route11's layout in the release
       run of d87303f it failed at 3.13% and 3.17%, at a row of strong clock buffers in channel 1
       that shared one rail segment between two M5 straps, away from any bump-phase effect. With
       M5 straps every 2.7 um, route12 reads 2.05% and 2.10% (14.3 and 14.7 mV) at 61.0 mW
     - passes
   * - B4
     - Registered bank inputs broke the 7-cycle bound (as O1, seen from timing).
     - medium
     - as O1
     - as O1
     - passes
   * - B5
     - With every lookup slot of one bank reserved, a line took 10 cycles to write, and the
       two-entry skid drained only 0.1 to 0.33 lines a cycle.
     - medium
     - Fills use every unreserved lookup slot as well as slot 4, either skid entry may write
       first, and the interface specification states the worst and typical fill rates.
     - fill_hammer (four ports on the banks the fills target, every line checked, 146 to 158
       lines per 1,000 cycles printed)
     - passes

Second review
=============

A second review of the first design raised five more cases, each with a concrete failing sequence.
Every one holds for that design as written, which leaves the rule open or allows the failure. We ran each as
a directed test on the design at 638da5c, and none failed, so no RTL changed. Where a unit can state
the rule itself, an assertion was added (commit 031e7db), so that every bench run checks it. Each
test and each assertion was seen to fail on a fault planted by hand in a copy of the RTL (commit
daba0a9 lists them). The five tests run one after the other in the bench run
``node_return,review``, because the sign-off bench takes twelve runs at most, and each can also be
run alone by its name.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 22 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R2-1
     - Port 0 is idle and owns bank I0 in cycle 1. It accepts a query in cycle 0, the cycle in
       which a waiting fill's write to I0 is decided, and only its cycle-1 hash shows that it needs
       I0. The write would either overwrite another valid line or push the read to cycle 6 and the
       result to cycle 8.
     - high
     - None needed. A port reserves every bank whenever its ready is high and in cycle 1, so a fill
       gets a lookup slot only once the port's banks are known. The reservation comes from
       registers, so ``lookupN_valid`` has no path to a write enable and needs no budget of its
       own. Each bank asserts that a write and a read never meet.
     - slot_race (every port takes queries from idle at every frame phase while fills for the same
       bank wait in the skid, all 160 results within 7 cycles and hits, then every resident line
       read back whole), and the bank assertion in every run
     - passes
   * - R2-2
     - Lines A and B of one bank and set are together in the fill skid. If either entry may write
       first and each half takes its own slot, the set can end with B's half 0 and A's half 1
       under A's valid tag.
     - high
     - None needed. This is model finding F2. Two fills to one bank write strictly one after the
       other, the older first (decision D2). The fill unit asserts that no fill writes a bank
       between another fill's two writes.
     - fill_pair (18 rounds, two fills of one set arriving back to back at every frame phase, with
       and without lookups on other banks, and in half the rounds with the older fill in skid
       entry 1: the later line hits in both halves and the earlier misses in both), and the fill
       unit assertion in every run
     - passes
   * - R2-3
     - ``presetn`` falls while a write's request crosses to the core. If the core sampled the
       address and data from the bus, which the master clears in the same reset, it could write a
       wrong value, possibly to another register, and the value would outlive ``presetn``.
     - high
     - None needed. The APB side holds address, flags and write data in flops that load only when
       an idle side starts an access and that ``presetn`` does not clear, so the core performs the
       write whole or not at all. The interface's reset table now lists these flops, and the core
       asserts that they are stable while it can see the request.
     - apb_abort (``presetn`` in each ``pclk`` cycle of a write and in each core cycle from just
       before the request rises until the APB side has seen the answer, bus cleared with it, then
       every writable register read back: the target old or written, the others unchanged)
     - passes
   * - R2-4
     - With all 64 streams open, the allocator replaces the stream that the scheduler picks in the
       same cycle, or one that a lane holds while the L1 stalls. The lane could load the old range
       with the new stream's pointers, or close the new stream with the old stream's last line.
     - high
     - None needed. Held streams are passed over for the victim. Only a stream picked in the cycle
       before the leaf's or in its cycle can still be chosen, and its load is then dropped in the
       read or data stage, which the open event reaches. A lane drops a replaced stream, its
       candidate and its close in that event's cycle. The top asserts that every candidate belongs
       to an open stream of its generation.
     - replace_held (leaves while the 64 open streams are picked one by one, and while the L1 holds
       every credit: every address requested once, each leaf's requests a prefix of its lines,
       every replacing leaf requested in full), and the candidate assertion in every run
     - passes
   * - R2-5
     - A leaf with triangle base 400, count 4 and micromap array base 1000 has descriptors 1000 to
       1003 if the array belongs to the leaf, or 1400 to 1403 if it belongs to the mesh. The first
       design gave no rule, and a lookup brings a descriptor index formed outside the block.
     - medium
     - The interface specification, section Leaf port, states the rule that the RTL and the
       reference model already follow: triangle t0 + k uses descriptor d0 + k. The integration
       notes give it to the traversal and intersection units, which form the leaf record and the
       lookup query. Neither unit has confirmed it, so the row stays open until both do.
     - descriptor_map (the example leaf and one whose descriptors cross a line: lookups by the rule
       hit, by the mesh reading miss, and the example requests line 125 and not line 175) passes
       on the block's side. The confirmation of the traversal and intersection units is missing
     - open

Routing findings after the first freeze
=======================================

The detailed route of the first frozen RTL did not close in any run up to route10. Tracing the
router's violations by the groups of their nets (run record route11, section Where route10's
violations were) gave three causes, which the second RTL freeze and the floorplan fixed. Each
change was judged at global route before a detailed route.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 22 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - Every crossing word carried the 256-bit half-line although a lookup needs three vertex
       indices or one descriptor. Bank read data took 427 of the 1,176 horizontal tracks of the
       south strip over column 1, and were in 113 of route10's 351 router violations.
     - high
     - Each bank cuts the half-line down to the 96 vertex bits or the 64 descriptor bits that its
       read owner asked for, with the owner's field select registered at the bank at the end of
       the read cycle. Words fall from 292 to 132 and 100 bits, and the lookup result is the same
       bit for bit.
     - every bench run (lookup results against the reference model, 7-cycle bound asserted), the
       hit figures unchanged (``max_hit_latency_cycles`` 7, lookup interval 3.93 cycles), and
       route11's global route (overflow after the tree 772 tracks against 49,913)
     - passes
   * - C2
     - Both skid halves, 512 wires, reached every location of write registers, and the fill skid's
       nets over the bank columns on M6 were in 164 of route10's 351 violations.
     - high
     - Two write data buses of 256 bits, one for each half of the band, with the descriptor row
       swapped (D2 D3 D0 D1 under I0 to I3) so that I_b and D_b never share a bus. When both skid
       entries could write over one bus in a cycle, the older goes first.
     - fill_pair, fill_hammer (158 lines per 1,000 cycles, as before), the fill-unit assertions
       (no write between a fill's two writes to its bank, one half-line a bus a cycle), and
       route11's detailed route (no violation after the ECO stage)
     - passes
   * - C3
     - The tag stacks of the west pair stood 0.014 um from bank 1, and the two macros' blockages
       broke M1 to M3 spacing (12 violations in route10, 12 in the first routed run on the new
       RTL).
     - low
     - The tag stacks stand 0.108 um clear of their banks.
     - route11's detailed route
     - passes
