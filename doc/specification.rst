========================
Fetlar-PFU specification
========================

Fetlar-PFU prefetches triangle index lines and micromap descriptor lines for one ray-tracing
core. The BVH traversal unit hands it every leaf it fetches. The block turns each leaf into a
stream of index and descriptor lines, filters out lines that are already held or on their way,
requests the rest from the L1 on two credited ports and writes the returning lines into eight
single-port SRAM banks. Four intersection lookup ports then read vertex indices and a descriptor
from these banks with a fixed bound on latency. A 576-bit node-return bus from the L1 to the
traversal unit passes through the block in two pipeline stages. Control and counters sit behind
a 32-bit APB port on its own clock.

The block is one flat level, ``fetlar_pfu``, built in ASAP7 on a stack cut at M7 and closed at
870 ps (SS, 0.63 V, 100 C). Behaviour at the ports and registers is fixed in the interface
specification. This document is the plan of record for everything behind them: the data paths
and their pipelines, the tables and their states, the floorplan, the clocks and resets, and the
sizes and margins derived for them.

Targets
=======

The block is closed against the limits below, which sign-off and the project's own checks hold it
to. The sections named in the table derive the sizes and margins that follow from them.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - target
     - limit
     - derived in
   * - core clock ``clk``
     - 870 ps at SS (0.63 V, 100 C). Setup is met at SS, and hold at SS and FF, with 5% OCV on
       cells and wires
     - Timing budgets
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
     - Clocks, resets and test
   * - modes
     - ``func``, and ``scan_shift`` with both clocks at 10 ns (100 MHz)
     - Clocks, resets and test
   * - clock uncertainty
     - 26 ps for setup and 8 ps for hold, on both clocks
     - Timing budgets
   * - port delays
     - by interface, measured from the mean clock arrival at the block's registers. Every input
       is driven by a ``BUFx4_ASAP7_75t_L``, and every output is loaded with 5 fF at the north,
       west and east edges and 10 fF at the south edge
     - Timing budgets
   * - candidate rate
     - at least 3,600 candidate lines per 1,000 cycles in the sustained workload
     - interface specification, section Rates
   * - lookup hit latency
     - at most 7 cycles from acceptance
     - Lookup pipeline
   * - threshold voltage mix
     - SLVT cells at most 35% of the instances, LVT unrestricted
     -
   * - outline
     - a 2:1 rectangle at 60% starting utilization, fixed at RTL freeze
     - Outline
   * - metal stack
     - the kit's stack without M8, M9, V7 and V8. Signals route on M2 to M7, power straps take at
       most 25% of the M6 tracks and of the M7 tracks, and the GDS holds no shape above M7
     - Power grid
   * - static IR drop
     - at most 3% of the supply on each rail, with each ``fakeram7_64x256`` counted at 2.0 mW,
       each ``fakeregfile_64x64`` at 0.5 mW and each ``fakeregfile_32x46`` at 0.4 mW
     - IR estimate

Units and instances
===================

Every unit is one module, and the names below are the ones the floorplan and power scripts find
by query.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - instance
     - module
     - job
   * - ``u_stream_allocator``
     - ``pfu_stream_allocator``
     - takes a leaf, opens a stream in the lowest-numbered free slot or replaces the registered
       victim, writes the stream-state file
   * - ``u_stream_scheduler``
     - ``pfu_stream_scheduler``
     - ready vector, round-robin pick, lane load, lines ahead, distances, throttle window. It
       holds ``u_usefulness`` (``pfu_regfile_64x64``)
   * - ``u_stream_state``
     - ``pfu_regfile_64x64``
     - first index line, index line count and first descriptor line of each stream
   * - ``u_lane0`` to ``u_lane3``
     - ``pfu_prefetch_lane``
     - one stream each, one candidate line a cycle (a generate loop may name them
       ``gen_lane[N].u_lane``)
   * - ``u_inflight_table``
     - ``pfu_inflight_table``
     - 32 entries, duplicate filter, allocation, two credited request ports, ``credit_available``
       for the scheduler
   * - ``u_fill_unit``
     - ``pfu_fill_unit``
     - two-entry fill skid, tag to entry, half-line and tag writes
   * - ``u_bank_i0`` to ``u_bank_i3``, ``u_bank_d0`` to ``u_bank_d3``
     - ``pfu_buffer_bank``
     - ``u_data`` (``pfu_sram_64x256``) and ``u_tag`` (``pfu_regfile_32x46``), valid and used
       flags, slot multiplexer. Each wrapper's macro is ``u_macro``
   * - ``u_lookup0`` to ``u_lookup3``
     - ``pfu_lookup_port``
     - query register, hash, slot wait, tag compare, extraction, result register
   * - ``u_index_crossbar``, ``u_descriptor_crossbar``
     - ``pfu_bank_crossbar``
     - half-lines, tag words and flags from banks to ports, in two levels (see Bank frame and
       slot map)
   * - ``u_node_return_pipe``
     - ``pfu_node_return_pipe``
     - the two node-return stages
   * - ``u_apb_interface``, ``u_config_crossing``
     - ``pfu_apb_interface``, ``pfu_config_crossing``
     - APB decode on ``pclk``, handshake into the core, configuration and counters in the core
   * - ``u_core_reset_sync``, ``u_apb_reset_sync``
     - ``pfu_reset_synchronizer``
     - release of ``rst_n`` on ``clk`` and of ``presetn`` on ``pclk``

The package ``pfu_pkg`` holds the sizes, encodings, records, hash and slot map. LANES is 4.

Size
----

The block was planned at about 80,000 cells as placed, with 18 macros. Before synthesis we
estimated it at about 37,000 cells before buffering and 55,000 to 65,000 as placed with four
lanes, and LANES could be set from 1 to 5 after the first synthesis to come nearest the planned
size. Synthesis of the RTL first frozen at ed3f19f gave 110,124 cells, and placement held about 135,000
cells with taps. The second freeze, which narrows the crossbar words and shares the write data
buses, gives 106,253 cells, 130,157 placed with taps and 138,414 after the ECO stage (run
route11). LANES stays 4 all the same. Each lane
offers at most one candidate a cycle, and the sustained goal of 3,600 candidates per 1,000 cycles
cannot be met with three. The measured size therefore replaces the planned one throughout this
document, and no logic is added or removed to reach a size.

The locked cell limit of 160,000 is a ceiling for the block and not its planned size: it is twice
the plan because synthesis settings alone move the count by half, and sign-off's size check
passes up to 1.5 times it. The project's own goal, at most 120,000 logic cells as sign-off counts
them (1.5 times the planned 80,000), is the tighter bar; release 1.0 has 106,034 (run record
release2).

Address map and hash
====================

Index data and descriptors live in two pools, each with a 48-bit line base in APB registers.
Inside the block a line is named by its kind (index 0, descriptor 1) and a 30-bit pool line number
L. The base is added only when the request leaves for the L1, so the line address is
``base + L`` modulo 2^48.

A triangle record has a power-of-two stride, so it never straddles a half-line. The fourth slot
of a record is padding and is never read.

.. list-table::
   :header-rows: 1

   * - format f
     - index width
     - stride
     - index line of triangle t
     - half-line
     - vertex j (0 to 2) at byte
   * - 0
     - 8 bits
     - 4 bytes
     - ``t >> 4``
     - ``t[3]``
     - ``(t & 15) * 4 + j``
   * - 1
     - 16 bits
     - 8 bytes
     - ``t >> 3``
     - ``t[2]``
     - ``(t & 7) * 8 + 2j``
   * - 2
     - 32 bits
     - 16 bytes
     - ``t >> 2``
     - ``t[1]``
     - ``(t & 3) * 16 + 4j``
   * - 3
     - reserved
     -
     -
     -
     -

Byte positions are within the 64-byte line, values are little-endian and a vertex index is
zero-extended to 32 bits. The index line is taken modulo 2^30. A descriptor d (30 bits) is
8 bytes at byte ``d * 8`` of its pool, so it lies in line ``d >> 3`` (27 bits, zero-extended),
half ``d[2]``, at byte ``(d & 7) * 8``.

Both kinds are placed alike, index lines in banks I0 to I3 and descriptor lines in D0 to D3.

- The hash is ``h = L[6:0] ^ L[13:7]``.
- The bank is ``h[1:0]`` and the set is ``h[6:2]``.
- The line tag is ``L[29:7]`` (23 bits).

A bank holds 32 lines, one per set, direct-mapped. A line occupies SRAM words ``{set, half}`` of
its bank. The tag store of the bank holds, per set, the 46-bit word
``{13'b0, stream_generation[3:0], owner_stream[5:0], line_tag[22:0]}``. Valid and used flags per
kind, bank and set are flops, so a reset or a flush clears them in one cycle.

Data paths
==========

Leaf to stream
--------------

A leaf is registered at the port. The allocator decodes it in the next cycle, discards a bad leaf or
any leaf while the unit is disabled, and otherwise opens a stream. It takes a free stream slot, or
replaces the victim when none is free, advances the slot's generation and writes the stream-state
file. The free-slot search runs in the leaf's cycle, so a free slot is always taken when one exists.
The victim is chosen one cycle ahead into a register (see Streams), which keeps the least-recent
search off the leaf's cycle. The opened slot is given to the scheduler as one bit per slot. The
allocator is the only writer of the stream-state file, and the lane load is its only reader, as the
design review's finding O3 requires. Per-stream pointers, offsets, lines ahead, distance and owner
state are flops in the scheduler.

The scheduler keeps a ready vector (open, lines ahead below distance, not held by a lane) and
loads one stream a cycle into a free lane in round-robin order. The lane reads the stream-state
file, then emits one candidate a cycle in the order given under Streams, section Emission order.
A lane whose candidate is not taken keeps it and tries again in the next cycle.

Each stream keeps a 7-bit count of its emitted index lines, a 6-bit count of its emitted
descriptor lines and its offset difference o_I - o_D (5 bits, signed), which the allocator
supplies when it opens the stream. The load forms the line pointers from the counts, and from all
three the kind of the first line and the lead, which is the first triangle of the next descriptor
line less that of the next index line, with line 0 of each kind taken to start at -o_I or -o_D.
The lane keeps the lead as it walks, taking P from it for an index line and adding 8 for a
descriptor line. It decides the kind of the next line and whether that line is a partner a step
ahead, into its registers, so the line multiplexer in front of the filter still selects on a flop
and the following-line path gains no logic. A lane registers its release before the stream's
held bit clears and its counts are written back, so a
released stream can be picked again one cycle after the release. A release in the cycle of the
same slot's open event is dropped, because the open wins.

Lane to filter to request
-------------------------

Each lane presents its candidate from a register. In one cycle the in-flight table matches every
candidate against every entry that is not FREE (kind and line, 31 bits) and against the lower
lanes' candidates, ranks the FREE entries by number ahead of the FILLED entries by age, and
allocates up to LANES entries. A candidate matching a lower lane is a duplicate even when that
lower lane stalls, because the lower lane keeps its line and requests it later. The outcome
(taken, allocated) returns to the lanes in the same cycle. Each rank is a saturating count of the
entries ahead, so the depth is one count tree and not four chained picks.

The line compares are made a cycle ahead, so the match cycle holds only registered compare bits,
the entry enables, the rank count and the grants. Each lane also shows the line it will present
next if its candidate leaves in this cycle (``following``). The table compares that line with every
entry as it will stand after the edge, with this cycle's candidates and with the other lanes'
following lines, and registers the bits. An entry written at the edge takes the bit of its write
register. A candidate that stays keeps its bits, updated in the same way for the entries written
at the edge. The taken bit only chooses between the two sets. The match is therefore the same as
a compare with the table registered at the start of the cycle.

While ENABLE is clear the table takes no candidate, also none that a lane presents in the first
cycle after the CONTROL write. The lane holds its candidate, which counts as staying, so its
compare bits stay right, and it is matched again in the first cycle with ENABLE set (cycle c
below). ENABLE and the flush pulse are both registers and gate the valid bits together, beside the
entry compares, so the gate adds no level to the match.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - c
     - candidate in the lane register, match, rank and allocation. The entry becomes PENDING at
       the end of c
   * - c + 1
     - the two oldest PENDING entries with a credit on their port are picked from the registered
       state and become REQUESTED at the end of c + 1
   * - c + 2
     - base add and tag. The request registers load at the end of c + 2
   * - c + 3
     - ``l1_requestN_valid`` is high at the port

A new entry takes its state at the end of c but its kind, line and owner one cycle later, from a
write register per allocation slot. In that cycle the candidates are matched against these
registers instead of the entry, so the filter sees the new line at once.

Port 0 takes the oldest PENDING entry when it has a credit, and port 1 takes the next, or the oldest
when port 0 has none. Entries allocated in one cycle count as older by entry number, lowest first.
Every entry counts its older PENDING entries up to two, so both picks come from one tree and the
second does not wait for the first. The request stage adds only the low 30 bits of the base to the
line in a prefix adder and chooses the upper 18 base bits or their increment by the carry. Returned
credits are registered before they count. A flush frees every entry, takes no candidate and picks
nothing in its cycle, but a request already in its last stage still leaves, which is why a base
write waits for BUSY.

Fill skid to bank writes
------------------------

A fill is taken into a free skid entry at the port. In the next cycle the skid reads its entry's
state, generation, kind, line and owner from the in-flight table and decides to keep or drop the
fill. The lookup is addressed from a copy of the fill tag taken at every edge, not through the skid
multiplexer. A fill is dropped when the entry is not REQUESTED with the tag's generation, and also
while an earlier fill for the same entry has not yet made it FILLED (model finding F1 below). The
table marks the entry FILLED at the end of the cycle of the second write, when the earlier fill's
skid entry is already empty, so the check compares with that skid entry's tag in that cycle too. A
kept fill then waits for write cycles at its bank, which follows from the hash of its line.

- A bank tells the fill unit each cycle whether its next cycle is free for a write. That is slot 4
  of the frame, or a lookup slot whose owner port does not reserve the bank. A port reserves every
  bank while its ready is high and in cycle 1 of a lookup, because a query that it may accept could
  need any bank in its next slot. After cycle 1 it reserves only the banks it still has to read.
  The reservation is formed from the port's registers alone (ready, the cycle-1 flag and the
  pending reads), so ``lookupN_valid`` has no path to a write enable, and the write decision is an
  ordinary register-to-register path.
- The fill unit loads the bank's write register (valid, word ``{set, half}``, 256 data bits, tag
  write, first or second write) at the end of the cycle before, and the macro writes at the end of
  the free cycle. Only write data and write enables are registered at the macros.
- The data reach the write registers over two buses of 256 bits, one for each half of the band.
  Bus 0 feeds index banks 0 and 1 and the descriptor banks 2 and 3 below them, bus 1 the other
  four. In a cycle where both skid entries could write over one bus, the older goes first and
  the other waits for a later free cycle of its bank.
- The first write always stores half 0, clears the set's valid flag and frees every FILLED entry of
  the same kind, bank and set. The fill unit gives the table the kind, bank and set of that write,
  not its entry. In the same cycle the tag store is read, and if the set was valid with its used
  flag clear, an eviction-unused event with the old owner and generation goes to the stream engine.
- The second write, in a later cycle, stores half 1 and the tag word, sets the valid flag and clears
  the used flag. The entry becomes FILLED.

The two skid entries work independently, so a fill to a free bank is not held up by one to a busy
bank, except that they take turns on a shared write data bus. Two fills to the same bank go strictly one after the other, the older first, so the halves
of two lines never mix in one set (finding F2 below), and the later fill owns the set if both name
it. Which entry is older is kept from the skid states alone, so it does not wait for the table
lookup.

Each write register location once took both skid halves, 512 wires into every channel, and
those wires made the largest group of router violations (164 of 351 in run route10). With one
bus for each half of the band, 256 wires reach each location. Descriptor bank b stands under
index bank b XOR 2, so an index line and a descriptor line with the same bank number never wait
for each other on the bus. With the descriptor banks under their own index banks, leaves with
equal line offsets halved the fill rate of a hammered bank and broke the stimulus of two bench
runs (run record route11). The emission order (see Streams) keeps index line k next to
descriptor line k only in format 1 with o_I = o_D. In formats 0 and 2 one kind has two lines for
each line of the other, so more consecutive fills share a bus, and the fill path slows where idle
lookup ports leave it slot 4 alone.

An idle lookup port keeps its slots reserved, so a bank whose four owners are idle takes fill
writes only in slot 4, one line per 10 cycles. Fills get more slots when the ports are busy
reading other banks. With both skid entries waiting on such banks the fill path moves 0.2 lines a
cycle, against two requests a cycle. The settle bound of a taken fill is in the interface
specification, section Fill port. The fill_hammer run measured 146 to 158 lines per
1,000 cycles into banks I0 and D0 together, and the workload run reaches the full candidate
figure, so the fill path does not limit it.

Bank frame and slot map
-----------------------

Every bank runs a five-cycle frame. The slot comes from a modulo-5 counter that is held at 0 by
the core reset, so it reads 0 in the first cycle after the reset. Each bank and each lookup port
has its own copy of the counter. The copies are equal by construction, so no phase net crosses the
core. In slots 0 to 3 the bank belongs to one
lookup port each (``slot_owner`` in the package), and slot 4 belongs to the fill unit. Index and
descriptor banks use the same map.

Ports 0 and 1 are west of the middle of each crossbar and ports 2 and 3 east of it. Index banks 0
and 1 are west and 2 and 3 east, while the descriptor row stands the other way round (D2 and D3
under I0 and I1, see Fill skid to bank writes). The map is a Latin square, so in every slot each
port owns exactly one bank of each kind, and exactly one word crosses the middle in each
direction with either half of the banks on the west. The crossing columns below are those of
the index crossbar. In the descriptor crossbar the other two banks of each slot cross.

.. list-table:: Owner port of each bank by slot, and half-lines crossing the middle of a crossbar
   :header-rows: 1

   * - slot
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - crossing eastward
     - crossing westward
   * - 0
     - port 0
     - port 2
     - port 1
     - port 3
     - bank 1 to port 2
     - bank 2 to port 1
   * - 1
     - port 1
     - port 3
     - port 2
     - port 0
     - bank 1 to port 3
     - bank 3 to port 0
   * - 2
     - port 2
     - port 0
     - port 3
     - port 1
     - bank 0 to port 2
     - bank 3 to port 1
   * - 3
     - port 3
     - port 1
     - port 0
     - port 2
     - bank 0 to port 3
     - bank 2 to port 0
   * - 4
     - fill
     - fill
     - fill
     - fill
     - none
     - none

The crossbar works in two levels to use this. Each side first picks the one word that crosses
the middle in the slot, banks 0 and 1 toward ports 2 and 3 and banks 2 and 3 toward ports 0 and 1.
Each port then chooses between the two banks of its own side and the word crossing toward it. The
selects are registered from the slot owners, one cycle after the bank's own owner register,
because a bank's data appear one cycle after its read. They are copied for every group of 64 bits,
so that no select drives much more than 64 gates. A bank's word then fans out to three places, its
two near ports and the crossing word.

A word leaves its bank already cut down to what its owner port asked for. Each port sends each
crossbar the field select that its context register will hold in the next cycle (14 one-hot bits
for the record of three 8, 16 or 32-bit vertex indices, 4 for the descriptor of the half-line), and
each bank registers the select of the current slot's owner at the end of the read cycle. In the
data cycle the bank's extraction takes the 96 vertex bits or the 64 descriptor bits from the
half-line with that local register, so no wire from the port lies ahead of it. A word carries the
extracted field, the 33 used bits of the tag word, the valid flag and the set's 2-bit epoch (first
writes of the set, modulo 4), 132 bits from an index bank and 100 from a descriptor bank, against
292 when the whole half-line crossed. The lookup result is the same bit for bit, since a port
takes a bank's word only in the slots that it owns. The tag compare stays at the port, because
at the bank it would need every port's 23-bit tag there, about as many wires as it saves.

Before the second RTL freeze the crossbars carried the whole half-line. Bank read data were then the
largest group in the strips, 427 of the 1,176 horizontal tracks over column 1 in the south strip,
and the global route overflowed by 49,913 tracks (run record route11).

Lookup pipeline
---------------

The cycles are counted from the acceptance edge, as in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - the query register loads at acceptance
   * - 1
     - index line and descriptor line from the query, hash, bank and set. The address and chip
       enable of each needed bank go through that bank's slot multiplexer straight to the macro
       pins if the port owns the bank in this slot. Bank, set and half are held for later slots
   * - 1 to 5
     - each needed bank is read in the port's first owned slot from cycle 1 on, from the held
       request. Tag store and data are read in the same cycle
   * - r + 1
     - for a read in cycle r: SRAM data, extraction at the bank with the registered select,
       crossbar, tag compare with the valid flag; an earlier read's fields wait in the port's hold
       register. The result register loads at
       the end of the cycle after the later read
   * - r + 2
     - the result is at the port, so at cycle 3 to 7

On a hit the port sends a first-use claim (bank, set and the epoch it read) to each of the two
banks. A bank accepts a claim only if the set is still valid and unused, has had no first write
since the read (same epoch) and gets none in that cycle. It then sets the used flag and sends the
first-use event with the owner and generation of the tag word. Among claims for one set in one cycle
the lowest port wins, so a line gives one event however many ports hit it. The index and descriptor
banks of one lookup are different macros, so both reads may fall in one cycle. The claims are valid
with the result (cycle r + 2), the bank registers its answer at the end of that cycle, and the event
leaves in cycle r + 3. The claim comes at most 6 cycles after the read, and fills to one set are at
least 2 cycles apart, so at most 3 first writes fall between and a 2-bit epoch is enough. A register
more on the claim path would need a 3-bit epoch.

Node-return stages
------------------

Every stage-1 register stands against the west edge at the height of its input pin, and every
stage-2 register against the east edge at the height of its output pin. The place stage holds them
there through global placement, and the 577-bit hop between them crosses the macro band on M5 and
M6, buffered by timing repair. In place7 (057a145, with the stages still held in edge regions) the
input had +201.6 ps, the hop +130.8 ps and the output +116.4 ps at placement. The valid flops are
clocked every cycle and only the 576 data flops are gated, with the stage's input valid as enable.
The fixed latency is two cycles.

APB handshake
-------------

The ``pclk`` side holds only the APB decode, the handshake flops and a read-data holding register.
Configuration, status and counters live in the core domain. An access runs through a four-phase
handshake.

1. The APB side loads address, write flag, error flag and write data into holding flops when it
   starts an access, then raises its request level, a cycle later at the earliest. The holding
   flops load only while the side is idle, and ``presetn`` does not clear them, so a request that
   the reset cuts keeps its own fields until the core has seen it fall.
2. The core sees the request through a two-flop synchronizer, performs the access in one core
   cycle (a base write first waits for BUSY to fall), holds read data and the error flag, and
   raises its acknowledge level.
3. The APB side sees the acknowledge through a two-flop synchronizer, loads the holding register,
   drives ``apb_pready`` for one cycle and drops its request.
4. The core sees the request low and drops the acknowledge. The next access starts only after the
   APB side has seen the acknowledge low.

The APB side starts an access on a setup phase, and also on an access phase whose setup phase it
did not see, except in the cycle after it answered, when the phase on the bus is still the access
just completed. The second case covers a master released by the same reset. Its setup phase can
fall in the last ``pclk`` cycle of the APB reset, and without it the access would never end.

With both sides idle an access takes about four to five ``pclk`` cycles from the setup phase. A
synchronized core-in-reset flag lets the APB side end every access that has no answer yet with
PSLVERR while the core is in reset. The core reset clears the acknowledge but not the read data
and error flag, so an answer whose acknowledge is already in the APB side's synchronizer arrives
intact. Because the handshake has four phases, a reset of either side in the middle of it cannot
perform an access twice.

In-flight table
===============

An entry holds its state (one-hot), kind, line, owner stream and its generation, and a 3-bit
entry generation that advances in the cycle after each allocation. The entry is PENDING then, so
a fill is dropped on its state, and a request takes the new generation. It is 0 after reset, so an entry's first request
carries generation 1, and a flush leaves it as it is, so a fill that names an entry from before
the flush is still dropped. Bank and set follow from the
line. The L1 tag of a request is ``{entry_generation, entry}``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - from
     - to
     - when
   * - FREE
     - PENDING
     - a new candidate line is allocated to the entry (lowest free entry number first)
   * - FILLED
     - PENDING
     - no entry is FREE and the entry is the oldest FILLED one, by allocation order
   * - PENDING
     - REQUESTED
     - the entry is picked for a request port that has a credit
   * - REQUESTED
     - FILLED
     - the second write of a fill with the entry's tag and generation
   * - FILLED
     - FREE
     - the first write of another fill to the same kind, bank and set, which evicts the line
   * - any
     - FREE
     - core reset, or the flush of a base write (only FREE and FILLED entries exist then)

A REQUESTED entry stays until its fill comes, because the L1 returns exactly one fill for each
request. A fill that names an entry in another state, or with another generation, is dropped and
counted, as the design review's finding L1 requires. A FILLED entry is a recent-line filter. It is
freed as soon as its line is evicted, so an evicted line is requested again when a stream next
emits it (finding O2). An allocation to a FILLED entry wins over an eviction of that entry in the
same cycle, so the entry becomes PENDING for the new line and is not freed.

The table also gives the scheduler ``credit_available``, registered from the next credit counts
of both request ports and 1 after reset. It is high while either port has a credit.

Model findings and decisions
----------------------------

Two Murphi models check the table with its L1 protocol and fill pipeline at the smallest sizes at
which requests collide (``make model``, outside CI). The model's README gives their sizes, the
properties checked, the state counts and the faults planted in copies of them. They found two
cases that the first specification allowed, and both models pass with the fixes in place.

- F1. A fill repeated by the L1 while the first copy waited in the skid passed the tag check too,
  because the entry stays REQUESTED until the second write. Its first write then freed a FILLED
  entry, and its second write could mark a FREE or reallocated entry FILLED.
- F2. Two fills to one bank and set could interleave their writes, so the first fill's second write
  set the valid flag over the other fill's half 0. This is finding O2 between two fills.

.. list-table:: Decisions taken in the models and held by the RTL
   :header-rows: 1
   :widths: 8 92

   * - id
     - decision
   * - D1
     - A fill whose entry an earlier fill has not yet made FILLED is dropped at the check (F1).
       The message model clears the skid entry and marks the entry FILLED in one step, while in
       the RTL the table marks it FILLED a cycle after the skid entry empties.
   * - D2
     - Within a bank the two writes of a fill are never interleaved with another fill's writes,
       and a pending second write goes first (F2). A fill to another bank is not held up.
   * - D3
     - An entry reused for a new line in the cycle of a first write that evicts its old line
       becomes PENDING and is not freed.
   * - D4
     - The filter matches the table as registered at the start of the cycle. A candidate that
       meets a FILLED entry evicted in the same cycle is a duplicate, and only the prefetch is lost.
   * - D5
     - The tag check is in the cycle after the fill enters the skid, and a dropped fill leaves the
       skid in that cycle without taking a write slot.
   * - D6
     - The oldest FILLED entry is the oldest by allocation. The message model picks any FILLED
       entry, so its results hold for either order.
   * - D7
     - A flush leaves the entry generations alone and the core reset clears them, so a late fill
       from before a flush is dropped.
   * - D8
     - The L1 discards every outstanding request, credit and late fill of the block in the shared
       core reset. A model in which the L1 kept them failed at once with a credit the block never
       spent.
   * - D9
     - A repeated fill is dropped only until its entry has been allocated 8 more times, when the
       generation comes round. The L1 returns exactly one fill for each request, as the
       interface specification requires, and the block relies on that.
   * - D10
     - With ENABLE clear the filter takes no candidate, stalled or new. A lane keeps its candidate
       until ENABLE is set again, and the flush of a base write drops it with its stream.

The models leave out streams, lines ahead, the throttle, the used flags with their events, the
slot schedule, the APB side and ``presetn``. They use one set per bank, one bank per kind and a
base of two values. The pipeline model leaves repeated fills, the core reset, the base write and
ENABLE to the message model, because with repeated fills it ran past five minutes. These parts are
covered only by the bench.

Streams
=======

There are 64 stream slots, each with a 4-bit generation that advances whenever the slot opens a
stream. A stream holds an index line range and a descriptor line range, both ascending. Index
lines wrap from the last line of the format (line 2^28 - 1, 2^29 - 1 or 2^30 - 1 for f = 0, 1 or
2) to line 0, and descriptor lines from line 2^27 - 1 to line 0.

Emission order
--------------

A stream emits its lines in the order of the first triangle of the leaf that each line holds.
Triangles are counted from the leaf's first triangle t0. With P = 16, 8 or 4 triangles per index
line for f = 0, 1 or 2, o_I = t0 mod P and o_D = d0 mod 8, index line k starts at triangle
kP - o_I and descriptor line k at 8k - o_D for k >= 1, and index line 0 and descriptor line 0
both start at triangle 0. Of two lines that start at the same triangle the index line goes first.
When one kind has no lines left, the rest of the other follows.

A descriptor line that starts at the triangle of the index line emitted just before it is that
line's partner. Index line 0 and descriptor line 0 are always partners. A lookup needs both lines
of its triangle, so a partner is emitted right after its index line whatever the lines ahead.

For f = 0 and t0 = d0 = 0 the order is I0 D0 D1 I1 D2 D3 I2 D4, and so on, with D0, D2 and D4
the partners of I0, I1 and I2. For f = 2 and the same offsets it is I0 D0 I1 I2 D1 I3.

Life cycle
----------

- A good leaf with ENABLE set opens a stream in the lowest-numbered free slot. With no free slot the
  allocator replaces the least recently active open stream. Activity is opening, emitting a line or
  being credited with a use. A pseudo-LRU is allowed, and the tie order is free. We use one recent
  bit per stream, cleared for all once every open stream has it, and prefer streams that no lane
  holds, because dropping a loaded stream wastes its lane. The victim is registered one cycle ahead,
  so the recent and held bits it uses are one cycle old, and the victim just offered to a leaf is
  left out of the next choice. A stream that the scheduler picks in the cycle before the leaf's, or
  in the leaf's own cycle, can therefore still be replaced. Its load is then dropped in the read or
  data stage, which the open event reaches, so a read of the stream-state file in the cycle in which
  the allocator writes the same slot never reaches a lane. Otherwise a held stream is never the
  victim, because only two streams per lane and the few on their way to or from a lane are held, and
  an idle one always remains among the 64.
- The scheduler loads the stream into a lane whenever it is ready. The lane emits its lines until
  the stream's lines ahead reach its distance, then returns it to the scheduler. A stream whose
  partner line is next can always go, so it is never returned with the partner pending, and a
  load always starts without one. A stream at distance 0 emits nothing until a window end gives
  it a higher level (see Throttle).
- A stream closes when the filter has taken its last line, or at once when it is replaced. A
  replaced stream's lane drops it and presents no line in that cycle, its issued requests complete
  and its lines stay in the banks.
- Clearing ENABLE stops new streams and new candidates. Open streams resume when it is set again.
  A base write closes every stream.

Lines ahead
-----------

Lines ahead counts the lines that the stream allocated in the in-flight table (new entries, not
duplicates) and that no lookup has used yet and that were not evicted unused. A stream emits a
candidate only while its lines ahead are below its distance, except a partner, which follows its
index line at any count. Lines ahead therefore reach at most the distance plus one, 8 at distance 7,
and the per-stream count has 4 bits. The count falls on a first-use event or an eviction-unused
event whose stream and generation match the open stream. Events are matched on slot and generation,
so an event for a line of the stream that opened the slot 16 opens earlier counts for the stream
open there now, in lines ahead and in U. The matched events are registered before they are counted
per stream, so the count falls three cycles after the event enters the scheduler. The delay errs
toward fewer candidates, and a stream opened meanwhile has no lines ahead for the late decrement to
reach. Each lane registers, for the streams it will hold at the next edge, whether lines ahead plus
0, 1 or 2 are below the capped distance, and adds its own allocation of the last cycle. The room
bits of a stream whose next line is a partner are registered set. When it decides whether to present
the next line of its stream, a lane counts a candidate of that stream taken in the same cycle as
allocated, because the outcome comes too late for the decision. A duplicate at the distance
therefore holds the stream back for a cycle or returns it to the scheduler. Up to 8 first-use events
and 2 eviction events can arrive in one cycle, and none is lost for this count.

A stream that was open for a whole throttle window and had no first use in it (U = 0) starts its
count again at the window end. The clear comes in the cycle in which the sweep would store the
stream's new level, the count then holds only that cycle's allocation, and decrements for lines
counted before stop at 0. This errs toward more candidates, by at most the distance plus one
line once per window, and only for a stream whose lines went unused. Unused lines that are
evicted stop counting, and lines that nothing uses stop counting at the next window end, so a
stream never waits forever (finding L6).

The order and the partner rule also keep a stream from stopping short of a line that a lookup
needs, at any distance of 1 or more, in every format and for any offsets. If every triangle
below t has been looked up and has hit, every fetched line that holds a triangle below t has
been used, so the unused lines of the stream start at t or later. Lines are emitted in the order
of their first triangle, so while a line that t needs is not emitted yet, the only unused line
can be the index line that starts at t, and that line's partner goes with it. Lines ahead are
then 0.

The argument needs every fetched line below t to have been used. A line that was fetched and
evicted unused is not fetched again, and the lines of the other kind that share its triangles
(one to three lines, by format and offsets) can then never be used.
They stay in lines ahead, and once they alone fill the distance the stream emits nothing more
and sees no first use. The first whole window after the loss therefore ends with U = 0 and
clears the count, and the stream emits up to its distance of new lines, whichever kind was lost,
in every format and for any offsets. A stream held this way waits less than two windows, 2,048
cycles. If the new lines are lost as well, or all share a lost line's triangles (at distance 1
the one new line can), the window that allocated them ends with U = 0 and R > 0, so the level is
0 and the stream stays at distance 0 until it is replaced. Lookups of the lost lines' triangles
miss.

Throttle
--------

The throttle window is 1,024 cycles, counted from the release of the core reset. For each stream
the window counts U, the first uses credited to it, and R, the lines it allocated. R saturates at
1,023, which gives the same level as any larger count.

.. list-table:: Level from the usefulness counts
   :header-rows: 1

   * - condition (first that holds)
     - level
   * - U = 0 and R = 0
     - keep the current distance
   * - 4U >= 3R
     - 7
   * - 2U >= R
     - 5
   * - 4U >= R
     - 3
   * - 8U >= R
     - 2
   * - 16U >= R
     - 1
   * - otherwise
     - 0

- At each window end, a stream that was open for the whole window takes the level of its own U and
  R. Every other stream keeps its distance. A stream open for the whole window with U = 0 also
  starts its lines ahead again (section Lines ahead). A stream at distance 0 allocates nothing, so its R
  stays 0, and the first whole window in which one of its lines is used gives it 7. A sweep of
  the usefulness file applies the new levels one stream a cycle, in stream order, alternating
  with queued updates, so its reads end within 128 cycles of the window end. A new level takes
  effect four cycles after its stream's read.
- A new stream starts at the level of the sums of U and R over all streams in the last complete
  window. It starts at 4 when both sums are 0 or before the first window has ended. While either
  request port has a credit (``credit_available`` from the in-flight table), the start is at
  least 1. The start level is formed one cycle after the window end from sums registered at the
  end, so a stream opened in that cycle still starts at the previous level.
- Every distance in effect is the smaller of the stream's stored distance and
  CONTROL.DISTANCE_MAX. The distance check is registered, so a new cap acts on candidates one
  cycle after the register changes. STREAM_STATUS shows it at once.

Usefulness events reach the counters through a small queue in ``u_usefulness``, one update a cycle.
A use counts in the window in which its queued update reaches the usefulness file, so a use in the
last cycles of a window can count in the next one. An event lost when the queue overflows affects
only U, never lines ahead, and is counted in EVENT_OVERFLOW_COUNT.

Clocks, resets and test
=======================

The block is timed in two modes. In ``func`` the core clock runs at 870 ps and ``scan_en`` is held
at 0. In ``scan_shift`` both clocks run at 10 ns and ``scan_en`` is held at 1.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 870 ps (``func``), 10 ns (``scan_shift``)
     - everything except the APB side
   * - ``pclk``
     - 10 ns in both modes, asynchronous to ``clk``
     - APB decode, handshake flops, read-data holding register

Every crossing is a two-flop synchronizer (``pfu_synchronizer``) or data held stable behind one.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - APB request level
     - ``pclk``
     - ``clk``
     - two flops. Address, write flag and write data held stable from before it rises until the
       core has seen it fall
   * - core acknowledge level
     - ``clk``
     - ``pclk``
     - two flops. Read data and error flag held stable while it is high
   * - core-in-reset flag
     - ``clk``
     - ``pclk``
     - two flops. Asserted at once by ``rst_n``
   * - ``rst_n``, ``presetn``
     - pin
     - ``clk``, ``pclk``
     - ``pfu_reset_synchronizer``, asynchronous assertion, release through two flops

Core flops use a synchronous reset from ``u_core_reset_sync``, because ASAP7's scan flops have no
asynchronous reset. Each clock gate's enable is ORed with the synchronized core reset, so every
gated flop sees the reset (finding L5). What each reset does, and its minimum length, is in the
interface specification, section Resets.

Clock gating
------------

The RTL instantiates ``pfu_clock_gate`` where a register group changes rarely, and synthesis turns
the enables of the other registers into gates of the same cell for sets of at least 4 bits. The
RTL's own gates sit on the node-return data stages, the lookup result and hold registers, the fill
skid and bank writes, the lane registers, and the groups below. Every gate's test enable is
``scan_en``.

A gate's enable must be true in every cycle in which a register behind it can change, reset and
flush included, so that the block behaves as if the registers took the clock every cycle. The
enables of the groups below also hold in any state, not only in reachable ones, so that the
equivalence check can prove them against the RTL without gates. They take registered signals or
short logic on them, because the gate's setup check at its clock pin comes earlier than a flop's.

.. list-table:: Clock gates of rarely changing register groups
   :header-rows: 1
   :widths: 20 34 8 38

   * - gate
     - registers
     - flops
     - opens on
   * - ``u_stream_scheduler.u_count_gate``
     - ``allocated``, ``allocated_last``
     - 1,280
     - window end, a registered allocation outcome
   * - ``u_stream_scheduler.u_ahead_gate``
     - ``decrement``, ``lines_ahead``
     - 512
     - flush, an allocation outcome, a credited use or eviction, a decrement not yet cleared, an
       open of a stream with lines ahead, a clear at a window end
   * - ``u_stream_scheduler.u_distance_gate``
     - ``distance``
     - 192
     - an open, a new level of an eligible stream
   * - ``u_stream_scheduler.u_window_gate``
     - ``whole_window``, ``eligible``
     - 128
     - flush, window end, an open or a lane's last candidate (``closing``) of a stream with either
       flag set
   * - ``u_stream_scheduler.u_entry_gate``
     - ``entry_valid``
     - 64
     - a usefulness write to an entry not yet valid
   * - ``u_inflight_table.u_age_gate``
     - ``age``
     - 496
     - a fresh candidate
   * - ``u_inflight_table.u_entry_gate``
     - ``is_free``, ``is_pending``, ``is_requested``, ``is_filled``, ``match_enable``,
       ``pick_pending``, ``generation``, ``advance``
     - 416
     - flush, a fresh candidate, an issue, a fill's first write or done, an advance, a
       ``match_enable`` that differs from the state
   * - ``u_inflight_table.u_slot_gate``
     - ``write_lane``, ``write_data``
     - 180
     - a fresh candidate, a write register not yet zero
   * - ``u_bank_*.u_flag_gate`` (eight)
     - ``valid``, ``used``, ``epoch``
     - 128 each
     - flush, a fill write, a claim that hits
   * - ``u_config_crossing.u_access_gate``
     - access state, response, configuration and pool bases, ``flush``, ``wait_cycles``
     - 147
     - a request seen, a state other than idle, ``flush``, a wait count not zero

With these gates 15,731 of the 18,029 flops of the synthesized netlist sit behind one of its 587
clock gates. The figures table below gives release 1.1's count.

The clock tree is built of BUFx8 and BUFx12 alone. With BUFx4 in the list the builder put weak
stages into the subtrees behind the RTL's gates, at 60 to 70 ps of slew, and routing made those
subtrees up to 40 ps later than the register mean (run record gate3).

Two groups of registers are clocked late on purpose by chains of three BUFx4_ASAP7_75t_SL that the
ECO stage puts ahead of their clock pins (run record faults5):

- every ``pclk`` register but the 34 behind the APB outputs and the two behind ``apb_psel`` and
  ``apb_penable``, about 235 ps after the ``pclk`` pin at SS and 124 ps at FF against 160 and
  82 ps on the tree. The APB inputs' hold budgets count from the ``pclk`` registers' mean
  arrival, so their setup arcs in the Liberty views can fall to release 1.0's only when that
  mean is about as late as 1.0's (209 and 115 ps). The output registers stay on the tree, since
  their late output arcs are at 1.0's already;
- the two registers of ``u_core_reset_sync``, by two such buffers, about 50 ps later at SS and
  27 ps at FF, so that ``rst_n``'s setup arc stays within 1.0's.

Scan chains
-----------

Scan insertion stitches 16 chains, one for each pair of ``scan_in`` and ``scan_out`` pins. Chain 15
holds the ``pclk`` flops alone, and the ``clk`` flops share chains 0 to 14. The reset synchronizers
and the first stage of every synchronizer stay off the chains. ``scan_en`` opens every clock gate
through its test enable.

The chain length follows from the flop count of the netlist. The scan stage of run faults2 swaps
18,023 flops for scan flops and leaves off the chains the four flops of the two reset
synchronizers, which have an asynchronous reset and no scan twin, and the three synchronizer first
stages.

.. list-table:: Scan flops and chain length of the netlist of run faults2
   :header-rows: 1

   * - item
     - ``clk``
     - ``pclk``
     - total
   * - flops
     - 17,898
     - 132
     - 18,030
   * - reset synchronizer flops, off the chains
     - 2
     - 2
     - 4
   * - synchronizer first stages, off the chains
     - 1
     - 2
     - 3
   * - scan flops
     - 17,895
     - 128
     - 18,023
   * - chains
     - 15
     - 1
     - 16
   * - longest chain
     - 17,895 / 15 = 1,193
     - 128
     -
   * - shift of the longest chain at 100 MHz
     - 11.93 us
     - 1.28 us
     -

The longest chain is therefore 1,193 flops, and a full load or unload takes 1,193 shift cycles, or
11.93 us at 100 MHz. Every ``clk`` chain holds 1,193 flops, as the stitching of faults2 reports.
Chain 15 starts at ``u_apb_interface.request_write_data[18]``, which the ECO stage moves by
``scan_in[15]`` (section Floorplan), and goes on through the other ``pclk`` flops in the
stitching's order. An earlier estimate of about 600 flops a chain rested on about 10,000 flops,
well under the frozen count. Chains that short would take 30 chains and 14 more pin pairs on the
south edge, so the 16 scan ports stay, and the chain length is set by them.

Each chain runs north through the west half of its strip and back south through the east half, so
both ends sit near the scan ports on the south edge.

Floorplan
=========

Outline
-------

The targets ask for a 2:1 rectangle at 60% starting utilization. The outline was sized from
the synthesized area of the RTL frozen at ed3f19f and is now fixed in the flow settings, so later
netlists no longer move it. The macro sizes come from the kit's abstracts.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.80
     - 12,448.8
   * - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.80
     - 817.2
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.00
     - 468.2
   * - total
     - 18
     -
     - 13,734.1

Before synthesis we estimated the standard cells at 8,800 um2, which gave a first core of
274.32 x 137.16 um. The
frozen netlist has 14,414.6 um2 of standard cells, so cells and macros take 28,148.7 um2, and at
60% the core needs 46,914.5 um2. A 2:1 core of that area is sqrt(46,914.5 / 2) = 153.16 um high,
which is rounded up to 284 row pairs of 0.54 um, or 153.36 um. Twice that is 306.72 um, and the
width is rounded up to the 0.054 um site. The floating-point ceiling of the floorplan stage took
the next site, so the core is 5,681 sites or 306.774 um wide, an aspect of 2.0004. A margin of
2.16 um (two M5 strap pitches) on each side gives the die, and the bump phase below follows from
it. Coordinates below are from the die's south-west corner.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - value
   * - standard cells, synthesized
     - 110,124 cells (17,098 flops), 14,414.6 um2
   * - macros
     - 18, 13,734.1 um2
   * - cells and macros
     - 28,148.7 um2
   * - core
     - 306.774 x 153.36 um (5,681 sites, 284 row pairs)
   * - die
     - 311.094 x 157.68 um
   * - utilization at the floorplan
     - 59.8%

Regions
-------

The data macros form a band of two rows of four in the middle of the core. The rows are 4.32 um
apart, inside both macro halos, so the band is 2 x 46.8 + 4.32 = 97.92 um high, and the strips
above and below it are (153.36 - 97.92) / 2 = 27.72 um high. Snapped to the placement grid, the
band stands 0.12 um north of the middle, so the south strip is 27.84 um and the north strip
27.62 um high.

Every bank faces a channel of its own. The west pair turns its pins west and the east pair turns
them east, so the two pairs stand back to back, and the outer banks face the west and east regions.
The eight tag stores stand in the gap between the pairs, in four stacks of two against the backs of
the inner banks (6.1 um each), with the pins of both sides facing each other across 4.32 um. The
two inner channels are 18 um wide, so the band is 4 x 33.25 + 2 x 18 + 2 x 6.1 + 4.32 = 185.5 um
wide. The band stands 24 um from the east core edge, and the west region takes the rest of the
width.

The flow keeps one alternative for strips that overflow at placement (``macro_rows edges``): the
index row along the north edge and the descriptor row along the south edge, with all the logic in
one middle band. In place4 it cut the worst bins from over 500% to about 200%, but more of the die
overflowed and the west region's paths lost 70 to 110 ps, so the band stays (runs/place4.rst). The
floorplan check holds the band's orientations and fails the alternative as it stands.

We moved the tag stores out of the strips because each one stood against the core edge at its
bank's pin edge and blocked M1 to M4 over 16.8 um of the strip's 27 um. With the bank below it,
the columns at the west pair's pin edges left M2 and M4 free over only about 13 um of the core
height, so the traffic between the west region and the band crossed them on M6, and the router
rested at 71,424 violations there (runs/route1.rst). In the pair gap the tag stores stand where the
banks already block M2 and M4, and both strips are open over the full width of the band.

.. list-table:: Floorplan of the frozen outline (rounded)
   :header-rows: 1
   :widths: 20 26 54

   * - region
     - extent (um)
     - contents
   * - west region
     - x 2.2 to 99.4, full core height
     - stream allocator, scheduler, both 64x64 register files (one column facing east),
       lanes, in-flight table, node-return stage 1 against the west edge
   * - macro band
     - x 99.4 to 284.9, y 30.0 to 127.9
     - index row (I0 to I3) above, descriptor row (D2, D3, D0, D1 from the west) below, two
       channels, the tag stores
       in the pair gap (x 183.9 to 200.4)
   * - north strip
     - over the band, y 127.9 to 155.5
     - lookup ports, index crossbar
   * - south strip
     - under the band, y 2.2 to 30.0
     - descriptor crossbar, fill skid and fill path
   * - east region
     - x 284.9 to 308.9, full core height
     - APB interface, configuration crossing and registers, node-return stage 2 against the east
       edge

The registers that the APB inputs reach stand in a region 30 um deep against the east core edge,
over the APB pins' span and 4 um beyond it. Without it the placer drew them about 60 um west
towards the configuration crossing, and their inputs' setup arcs in the Liberty views lost up to
145 ps against release 1.0's (run record faults2).

One ``pclk`` register, ``u_apb_interface.request_write_data[18]``, stands at (96, 80) um, west of
bank D2 between the bank rows and 87 um from ``scan_in[15]`` on the south edge, where the ECO stage
moves it as the head of chain 15. The rest of the ``pclk`` registers stand in the north strip and
the east region, 189 um or more from that pin, which cost ``scan_in[15]``'s setup arc 119 ps
against 1.0's (run record faults2). Its functional paths run on the 10 ns ``pclk`` or into the
crossing's bound.

.. list-table:: Macro orientation
   :header-rows: 1

   * - macro
     - orientation
     - pins face
     - read pins at
   * - I0, I1
     - MX
     - west (west region, channel 0)
     - top, next to the north strip
   * - I2, I3
     - R180
     - east (channel 1, east region)
     - top, next to the north strip
   * - D0, D1
     - R0
     - west (west region, channel 0)
     - bottom, next to the south strip
   * - D2, D3
     - MY
     - east (channel 1, east region)
     - bottom, next to the south strip
   * - tag stores of I0, I1, D0, D1
     - MY
     - east (pair gap)
     - on the pin edge, in the gap
   * - tag stores of I2, I3, D2, D3
     - R0
     - west (pair gap)
     - on the pin edge, in the gap

The macro pins are all on one vertical edge on M4. Read data occupy the 12.3 um of that edge
nearest the strip the row faces, write data the middle of the edge, and address and control the
end toward the middle of the band, so the address pins of both rows meet there. In each stack the
tag store of the inner bank stands nearer the strip. The index stacks stand at the top of the index
row and the descriptor stacks at the bottom of the descriptor row, so that the tags read out
next to the strip that compares them.

Channel width
-------------

Every data macro has all 523 pins on one vertical edge on M4 at the 48 nm track pitch, so each
M4 track of the edge holds a pin. From bottom to top of an unturned macro they are the read data
(256 pins over 12.3 um), the write data (256 pins, 19.5 to 31.8 um), the address, and the chip
enable, write enable and clock at the far end. The read data leave the band toward the strip that
the row faces, so every wire of an edge must turn vertical in the channel in front of it.

- Capacity. A channel w um wide has 27.8 M3 tracks per um, 19.5 M5 tracks per um after the
  M5 strap pairs every 2.7 um (about 12%) and 11.9 M7 tracks per um after the M7 pairs (147 of every
  625 tracks), 59 vertical tracks per um. The router keeps 25% of them back, which leaves about
  44 tracks per um.
- Demand. The busiest cut is the mouth of a channel toward the south strip. There the 256 read
  wires of the descriptor bank reach the crossbar's extraction at the mouth, and the write data
  bus of that half of the band (256 wires) enters to reach the write registers of both banks of
  the column, with about 30 control wires, about 540 wires in all. At the north mouth only the
  index read data and the lookup addresses pass, about 300 wires. Before the second RTL freeze
  both skid halves (512 wires) entered every channel, about 800 wires in all.
- Width. 800 / 44 = 18 um was the width for the first demand, and the outline was frozen with it.
  The 540 wires now need 12.3 um, so the 18 um channels keep about a third of their tracks free. Two facing banks would double the demand, which a 12 um channel (about
  530 tracks) carries only at 300%. This is why every bank faces a channel of its own. The outer
  banks face the west and east regions, which are wider than a channel.

A bank's write registers (256 data bits, the set and the half flags) and the inverter behind
each are held during placement in a box beside the bank's write-data pins, 13.7 um wide and filled to one half. Left free, the placer put them in the
strips, the pair gap and the east region, and their 256 wires a bank ran over the macros on M6 to
the pins. The tag word registers (33 bits a bank) stay free, because they load the tag store in
the pair gap, and from the box their wires crossed one or two banks on M6. Outside these boxes the channel rows are
capped at 33% density so that other logic leaves the channel tracks to the pins.

We measured each step at global route on one netlist (107,285 cells), one placer seed each.
Overflow is the router's total overflow in tracks and the share of the die above capacity.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - floorplan
     - WNS (ps)
     - TNS (ns)
     - overflow
     - share
   * - first floorplan, pairs around 12 um channels, pair gap 16.2 um
     - -133.8
     - -44.70
     - 163,464
     - 34.7%
   * - a channel for each bank, 18 um, capped at 33%
     - -35.4
     - -0.53
     - 156,983
     - 44.4%
   * - the same with the write registers at their pins, no cap
     - +10.7
     - 0
     - 127,300
     - 39.9%
   * - the same with the node-return pins over the core height
     - -42.8
     - -0.33
     - 114,021
     - 38.1%
   * - the same as the third with the cap outside the write boxes
     - -51.4
     - -0.57
     - 120,702
     - 38.9%
   * - both of the last two (the committed floorplan)
     - -36.1
     - -0.37
     - 103,126
     - 35.4%
   * - the committed floorplan at placement density 0.62 in place of 0.70
     - -44.9
     - -0.31
     - 110,614
     - 37.0%
   * - both of the last two with the scan_out gates of the stitching (81a84df)
     - -24.3
     - -0.85
     - 108,492
     - 37.0%
   * - the same with every second M6 pair cut over the band (2f67138)
     - -22.0
     - -0.05
     - 82,927
     - 29.5%
   * - the same with the tag stores in the middle of their banks' width
     - -0.9
     - -0.001
     - 98,954
     - 34.5%
   * - the same as 2f67138 with routability-driven global placement
     - -22.0
     - -0.05
     - 82,927
     - 29.5%
   * - the same as 2f67138 with only every third M6 pair over the band
     - -19.5
     - -0.12
     - 78,047
     - 27.7%
   * - 2f67138 with the tag stores in the pair gap
     - -42.8
     - -0.86
     - 51,838
     - 33.5%
   * - the same with the clock, reset and scan ports under D0
     - -73.0
     - -14.75
     - 53,796
     - 34.3%
   * - the same with the tag word registers free (the committed floorplan)
     - -55.4
     - -6.90
     - 34,717
     - 25.1%
   * - the same with the tag stacks at the middle of the band
     - -42.7
     - -7.41
     - 43,435
     - 29.1%
   * - 2f67138 with the tag stores in the pair gap and the band 4.32 um north of the middle
     - -71.5
     - -25.79
     - 65,438
     - 36.3%
   * - 2f67138 with the clock, reset and scan ports under D0 and the fill window from channel 0
     - -68.4
     - -12.71
     - 88,429
     - 30.7%

With a channel for each bank the channel columns no longer overflow over their whole height as
they did in place1. What is left is horizontal: M6 carries over half of the overflow at about
90% use, because over the band it is the only horizontal layer, and the vertical demand at the
channels spills onto the macros' edge columns, where only M6 can reach. Cutting every second M6
pair over the band (see Power grid) gave back about 180 M6 tracks there and took the overflow
down by a quarter, M2 and M4 included.

With the tag stores at the core edge the worst columns were those of the west pair's tag stores
and pin edges, over the full height, and tag stores in the middle of their banks' width moved the
hot columns with them. In the pair gap they stand where the banks already block M2 and M4, and
the overflow fell by 37%. Freeing the tag word registers from the write boxes took off a third of
what was left, because from the boxes beside D0 and I0 their wires crossed two banks on M6. What
remains lies in the south strip under D1, where the fills to the west pair meet the descriptor read
data. Moving the band north or opening the fill window to channel 0 made it worse.
Routability-driven global placement gave the same placement as without it.

On that netlist the detailed route of the committed floorplan rests at 1,175 router violations,
against 71,424 with the tag stores at the core edge, with none unrouted (runs/place12.rst). They
sit at the mouths of channel 1 and of channel 0. The layout is not clean yet, so finding B2 stays
open.

On the frozen netlist (route4, at 8 threads) the committed floorplan places with setup WNS
+31.2 ps at SS and hold +28.5 ps, 135,048 cells with taps at 65.8% utilization, and global route
after placement overflows by 43,104 tracks. The previous floorplan, with the tag stores in the
strips, gave +11.7 ps and 80,918 tracks on the same netlist (route3). Placement fills the regions
as follows.

.. list-table:: Region use after placement in route4 (cell area over row area)
   :header-rows: 1

   * - region
     - use
   * - west region
     - 64.5%
   * - east region
     - 60.9%
   * - south strip
     - 51.0%
   * - north strip
     - 50.8%
   * - between the two macro rows
     - 22.0%
   * - channel 0
     - 39.3%
   * - channel 1
     - 41.9%
   * - pair gap, between the tag stacks
     - 72.2%

Strip height
------------

The strips must carry each crossbar across the band's middle, 584 wires per slot with the
two-level crossbar. A 27.72 um strip has 577 M4 tracks and 433 M6 tracks, of which the straps
leave about 326. Between the rails it has 616 M2 tracks, and we count them at half (308) because
cell pins use the rest. That is about 1,210 horizontal tracks, so the crossing takes 48%. No macro
stands in the strips, so M2 and M4 run along their full length. M6 over the index row is the
reserve for the index crossbar.

The node-return hop takes 577 M6 tracks. Over the band M6 had about 860 tracks after the straps
and the router's reserve, so a hop spread over the band alone took two thirds of them. With every
second M6 pair cut over the band it has about 1,000. The pins
are therefore spread over the core height, which moves about a third of the hop into the strips,
where M2 and M4 run as well. Each node-return register is held against its own edge at its pin's
height through global placement, and the hop nets are kept on M5 and M6, so every bit crosses the
block at one height (runs/place6.rst and commit 67c6978).

The strips still overflow at global route. M2, M4 and M6 carry most of the overflow, and the
heaviest bins are at the channel mouths. place7 (057a145, flat
crossbar) left 40% of the die over capacity, with M6 at 92.6%. A placement of the committed RTL
with the two-level crossbar, reported in commit 9ff93d4 but without a run record yet, left 28%.
Neither routes, so finding B1 stays open.

Pins
----

Pins go on M5 at the north and south edges and on M4 at the west and east edges. Both layers have
a 48 nm track pitch in the technology LEF, so the 311.094 um edges of the die have 6,481 M5
tracks and the 157.68 um edges 3,285 M4 tracks. Each group is placed in a window of its edge, at
least two tracks (0.096 um) apart, so a window of length l offers l / 0.096 pin slots.

From release 1.1 on, every signal pin stands where release 1.0 placed it, so that the block drops
in for 1.0. The floorplan fixes each pin at the place, layer and size that ``flow/pin_places.txt``
gives, a list generated from 1.0's floorplan. The windows below are those in which 1.0's pins were
placed.

.. list-table::
   :header-rows: 1
   :widths: 10 28 10 22 14 16

   * - edge
     - group
     - pins
     - window (um)
     - mean pitch
     - slots used
   * - north
     - leaf
     - 130
     - x 4.2 to 97.4
     - 0.72 um
     - 13%
   * - north
     - lookup N, each
     - 228
     - 48.4, one quarter of x 99.4 to 308.9 each
     - 0.21 um
     - 45%
   * - south
     - L1 requests 0 and 1
     - 116
     - x 4.2 to 97.4, the west region
     - 0.80 um
     - 12%
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - x 101.4 to 130.7, under D0
     - 0.84 um
     - 11%
   * - south
     - L1 fill
     - 522
     - x 175.5 to 306.9
     - 0.25 um
     - 38%
   * - west
     - node-return in, bit order
     - 577
     - the core height less 2 um at each end, 149.4
     - 0.26 um
     - 37%
   * - east
     - node-return out, bit order
     - 577
     - the core height less 2 um at each end, 149.4
     - 0.26 um
     - 37%
   * - east
     - APB, ``pclk``, ``presetn``
     - 83
     - y 129.8 to 153.5
     - 0.29 um
     - 34%

The edges hold 1,042 pins (north), 673 (south), 577 (west) and 660 (east), 16%, 10%, 18% and 20% of
their tracks. The largest group is the node-return bus, which is placed in bit order on both
sides, bit i at the same height on both edges in steps of 0.26 um with the valid on top, so that
each bit crosses the block at one height. The APB pins take free tracks between the bus pins in
their window.

The clock, reset and scan ports stand under the west bank of the descriptor row (D0 until the
second RTL freeze, D2 since the row was swapped), not at the middle of the south edge, where the
first floorplan put them. At the middle they fell beside D1's pin edge, where the fills to the west pair
and the descriptor read data already crowd the south strip, and with the tag stores at the core
edge the router's worst places lay under them (runs/route1.rst). At global route the move was
within the spread of one placer seed (51,838 against 53,796 tracks of overflow).

Timing budgets
==============

A register-to-register path at SS has (870 - 26) / 1.05 = 803 ps, after the setup uncertainty and
5% late derate on cells and wires. Every port is registered at the block edge, so a port path runs
between the pin and one register. Its budget inside the block is the same sum with the port delay
of the limits taken off.

.. list-table::
   :header-rows: 1

   * - path
     - delay outside
     - budget inside
   * - register to register
     -
     - 803 ps
   * - leaf in, ``leaf_ready`` out
     - 350 ps
     - 470 ps
   * - lookup in and out
     - 390 ps
     - 432 ps
   * - L1 requests, credits, fill and ``l1_fill_ready``
     - 435 ps
     - 389 ps
   * - node-return in
     - 475 ps
     - 351 ps
   * - node-return out
     - 435 ps
     - 389 ps
   * - scan in and out (both modes)
     - 435 ps
     - 389 ps
   * - APB in and out (``pclk``)
     - 4 ns
     - 5,689 ps

Hold is checked at SS and FF with 8 ps of uncertainty. Every input has 0 ps minimum delay, so hold
buffers at the input registers are expected.

SRAM read budget
----------------

The macros have typical views only, so their timing carries a 10% derate and every figure in this
section is an estimate. The macro's clock-to-output is 218 ps (240 ps derated) and its setup and
hold are 50 ps (55 ps derated).

- Cycle 1 of a lookup runs from the query register through the line number, hash, bank decode and
  slot multiplexer to the macro address and chip-enable pins. It has
  (870 - 26 - 55) / 1.05 = 751 ps, against about 400 ps estimated for its logic and the macro's
  setup before synthesis.
- The read cycle runs from the macro clock through tag compare, crossbar, extraction and the wire
  across up to half the band into the result register. It has (870 - 26 - 240) / 1.05 = 575 ps,
  less the result register's setup.
- The write registers drive the macro pins from the channel, or from its ends at most about 50 um
  away, with 751 ps.
- Hold at the macro inputs needs 55 ps plus 8 ps of uncertainty after the macro clock. A
  flop's clock-to-output and one or two hold cells cover it at FF.

The in-flight match of the lanes, from the registered compare bits to the lane registers, and the
compare of the following lines a cycle ahead have the full 803 ps.

Power and IR drop
=================

Power
-----

The static IR analysis uses typical power, with the macros at the figures of the targets. Before
synthesis we put the block at about 70 mW at TT, 20.2 mW of macros and about 50 mW of standard
cells and clock tree for about 10,000 flops. For the grid that cell figure was scaled to the flop
count of the design, as an upper figure.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - mW
   * - 8 x ``fakeram7_64x256``
     - 2.0 mW each
     - 16.0
   * - 2 x ``fakeregfile_64x64``
     - 0.5 mW each
     - 1.0
   * - 8 x ``fakeregfile_32x46``
     - 0.4 mW each
     - 3.2
   * - standard cells and clock tree
     - estimate, 16,400 flops
     - about 67
   * - total
     -
     - about 87

The Liberty gives a DFFHQNx1 clock pin of
0.49 fF and about 0.9 fJ of internal energy per clock cycle at TT, so with an equal share for the
tree 10,000 flops take about 26 mW at 1.15 GHz before clock gating, and the other 24 mW of the
first estimate cover logic, the wide buses and leakage. The design had about 16,400 flops when this estimate was made,
which raises the clock part to about 43 mW. With the same 24 mW for the rest the cells take about
67 mW. The frozen netlist's 17,098 flops add about 2 mW to that.

The block's 87 mW at 0.7 V over the frozen core of 47,047 um2 draw 2.64 uA/um2, about the same
current density as the first estimate's 70 mW over the first floorplan's smaller core
(2.66 uA/um2), so the IR estimate below still applies to it.

Sign-off's power run on route6's layout, with the activity of the bench's workload run, measures
65.7 mW at TT. The macros take 21.5 mW of it (20.2 mW at the figures of the targets and 1.3 mW
that their views give for their pins), the clock network 8.5 mW, and the standard cells the rest.
The measured power is below the 70 mW of the first estimate and well below the 87 mW upper figure.

Release 1.0 draws 61.0 mW in sign-off's power check (run record release2), 40.8 mW of it in the
standard cells, and 17.8 mW of that in flops whose clock ran every cycle. The clock gates of
release 1.1 (section Clock gating) take sign-off's figure to 47.2 mW on gate2's routed layout
(run record gate2), with the flops at 7.2 mW and the clock tree at 5.4 mW.

Power grid
----------

- M1 and M2 rails on every row, and M5 straps of 0.12 um in VDD and VSS pairs every 2.7 um
  (every 5.4 um up to the first release run; see IR estimate).
- M6 straps of 0.544 um, the widest width that the technology LEF allows on M6, in pairs every
  5.44 um (85 tracks).
- M7 straps of 0.544 um in pairs centred on every bump column and on six lines between, seven
  pairs in each 40 um bump pitch. The spacing is snapped to the track grid, so the pairs stand 89
  or 90 tracks apart.
- Every strap is centred on a track with 0.096 um inside a pair, and a pair blocks 21 tracks. A
  pair every 85 tracks therefore takes 24.7% of M6, and seven pairs in the 625 tracks of a bump
  pitch take 23.5% of M7.
- Over the macro band only every second M6 pair is kept (10.88 um). The others are cut from the
  west to the east halo edge of the band, with their vias to M5 and M7, which halves the M6 share
  over the band. The banks draw their supply through their own M4 bars and the M5 straps that
  cross them, and over the band M6 is the only horizontal routing layer.
- Power bumps sit on a 40 um grid, VDD and VSS alternating as a checkerboard, so each net is fed
  every 56.6 um along the diagonals. The feed is on M7. The pair under a bump column puts a strap of
  each net under every bump, so each bump lands on a strap of its own net.

Strap share
-----------

We measure the share of a layer that the straps take in one way. A point of a routing track is
taken where a minimum-width wire on that track would come closer to a VDD or VSS strap than the
spacing that the strap's width asks for. The share is the taken length of the layer's tracks inside
the core over their whole length there, so a track that is free over the band counts as free for
that length. Vias are not counted, because their metal lies on the straps. The grid share check
computes this from the special nets of a DEF and holds M6 and M7 to the 25% limit. On route12's
final layout it reads (route6 and route11, with M5 pairs every 5.4 um: M5 8.7%, M6 20.2%):

.. list-table:: Strap share on route12's final layout (measured)
   :header-rows: 1
   :widths: 20 30 25 25

   * - layer
     - tracks in the core
     - share
     - limit
   * - M5
     - 6,391
     - 17.6%
     - none
   * - M6
     - 2,392
     - 20.3%
     - 25%
   * - M7
     - 4,793
     - 23.7%
     - 25%

The grid check in the flow reads the placed layout, which gives the same figures.

IR estimate
-----------

The limit is 3% of the supply. We use the 0.7 V nominal supply of the typical corner, so the limit
is 21 mV. The static analysis takes its power at that corner, and at SS both the current and the
3% shrink by about the supply ratio, so the ratio of drop to limit is nearly the same there.

The sheet was solved for 70 mW over the first core of 37,600 um2, 100 mA or 2.66 uA/um2, and the
frozen core draws the same density at 87 mW (see Power). With the straps above, each net has 10.1%
of M6 and 9.5% of M7 as metal. At the platform's layer resistance (0.38 ohm per
square on M6 and 0.40 on M7 at minimum width) that is a mesh of 3.8 ohm per square across and 4.2
up. The M5 straps and the rails in parallel bring it to 3.0 and 3.5, but the rails stop at the
macros, so the truth lies between the two. We solved this sheet on a 1 um mesh over the core, with
each bump a fixed 2 um contact and uniform current.

.. list-table:: Sheet estimate over the 274 x 137 um core (mV)
   :header-rows: 1
   :widths: 50 25 25

   * - grid and bump phase
     - interior (40 um or more from the edges)
     - worst corner
   * - M6 and M7 only, centred phase
     - 14.6
     - 16.8
   * - with M5 and rails, centred phase
     - 11.9
     - 13.7
   * - with M5 and rails, a bump on the core corner
     - 15.0
     - 20.7
   * - with M5 and rails, half the strap metal (about 7% of M6 and 13% of M7 tracks), centred
     - 22.9
     - 26.5

The estimate is therefore 12 to 17 mV against 21 mV with the centred phase and straps near the 25%
share. The margin is thin, and it rests on two things. A grid with half the strap metal misses the
limit, so the straps must use close to their full share. A region at 1.5 times the mean density,
such as the stream engine, reaches 18 to 22 mV, so the west region must not be packed tighter than
the rest.

We then estimated the static drop of the placed design with the router's own power-grid analysis
(scripts/flow/ir_drop.tcl). Each net is fed on M7 at the bump points that the grid stage writes
(pdn/power_sources.toml), through sources of 2 um, VDD at 0.7 V. The macros draw their figures
from the targets, 20.2 mW in all. The standard cells share the rest of a total by their
area, so the current density is uniform over the cells, with no activity behind it. For
comparison the cells were also given the router's own power at its default activity, with ideal
clocks and no tree, which comes to 120 mW of cells. All figures in this table are estimates on
one placement each.

.. list-table:: Static drop from the router's analysis at TT (mV, limit 21)
   :header-rows: 1
   :widths: 44 24 16 16

   * - grid
     - power
     - VDD
     - VSS
   * - M6 pairs every 5.44 um over the whole core
     - 70 mW, uniform
     - 15.3
     - 14.3
   * - M6 pairs every 10.88 um over the band (committed)
     - 70 mW, uniform
     - 15.3
     - 14.6
   * - the same
     - 87 mW, uniform
     - 20.2
     - 18.6
   * - M6 pairs every 5.44 um over the whole core
     - 140 mW, default activity
     - 40.2
     - 36.7
   * - M6 pairs every 10.88 um over the band (committed)
     - 141 mW, default activity
     - 42.6
     - 42.7

With uniform current the worst VDD drop lies at the north-west corner of the west region, about
50 um from the nearest VDD bump, where the cut straps do not reach, so halving M6 over the band
left it unchanged. Over the band itself the drop rose from about 10 to 12 mV, because the banks
draw less current per area than the cells (1.8 against 2.1 uA/um2 at 70 mW). The first
estimate's 70 mW leaves 5.7 mV of margin. The upper figure of the power table, 87 mW, leaves 0.8 mV. Keeping only
every third pair over the band moved the worst drop into channel 0 (16.2 mV at 70 mW, 52.6 mV at
the default activity) for 6% less overflow, which is within the spread of one placer seed, so
every second pair stays. At the router's default activity both grids
miss the limit by a factor of two, with the worst drop in the write-register box of channel 0.
That activity gives the cells nearly twice the power of the first estimate.

Sign-off's static IR run decides between these figures. On route6's layout, with the bump sources
of the frozen phase, the macros at the figures of the targets and the activity of the workload run
(65.7 mW in all), it measures 17.9 mV on VDD and 19.4 mV on VSS, 2.56% and 2.77% of 0.7 V. This
is of the size of the uniform cases above and within the limit, so the grid stayed as it was.

The first release run (route11's flow, commit d87303f, 61.0 mW) measured 21.9 mV on VDD and
22.2 mV on VSS, 3.13% and 3.17%, over the limit. The worst points lay in channel 1 at (236, 88.8) um, 6 to
7 mV above the drop around them: four BUFx12 clock buffers and two inverters, about 70 uW, stood
in one row between two M5 straps, so their current ran along the rails of one 5.4 um segment.
The drop elsewhere in the band was 14 to 16 mV. With M5 pairs every 2.7 um each rail segment is
half as long, and run route12 measures 14.3 mV on VDD and 14.7 mV on VSS (2.05% and 2.10%, at
61.0 mW), with the worst points in channel 1 (VDD) and the pair gap (VSS). Keeping the strong clock buffers apart
in their rows also met the limit (2.39% and 2.69%), but spread the port registers' clock arrivals
by about 25 ps more (run record route12), so the grid was changed instead. M5 straps now take
17.6% of the M5 track length in the core; the targets set no limit on M5.

The block's own grid thus takes 2.05% and 2.10% of the 3% on route12, and a chip grid between the
bumps and the block's M7 straps may drop at most 0.95% on VDD (6.7 mV) and 0.90% on VSS (6.3 mV)
before the sum exceeds 3%.

The phase rule follows (finding B3). The bump lattice is centred on the die, so the first column
lies (W - 40 floor(W / 40)) / 2 from the west edge and the first row (H - 40 floor(H / 40)) / 2
from the south edge, W and H being the die's width and height. The south-west bump is VDD. For the
frozen die (311.094 x 157.68 um) the phase is (15.547, 18.84) um, with 8 columns and 4 rows of
sites, 16 of each net, and the flow settings hold it with the outline. Every edge then has a row
or column of bumps of both nets within half a pitch, and opposite edges have equal margins. The
sheet estimate above was solved for the first core and phase, and the sign-off IR figure
replaces it. The integration notes give the placement pitch of the copies that keeps the phase.

Release 1.1
===========

Release 1.1 is release 1.0 with less power at the same clock, outline and pins: at most 52.0 mW at
TT on the workload run by sign-off's power check, against 61.0 mW in 1.0 (section Power, section
Clock gating). The chip places it where 1.0 stood, so it must drop in:

- The outline, the supply straps and feed points, and the port budgets of the functional SDC stay
  1.0's.
- Every signal pin stands at 1.0's place (section Pins), so the abstract's pin groups by edge,
  layer, count and span equal 1.0's (``scripts/flow/pin_groups.py``).
- Each bus's worst port arc in the Liberty views at SS, TT and FF asks no more of the top than the
  same bus in 1.0's views, within 5 ps: no larger setup or hold constraint on an input, no later
  latest and no earlier earliest clock-to-output delay on an output (``make check-liberty-release
  RELEASE_VIEWS=DIR``).

A port's arc holds the clock's insertion delay to its port register and its own path's delay,
and 1.0's port paths carry the buffer chains that 1.0's repair chose, so a block laid out again
misses the last rule on many buses. The drop-in ECO stage (``flow/dropin.tcl``) follows the ECO
stage: it times each port as the views are written, at SS, TT and FF together, against each bus's
worst arc in 1.0's views (``constraints/release_1.0_arcs.txt``), and changes only the ports'
paths. Outputs whose earliest arrival comes too early get BUFx2 buffers in front of their port
buffer, and inputs whose hold constraint is too large get them after theirs, each buffer of the
Vt flavor that leaves the smallest miss. After routing, on extracted wires, the flavors of each
port's own buffers and inverters are swapped, and the other cells of an input's worst setup path
may take a faster flavor. The raw resets, which have no port delay in the SDC, are timed against
the clock of their arc in the views. An input whose path is already fast in every cell would need
a change of the logic between the port and its register or clock gate, which the stage does not
make.

Release 1.1 is commit ac5e758 (run record release4). It meets every rule of this section but the
last one: after the drop-in ECO stage 11, 8 and 8 of the 100 bus arcs lose more than 5 ps at SS,
TT and FF, and the integration notes (section Drop-in for release 1.0) list them. Of the 13 buses
concerned, four spread wider at one corner than 1.0's plus twice the allowance, and two want a
later output at SS and an earlier one at FF, so that no change of delay on their paths or clocks
can meet the rule (``scripts/flow/dropin_windows.py``, run record dropin1).

Release 1.2
===========

Release 1.2 is release 1.1 with six faults at its ports mended: the throttle at distance 0
(section Throttle), the order of a stream's lines and the partner rule (sections Emission order
and Lines ahead), lines that no lookup can use after an unused eviction (section Lines ahead), a
repeated fill checked in the cycle of the first copy's second write (section
Fill skid to bank writes), ENABLE and a stalled candidate (decision D10), and the response
registers of the APB handshake under the core reset (section APB handshake). Its drop-in rules are
1.1's. Its layout (run faults5) keeps 1.1's flow, pins, outline and grid, holds the registers
behind the APB inputs in a region by their pins (section Floorplan), clocks the ``pclk``
registers and the core reset synchronizer late on purpose (section Clock gating) and starts chain
15 by its scan input. It misses the last rule on 6, 5 and 8 of the 100 bus arcs at SS, TT and FF,
against 11, 8 and 8 in 1.1. The table below gives 1.0 and 1.1; run record faults5 and the README
give 1.2's figures.

Figures and the runs that measure them
======================================

Every figure not named as measured below is derived in this document from the kit's abstracts
and the targets. The run records in runs/ carry the measured values. Runs route1 to route10 did
not close the detailed route; route11 and route12, on the RTL of the second freeze, did, and
release 1.0 is route12's layout (run records release2 and release3). Release 1.1 is the layout of
run dropin1 (run records gate3 and dropin1), which its release runs rebuilt byte for byte from
commit ac5e758 (run record release4). Each figure below is measured, in the run named.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - release 1.0 (route12, release2)
     - release 1.1 (dropin1, release4)
   * - cell count
     - 106,253 synthesized, 129,483 placed with taps, 137,015 after the ECO stage
     - 101,315 synthesized, 132,733 after the drop-in ECO stage
   * - utilization
     - 58.9% at the floorplan, 64.4% placed, 66.0% after the ECO stage
     - 58.2% at the floorplan, 65.5% after the drop-in ECO stage
   * - outline
     - core 306.774 x 153.36 um, die 311.094 x 157.68 um, frozen at ed3f19f
     - 1.0's
   * - scan chains
     - 15 chains of 1,130 or 1,131 flops on ``clk``, one of 128 on ``pclk``
     - the same lengths
   * - clock gates
     - 32, ahead of 7,334 of the flops
     - 480, ahead of 14,868 of the 17,090 flops
   * - power grid share
     - 20.3% of the M6 and 23.7% of the M7 track length in the core
     - 1.0's grid, the same shares
   * - router violations
     - none after the route stage (capped at 6 iterations) and the ECO stage
     - none after the route, ECO and drop-in ECO stages
   * - setup and hold in the flow
     - after the ECO stage setup +37.9 ps at SS, hold +23.9 ps at SS and +8.4 ps at FF
     - after the drop-in ECO stage setup +2.2 ps at SS, hold +28.0 ps at SS and +8.1 ps at FF
   * - setup and hold in sign-off
     - +42.2 ps at SS (a stream-state regfile read into the scheduler's load register), +7.8 ps
       at FF, both modes
     - +5.6 ps at SS (``l1_fill_valid`` into the fill skid gate's enable), +5.6 ps at FF
       (``l1_fill_data[210]`` into the skid), both modes
   * - ``clk`` skew, own check
     - 53.0 ps after the tree, 70.5 ps after the ECO stage (limit 87 ps)
     - 64.4 ps after the tree, 83.7 ps after the drop-in ECO stage
   * - port registers from their mean, sign-off
     - 29.1 ps at SS (limit 43.5 ps)
     - 27.6 ps at SS
   * - power at TT on the workload run
     - 61.0 mW, the macros at the targets' figures
     - 47.2 mW (goal at most 52.0 mW, section Release 1.1)
   * - static IR drop
     - 2.05% on VDD and 2.10% on VSS
     - 1.87% on VDD and 1.92% on VSS
   * - sign-off
     - SIGNOFF PASS with 29 checks (release2) and as a release run (release3)
     - SIGNOFF PASS with 29 checks (release4, ``make signoff``), SIGNOFF PASS as a release run (release4, ``signoff run --release``)
   * - drop-in rule on the Liberty arcs
     - (the reference)
     - 11, 8 and 8 of 100 bus arcs lose more than 5 ps at SS, TT and FF: not met
   * - lookup latency, rates, candidate rate
     - measured by the bench, in the interface specification, section Rates
     - the same: hit latency 7, 4,000 candidate lines per 1,000 cycles, hammered fill rate 158
