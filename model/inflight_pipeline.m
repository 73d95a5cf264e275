-- SIZES
const
  ENTRIES: 2;
  GENERATIONS: 2;       -- 1-bit entry generation, so it wraps on the second reuse
  LANES: 2;
  PORTS: 2;
  CREDITS: 1;           -- per request port
  LINES: 3;
  SKID: 2;
  FILL_REPEAT: 2 * ENTRIES;
  FILL_NONE: 2 * ENTRIES + 1;

  -- Repeated fills are left to the message model, because with them this model
  -- runs far past five minutes.
  REPEATED_FILLS: false;

  -- Set to false to see the fault that each one closes
  SKID_TAG_COMPARE: true;
  SERIAL_BANK_WRITES: true;

type
  entry_t: 0..ENTRIES-1;
  lane_t: 0..LANES-1;
  port_t: 0..PORTS-1;
  skid_t: 0..SKID-1;
  generation_t: 0..GENERATIONS-1;
  line_t: 0..LINES-1;
  kind_t: 0..1;
  half_t: 0..1;
  credit_t: 0..CREDITS;
  count_t: 0..ENTRIES;

  -- Input choices of one cycle
  line_choice_t: 0..LINES;         -- LINES for none
  fill_choice_t: 0..2*ENTRIES+1;   -- by entry, by entry with a copy kept, FILL_REPEAT, FILL_NONE

  entry_state_t: enum { FREE, PENDING, REQUESTED, FILLED };
  skid_state_t: enum { EMPTY, CHECK, FIRST_WRITE, SECOND_WRITE };

  entry_rec: record
    state: entry_state_t;
    generation: generation_t;
    line: line_t;
  end;

  set_rec: record
    valid: boolean;
    tag: line_t;
    data: array[half_t] of line_t;
  end;

  skid_rec: record
    state: skid_state_t;
    entry: entry_t;
    generation: generation_t;
    data: line_t;
  end;

  request_rec: record
    valid: boolean;
    generation: generation_t;
    line: line_t;
  end;

  echo_rec: record
    valid: boolean;
    entry: entry_t;
    generation: generation_t;
    line: line_t;
    reuses: 0..GENERATIONS-1;
  end;

  candidate_rec: record
    valid: boolean;
    line: line_t;
  end;

var
  entries: array[entry_t] of entry_rec;
  filled_order: array[entry_t] of entry_t;   -- FILLED entries, oldest first
  filled_count: count_t;
  buffer: array[kind_t] of set_rec;          -- one bank and set of each kind
  skid: array[skid_t] of skid_rec;
  fill_ready: boolean;
  credits: array[port_t] of credit_t;
  candidates: array[lane_t] of candidate_rec;
  stalled: array[lane_t] of boolean;         -- the filter's answer for the registered candidates
  owed: array[entry_t] of boolean;           -- allocation whose line has not reached the buffer

  l1_requests: array[entry_t] of request_rec;
  l1_uncredited: array[port_t] of credit_t;
  echo: echo_rec;

-- LINE PLACEMENT
-- Lines 0 and 1 share the index set, and line 2 is the descriptor line with the
-- same set number.
function line_kind(line: line_t): kind_t;
begin
  if line = 2 then return 1; endif;
  return 0;
end;

-- FILTER
-- Outcome of every lane for this cycle, taken from the registered state only.
type
  outcome_rec: record
    taken: boolean;
    allocated: boolean;
    entry: entry_t;
  end;
  outcomes_t: array[lane_t] of outcome_rec;

function filter(): outcomes_t;
var result: outcomes_t;
var picked: array[entry_t] of boolean;
var found: boolean;
var oldest: count_t;
begin
  undefine result;
  for e: entry_t do picked[e] := false; endfor;

  for i: lane_t do
    result[i].taken := false;
    result[i].allocated := false;
    if candidates[i].valid then
      found := false;
      for e: entry_t do
        if entries[e].state != FREE & entries[e].line = candidates[i].line then
          found := true;
        endif;
      endfor;
      for j: lane_t do
        if j < i & candidates[j].valid & candidates[j].line = candidates[i].line then
          found := true;
        endif;
      endfor;

      if found then
        result[i].taken := true;
      else
        for e: entry_t do
          if !result[i].taken & entries[e].state = FREE & !picked[e] then
            result[i].taken := true;
            result[i].allocated := true;
            result[i].entry := e;
            picked[e] := true;
          endif;
        endfor;

        oldest := 0;
        while !result[i].taken & oldest < filled_count do
          if !picked[filled_order[oldest]] then
            result[i].taken := true;
            result[i].allocated := true;
            result[i].entry := filled_order[oldest];
            picked[filled_order[oldest]] := true;
          endif;
          oldest := oldest + 1;
        endwhile;
      endif;
    endif;
  endfor;
  return result;
end;

procedure update_stalled();
var outcome: outcomes_t;
begin
  outcome := filter();
  for i: lane_t do
    stalled[i] := candidates[i].valid & !outcome[i].taken;
  endfor;
end;

function write_waiting(kind: kind_t): boolean;
begin
  return exists s: skid_t do
    (skid[s].state = FIRST_WRITE | skid[s].state = SECOND_WRITE)
    & line_kind(entries[skid[s].entry].line) = kind
  endexists;
end;

function filled_entries(): count_t;
var count: count_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state = FILLED then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function skid_holds(s: skid_t; e: entry_t): boolean;
begin
  return exists other: skid_t do
    other != s & skid[other].state != EMPTY & skid[other].entry = e
  endexists;
end;

-- STATE UPDATES
procedure remove_filled(e: entry_t);
var position: count_t;
begin
  position := 0;
  while position < filled_count do
    if filled_order[position] = e then
      for p: entry_t do
        if p >= position & p + 1 < filled_count then
          filled_order[p] := filled_order[p + 1];
        endif;
      endfor;
      filled_count := filled_count - 1;
      undefine filled_order[filled_count];
      return;
    endif;
    position := position + 1;
  endwhile;
end;

procedure clear_skid(s: skid_t);
begin
  skid[s].state := EMPTY;
  undefine skid[s].entry;
  undefine skid[s].generation;
  undefine skid[s].data;
end;

procedure clear_echo();
begin
  undefine echo;
  echo.valid := false;
end;

startstate "core reset"
begin
  for e: entry_t do
    entries[e].state := FREE;
    entries[e].generation := 0;
    owed[e] := false;
    undefine entries[e].line;
    undefine filled_order[e];
    undefine l1_requests[e];
    l1_requests[e].valid := false;
  endfor;
  filled_count := 0;
  for k: kind_t do
    undefine buffer[k];
    buffer[k].valid := false;
  endfor;
  for s: skid_t do
    clear_skid(s);
  endfor;
  fill_ready := true;
  for p: port_t do
    credits[p] := CREDITS;
    l1_uncredited[p] := 0;
  endfor;
  for i: lane_t do
    candidates[i].valid := false;
    undefine candidates[i].line;
    stalled[i] := false;
  endfor;
  clear_echo();
end;

-- ONE CLOCK CYCLE
-- The inputs are the lanes' next candidates, the fill on the port (or a fill
-- that the L1 also keeps to send again later), whether the L1 returns its
-- outstanding credits and whether the banks can take a write.
ruleset next_line_0: line_choice_t; next_line_1: line_choice_t;
        fill: fill_choice_t; credits_back: boolean; banks_free: boolean do
rule "clock"
  (next_line_0 = LINES | !stalled[0])
  & (next_line_1 = LINES | !stalled[1])
  & (!credits_back | exists p: port_t do l1_uncredited[p] > 0 endexists)
  & (fill = FILL_NONE
     | (fill_ready
        & ((fill < ENTRIES & l1_requests[fill].valid)
           | (REPEATED_FILLS & fill >= ENTRIES & fill < 2 * ENTRIES
              & l1_requests[fill % ENTRIES].valid & !echo.valid)
           | (REPEATED_FILLS & fill = FILL_REPEAT & echo.valid))))
  & (!banks_free | write_waiting(0) | write_waiting(1))
==>
var outcome: outcomes_t;
var next_entries: array[entry_t] of entry_rec;
var allocated: array[entry_t] of boolean;
var issued: array[entry_t] of boolean;
var freed: array[entry_t] of boolean;
var done: array[entry_t] of boolean;
var next_skid: array[skid_t] of skid_rec;
var bank_free: array[kind_t] of boolean;
var bank_used: array[kind_t] of boolean;
var kind: kind_t;
var returned: array[port_t] of boolean;
var next_line: array[lane_t] of line_choice_t;
var slot_found: boolean;
var occupancy: count_t;
var filled: entry_t;
begin
  next_entries := entries;
  next_skid := skid;
  for e: entry_t do
    allocated[e] := false;
    issued[e] := false;
    freed[e] := false;
    done[e] := false;
  endfor;
  for k: kind_t do
    bank_free[k] := banks_free;
  endfor;
  for p: port_t do
    returned[p] := credits_back & l1_uncredited[p] > 0;
  endfor;
  next_line[0] := next_line_0;
  next_line[1] := next_line_1;

  -- MATCH AND ALLOCATE
  outcome := filter();
  for i: lane_t do
    if outcome[i].allocated then
      allocated[outcome[i].entry] := true;
      owed[outcome[i].entry] := true;
      next_entries[outcome[i].entry].state := PENDING;
      next_entries[outcome[i].entry].generation := (entries[outcome[i].entry].generation + 1) % GENERATIONS;
      next_entries[outcome[i].entry].line := candidates[i].line;
    endif;
  endfor;

  -- ISSUE
  for p: port_t do
    slot_found := false;
    for e: entry_t do
      if !slot_found & entries[e].state = PENDING & !issued[e] & credits[p] > 0 then
        slot_found := true;
        issued[e] := true;
        next_entries[e].state := REQUESTED;
        credits[p] := credits[p] - 1;

        assert !l1_requests[e].valid "L1 got a request whose tag is already outstanding";
        assert l1_uncredited[p] < CREDITS "L1 got a request without a credit";
        l1_uncredited[p] := l1_uncredited[p] + 1;
        l1_requests[e].valid := true;
        l1_requests[e].generation := entries[e].generation;
        l1_requests[e].line := entries[e].line;
      endif;
    endfor;
  endfor;

  -- CREDITS
  for p: port_t do
    if returned[p] then
      l1_uncredited[p] := l1_uncredited[p] - 1;
      assert credits[p] < CREDITS "credit returned that the block never spent";
      credits[p] := credits[p] + 1;
    endif;
  endfor;

  -- SKID CHECK
  for s: skid_t do
    if skid[s].state = CHECK then
      if entries[skid[s].entry].state = REQUESTED
         & entries[skid[s].entry].generation = skid[s].generation
         & (!SKID_TAG_COMPARE | !skid_holds(s, skid[s].entry)) then
        assert skid[s].data = entries[skid[s].entry].line "fill taken into an entry that did not request its line";
        next_skid[s].state := FIRST_WRITE;
      else
        undefine next_skid[s];
        next_skid[s].state := EMPTY;
      endif;
    endif;
  endfor;

  -- BUFFER WRITES
  -- A second write goes before a first write in the same bank.
  for k: kind_t do
    bank_used[k] := false;
  endfor;
  for s: skid_t do
    if skid[s].state = SECOND_WRITE then
      kind := line_kind(entries[skid[s].entry].line);
      if bank_free[kind] & !bank_used[kind] then
        bank_used[kind] := true;
        assert entries[skid[s].entry].state = REQUESTED "second write for an entry that is not REQUESTED";
        buffer[kind].data[1] := skid[s].data;
        buffer[kind].tag := entries[skid[s].entry].line;
        buffer[kind].valid := true;
        done[skid[s].entry] := true;
        owed[skid[s].entry] := false;
        next_entries[skid[s].entry].state := FILLED;
        undefine next_skid[s];
        next_skid[s].state := EMPTY;
      endif;
    endif;
  endfor;
  for s: skid_t do
    if skid[s].state = FIRST_WRITE then
      kind := line_kind(entries[skid[s].entry].line);
      if bank_free[kind] & !bank_used[kind]
         & (!SERIAL_BANK_WRITES
            | !exists other: skid_t do
                other != s & skid[other].state = SECOND_WRITE
                & line_kind(entries[skid[other].entry].line) = kind
              endexists) then
        bank_used[kind] := true;
        assert entries[skid[s].entry].state = REQUESTED "first write for an entry that is not REQUESTED";
        buffer[kind].valid := false;
        undefine buffer[kind].tag;
        undefine buffer[kind].data[1];
        buffer[kind].data[0] := skid[s].data;
        for e: entry_t do
          if entries[e].state = FILLED & line_kind(entries[e].line) = kind & !allocated[e] then
            freed[e] := true;
            next_entries[e].state := FREE;
            undefine next_entries[e].line;
          endif;
        endfor;
        next_skid[s].state := SECOND_WRITE;
      endif;
    endif;
  endfor;

  -- FILL PORT
  if fill != FILL_NONE then
    slot_found := false;
    for s: skid_t do
      if !slot_found & skid[s].state = EMPTY then
        slot_found := true;
        next_skid[s].state := CHECK;
        if fill = FILL_REPEAT then
          next_skid[s].entry := echo.entry;
          next_skid[s].generation := echo.generation;
          next_skid[s].data := echo.line;
          clear_echo();
        else
          filled := fill % ENTRIES;
          next_skid[s].entry := filled;
          next_skid[s].generation := l1_requests[filled].generation;
          next_skid[s].data := l1_requests[filled].line;
          if fill >= ENTRIES then
            echo.valid := true;
            echo.entry := filled;
            echo.generation := l1_requests[filled].generation;
            echo.line := l1_requests[filled].line;
            echo.reuses := 0;
          endif;
          undefine l1_requests[filled];
          l1_requests[filled].valid := false;
        endif;
      endif;
    endfor;
    assert slot_found "fill accepted with the skid full";
  endif;

  -- The L1 may repeat a fill only until its entry's generation comes round again
  for e: entry_t do
    if allocated[e] & echo.valid & echo.entry = e then
      if echo.reuses = GENERATIONS - 1 then
        clear_echo();
      else
        echo.reuses := echo.reuses + 1;
      endif;
    endif;
  endfor;

  -- AGE ORDER OF FILLED ENTRIES
  for e: entry_t do
    if allocated[e] | freed[e] then
      remove_filled(e);
    endif;
  endfor;
  for e: entry_t do
    if done[e] then
      filled_order[filled_count] := e;
      filled_count := filled_count + 1;
    endif;
  endfor;

  -- REGISTERS
  entries := next_entries;
  skid := next_skid;
  occupancy := 0;
  for s: skid_t do
    if skid[s].state != EMPTY then
      occupancy := occupancy + 1;
    endif;
  endfor;
  fill_ready := occupancy < SKID;

  for i: lane_t do
    if !candidates[i].valid | outcome[i].taken then
      if next_line[i] = LINES then
        candidates[i].valid := false;
        undefine candidates[i].line;
      else
        candidates[i].valid := true;
        candidates[i].line := next_line[i];
      endif;
    endif;
  endfor;
  update_stalled();
end;
endruleset;

-- DATA AND OWNERSHIP
-- Every state is what a lookup reads in the next cycle, so these cover a
-- lookup in each cycle, between the two writes of a fill included.
invariant "a lookup hit sees both halves of its own line"
  forall k: kind_t do
    buffer[k].valid ->
      (line_kind(buffer[k].tag) = k
       & forall h: half_t do buffer[k].data[h] = buffer[k].tag endforall)
  endforall;

invariant "a FILLED entry names a line that is in the buffer"
  forall e: entry_t do
    entries[e].state = FILLED ->
      (buffer[line_kind(entries[e].line)].valid & buffer[line_kind(entries[e].line)].tag = entries[e].line)
  endforall;

invariant "a line has at most one entry"
  forall e: entry_t do forall other: entry_t do
    (e != other & entries[e].state != FREE & entries[other].state != FREE)
      -> entries[e].line != entries[other].line
  endforall endforall;

invariant "the age order lists exactly the FILLED entries"
  filled_count = filled_entries()
  & forall position: entry_t do
      position < filled_count -> entries[filled_order[position]].state = FILLED
    endforall;

-- The stream counts an allocation until its line is used or evicted, so an
-- allocation must never be dropped before its fill.
invariant "an allocation stays PENDING or REQUESTED until its fill"
  forall e: entry_t do
    owed[e] = (entries[e].state = PENDING | entries[e].state = REQUESTED)
  endforall;

-- ORDER
invariant "an outstanding request belongs to a REQUESTED entry of its generation"
  forall e: entry_t do
    l1_requests[e].valid ->
      (entries[e].state = REQUESTED & entries[e].generation = l1_requests[e].generation)
  endforall;

invariant "credits balance"
  forall p: port_t do
    credits[p] + l1_uncredited[p] = CREDITS
  endforall;

-- PROGRESS
liveness "every request gets its fill"
  forall e: entry_t do entries[e].state != REQUESTED endforall;

liveness "no candidate waits forever"
  forall i: lane_t do !candidates[i].valid endforall;
