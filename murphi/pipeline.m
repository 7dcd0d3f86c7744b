-- sizes
const
  CELLS: 2;
  FLOWS: 3;
  WHEELS: 2;
  MACROS: 2;
  GONE_CYCLES: 8;

-- rule switches (true is the design, false the rule with the fault)
  PENDING_JOINS: true;
  SPLICE_KEEPS_RESUME: true;

-- bypasses, pins and join timing of the design (false removes each)
  TAIL_BYPASS: true;
  LEAVE_CANCEL: true;
  READ_PIN: true;
  JOIN_AFTER_DROP: true;
  HISTORY: true;
  LINK_CHASE: true;
  ORPHAN_PASS: true;
  SPLICE_WAITS_FOR_LEAVE: true;
  LEAVE_RETRY: true;
  HEAD_CHECK: true;

-- the walk drops in phase A as well as in phase B (false keeps drops to phase B)
  DROP_IN_PHASE_A: true;

-- rules for back-to-back visits that this model needs (false removes each)
  DISSOLVE_ALONE: true;
  ORPHAN_BY_AGE: true;
  RESTART_KEEPS_FLOW: true;

-- a ring of one kept for later visits is given up by the last of them, and only by the last
  LATE_DISSOLVE: true;
  LATE_DISSOLVE_LAST: true;

-- a ring of one left by a leave is given up beside later visits that all took the leaving flow from the history
  DISSOLVE_BESIDE_ORPHAN: true;

-- dissolve guards that the RTL keeps as well: none in the cycle of a join, no splice for eight cycles after one
  DISSOLVE_GUARD: false;

-- the served flow's own count-only join, landing beside the visit that served its cell, does not keep the ring
  OWN_JOIN_DISSOLVE: true;

-- every flow on wheel 0, or the last flow alone on wheel 1
  ONE_WHEEL: false;

-- check that a ring of one empty flow is given up once its wheel goes quiet
  GIVE_UP_CHECK: false;

-- count the visits a backlogged flow waits, up to the limit
  COUNT_WAITS: false;
  WAIT_LIMIT: 3;

type
  cell_t: scalarset(CELLS);
  flow_t: 0..FLOWS-1;
  flow_input_t: 0..FLOWS;
  wheel_t: 0..WHEELS-1;
  wheel_input_t: 0..WHEELS;
  macro_t: 0..MACROS-1;
  count_t: 0..CELLS;

  word_t: record
    count: count_t;
    head: cell_t;
    tail: cell_t;
    link: flow_t;
    wheel: wheel_t;
  end;

  enqueue_t: record
    valid: boolean;
    flow: flow_t;
    cell: cell_t;
    read: word_t;
    append: boolean;
    tail: cell_t;
  end;

  visit_t: record
    valid: boolean;
    wheel: wheel_t;
    flow: flow_t;
    new_ring: boolean;
    restart: boolean;
    resume_valid: boolean;
    resume: flow_t;
  end;

  dequeue_t: record
    valid: boolean;
    flow: flow_t;
    wheel: wheel_t;
    resume_valid: boolean;
    resume: flow_t;
    splice: boolean;
    splice_head: flow_t;
    from_history: boolean;
    age: 0..4;
    read: word_t;
    successor: flow_t;
    head: cell_t;
    next: cell_t;
    leave_want: boolean;
    leave_read: boolean;
    leave_same: boolean;
    leave_word: word_t;
    leave_late: boolean;
    leave_late_same: boolean;
    leave_late_word: word_t;
    leave_ok: boolean;
    leave_link: flow_t;
  end;

  history_t: record
    valid: boolean;
    wheel: wheel_t;
    next: flow_t;
    resume_valid: boolean;
    resume: flow_t;
    leave: boolean;
  end;

  join_t: record
    valid: boolean;
    flow: flow_t;
    wheel: wheel_t;
    linked: boolean;
  end;

var
  phase_b: boolean;

  -- flow-state macros and the write-back buffer
  macro_word: array [flow_t] of word_t;
  entry_valid: array [flow_t] of boolean;
  entry_word: array [flow_t] of word_t;

  -- link store
  link: array [cell_t] of cell_t;
  free: array [cell_t] of boolean;

  -- enqueue pipeline by stage
  enqueue_d: enqueue_t;
  enqueue_l: enqueue_t;
  enqueue_ld: enqueue_t;
  enqueue_m: enqueue_t;

  -- visit selection, wheel-status read and decode, then the dequeue pipeline by stage
  selected: visit_t;
  status_read: visit_t;
  decoded: visit_t;
  dequeue_d: dequeue_t;
  dequeue_l: dequeue_t;
  dequeue_ld: dequeue_t;
  dequeue_m: dequeue_t;

  -- ring state of visits in flight, by cycles past their decode
  history: array [0..4] of history_t;

  -- cycles left during which a flow counts as taken out of its ring (one more in its own cycle)
  gone: array [flow_t] of 0..GONE_CYCLES+1;

  -- serve engine registers
  dissolved: array [wheel_t] of 0..GONE_CYCLES+1;
  join: join_t;
  backlogged: array [flow_t] of boolean;
  linked: array [flow_t] of boolean;
  pending_valid: array [wheel_t] of boolean;
  pending_head: array [wheel_t] of flow_t;
  ring_empty: array [wheel_t] of boolean;
  restart: array [wheel_t] of boolean;
  membership: array [wheel_t] of 0..FLOWS;
  listed: array [wheel_t] of boolean;

  -- wheel status
  next_flow: array [wheel_t] of flow_t;
  resume_valid: array [wheel_t] of boolean;
  resume: array [wheel_t] of flow_t;

  -- visits of its wheel that a backlogged flow has waited
  waits: array [flow_t] of 0..WAIT_LIMIT;

  -- owner and place in its flow of every cell
  owner: array [cell_t] of flow_t;
  rank: array [cell_t] of 0..CELLS-1;

procedure copy_cell(var destination: cell_t; var source: cell_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

procedure copy_flow(var destination: flow_t; var source: flow_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

function macro_of(f: flow_t): macro_t;
begin
  return f % MACROS;
end;

function current(f: flow_t): word_t;
begin
  if entry_valid[f] then
    return entry_word[f];
  else
    return macro_word[f];
  end;
end;

function count_of(f: flow_t): count_t;
begin
  if entry_valid[f] then return entry_word[f].count; else return macro_word[f].count; end;
end;

function wheel_of(f: flow_t): wheel_t;
begin
  if entry_valid[f] then return entry_word[f].wheel; else return macro_word[f].wheel; end;
end;

procedure post(f: flow_t; w: word_t);
begin
  entry_valid[f] := true;
  entry_word[f] := w;
  undefine macro_word[f];
end;

function in_flight(f: flow_t): boolean;
begin
  return (enqueue_d.valid & enqueue_d.flow = f) | (enqueue_l.valid & enqueue_l.flow = f)
       | (enqueue_ld.valid & enqueue_ld.flow = f) | (enqueue_m.valid & enqueue_m.flow = f)
       | (dequeue_d.valid & dequeue_d.flow = f) | (dequeue_l.valid & dequeue_l.flow = f)
       | (dequeue_ld.valid & dequeue_ld.flow = f) | (dequeue_m.valid & dequeue_m.flow = f);
end;

function visiting(w: wheel_t): boolean;
begin
  return (selected.valid & selected.wheel = w) | (status_read.valid & status_read.wheel = w)
       | (decoded.valid & decoded.wheel = w)
       | (dequeue_d.valid & dequeue_d.wheel = w) | (dequeue_l.valid & dequeue_l.wheel = w)
       | (dequeue_ld.valid & dequeue_ld.wheel = w) | (dequeue_m.valid & dequeue_m.wheel = w);
end;

function later_visit(w: wheel_t): boolean;
begin
  return (selected.valid & selected.wheel = w) | (status_read.valid & status_read.wheel = w)
       | (decoded.valid & decoded.wheel = w)
       | (dequeue_d.valid & dequeue_d.wheel = w) | (dequeue_l.valid & dequeue_l.wheel = w)
       | (dequeue_ld.valid & dequeue_ld.wheel = w);
end;

-- Every later visit of the wheel in flight has taken flow f from the history. The visit at issue is passed in,
-- because it is formed in the same cycle.
function orphans_behind(w: wheel_t; f: flow_t; issue: dequeue_t): boolean;
begin
  if (selected.valid & selected.wheel = w) | (status_read.valid & status_read.wheel = w) then return false; end;
  if issue.valid & issue.wheel = w & !(issue.from_history & issue.flow = f) then return false; end;
  if dequeue_d.valid & dequeue_d.wheel = w & !(dequeue_d.from_history & dequeue_d.flow = f) then return false; end;
  if dequeue_l.valid & dequeue_l.wheel = w & !(dequeue_l.from_history & dequeue_l.flow = f) then return false; end;
  if dequeue_ld.valid & dequeue_ld.wheel = w & !(dequeue_ld.from_history & dequeue_ld.flow = f) then return false; end;
  return true;
end;

-- one later visit of the wheel in flight, two or four cycles behind, as the RTL finds the visits above
function one_behind(w: wheel_t): boolean;
var s1, s2, s3, s4, s5, s6: boolean;
begin
  s1 := selected.valid & selected.wheel = w;
  s2 := status_read.valid & status_read.wheel = w;
  s3 := decoded.valid & decoded.wheel = w;
  s4 := dequeue_d.valid & dequeue_d.wheel = w;
  s5 := dequeue_l.valid & dequeue_l.wheel = w;
  s6 := dequeue_ld.valid & dequeue_ld.wheel = w;
  return !s1 & !s2 & !s4 & !s6 & (s3 != s5);
end;

-- an empty flow alone in its ring, with no visit, join, enqueue or pending chain to come
function stranded(f: flow_t): boolean;
var w: wheel_t;
    word: word_t;
begin
  w := wheel_of(f);
  word := current(f);
  if !linked[f] | word.count != 0 | isundefined(word.link) then return false; end;
  return word.link = f & !ring_empty[w] & !visiting(w) & !(join.valid & join.wheel = w)
         & !pending_valid[w] & !restart[w]
         & !enqueue_d.valid & !enqueue_l.valid & !enqueue_ld.valid & !enqueue_m.valid;
end;

function queued(f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if !free[c] & owner[c] = f then n := n + 1; end;
  end;
  return n;
end;

function members(w: wheel_t): 0..FLOWS;
var n: 0..FLOWS;
begin
  n := 0;
  for f: flow_t do
    if count_of(f) > 0 & wheel_of(f) = w then n := n + 1; end;
  end;
  return n;
end;

-- cells: free, carried by an enqueue, or in a flow list
function places(c: cell_t): 0..2*CELLS+4;
var n: 0..2*CELLS+4;
    cursor: cell_t;
    w: word_t;
begin
  n := 0;
  if free[c] then n := n + 1; end;
  if enqueue_d.valid & enqueue_d.cell = c then n := n + 1; end;
  if enqueue_l.valid & enqueue_l.cell = c then n := n + 1; end;
  if enqueue_ld.valid & enqueue_ld.cell = c then n := n + 1; end;
  if enqueue_m.valid & enqueue_m.cell = c then n := n + 1; end;
  for f: flow_t do
    w := current(f);
    if w.count > 0 then
      if isundefined(w.head) then return 2 * CELLS + 4; end;
      cursor := w.head;
      for i: 1..CELLS do
        if i <= w.count then
          if cursor = c then n := n + 1; end;
          if i < w.count then
            if isundefined(link[cursor]) then return 2 * CELLS + 4; end;
            cursor := link[cursor];
          end;
        end;
      end;
      if cursor != w.tail then return 2 * CELLS + 4; end;
    end;
  end;
  return n;
end;

-- a linked flow can be reached from its wheel's next flow or pending chain
function reachable(target: flow_t): boolean;
var w: wheel_t;
    cursor: flow_t;
    word: word_t;
    resumed: boolean;
begin
  w := wheel_of(target);
  if restart[w] & pending_head[w] = target then return true; end;
  if !ring_empty[w] then
    cursor := next_flow[w];
    resumed := false;
    for i: 0..2*FLOWS do
      if cursor = target then return true; end;
      word := current(cursor);
      if isundefined(word.link) then return false; end;
      if word.link = cursor & resume_valid[w] & !resumed then
        cursor := resume[w];
        resumed := true;
      else
        cursor := word.link;
      end;
    end;
  end;
  if pending_valid[w] | (ring_empty[w] & !isundefined(pending_head[w])) then
    cursor := pending_head[w];
    for i: 0..FLOWS do
      if cursor = target then return true; end;
      word := current(cursor);
      if isundefined(word.link) then return false; end;
      cursor := word.link;
    end;
  end;
  return false;
end;

startstate
begin
  phase_b := false;
  for f: flow_t do
    macro_word[f].count := 0;
    undefine macro_word[f].head;
    undefine macro_word[f].tail;
    undefine macro_word[f].link;
    if !ONE_WHEEL & f = FLOWS - 1 then
      macro_word[f].wheel := 1;
    else
      macro_word[f].wheel := 0;
    end;
    entry_valid[f] := false;
    undefine entry_word[f];
    backlogged[f] := false;
    linked[f] := false;
    gone[f] := 0;
    waits[f] := 0;
  end;
  undefine link;
  for c: cell_t do
    free[c] := true;
  end;
  undefine enqueue_d;
  undefine enqueue_l;
  undefine enqueue_ld;
  undefine enqueue_m;
  enqueue_d.valid := false;
  enqueue_l.valid := false;
  enqueue_ld.valid := false;
  enqueue_m.valid := false;
  undefine selected;
  undefine status_read;
  undefine decoded;
  selected.valid := false;
  status_read.valid := false;
  decoded.valid := false;
  undefine dequeue_d;
  undefine dequeue_l;
  undefine dequeue_ld;
  undefine dequeue_m;
  dequeue_d.valid := false;
  dequeue_l.valid := false;
  dequeue_ld.valid := false;
  dequeue_m.valid := false;
  undefine history;
  for e: 0..4 do history[e].valid := false; end;
  undefine join;
  join.valid := false;
  for w: wheel_t do
    dissolved[w] := 0;
    pending_valid[w] := false;
    undefine pending_head[w];
    ring_empty[w] := true;
    restart[w] := false;
    membership[w] := 0;
    listed[w] := false;
    undefine next_flow[w];
    resume_valid[w] := false;
    undefine resume[w];
  end;
  undefine owner;
  undefine rank;
end;

-- one core cycle with its inputs
procedure cycle(arrival: flow_input_t; var cell: cell_t; select: wheel_input_t);
var
  issue_enqueue: enqueue_t;
  issue_dequeue: dequeue_t;
  next_status_read: visit_t;
  next_enqueue_l: enqueue_t;
  next_dequeue_l: dequeue_t;
  next_dequeue_ld: dequeue_t;
  next_join: join_t;
  new_history: history_t;
  hit: boolean;
  hit_entry: history_t;
  word: word_t;
  w: wheel_t;
  f: flow_t;
  n: flow_t;
  base: flow_t;
  chain_last: boolean;
  served: boolean;
  emptied: boolean;
  idle: boolean;
  orphan: boolean;
  leave: boolean;
  dissolve: boolean;
  own_join: boolean;
  beside_orphan: boolean;
  successor: flow_t;
  pending_now: boolean;
  pending_now_head: flow_t;
  macro_busy: array [macro_t] of boolean;
  pinned: array [flow_t] of boolean;
  candidate: flow_input_t;
  dropping: array [wheel_t] of boolean;
  dequeue_emptied_wheel: wheel_input_t;
  members_join: -1..FLOWS;
begin
  for m: macro_t do macro_busy[m] := false; end;
  for v: wheel_t do
    dropping[v] := (phase_b | DROP_IN_PHASE_A) & listed[v] & membership[v] = 0 & !visiting(v) & select != v
                   & !(join.valid & join.wheel = v);
  end;
  undefine issue_enqueue;
  issue_enqueue.valid := false;
  undefine issue_dequeue;
  issue_dequeue.valid := false;
  undefine next_status_read;
  next_status_read.valid := false;
  undefine next_join;
  next_join.valid := false;
  undefine new_history;
  new_history.valid := false;
  dequeue_emptied_wheel := WHEELS;

  -- I: enqueue read
  if arrival != FLOWS then
    issue_enqueue.valid := true;
    issue_enqueue.flow := arrival;
    issue_enqueue.cell := cell;
    rank[cell] := queued(arrival);
    owner[cell] := arrival;
    free[cell] := false;
    if !entry_valid[arrival] then
      issue_enqueue.read := macro_word[arrival];
      macro_busy[macro_of(arrival)] := true;
    end;
  end;

  -- wheel-status read at S + 1, the pending chain's head for a new ring, the refilled flow for a restart
  if selected.valid then
    w := selected.wheel;
    next_status_read := selected;
    next_status_read.new_ring := ring_empty[w];
    next_status_read.restart := restart[w];
    if ring_empty[w] | restart[w] then
      if join.valid & !join.linked & join.wheel = w & (ring_empty[w] | !RESTART_KEEPS_FLOW) then
        next_status_read.flow := join.flow;
      else
        copy_flow(next_status_read.flow, pending_head[w]);
      end;
    else
      copy_flow(next_status_read.flow, next_flow[w]);
    end;
    if ring_empty[w] then
      next_status_read.resume_valid := true;
      next_status_read.resume := next_status_read.flow;
    else
      next_status_read.resume_valid := resume_valid[w];
      if resume_valid[w] then next_status_read.resume := resume[w]; end;
    end;
  end;

  -- pending chain as the issue sees it, with the join of this cycle
  pending_now := false;
  if decoded.valid then
    w := decoded.wheel;
    pending_now := pending_valid[w];
    if pending_valid[w] then pending_now_head := pending_head[w]; end;
    if join.valid & !join.linked & join.wheel = w then
      pending_now := true;
      pending_now_head := join.flow;
    end;
  end;

  -- I: dequeue read, with the ring state of earlier visits of the wheel from the history
  if decoded.valid then
    w := decoded.wheel;
    issue_dequeue.valid := true;
    issue_dequeue.wheel := w;
    hit := false;
    if HISTORY then
      for e: 0..4 do
        if (e = 4 | e = 2 | e = 0) & history[4 - e].valid & history[4 - e].wheel = w then
          hit := true;
          hit_entry := history[4 - e];
          issue_dequeue.age := 4 - e;
        end;
      end;
    end;
    copy_flow(issue_dequeue.flow, decoded.flow);
    issue_dequeue.resume_valid := decoded.resume_valid;
    if decoded.resume_valid then issue_dequeue.resume := decoded.resume; end;
    if !decoded.new_ring & hit then
      issue_dequeue.resume_valid := hit_entry.resume_valid;
      if hit_entry.resume_valid then
        issue_dequeue.resume := hit_entry.resume;
      else
        undefine issue_dequeue.resume;
      end;
      if !decoded.restart then
        issue_dequeue.flow := hit_entry.next;
      end;
    end;
    if DISSOLVE_GUARD & dissolved[w] > 0 then
      issue_dequeue.splice := false;
    elsif SPLICE_KEEPS_RESUME then
      issue_dequeue.splice := pending_now & !issue_dequeue.resume_valid
                              & !(SPLICE_WAITS_FOR_LEAVE & hit & hit_entry.leave);
    else
      issue_dequeue.splice := pending_now & !(SPLICE_WAITS_FOR_LEAVE & hit & hit_entry.leave);
    end;
    if issue_dequeue.splice then
      issue_dequeue.splice_head := pending_now_head;
    end;
    issue_dequeue.from_history := hit & !decoded.new_ring & !decoded.restart;
    if !issue_dequeue.from_history then undefine issue_dequeue.age; end;
    assert !isundefined(issue_dequeue.flow) "visit without a flow to read";
    n := issue_dequeue.flow;
    if !entry_valid[n] then
      issue_dequeue.read := macro_word[n];
      macro_busy[macro_of(n)] := true;
    end;
  end;

  -- D: enqueue decode, the enqueue two cycles ahead standing in for the tail
  next_enqueue_l := enqueue_d;
  if enqueue_d.valid then
    f := enqueue_d.flow;
    if entry_valid[f] then word := entry_word[f]; else word := enqueue_d.read; end;
    undefine next_enqueue_l.read;
    if TAIL_BYPASS & enqueue_ld.valid & enqueue_ld.flow = f then
      next_enqueue_l.append := true;
      next_enqueue_l.tail := enqueue_ld.cell;
    else
      next_enqueue_l.append := word.count != 0;
      if word.count != 0 then
        next_enqueue_l.tail := word.tail;
      else
        undefine next_enqueue_l.tail;
      end;
    end;
  end;

  -- D: dequeue decode, the successor being the spliced chain, the resume flow after the chain's last, or the link
  next_dequeue_l := dequeue_d;
  if dequeue_d.valid then
    n := dequeue_d.flow;
    if entry_valid[n] then word := entry_word[n]; else word := dequeue_d.read; end;
    undefine next_dequeue_l.read;
    if word.count != 0 then
      next_dequeue_l.head := word.head;
    else
      undefine next_dequeue_l.head;
    end;
    chain_last := dequeue_d.resume_valid & word.link = n;
    if chain_last then base := dequeue_d.resume; else base := word.link; end;
    next_dequeue_l.successor := base;
    if dequeue_d.resume_valid & !chain_last then
      next_dequeue_l.resume_valid := true;
    else
      next_dequeue_l.resume_valid := false;
      undefine next_dequeue_l.resume;
    end;
    if dequeue_d.splice then
      next_dequeue_l.successor := dequeue_d.splice_head;
      next_dequeue_l.resume_valid := true;
      next_dequeue_l.resume := base;
    end;
    undefine next_dequeue_l.splice_head;
    next_dequeue_l.leave_want := false;
    next_dequeue_l.leave_read := false;
    next_dequeue_l.leave_same := false;
    next_dequeue_l.leave_late := false;
    next_dequeue_l.leave_late_same := false;
    next_dequeue_l.leave_ok := false;
    new_history.valid := true;
    new_history.wheel := dequeue_d.wheel;
    new_history.next := next_dequeue_l.successor;
    new_history.resume_valid := next_dequeue_l.resume_valid;
    if next_dequeue_l.resume_valid then new_history.resume := next_dequeue_l.resume; end;
    new_history.leave := !dequeue_d.splice & !next_dequeue_l.resume_valid & next_dequeue_l.successor != n;
  end;

  -- L: enqueue writes the old tail's link
  if enqueue_l.valid & enqueue_l.append then
    link[enqueue_l.tail] := enqueue_l.cell;
  end;

  -- L: head's link read (head from a dequeue of the same flow at M), one leave read of an empty successor
  next_dequeue_ld := dequeue_l;
  if dequeue_l.valid then
    if LINK_CHASE & dequeue_m.valid & dequeue_m.flow = dequeue_l.flow then
      copy_cell(next_dequeue_ld.head, dequeue_m.next);
    end;
    if !isundefined(next_dequeue_ld.head) then
      copy_cell(next_dequeue_ld.next, link[next_dequeue_ld.head]);
    else
      undefine next_dequeue_ld.next;
    end;
    f := dequeue_l.successor;
    if !dequeue_l.splice & !dequeue_l.resume_valid & f != dequeue_l.flow & !backlogged[f] then
      next_dequeue_ld.leave_want := true;
      if issue_dequeue.valid & issue_dequeue.flow = f then
        next_dequeue_ld.leave_read := true;
        next_dequeue_ld.leave_same := true;
      elsif !macro_busy[macro_of(f)] then
        next_dequeue_ld.leave_read := true;
        macro_busy[macro_of(f)] := true;
        if !entry_valid[f] then
          next_dequeue_ld.leave_word := macro_word[f];
        end;
      end;
    end;
  end;

  -- LD: leave data from the read of the same flow, the buffer, or the macro
  if dequeue_ld.valid & dequeue_ld.leave_read then
    f := dequeue_ld.successor;
    if entry_valid[f] then
      word := entry_word[f];
    elsif dequeue_ld.leave_same then
      word := dequeue_d.read;
    else
      word := dequeue_ld.leave_word;
    end;
    undefine dequeue_ld.leave_word;
    dequeue_ld.leave_ok := word.link != f;
    if word.link != f then
      dequeue_ld.leave_link := word.link;
    end;
  end;

  -- LD: a leave read refused at L tries again beside the enqueue read, its data reaching M
  if LEAVE_RETRY & dequeue_ld.valid & dequeue_ld.leave_want & !dequeue_ld.leave_read then
    f := dequeue_ld.successor;
    if issue_enqueue.valid & issue_enqueue.flow = f then
      dequeue_ld.leave_late := true;
      dequeue_ld.leave_late_same := true;
    elsif !macro_busy[macro_of(f)] then
      dequeue_ld.leave_late := true;
      macro_busy[macro_of(f)] := true;
      if !entry_valid[f] then
        dequeue_ld.leave_late_word := macro_word[f];
      end;
    end;
  end;

  -- M: dequeue result, with the data of a leave read tried again
  if dequeue_m.valid & dequeue_m.leave_late then
    f := dequeue_m.successor;
    if entry_valid[f] then
      word := entry_word[f];
    elsif dequeue_m.leave_late_same then
      word := enqueue_d.read;
    else
      word := dequeue_m.leave_late_word;
    end;
    undefine dequeue_m.leave_late_word;
    if word.link != f then
      dequeue_m.leave_ok := true;
      dequeue_m.leave_link := word.link;
    end;
  end;
  if dequeue_m.valid then
    n := dequeue_m.flow;
    w := dequeue_m.wheel;
    word := current(n);
    orphan := ORPHAN_PASS & dequeue_m.from_history & gone[n] > 0
              & (!ORPHAN_BY_AGE | gone[n] + dequeue_m.age >= GONE_CYCLES - 3);
    served := !orphan & word.count != 0
              & (word.count = 1 | !HEAD_CHECK
                 | (!isundefined(dequeue_m.head) & dequeue_m.head = word.head));
    emptied := served & word.count = 1;
    idle := !orphan & word.count = 0;
    leave := dequeue_m.leave_ok & !orphan
             & !(LEAVE_CANCEL & (backlogged[dequeue_m.successor]
                                 | (join.valid & join.flow = dequeue_m.successor)));
    if leave then successor := dequeue_m.leave_link; else successor := dequeue_m.successor; end;

    -- command and flow word
    if served then
      assert owner[word.head] = n "cell of another flow";
      assert rank[word.head] = 0 "cell out of order";
      for c: cell_t do
        if !free[c] & c != word.head & owner[c] = n then
          rank[c] := rank[c] - 1;
        end;
      end;
      free[word.head] := true;
      undefine owner[word.head];
      undefine rank[word.head];
      undefine link[word.head];
      word.count := word.count - 1;
      if word.count > 0 then
        assert !isundefined(dequeue_m.next) "next head not read";
        word.head := dequeue_m.next;
      else
        undefine word.head;
        undefine word.tail;
      end;
    end;
    if !orphan then
      word.link := successor;
      post(n, word);
    end;

    -- engine: a ring of one given up by the visit that empties it, or by the last visit behind that one, or
    -- by the visit whose leave makes it a ring of one when the visits behind it are orphans of that leave
    own_join := join.valid & join.wheel = w & join.linked & join.flow = n;
    beside_orphan := DISSOLVE_BESIDE_ORPHAN & leave & orphans_behind(w, dequeue_m.successor, issue_dequeue);
    if DISSOLVE_BESIDE_ORPHAN & leave & later_visit(w) then
      assert beside_orphan = one_behind(w) "orphans behind a leave found by their place";
    end;
    dissolve := successor = n & !dequeue_m.resume_valid & !dequeue_m.splice
                & ((((emptied & membership[w] = 1 & !(DISSOLVE_ALONE & later_visit(w) & !beside_orphan))
                     | (LATE_DISSOLVE & idle & membership[w] = 0
                        & !(LATE_DISSOLVE_LAST & later_visit(w) & !beside_orphan)))
                    & !(DISSOLVE_GUARD & join.valid & join.wheel = w))
                   | (OWN_JOIN_DISSOLVE & emptied & own_join & membership[w] = 0
                      & !(DISSOLVE_ALONE & later_visit(w) & !beside_orphan)));
    if emptied then
      dequeue_emptied_wheel := w;
    end;
    if leave then
      linked[dequeue_m.successor] := false;
      gone[dequeue_m.successor] := GONE_CYCLES + 1;
    end;
    if dissolve & DISSOLVE_GUARD then
      dissolved[w] := GONE_CYCLES + 1;
    end;
    if dissolve then
      linked[n] := false;
      ring_empty[w] := true;
      gone[n] := GONE_CYCLES + 1;
    end;
    if COUNT_WAITS then
      for g: flow_t do
        if wheel_of(g) = w & backlogged[g] & !(g = n & served) then
          assert waits[g] < WAIT_LIMIT "backlogged flow waits too long";
          waits[g] := waits[g] + 1;
        end;
      end;
      if served then waits[n] := 0; end;
    end;
    next_flow[w] := successor;
    resume_valid[w] := dequeue_m.resume_valid;
    if dequeue_m.resume_valid then
      resume[w] := dequeue_m.resume;
    else
      undefine resume[w];
    end;
  end;

  -- M: enqueue result, and its join for the engine in the next cycle
  if enqueue_m.valid then
    f := enqueue_m.flow;
    word := current(f);
    w := word.wheel;
    if word.count = 0 then
      word.head := enqueue_m.cell;
      next_join.valid := true;
      next_join.flow := f;
      next_join.wheel := w;
      next_join.linked := linked[f];
      if !linked[f] then
        if PENDING_JOINS then
          if pending_valid[w] then
            word.link := pending_head[w];
          else
            word.link := f;
          end;
        elsif ring_empty[w] then
          word.link := f;
          next_flow[w] := f;
          ring_empty[w] := false;
          linked[f] := true;
          next_join.linked := true;
        else
          n := next_flow[w];
          if entry_valid[n] then
            word.link := entry_word[n].link;
            entry_word[n].link := f;
          else
            word.link := macro_word[n].link;
            macro_word[n].link := f;
          end;
          linked[f] := true;
          next_join.linked := true;
        end;
      end;
      if !JOIN_AFTER_DROP & !listed[w] then
        listed[w] := true;
      end;
    end;
    word.tail := enqueue_m.cell;
    word.count := word.count + 1;
    post(f, word);
  end;

  -- engine: the join of the previous cycle, then the visit's own updates
  if join.valid then
    w := join.wheel;
    backlogged[join.flow] := true;
    members_join := membership[w];
    if dequeue_emptied_wheel = w then
      members_join := members_join - 1;
    end;
    membership[w] := members_join + 1;
    if !join.linked then
      linked[join.flow] := true;
      pending_valid[w] := true;
      pending_head[w] := join.flow;
      restart[w] := false;
    elsif members_join = 0 & !pending_valid[w] & !visiting(w) then
      restart[w] := true;
      pending_head[w] := join.flow;
    end;
    if JOIN_AFTER_DROP & !listed[w] then
      listed[w] := true;
    end;
  end;
  if dequeue_emptied_wheel != WHEELS then
    backlogged[dequeue_m.flow] := false;
    if !(join.valid & join.wheel = dequeue_emptied_wheel) then
      assert membership[dequeue_emptied_wheel] > 0 "membership underflow";
      membership[dequeue_emptied_wheel] := membership[dequeue_emptied_wheel] - 1;
    end;
  end;
  if issue_dequeue.valid & issue_dequeue.splice then
    pending_valid[issue_dequeue.wheel] := false;
  end;
  if selected.valid then
    w := selected.wheel;
    restart[w] := false;
    if next_status_read.new_ring then
      ring_empty[w] := false;
      pending_valid[w] := false;
    end;
  end;

  -- write-back buffer drains one entry per idle macro, never one of a flow in flight
  for g: flow_t do
    pinned[g] := in_flight(g)
                 | (READ_PIN & ((arrival != FLOWS & arrival = g) | (issue_dequeue.valid & issue_dequeue.flow = g)));
  end;
  for m: macro_t do
    if !macro_busy[m] then
      candidate := FLOWS;
      for g: flow_t do
        if macro_of(g) = m & entry_valid[g] & !pinned[g] & candidate = FLOWS then
          candidate := g;
        end;
      end;
      if candidate != FLOWS then
        macro_word[candidate] := entry_word[candidate];
        entry_valid[candidate] := false;
        undefine entry_word[candidate];
      end;
    end;
  end;

  -- history of ring state, refined after the leave read and the modify stage
  for e: 0..3 do
    history[4 - e] := history[3 - e];
  end;
  history[0] := new_history;
  if history[1].valid & !next_dequeue_ld.leave_want then
    history[1].leave := false;
  end;
  if history[2].valid & !(dequeue_ld.leave_read | dequeue_ld.leave_late) then
    history[2].leave := false;
  end;
  if dequeue_m.valid then
    history[3].next := successor;
  end;
  for v: wheel_t do
    if dissolved[v] > 0 then dissolved[v] := dissolved[v] - 1; end;
  end;
  for g: flow_t do
    if gone[g] > 0 then gone[g] := gone[g] - 1; end;
    if !backlogged[g] then waits[g] := 0; end;
  end;

  -- selection and drops
  for v: wheel_t do
    if dropping[v] then
      listed[v] := false;
    end;
  end;

  -- stages advance
  join := next_join;
  enqueue_m := enqueue_ld;
  enqueue_ld := enqueue_l;
  enqueue_l := next_enqueue_l;
  enqueue_d := issue_enqueue;
  dequeue_m := dequeue_ld;
  dequeue_ld := next_dequeue_ld;
  dequeue_l := next_dequeue_l;
  dequeue_d := issue_dequeue;
  decoded := status_read;
  status_read := next_status_read;
  undefine selected;
  selected.valid := false;
  if select != WHEELS then
    selected.valid := true;
    selected.wheel := select;
  end;
  phase_b := !phase_b;
end;

-- phase A: wheel-status reads, dequeue reads and modify stages, joins
rule "phase A"
  !phase_b
==>
var none: cell_t;
begin
  undefine none;
  cycle(FLOWS, none, WHEELS);
end;

-- phase B: a descriptor may arrive, and a listed wheel with members may be selected
ruleset arrival: flow_input_t; cell: cell_t; select: wheel_input_t do
  rule "phase B"
    phase_b & (arrival = FLOWS | free[cell])
    & (select = WHEELS | (listed[select] & membership[select] > 0))
  ==>
  var chosen: cell_t;
  begin
    if arrival = FLOWS then undefine chosen; else chosen := cell; end;
    cycle(arrival, chosen, select);
  end;
end;

-- cells
invariant "every cell is in exactly one place"
  forall c: cell_t do places(c) = 1 end;

-- flow bits and membership
invariant "backlogged flags the flows with cells"
  forall f: flow_t do
    (backlogged[f] | (join.valid & join.flow = f)) = (count_of(f) > 0)
  end;

invariant "a backlogged flow is linked"
  forall f: flow_t do
    !backlogged[f] | linked[f]
  end;

invariant "membership counts the backlogged flows"
  forall w: wheel_t do
    membership[w] + ((join.valid & join.wheel = w) ? 1 : 0) = members(w)
  end;

-- rings
invariant "a linked flow is reachable between visits"
  forall f: flow_t do
    !linked[f] | visiting(wheel_of(f)) | reachable(f)
  end;

invariant "a ring of one empty flow is given up when its wheel goes quiet"
  forall f: flow_t do
    !GIVE_UP_CHECK | !stranded(f)
  end;

invariant "a wheel with members is listed, joining or in a visit"
  forall w: wheel_t do
    membership[w] = 0 | listed[w] | (join.valid & join.wheel = w) | visiting(w)
  end;
