-- SIZES
const
  ENTRIES: 2;
  GENERATIONS: 2;       -- 1-bit entry generation, so it wraps on the second reuse
  LANES: 2;
  PORTS: 2;
  CREDITS: 1;           -- per request port
  LINES: 3;
  SETS: 1;
  SKID: 2;

  -- Set to false to see the fault that each one closes
  SKID_TAG_COMPARE: true;
  SERIAL_BANK_WRITES: true;

type
  entry_t: scalarset(ENTRIES);
  lane_t: scalarset(LANES);
  port_t: scalarset(PORTS);
  skid_t: scalarset(SKID);
  generation_t: 0..GENERATIONS-1;
  line_t: 0..LINES-1;
  kind_t: 0..1;
  set_t: 0..SETS-1;
  half_t: 0..1;
  base_t: 0..1;
  credit_t: 0..CREDITS;

  entry_state_t: enum { FREE, PENDING, REQUESTED, FILLED };
  skid_state_t: enum { EMPTY, FIRST_WRITE, SECOND_WRITE };

  content_t: record
    base: base_t;       -- pool base that the L1 address was formed with
    line: line_t;
  end;

  entry_rec: record
    state: entry_state_t;
    generation: generation_t;
    line: line_t;
  end;

  set_rec: record
    valid: boolean;
    tag: line_t;
    data: array[half_t] of content_t;
  end;

  skid_rec: record
    state: skid_state_t;
    entry: entry_t;
    data: content_t;
    half: half_t;       -- half written first
  end;

  request_rec: record
    valid: boolean;
    generation: generation_t;
    data: content_t;
  end;

  -- A fill that the L1 sends a second time, late
  echo_rec: record
    valid: boolean;
    entry: entry_t;
    generation: generation_t;
    data: content_t;
    reuses: 0..GENERATIONS-1;
  end;

  candidate_rec: record
    valid: boolean;
    line: line_t;
  end;

var
  entries: array[entry_t] of entry_rec;
  buffer: array[kind_t] of array[set_t] of set_rec;
  skid: array[skid_t] of skid_rec;
  credits: array[port_t] of credit_t;
  lanes: array[lane_t] of candidate_rec;
  enable: boolean;
  base: base_t;
  base_write_waiting: boolean;

  l1_requests: array[entry_t] of request_rec;   -- indexed by the tag's entry
  l1_uncredited: array[port_t] of credit_t;
  echo: echo_rec;

  resets_left: 0..1;
  base_writes_left: 0..1;

-- LINE PLACEMENT
-- Lines 0 and 1 share an index set, and line 2 is a descriptor line with the
-- same set number.
function line_kind(line: line_t): kind_t;
begin
  if line = 2 then return 1; endif;
  return 0;
end;

function line_set(line: line_t): set_t;
begin
  return 0;
end;

-- TABLE QUERIES
function busy(): boolean;
begin
  return (exists e: entry_t do entries[e].state = PENDING | entries[e].state = REQUESTED endexists)
       | (exists s: skid_t do skid[s].state != EMPTY endexists);
end;

function matched(line: line_t): boolean;
begin
  return exists e: entry_t do entries[e].state != FREE & entries[e].line = line endexists;
end;

function any_free(): boolean;
begin
  return exists e: entry_t do entries[e].state = FREE endexists;
end;

function held_in_skid(e: entry_t): boolean;
begin
  return exists s: skid_t do skid[s].state != EMPTY & skid[s].entry = e endexists;
end;

function bank_between_writes(s: skid_t; kind: kind_t): boolean;
begin
  return exists other: skid_t do
    other != s & skid[other].state = SECOND_WRITE
    & line_kind(entries[skid[other].entry].line) = kind
  endexists;
end;

-- STATE UPDATES
procedure free_entry(e: entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].line;
end;

procedure clear_skid(s: skid_t);
begin
  skid[s].state := EMPTY;
  undefine skid[s].entry;
  undefine skid[s].data;
  undefine skid[s].half;
end;

procedure clear_echo();
begin
  undefine echo;
  echo.valid := false;
end;

procedure invalidate_buffer();
begin
  for k: kind_t do
    for s: set_t do
      buffer[k][s].valid := false;
      undefine buffer[k][s].tag;
      undefine buffer[k][s].data;
    endfor;
  endfor;
end;

procedure drop_candidates();
begin
  for i: lane_t do
    lanes[i].valid := false;
    undefine lanes[i].line;
  endfor;
end;

procedure allocate(e: entry_t; line: line_t);
begin
  entries[e].state := PENDING;
  entries[e].generation := (entries[e].generation + 1) % GENERATIONS;
  entries[e].line := line;

  -- The L1 may repeat a fill only until its entry's generation comes round again
  if echo.valid & echo.entry = e then
    if echo.reuses = GENERATIONS - 1 then
      clear_echo();
    else
      echo.reuses := echo.reuses + 1;
    endif;
  endif;
end;

procedure fill_arrives(s: skid_t; e: entry_t; generation: generation_t; data: content_t);
begin
  if entries[e].state = REQUESTED & entries[e].generation = generation
     & (!SKID_TAG_COMPARE | !held_in_skid(e)) then
    assert data.base = base & data.line = entries[e].line "fill taken into an entry that did not request its line";
    skid[s].state := FIRST_WRITE;
    skid[s].entry := e;
    skid[s].data := data;
  endif;
end;

-- Core reset, shared by the L1
procedure reset_all();
begin
  for e: entry_t do
    free_entry(e);
    entries[e].generation := 0;
    undefine l1_requests[e];
    l1_requests[e].valid := false;
  endfor;
  invalidate_buffer();
  for s: skid_t do
    clear_skid(s);
  endfor;
  for p: port_t do
    credits[p] := CREDITS;
    l1_uncredited[p] := 0;
  endfor;
  drop_candidates();
  enable := false;
  base := 0;
  base_write_waiting := false;
  clear_echo();
end;

startstate "power on"
begin
  reset_all();
  resets_left := 1;
  base_writes_left := 1;
end;

-- CONFIGURATION
rule "set ENABLE"
  !enable & !base_write_waiting
==>
begin
  enable := true;
end;

rule "clear ENABLE"
  enable
==>
begin
  enable := false;
end;

rule "base write starts"
  !enable & !base_write_waiting & base_writes_left > 0
==>
begin
  base_write_waiting := true;
  base_writes_left := base_writes_left - 1;
end;

rule "base write flushes"
  base_write_waiting & !busy()
==>
begin
  base := 1 - base;
  for e: entry_t do
    free_entry(e);
  endfor;
  invalidate_buffer();
  drop_candidates();
  base_write_waiting := false;
end;

rule "base write times out"
  base_write_waiting & busy()
==>
begin
  base_write_waiting := false;
end;

rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := 0;
end;

-- LANES AND FILTER
ruleset i: lane_t; line: line_t do
  rule "lane emits a candidate"
    enable & !lanes[i].valid
  ==>
  begin
    lanes[i].valid := true;
    lanes[i].line := line;
  end;
endruleset;

ruleset i: lane_t do
  rule "candidate is a duplicate"
    enable & lanes[i].valid & matched(lanes[i].line)
  ==>
  begin
    lanes[i].valid := false;
    undefine lanes[i].line;
  end;
endruleset;

-- Any FREE entry, then any FILLED one: this covers every pick order.
ruleset i: lane_t; e: entry_t do
  rule "candidate takes a FREE entry"
    enable & lanes[i].valid & !matched(lanes[i].line) & entries[e].state = FREE
  ==>
  begin
    allocate(e, lanes[i].line);
    lanes[i].valid := false;
    undefine lanes[i].line;
  end;

  rule "candidate reuses a FILLED entry"
    enable & lanes[i].valid & !matched(lanes[i].line) & !any_free() & entries[e].state = FILLED
  ==>
  begin
    allocate(e, lanes[i].line);
    lanes[i].valid := false;
    undefine lanes[i].line;
  end;
endruleset;

-- REQUESTS AND CREDITS
ruleset e: entry_t; p: port_t do
  rule "request issued"
    entries[e].state = PENDING & credits[p] > 0
  ==>
  begin
    credits[p] := credits[p] - 1;
    entries[e].state := REQUESTED;

    assert !l1_requests[e].valid "L1 got a request whose tag is already outstanding";
    assert l1_uncredited[p] < CREDITS "L1 got a request without a credit";
    l1_uncredited[p] := l1_uncredited[p] + 1;
    l1_requests[e].valid := true;
    l1_requests[e].generation := entries[e].generation;
    l1_requests[e].data.base := base;
    l1_requests[e].data.line := entries[e].line;
  end;
endruleset;

ruleset p: port_t do
  rule "L1 returns a credit"
    l1_uncredited[p] > 0
  ==>
  begin
    l1_uncredited[p] := l1_uncredited[p] - 1;
    assert credits[p] < CREDITS "credit returned that the block never spent";
    credits[p] := credits[p] + 1;
  end;
endruleset;

-- FILLS
ruleset e: entry_t; s: skid_t do
  rule "L1 sends a fill"
    l1_requests[e].valid & skid[s].state = EMPTY
  ==>
  var request: request_rec;
  begin
    request := l1_requests[e];
    undefine l1_requests[e];
    l1_requests[e].valid := false;
    fill_arrives(s, e, request.generation, request.data);
  end;

  rule "L1 sends a fill and keeps a copy to repeat"
    l1_requests[e].valid & skid[s].state = EMPTY & !echo.valid
  ==>
  var request: request_rec;
  begin
    request := l1_requests[e];
    undefine l1_requests[e];
    l1_requests[e].valid := false;
    echo.valid := true;
    echo.entry := e;
    echo.generation := request.generation;
    echo.data := request.data;
    echo.reuses := 0;
    fill_arrives(s, e, request.generation, request.data);
  end;
endruleset;

ruleset s: skid_t do
  rule "L1 repeats an old fill"
    echo.valid & skid[s].state = EMPTY
  ==>
  var repeated: echo_rec;
  begin
    repeated := echo;
    clear_echo();
    fill_arrives(s, repeated.entry, repeated.generation, repeated.data);
  end;
endruleset;

-- BUFFER WRITES
ruleset s: skid_t; half: half_t do
  rule "fill first write"
    skid[s].state = FIRST_WRITE
    & (!SERIAL_BANK_WRITES | !bank_between_writes(s, line_kind(entries[skid[s].entry].line)))
  ==>
  var e: entry_t;
  var kind: kind_t;
  var set: set_t;
  begin
    e := skid[s].entry;
    assert entries[e].state = REQUESTED "first write for an entry that is not REQUESTED";
    kind := line_kind(entries[e].line);
    set := line_set(entries[e].line);

    buffer[kind][set].valid := false;
    undefine buffer[kind][set].tag;
    undefine buffer[kind][set].data[1 - half];
    buffer[kind][set].data[half] := skid[s].data;
    for other: entry_t do
      if entries[other].state = FILLED
         & line_kind(entries[other].line) = kind & line_set(entries[other].line) = set then
        free_entry(other);
      endif;
    endfor;

    skid[s].state := SECOND_WRITE;
    skid[s].half := half;
  end;
endruleset;

ruleset s: skid_t do
  rule "fill second write"
    skid[s].state = SECOND_WRITE
  ==>
  var e: entry_t;
  var kind: kind_t;
  var set: set_t;
  begin
    e := skid[s].entry;
    assert entries[e].state = REQUESTED "second write for an entry that is not REQUESTED";
    kind := line_kind(entries[e].line);
    set := line_set(entries[e].line);

    buffer[kind][set].data[1 - skid[s].half] := skid[s].data;
    buffer[kind][set].tag := entries[e].line;
    buffer[kind][set].valid := true;
    entries[e].state := FILLED;
    clear_skid(s);
  end;
endruleset;

-- DATA AND OWNERSHIP
invariant "a lookup hit sees both halves of its own line from the current base"
  forall k: kind_t do forall s: set_t do
    buffer[k][s].valid ->
      (line_kind(buffer[k][s].tag) = k & line_set(buffer[k][s].tag) = s
       & forall h: half_t do
           buffer[k][s].data[h].line = buffer[k][s].tag & buffer[k][s].data[h].base = base
         endforall)
  endforall endforall;

invariant "a FILLED entry names a line that is in the buffer"
  forall e: entry_t do
    entries[e].state = FILLED ->
      (buffer[line_kind(entries[e].line)][line_set(entries[e].line)].valid
       & buffer[line_kind(entries[e].line)][line_set(entries[e].line)].tag = entries[e].line)
  endforall;

invariant "a line has at most one entry"
  forall e: entry_t do forall other: entry_t do
    (e != other & entries[e].state != FREE & entries[other].state != FREE)
      -> entries[e].line != entries[other].line
  endforall endforall;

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
  forall i: lane_t do !lanes[i].valid endforall;
