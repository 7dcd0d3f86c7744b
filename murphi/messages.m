-- sizes
const
  CELLS: 4;
  FLOWS: 3;
  WHEELS: 2;
  SLOTS: 2;
  CACHE_SIZE: 2;
  RETURN_DEPTH: 1;
  CREDITS: 2;

-- rule switches (true is the design, false the rule with the fault)
  COUNT_ONLY_JOIN: true;
  JOIN_CHECKS_LIST: true;
  HELD_COPY: true;
  CREDIT_REFUND: true;
  LAST_REFILL_KEEPS_HEAD: true;

type
  cell_t: scalarset(CELLS);
  flow_t: 0..FLOWS-1;
  descriptor_flow_t: 0..FLOWS;
  wheel_t: 0..WHEELS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..CELLS;
  list_t: enum {ACTIVE, INACTIVE, TEMPORARY};
  ring_t: enum {UNLINKED, PENDING, RINGED};
  move_t: enum {SERVE_NEXT, SKIP_NEXT, MOVE_SLOT};
  leave_t: 0..FLOWS;

  flow_state_t: record
    count: count_t;
    head: cell_t;
    tail: cell_t;
    ring: ring_t;
  end;

  wheel_state_t: record
    membership: 0..FLOWS;
    pending: 0..FLOWS;
    join_request: boolean;
    listed: boolean;
    slot: slot_t;
    next: wheel_t;
  end;

  heads_t: array [list_t] of wheel_t;

  command_t: record
    flow: flow_t;
    cell: cell_t;
  end;

var
  -- link store, one next field per cell
  link: array [cell_t] of cell_t;

  -- free-pointer unit
  free_head: cell_t;
  free_tail: cell_t;
  free_length: count_t;
  refill_cell: cell_t;
  refill_next: cell_t;
  refill_last: boolean;
  cache: array [cell_t] of boolean;
  returned: array [cell_t] of boolean;

  -- ingress side
  writer: array [cell_t] of boolean;
  descriptor_valid: boolean;
  descriptor_flow: descriptor_flow_t;
  descriptor_cell: cell_t;

  -- flow state and wheel status
  flow: array [flow_t] of flow_state_t;
  wheel: array [wheel_t] of wheel_state_t;

  -- slot-list heads and the engine's held copies
  entry: array [slot_t] of heads_t;
  copy: array [slot_t] of heads_t;
  round_slot: slot_t;
  ahead_slot: slot_t;

  -- egress and buffer reader
  credit: 0..CREDITS;
  command_count: 0..CREDITS;
  command: array [0..CREDITS-1] of command_t;
  reader: array [cell_t] of boolean;

  -- cell data written by the buffer writer, and the cell's place in its flow
  data: array [cell_t] of descriptor_flow_t;
  rank: array [cell_t] of 0..CELLS-1;

procedure copy_cell(var destination: cell_t; var source: cell_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

procedure copy_wheel(var destination: wheel_t; var source: wheel_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

function wheel_of(f: flow_t): wheel_t;
begin
  return f % WHEELS;
end;

function held(s: slot_t): boolean;
begin
  return (!isundefined(round_slot) & round_slot = s) | (!isundefined(ahead_slot) & ahead_slot = s);
end;

function cache_count(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if cache[c] then n := n + 1; end;
  end;
  if !isundefined(refill_cell) then n := n + 1; end;
  return n;
end;

function returned_count(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if returned[c] then n := n + 1; end;
  end;
  return n;
end;

function outstanding(f: descriptor_flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if !isundefined(data[c]) & data[c] = f then n := n + 1; end;
  end;
  return n;
end;

function backlogged(w: wheel_t): 0..FLOWS;
var n: 0..FLOWS;
begin
  n := 0;
  for f: flow_t do
    if wheel_of(f) = w & flow[f].count > 0 then n := n + 1; end;
  end;
  return n;
end;

function ringed_count(w: wheel_t): 0..FLOWS;
var n: 0..FLOWS;
begin
  n := 0;
  for f: flow_t do
    if wheel_of(f) = w & flow[f].ring != UNLINKED then n := n + 1; end;
  end;
  return n;
end;

procedure push(w: wheel_t; s: slot_t; k: list_t; in_round: boolean);
begin
  wheel[w].listed := true;
  wheel[w].slot := s;
  if in_round | (HELD_COPY & held(s)) then
    copy_wheel(wheel[w].next, copy[s][k]);
    copy[s][k] := w;
  else
    copy_wheel(wheel[w].next, entry[s][k]);
    entry[s][k] := w;
  end;
end;

-- ownership count over every place a pointer can be
function walk_count(var start: cell_t; length: count_t; target: cell_t): count_t;
var n: count_t;
    cursor: cell_t;
begin
  n := 0;
  if length = 0 then return 0; end;
  if isundefined(start) then return CELLS; end;
  cursor := start;
  for i: 1..CELLS do
    if i <= length then
      if cursor = target then n := n + 1; end;
      if i < length then
        if isundefined(link[cursor]) then return CELLS; end;
        cursor := link[cursor];
      end;
    end;
  end;
  return n;
end;

function owners(c: cell_t): 0..4*CELLS;
var n: 0..4*CELLS;
begin
  n := 0;
  if cache[c] then n := n + 1; end;
  if returned[c] then n := n + 1; end;
  if writer[c] then n := n + 1; end;
  if reader[c] then n := n + 1; end;
  if !isundefined(refill_cell) & refill_cell = c then n := n + 1; end;
  if descriptor_valid & descriptor_cell = c then n := n + 1; end;
  for i: 0..CREDITS-1 do
    if i < command_count & command[i].cell = c then n := n + 1; end;
  end;
  for f: flow_t do
    n := n + walk_count(flow[f].head, flow[f].count, c);
  end;
  if !isundefined(refill_cell) & !refill_last & isundefined(free_head) then
    n := n + walk_count(refill_next, free_length, c);
  else
    n := n + walk_count(free_head, free_length, c);
  end;
  return n;
end;

-- lists as the engine sees them: the held copy for a held slot
function appearances(w: wheel_t; s: slot_t): 0..2*WHEELS+2;
var n: 0..2*WHEELS+2;
    cursor: wheel_t;
    heads: heads_t;
begin
  n := 0;
  if held(s) then heads := copy[s]; else heads := entry[s]; end;
  for k: list_t do
    if !isundefined(heads[k]) then
      cursor := heads[k];
      for i: 0..WHEELS do
        if !isundefined(cursor) then
          if i = WHEELS then return 2 * WHEELS + 2; end;
          if cursor = w then n := n + 1; end;
          copy_wheel(cursor, wheel[cursor].next);
        end;
      end;
    end;
  end;
  return n;
end;

startstate
var previous: cell_t;
begin
  undefine link;
  undefine free_head;
  undefine free_tail;
  free_length := 0;
  for c: cell_t do
    if free_length = 0 then
      free_head := c;
    else
      link[previous] := c;
    end;
    previous := c;
    free_length := free_length + 1;
  end;
  free_tail := previous;
  undefine refill_cell;
  undefine refill_next;
  refill_last := false;
  for c: cell_t do
    cache[c] := false;
    returned[c] := false;
    writer[c] := false;
    reader[c] := false;
  end;
  descriptor_valid := false;
  undefine descriptor_flow;
  undefine descriptor_cell;
  for f: flow_t do
    flow[f].count := 0;
    undefine flow[f].head;
    undefine flow[f].tail;
    flow[f].ring := UNLINKED;
  end;
  for w: wheel_t do
    wheel[w].membership := 0;
    wheel[w].pending := 0;
    wheel[w].join_request := false;
    wheel[w].listed := false;
    wheel[w].slot := SLOTS - 1;
    undefine wheel[w].next;
  end;
  undefine entry;
  undefine copy;
  undefine round_slot;
  undefine ahead_slot;
  credit := CREDITS;
  command_count := 0;
  undefine command;
  undefine data;
  undefine rank;
end;

-- free list refill and spill
rule "refill read"
  isundefined(refill_cell) & free_length > 0 & cache_count() < CACHE_SIZE
==>
begin
  refill_cell := free_head;
  copy_cell(refill_next, link[refill_cell]);
  undefine link[refill_cell];
  undefine free_head;
  free_length := free_length - 1;
  refill_last := free_length = 0;
  if refill_last then undefine free_tail; end;
end;

rule "refill response"
  !isundefined(refill_cell)
==>
begin
  assert !cache[refill_cell] "refill response for a pointer already cached";
  cache[refill_cell] := true;
  if LAST_REFILL_KEEPS_HEAD then
    if !refill_last then
      copy_cell(free_head, refill_next);
    end;
  else
    if free_length > 0 then
      copy_cell(free_head, refill_next);
    end;
  end;
  undefine refill_cell;
  undefine refill_next;
  refill_last := false;
end;

ruleset c: cell_t do
  rule "return to cache"
    returned[c] & cache_count() < CACHE_SIZE
  ==>
  begin
    returned[c] := false;
    cache[c] := true;
  end;

  rule "spill"
    returned[c] & cache_count() = CACHE_SIZE
  ==>
  begin
    returned[c] := false;
    if free_length = 0 then
      free_head := c;
    else
      link[free_tail] := c;
    end;
    free_tail := c;
    free_length := free_length + 1;
  end;

  rule "free pointer out"
    cache[c]
  ==>
  begin
    cache[c] := false;
    writer[c] := true;
  end;
end;

ruleset c: cell_t; f: descriptor_flow_t do
  rule "descriptor"
    writer[c] & !descriptor_valid
  ==>
  begin
    writer[c] := false;
    rank[c] := outstanding(f);
    data[c] := f;
    descriptor_valid := true;
    descriptor_flow := f;
    descriptor_cell := c;
  end;
end;

-- enqueue
rule "enqueue"
  descriptor_valid & (descriptor_flow < FLOWS | returned_count() < RETURN_DEPTH)
==>
var f: flow_t;
    w: wheel_t;
begin
  if descriptor_flow = FLOWS then
    returned[descriptor_cell] := true;
    undefine data[descriptor_cell];
    undefine rank[descriptor_cell];
  else
    f := descriptor_flow;
    w := wheel_of(f);
    if flow[f].count = 0 then
      flow[f].head := descriptor_cell;
      if flow[f].ring = UNLINKED then
        flow[f].ring := PENDING;
        wheel[w].pending := wheel[w].pending + 1;
        wheel[w].join_request := true;
      elsif COUNT_ONLY_JOIN then
        wheel[w].pending := wheel[w].pending + 1;
        wheel[w].join_request := true;
      end;
    else
      link[flow[f].tail] := descriptor_cell;
    end;
    flow[f].tail := descriptor_cell;
    flow[f].count := flow[f].count + 1;
  end;
  descriptor_valid := false;
  undefine descriptor_flow;
  undefine descriptor_cell;
end;

-- wheel join
ruleset w: wheel_t do
  rule "wheel join"
    wheel[w].join_request
  ==>
  begin
    wheel[w].join_request := false;
    if !(JOIN_CHECKS_LIST & wheel[w].listed) then
      push(w, wheel[w].slot, ACTIVE, false);
    end;
  end;
end;

-- rounds
ruleset s: slot_t do
  rule "round start"
    isundefined(round_slot) & isundefined(ahead_slot)
    & exists k: list_t do !isundefined(entry[s][k]) end
  ==>
  begin
    copy[s] := entry[s];
    round_slot := s;
  end;

  rule "read ahead"
    !isundefined(round_slot) & isundefined(ahead_slot) & !held(s)
    & exists k: list_t do !isundefined(entry[s][k]) end
  ==>
  begin
    copy[s] := entry[s];
    ahead_slot := s;
  end;
end;

rule "round end"
  !isundefined(round_slot) & isundefined(copy[round_slot][ACTIVE])
==>
var s: slot_t;
begin
  s := round_slot;
  copy_wheel(entry[s][ACTIVE], copy[s][INACTIVE]);
  copy_wheel(entry[s][INACTIVE], copy[s][TEMPORARY]);
  undefine entry[s][TEMPORARY];
  undefine copy[s];
  undefine round_slot;
  if !isundefined(ahead_slot) then
    round_slot := ahead_slot;
    undefine ahead_slot;
  end;
end;

-- visit: serve a linked flow of the wheel, or pass on an empty one
ruleset f: flow_t; move: move_t; leaver: leave_t do
  rule "visit"
    !isundefined(round_slot) & !isundefined(copy[round_slot][ACTIVE])
    & credit > 0
    & wheel_of(f) = copy[round_slot][ACTIVE]
    & flow[f].ring != UNLINKED
    & (leaver = FLOWS
       | (wheel_of(leaver) = wheel_of(f) & flow[leaver].ring = RINGED
          & flow[leaver].count = 0 & ringed_count(wheel_of(f)) > 1))
  ==>
  var s: slot_t;
      w: wheel_t;
      c: cell_t;
  begin
    s := round_slot;
    w := copy[s][ACTIVE];
    copy_wheel(copy[s][ACTIVE], wheel[w].next);
    undefine wheel[w].next;
    wheel[w].listed := false;
    credit := credit - 1;

    -- splice every pending join
    for g: flow_t do
      if wheel_of(g) = w & flow[g].ring = PENDING then
        flow[g].ring := RINGED;
      end;
    end;
    wheel[w].membership := wheel[w].membership + wheel[w].pending;
    wheel[w].pending := 0;

    -- dequeue
    if flow[f].count > 0 then
      c := flow[f].head;
      flow[f].count := flow[f].count - 1;
      if flow[f].count = 0 then
        undefine flow[f].head;
        undefine flow[f].tail;
        assert wheel[w].membership > 0 "membership underflow";
        wheel[w].membership := wheel[w].membership - 1;
      else
        flow[f].head := link[c];
      end;
      undefine link[c];
      assert command_count < CREDITS "command beyond the advertised depth";
      command[command_count].flow := f;
      command[command_count].cell := c;
      command_count := command_count + 1;
    elsif CREDIT_REFUND then
      credit := credit + 1;
    end;

    -- lazy leave
    if leaver != FLOWS then
      flow[leaver].ring := UNLINKED;
    end;

    -- list move
    if wheel[w].membership > 0 then
      switch move
        case SERVE_NEXT: push(w, s, INACTIVE, true);
        case SKIP_NEXT: push(w, s, TEMPORARY, true);
        case MOVE_SLOT: push(w, (s + 1) % SLOTS, ACTIVE, false);
      end;
    end;
  end;
end;

-- egress and buffer reader
rule "egress command"
  command_count > 0
==>
var f: flow_t;
    c: cell_t;
begin
  f := command[0].flow;
  c := command[0].cell;
  assert !isundefined(data[c]) & data[c] = f "cell data of another flow";
  assert rank[c] = 0 "cell out of order";
  for other: cell_t do
    if other != c & !isundefined(data[other]) & data[other] = f then
      rank[other] := rank[other] - 1;
    end;
  end;
  undefine data[c];
  undefine rank[c];
  for i: 0..CREDITS-2 do
    if i + 1 < command_count then
      command[i] := command[i + 1];
    end;
  end;
  undefine command[command_count - 1];
  command_count := command_count - 1;
  reader[c] := true;
  credit := credit + 1;
end;

ruleset c: cell_t do
  rule "pointer return"
    reader[c] & returned_count() < RETURN_DEPTH
  ==>
  begin
    assert !returned[c] "pointer returned twice";
    reader[c] := false;
    returned[c] := true;
  end;
end;

-- ownership
invariant "every pointer has exactly one owner"
  forall c: cell_t do owners(c) = 1 end;

invariant "free list head known while it holds pointers"
  free_length = 0 | !isundefined(free_head)
  | (!isundefined(refill_cell) & !refill_last);

-- credits
invariant "credits held and commands queued add up to the depth"
  credit + command_count = CREDITS;

-- wheel lists
invariant "a listed wheel is on exactly one list of its slot"
  forall w: wheel_t do
    forall s: slot_t do
      appearances(w, s) = ((wheel[w].listed & wheel[w].slot = s) ? 1 : 0)
    end
  end;

invariant "membership counts the backlogged flows"
  forall w: wheel_t do
    wheel[w].membership + wheel[w].pending = backlogged(w)
  end;

invariant "a wheel with cells is listed or has a join request"
  forall w: wheel_t do
    backlogged(w) = 0 | wheel[w].listed | wheel[w].join_request
  end;

liveness "every flow can drain"
  forall f: flow_t do flow[f].count = 0 end;
