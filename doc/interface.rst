==================================
Fetlar-PFU interface specification
==================================

The block has two clock domains. Everything runs on ``clk`` except the APB port, which runs on
``pclk``. The traversal unit sends leaves and queries from the north, the L1 takes requests and
returns fills at the south, the node-return bus passes from west to east, and the APB port sits at
the east edge. This document fixes what is seen at every port and register. The internal
structure, the address map and hash, the in-flight table and the stream rules are in the
specification, and this document refers to them by section.

Conventions
===========

- A transfer on a valid/ready port happens at a rising edge of its clock where both are sampled
  high. Every output is driven from a register, and every input goes into a register first.
- Cycles are counted from the acceptance edge E0 of a transfer. A result is at cycle k when its
  valid is sampled high at edge E0 + k. Cycle k is the clock cycle that ends at E0 + k.
- Byte k of a 64-byte line is ``data[8k+7:8k]``. Half-line 0 is bytes 0 to 31 (``data[255:0]``)
  and half-line 1 is bytes 32 to 63 (``data[511:256]``). Multi-byte fields are little-endian.
- A one-cycle pulse is high for exactly one cycle per event. Pulses of consecutive events may
  fill consecutive cycles.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 870 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``leaf_valid``, ``leaf_ready``
     - in, out
     - 1, 1
     - ``clk``
     - leaf handshake
   * - ``leaf_record``
     - in
     - 128
     - ``clk``
     - leaf record
   * - ``lookupN_valid``, ``lookupN_ready``
     - in, out
     - 1, 1
     - ``clk``
     - query handshake, N = 0 to 3
   * - ``lookupN_query``
     - in
     - 64
     - ``clk``
     - query
   * - ``lookupN_result_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per result
   * - ``lookupN_result``
     - out
     - 161
     - ``clk``
     - result
   * - ``l1_requestN_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per request, N = 0 or 1
   * - ``l1_requestN_line``
     - out
     - 48
     - ``clk``
     - L1 line address
   * - ``l1_requestN_tag``
     - out
     - 8
     - ``clk``
     - request tag, echoed by the fill
   * - ``l1_requestN_credit``
     - in
     - 1
     - ``clk``
     - one-cycle pulse returns one credit
   * - ``l1_fill_valid``, ``l1_fill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - fill handshake
   * - ``l1_fill_tag``
     - in
     - 8
     - ``clk``
     - tag of the request being answered
   * - ``l1_fill_data``
     - in
     - 512
     - ``clk``
     - line data
   * - ``node_return_in_valid``, ``node_return_in_data``
     - in
     - 1, 576
     - ``clk``
     - node-return bus from the L1
   * - ``node_return_out_valid``, ``node_return_out_data``
     - out
     - 1, 576
     - ``clk``
     - node-return bus to the traversal unit
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte offset
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - end of access and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``pclk``
     - scan chains (chain 15 on ``pclk``). ``scan_out`` is 0 until scan insertion

Leaf port
=========

``leaf_ready`` is high from the cycle after the core leaves reset, so the port takes one leaf a
cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - triangle base index t0
   * - ``[61:32]``
     - descriptor base d0
   * - ``[69:62]``
     - triangle count n
   * - ``[71:70]``
     - index format f
   * - ``[127:72]``
     - ignored

The micromap array at d0 belongs to the leaf. Triangle t0 + k of the leaf, for k = 0 to n - 1, has
the descriptor ``(d0 + k) mod 2^30``, and a lookup of that triangle carries this index in
``[61:32]`` of its query. A leaf with t0 = 400, n = 4 and d0 = 1000, for example, gives triangles
400 to 403 the descriptors 1000 to 1003, all in descriptor line 125. Read as a mesh array indexed
by triangle, the same leaf would give 1400 to 1403 in line 175, which it never requests, so such
lookups miss.

- A leaf with n = 0 or f = 3 is a bad leaf. It is taken, discarded and counted in BAD_LEAF_COUNT,
  whatever ENABLE is.
- With CONTROL.ENABLE clear, a good leaf is taken and discarded without being counted.
- With ENABLE set, a good leaf opens a stream and is counted in LEAF_COUNT. Its index lines run from
  the index line of t0 to that of (t0 + n - 1) mod 2^32, and its descriptor lines from ``d0 >> 3``
  to ``((d0 + n - 1) mod 2^30) >> 3``, each inclusive and ascending. Index lines wrap from the
  last line of the format (line 2^28 - 1, 2^29 - 1 or 2^30 - 1 for f = 0, 1 or 2) to line 0, and
  descriptor lines from line 2^27 - 1 to line 0. The line of a
  triangle under each format is given in the specification, section Address map and hash.
- Every line of an open stream is offered to the filter once, unless the stream is replaced
  first or its distance stays 0. A line that was offered and then evicted unused is not offered
  again. Lines that no lookup can use after such an eviction hold the stream back for less than
  two throttle windows, after which it goes on with its next lines. Lines of one stream reach the filter in the order of the first
  triangle of the leaf that each line holds, index first on a tie, as the specification gives in
  section Emission order. The order across streams is free. When a stream offers its lines, and
  so when requests appear, follows the stream and throttle rules of the specification, section
  Streams.

L1 request ports
================

A new line becomes a request on one of the two ports. The pulse on ``l1_requestN_valid`` comes
with ``l1_requestN_line`` = pool base of the line's kind + line number (modulo 2^48) and
``l1_requestN_tag`` = ``{entry_generation[2:0], entry[4:0]}``. The L1 must treat the tag as opaque
and return it with the fill.

- Each port has a credit counter, 8 after reset. A request takes a credit, and a pulse on
  ``l1_requestN_credit`` returns one. On each port, requests issued minus credits returned since
  the core reset never exceeds 8.
- The L1 never returns more credits than it took. The counter saturates at 15.
- At most one request per port per cycle. Which line goes to which port, and the order of
  requests, are free. Every line that allocates an entry is requested exactly once, and
  REQUEST_COUNT counts the requests.
- A credit pulse is registered before it counts. A request that takes the returned credit is
  picked in the second cycle after the pulse and is at the port in the fourth.
- The L1 returns exactly one fill for each request, and may return fills in any order. The block
  relies on this. A repeated fill is dropped, whether or not its first copy has yet made the
  entry FILLED, but a repeat that comes after the entry has been allocated 8 more times meets
  the same entry generation again and is taken.
- The L1 shares the core reset and discards in it every outstanding request, credit and late fill
  of the block. A credit returned after the reset for a request from before it would take the
  counter above 8.

Fill port
=========

``l1_fill_ready`` is registered and high when the two-entry fill skid can take a line. It is low
in reset. A fill carries the tag of its request and the whole 64-byte line.

- A fill whose tag names an entry that is REQUESTED with the same entry generation is taken and
  counted in FILL_COUNT. Any other fill is accepted, dropped and counted in FILL_DROP_COUNT.
- A taken fill writes its two half-lines in two different cycles into the bank that the hash of
  its line selects, half 0 first and then half 1 with the tag. Between the two writes the set
  reads as invalid. After the second write the set holds the new line, valid and unused.
- A taken fill has written both halves at the latest 40 cycles after the port accepted it. The
  worst case is four writes in the fill slot of one bank (two skid entries, 20 cycles), and the
  rest leaves room for the entry check and the write registers. A lookup accepted after that,
  with no later fill to either of its sets, must hit if both its lines were taken this way.
- A fill into a set that holds a valid line evicts that line. If the evicted line had not been
  used by a lookup, an eviction-unused event goes to its owner stream.
- The port takes at most one line a cycle. The rates at which the banks absorb fills are under
  Rates below.

Lookup ports
============

The four ports are alike. A query asks for the three vertex indices of one triangle and one
descriptor.

.. list-table:: Query
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - triangle t
   * - ``[61:32]``
     - descriptor d
   * - ``[63:62]``
     - index format f

.. list-table:: Result
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - vertex index v0
   * - ``[63:32]``
     - vertex index v1
   * - ``[95:64]``
     - vertex index v2
   * - ``[159:96]``
     - descriptor
   * - ``[160]``
     - hit

Hit
---

The result is a hit when the index line of t (under format f) and the descriptor line of d are
both valid with matching tags when their banks are read. The fields are then taken from the byte
positions in the specification, section Address map and hash, with each vertex index
zero-extended to 32 bits. Otherwise hit is 0 and ``[159:0]`` is 0. A query with f = 3 always
gives hit 0 and reads no bank.

On a hit, each of the two lines whose used flag is clear gets it set, and a first-use event with
the owner stream and generation from its tag word goes to the stream engine. A line gives exactly
one first-use event between its fill and its eviction, however many lookups hit it.
LOOKUP_COUNT counts accepted lookups and LOOKUP_HIT_COUNT those with hit 1.

Timing
------

The query register loads at acceptance (cycle 0). In cycle 1 the port hashes both lines and can
read each needed bank from then on, but only in its own slot of that bank's five-cycle frame. The
slot map is in the specification, section Bank frame and slot map. The frame phase is 0 in the
first cycle in which the synchronized core reset is low. ``leaf_ready``, every ``lookupN_ready``
and ``l1_fill_ready`` rise together at the end of that cycle.

- Each needed bank is read in the port's first slot of that bank at or after cycle 1, so in cycle
  1 to 5. The macro takes the address at the end of that cycle.
- If the later of the two reads is in cycle r, the result is at cycle r + 2, hit or miss. Every
  result is therefore at cycle 3 to 7.
- A query with f = 3 reads no bank and has its result at cycle 3.
- ``lookupN_result_valid`` is a one-cycle pulse. Results leave in query order, and there is no
  back-pressure on them.

Ready
-----

``lookupN_ready`` is registered. It may be high in cycle c only if every read of the port's
earlier lookups happens in cycle c or earlier, so a new lookup's reads, from cycle c + 1 on, never
meet an earlier lookup's slot. After an acceptance at edge a, ready is high again at the latest in
cycle a + 5 while there is no reset. Ready is low in cycle 1 of every lookup, so a port takes at
most one query every two cycles. Once high, ready stays high until a query is accepted or the core
reset. Ready is low in reset.

Reads during a fill
-------------------

A read of a set sees the set at that cycle, and tag and data always come from the same moment.

- A read before the fill's first write sees the old contents, a hit only for the old line.
- A read between the two writes sees the set invalid, a miss.
- A read after the second write sees the new line.

No lookup is replayed. A port never waits for a fill, and a fill never writes a bank in a cycle
in which a lookup reads it.

Node-return bus
===============

``node_return_out_valid`` and ``node_return_out_data`` equal ``node_return_in_valid`` and
``node_return_in_data`` delayed by exactly two ``clk`` cycles. Out data is defined only while out
valid is high. During the core reset, and in the two cycles after the core leaves it, out valid is
0, and beats that enter during the reset are dropped. A beat followed by an idle cycle leaves
exactly once.

APB port
========

The port is APB with wait states and error response, on ``pclk``, 32-bit registers at byte offsets
on ``apb_paddr[11:0]``.

- Every access has a setup phase and at least one wait state. ``apb_pready`` stays low until the
  core has answered through the handshake between the clocks, a few ``pclk`` cycles, then is high
  for one cycle with ``apb_prdata`` and ``apb_pslverr``.
- An access phase whose setup phase the port did not see also starts an access, except in the
  cycle after the port answered. An access whose setup phase falls in the last ``pclk`` cycle of
  the APB reset therefore still ends.
- ``apb_prdata`` is 0 on a write and on every access that ends with PSLVERR.
- A read returns the register as it stood in one core cycle during the access.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 14 36

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50460001
     - constant
   * - 0x004
     - CONTROL
     - RW
     - 0x00000070
     - ``[0]`` ENABLE, ``[6:4]`` DISTANCE_MAX
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - ``[0]`` BUSY, ``[13:8]`` entries not FREE (0 to 32)
   * - 0x010
     - INDEX_POOL_BASE_LO
     - RW
     - 0x00000000
     - ``[31:0]`` base bits 31 to 0
   * - 0x014
     - INDEX_POOL_BASE_HI
     - RW
     - 0x00000000
     - ``[15:0]`` base bits 47 to 32
   * - 0x018
     - DESCRIPTOR_POOL_BASE_LO
     - RW
     - 0x00000000
     - ``[31:0]`` base bits 31 to 0
   * - 0x01C
     - DESCRIPTOR_POOL_BASE_HI
     - RW
     - 0x00000000
     - ``[15:0]`` base bits 47 to 32
   * - 0x040
     - LEAF_COUNT
     - RO
     - 0x00000000
     - good leaves that opened a stream
   * - 0x044
     - BAD_LEAF_COUNT
     - RO
     - 0x00000000
     - bad leaves
   * - 0x048
     - CANDIDATE_COUNT
     - RO
     - 0x00000000
     - candidates taken by the filter, duplicates included
   * - 0x04C
     - REQUEST_COUNT
     - RO
     - 0x00000000
     - requests on both L1 ports
   * - 0x050
     - FILL_COUNT
     - RO
     - 0x00000000
     - fills taken
   * - 0x054
     - FILL_DROP_COUNT
     - RO
     - 0x00000000
     - fills dropped
   * - 0x058
     - LOOKUP_COUNT
     - RO
     - 0x00000000
     - lookups accepted on all ports
   * - 0x05C
     - LOOKUP_HIT_COUNT
     - RO
     - 0x00000000
     - lookups with hit 1
   * - 0x060
     - EVENT_OVERFLOW_COUNT
     - RO
     - 0x00000000
     - usefulness events lost on queue overflow
   * - 0x100 to 0x11C
     - STREAM_STATUS0 to 7
     - RO
     - 0x00000000
     - for j = 0 to 7, ``[4j+2:4j]`` distance and ``[4j+3]`` open of stream 8k + j, at offset
       0x100 + 4k. A closed stream shows open 0 and its last distance, capped by DISTANCE_MAX

- BUSY is set while any in-flight entry is PENDING or REQUESTED or the fill skid holds a fill.
- Counters are cleared only by the core reset and wrap at 2^32. A counter counts every event, also
  when several come in one cycle (up to LANES candidates, 2 requests or 4 lookups).
- Unused bits read 0 and ignore writes.
- A write to an RO register, any access to an unmapped offset, and any access with
  ``apb_paddr[1:0]`` not 0 ends with PSLVERR and has no effect.

CONTROL and base writes
-----------------------

Clearing ENABLE stops new streams and new candidates. From the core cycle after the write, the
filter takes no candidate, so CANDIDATE_COUNT holds and no entry is allocated, even when fills
return entries that a stalled candidate could take. Requests of PENDING entries and fills go
on. Setting ENABLE resumes the open streams, and each lane's held candidate is taken first. The
distance in effect, and the one that STREAM_STATUS shows, is the smaller of the stream's stored
distance and DISTANCE_MAX.
STREAM_STATUS shows a new DISTANCE_MAX at once, and candidates follow it from one cycle after the
register changes.

A write to any of the four base registers is allowed only with ENABLE clear.

- With ENABLE set, the write ends with PSLVERR and changes nothing.
- With ENABLE clear, the write waits until BUSY is 0. In one core cycle it then writes the
  register, frees every in-flight entry, clears every valid flag and closes every stream, and it
  ends OKAY. Lines already in the banks are invalid from then on.
- If BUSY stays 1 for 1,024 ``clk`` cycles, the write ends with PSLVERR and changes nothing.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two or more lanes offer one new line in one cycle
     - the lowest-numbered of them allocates an entry, or stalls if none can be had. The others
       are taken as duplicates even when it stalls. One request leaves
   * - a candidate meets a PENDING or REQUESTED entry
     - taken as a duplicate. No entry, no request, no change to lines ahead
   * - a candidate meets a FILLED entry
     - taken as a duplicate. The line is in its bank or on its way there
   * - a candidate meets an entry that a fill frees in the same cycle
     - taken as a duplicate, because the match uses the table as at the start of the cycle. A
       later offer of the line requests it again
   * - a new line finds no FREE entry
     - it takes the oldest FILLED entry, by allocation order. With none, its lane stalls with the
       same candidate, which is never dropped
   * - a lookup reads a line during its fill
     - as under Reads during a fill above
   * - a fill for a set that holds another valid line
     - the old line is evicted at the first write, its FILLED entry is freed, and an
       eviction-unused event goes to its owner if it was unused
   * - a fill for a line that is already valid in its set
     - the line is written again, reads between the writes miss, and it ends unused. If it had
       not been used, an eviction-unused event goes to its old owner
   * - two taken fills for one bank
     - their writes never interleave. The fill that arrived first writes both halves first, and
       if both name one set, the set ends with the later fill's line
   * - a second fill for an entry until the first has made it FILLED
     - the second is dropped and counted in FILL_DROP_COUNT. It writes nothing
   * - a fill with a tag of a FREE, PENDING or FILLED entry, or an old generation
     - dropped and counted in FILL_DROP_COUNT
   * - two lookup ports on one bank
     - never in the same cycle, because each owns its own slots
   * - two lookup ports on one half-line
     - each reads in its own slot and sees the set at that cycle. With no fill write between the
       reads, the results are identical
   * - two hits on one unused line
     - one first-use event in all
   * - a fill and a lookup on one bank
     - never in the same cycle. A fill writes only in slot 4 or in a lookup slot that its owner
       does not reserve (the specification, section Fill skid to bank writes)
   * - a credit pulse and a request on one port in one cycle
     - both count
   * - a leaf when every stream is open
     - an open stream is replaced, one that no lane holds and that has been least recently
       active, as the specification, section Streams, describes
   * - an APB access during either reset
     - as under Resets below
   * - a base write with requests outstanding
     - waits for BUSY to fall, at most 1,024 ``clk`` cycles, as above

Rates
=====

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - guaranteed or worst
     - typical
   * - lookups per port
     - one per 5 cycles
     - one per 3.96 cycles in the phases run (back-to-back queries on every port). The estimate
       with independent, uniformly random banks was 3.9
   * - hit latency
     - 7 cycles
     - 5.9 cycles mean with random banks (estimate)
   * - fills into one bank
     - one line per 10 cycles, in slot 4 of two frames, when its owners reserve every lookup
       slot, as idle ports do
     - one line per 2 to 4 cycles when the owners are busy reading other banks
   * - fills at the port
     - one line a cycle at most
     -
   * - new lines
     - two requests a cycle, one fill a cycle, 32 entries over the L1 round trip
     -

The bench prints two figures that the limits give goals for.

- ``FIGURE candidate_lines_per_kcycle N`` is 1000 times the change of CANDIDATE_COUNT, read over
  APB at both ends of the measurement window of the sustained workload, divided by the window's
  length in ``clk`` cycles. The goal is at least 3,600, out of at most 4,000 with 4 lanes. The
  workload is coherent rays revisiting leaves, with every lane busy and lookups flowing. The
  workload run gives 4,000.
- ``FIGURE max_hit_latency_cycles N`` is the largest acceptance-to-result latency of any hit in
  the run. The goal is at most 7. Every run asserts the 7-cycle bound on every result, hit or
  not. The workload run gives 7.

The phases run also prints ``FIGURE lookup_interval_hundredths_of_cycle`` for back-to-back
queries, and the fill_hammer run prints ``FIGURE hammered_bank_fill_lines_per_kcycle``, the fills
taken into banks I0 and D0 together while all four ports read those banks back to back. Neither
has a goal in the limits. The runs gave 3.96 cycles and 146 to 158 lines per 1,000 cycles. The
hammer window includes the 800 cycles after the last leaf, so the figure is lower than the rate
while fills are waiting.

Resets
======

``rst_n`` resets the core and ``presetn`` resets the APB side. Each is asserted asynchronously
and released through its own ``pfu_reset_synchronizer``, and the flops behind it use a synchronous
reset from that synchronizer. The core is in reset while ``rst_n`` is low and until the
synchronizer releases, at most 3 ``clk`` cycles after ``rst_n`` rises. The L1 shares the core
reset. No port accepts a transfer while the logic behind it is in reset. ``leaf_ready``, every
``lookupN_ready`` and ``l1_fill_ready`` rise together at the end of the first cycle in which the
synchronized core reset is low.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 34 36 30

   * - register, state or port
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ID
     - constant
     - constant
   * - CONTROL, pool bases
     - reset values
     - unchanged
   * - STATUS, STREAM_STATUS
     - 0
     - unchanged
   * - counters
     - 0
     - unchanged
   * - in-flight entries, entry generations
     - all FREE, generations 0
     - unchanged
   * - credits
     - 8 on each port
     - unchanged
   * - streams, lanes, usefulness queue
     - all closed and empty. The throttle window restarts at the release
     - unchanged
   * - valid and used flags
     - cleared (SRAM contents stay, unreadable)
     - unchanged
   * - fill skid, lookup pipelines, node-return stages
     - emptied. Results and beats in flight are lost
     - unchanged
   * - core side of the APB handshake
     - reset. The read data and error flag of the last answer are kept
     - unchanged. It closes an aborted handshake
   * - APB side handshake, read-data holding register
     - unchanged
     - reset, holding register 0
   * - APB side request fields (address, write and error flags, write data)
     - unchanged
     - unchanged. They load only when an idle APB side starts an access, so a request cut by the
       reset keeps its own fields until the core has seen it fall
   * - ``leaf_ready``, ``lookupN_ready``, ``l1_fill_ready``
     - 0
     - unaffected
   * - ``lookupN_result_valid``, ``l1_requestN_valid``
     - 0
     - unaffected
   * - ``node_return_out_valid``
     - 0, and for two cycles after the release
     - unaffected
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - an access whose acknowledge has already reached the APB side ends as the core answered it.
       Every other access, also one pending at the reset, ends with PSLVERR and PRDATA 0
     - ``apb_pready`` 0 while low. An access in progress is aborted
   * - ``scan_out``
     - 0
     - 0

- The core loads its read data and error flag in the cycle in which it raises the acknowledge.
  The core reset clears the acknowledge but not these two registers. If the APB side has already
  taken the acknowledge into its synchronizer, the access ends as the core answered it: a read
  OKAY with the value read, or PSLVERR where the core gave an error. A write that ends OKAY was
  performed, and the reset then returns the register to its reset value.
- Every other access pending at the core reset ends with PSLVERR and PRDATA 0, and the core does
  not perform it after the reset. A write that ends this way may have been performed in the last
  core cycles before the reset, if the reset cleared the acknowledge before the APB side saw it,
  but the reset leaves nothing of it.
- An access in progress when ``presetn`` falls is aborted on the APB side. If it was a write, the
  core performs it once or not at all, and which one is free. After ``presetn`` rises, the next
  access waits with ``apb_pready`` low until the core has closed the previous handshake.
- An access that starts near the release of the core reset either ends with PSLVERR and has no
  effect, or completes normally. Which one depends on the synchronizers and is free, but the
  response and the register state always agree.
- The two resets may come in any order and overlap. Each then does what it does alone.
- Inputs of a port in reset are ignored, credit pulses and node-return beats included.

Minimum lengths
---------------

Both clocks must run during either reset. ``pclk`` may stop while no APB access is in progress.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - in ``func`` mode
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles
     - 40 ns
   * - ``presetn``
     - 3 ``pclk`` cycles and 3 ``clk`` cycles
     - 30 ns

For ``rst_n`` the APB side is the longer need. The core-in-reset flag rises at once with ``rst_n``.
The first of the two ``pclk`` flops that carry it to the APB side takes it at edge p0, which can
come almost a full ``pclk`` cycle after ``rst_n`` falls, also when ``rst_n`` falls just ahead of an
edge and the flop resolves late or to 0 there. The second flop takes it at p0 + 1 cycle, and at p0 +
2 cycles the APB side ends any pending access with PSLVERR and drops its request, a clock-to-output
later. The request therefore falls less than 3 ``pclk`` cycles plus the flop's resolution and a
clock-to-output after ``rst_n`` falls, and 4 cycles make it fall before ``rst_n`` rises. The core's
request synchronizer has no reset and samples the request through the reset. The core reset
synchronizer holds the core for at least 2 ``clk`` edges after ``rst_n`` rises, which clear the
request synchronizer, so the core's first cycle out of reset sees the request low and cannot perform
an access that the APB side has already ended. In the core, every flop with a reset takes it at the
first ``clk`` edge, and a gated flop at the edge after its gate opens, because each gate's enable is
ORed with the reset. The core logic therefore needs 2 edges. The 16 cycles add margin for the L1,
which shares this reset and must drop its requests and fills for the block within it. In
``scan_shift`` mode, where ``clk`` runs at 10 ns, the 16 ``clk`` cycles (160 ns) are the longer
need.

For ``presetn``, 3 ``pclk`` cycles let the APB side's own synchronizer capture the reset and every
``pclk`` flop see one edge in reset. The 3 ``clk`` cycles let the core see the request that the
reset drops through its two-flop synchronizer and close the aborted handshake while the APB side is
still in reset. The wait after the release covers a core that is slower than that.

Test ports
==========

``scan_en`` high opens every clock gate through its test enable and makes every scan flop shift.
``scan_in`` and ``scan_out`` are ports of the RTL. ``scan_out`` is tied to 0 until scan insertion
stitches 16 chains, chain 15 on ``pclk`` and the others on ``clk``. Functional behaviour is defined
only with ``scan_en`` low. Benches hold ``scan_en`` and ``scan_in`` at 0.
