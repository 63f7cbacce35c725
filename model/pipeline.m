-- Apiary-SF filter pipeline, cycle by cycle, on one presence row and one exclusion set

const
  SLICES: 1;
  INGRESS_CREDITS: 2;
  EVENT_CREDITS: 2;
  TRACKER_ENTRIES: 1;
  FORWARD_SLOTS: 2;
  ANSWER_SLOTS: 2;
  COMPLETION_SLOTS: 1;
  WAYS: 2;
  MAX_COUNT: 1;
  AGED: 2;
  BANK_WAIT_BOUND: 2;
  EVENT_BOUND: 6;
  STALL_BOUND: 4;

  -- earlier rules, kept to reproduce their counterexamples
  OLD_WINDOW: false;
  OLD_ONE_WAY: false;
  OLD_FREE_CYCLES: false;
  OLD_AGING: false;
  OLD_WRITE_KEPT: false;

  -- true limits the home agent to snoops of X, to cut the two-slice runs
  SNOOP_X_ONLY: false;

type
  slice_t: 0..SLICES-1;
  way_t: 0..WAYS-1;
  slot_t: 0..EVENT_CREDITS-1;
  entry_t: 0..TRACKER_ENTRIES-1;

  -- X and Y share the exclusion set and the presence row. Z stands for a
  -- stream of other lines in the same banks, which no slice holds.
  line_t: enum { LINE_X, LINE_Y, LINE_Z };
  page_t: enum { PAGE_P, PAGE_Q };
  event_op_t: enum { FILL, EVICT };
  status_t: enum { MISS, CLEAN };
  step_t: enum { QUEUED, COMPUTE, WRITE, DONE };

  request_t: enum { NO_SNOOP, SNOOP_X, SNOOP_Y, SNOOP_Z };
  event_in_t: enum { NO_EVENT, FILL_X, FILL_Y, EVICT_X, EVICT_Y };

  row_t: record
    tag: page_t;
    count: 0..MAX_COUNT;
    overflow: 0..2;
  end;

  way_entry_t: record
    valid: boolean;
    tag: line_t;
  end;

  event_t: record
    op: event_op_t;
    line: line_t;
    presence: step_t;
    invalidation: step_t;
    settled: boolean;
    age: 0..EVENT_BOUND;
  end;

  waiting_t: record
    line: line_t;
    owner: array [slice_t] of boolean;
    wait: 0..BANK_WAIT_BOUND;
    age: 0..AGED;
  end;

  snoop_t: record
    busy: boolean;
    line: line_t;
    owner: array [slice_t] of boolean;
    match: array [slice_t] of boolean;
    hit: boolean;
    free_way: way_t;
  end;

  entry_record_t: record
    busy: boolean;
    line: line_t;
    target: array [slice_t] of boolean;
    pending: array [slice_t] of boolean;
    held: array [slice_t] of boolean;
    merged: status_t;
    kill: boolean;
    free_way: way_t;
  end;

  slice_state_t: record
    credits: 0..EVENT_CREDITS;
    holds: array [line_t] of boolean;
    events: array [slot_t] of event_t;
    depth: 0..EVENT_CREDITS;
    row: row_t;
    new_row: row_t;
  end;

  state_t: record
    credits: 0..INGRESS_CREDITS;
    open: array [line_t] of boolean;
    ingress: array [0..INGRESS_CREDITS-1] of waiting_t;
    ingress_depth: 0..INGRESS_CREDITS;
    s2: snoop_t;
    s3: snoop_t;
    s4: snoop_t;
    forward: array [0..FORWARD_SLOTS-1] of entry_record_t;
    forward_depth: 0..FORWARD_SLOTS;
    tracker: array [entry_t] of entry_record_t;
    answers: array [0..ANSWER_SLOTS-1] of line_t;
    answer_depth: 0..ANSWER_SLOTS;
    completions: array [0..COMPLETION_SLOTS-1] of line_t;
    completion_depth: 0..COMPLETION_SLOTS;
    completion_turn: boolean;
    ways: array [way_t] of way_entry_t;
    round_robin: way_t;
    clear_mask: array [way_t] of boolean;
    slice: array [slice_t] of slice_state_t;
    stalled: 0..STALL_BOUND;
  end;

  event_inputs_t: array [slice_t] of event_in_t;
  answer_inputs_t: array [slice_t] of boolean;

var
  now: state_t;

-- lines and pages

function page(l: line_t): page_t;
begin
  if l = LINE_X then
    return PAGE_P;
  end;
  return PAGE_Q;
end;

function event_line(e: event_in_t): line_t;
begin
  if e = FILL_X | e = EVICT_X then
    return LINE_X;
  end;
  return LINE_Y;
end;

function event_op(e: event_in_t): event_op_t;
begin
  if e = FILL_X | e = FILL_Y then
    return FILL;
  end;
  return EVICT;
end;

-- presence and exclusion lookups on the current table contents

function present(r: row_t; l: line_t): boolean;
begin
  if l = LINE_Z then
    return false;
  end;
  if r.overflow > 0 then
    return true;
  end;
  if r.count > 0 then
    return r.tag = page(l);
  end;
  return false;
end;

function excluded(l: line_t): boolean;
begin
  for w: way_t do
    if now.ways[w].valid then
      if now.ways[w].tag = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- pending-invalidation window

function page_fill_waiting(s: slice_t; l: line_t): boolean;
begin
  if l = LINE_Z then
    return false;
  end;
  for i: slot_t do
    if i < now.slice[s].depth then
      if now.slice[s].events[i].op = FILL & page(now.slice[s].events[i].line) = page(l) then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_fill_waiting(l: line_t): boolean;
begin
  for s: slice_t do
    for i: slot_t do
      if i < now.slice[s].depth then
        if now.slice[s].events[i].op = FILL & now.slice[s].events[i].line = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- update engines

function presence_writing(s: slice_t): boolean;
begin
  return exists i: slot_t do
    i < now.slice[s].depth & now.slice[s].events[i].presence = WRITE endexists;
end;

function presence_queued(s: slice_t): boolean;
begin
  return exists i: slot_t do
    i < now.slice[s].depth & now.slice[s].events[i].presence = QUEUED endexists;
end;

function invalidation_writing(): boolean;
begin
  return exists s: slice_t do exists i: slot_t do
    i < now.slice[s].depth & now.slice[s].events[i].invalidation = WRITE
  endexists endexists;
end;

function invalidation_queued(): boolean;
begin
  return exists s: slice_t do exists i: slot_t do
    i < now.slice[s].depth & now.slice[s].events[i].invalidation = QUEUED
  endexists endexists;
end;

-- Fill or evict applied to a presence row.
procedure apply_event(var r: row_t; op: event_op_t; p: page_t);
begin
  if op = FILL then
    if r.count > 0 then
      if r.tag = p & r.count < MAX_COUNT then
        r.count := r.count + 1;
        return;
      end;
    elsif r.overflow = 0 then
      r.tag := p;
      r.count := 1;
      return;
    end;
    assert r.overflow < 2 "overflow count wrapped";
    r.overflow := r.overflow + 1;
  else
    if r.count > 0 then
      if r.tag = p then
        r.count := r.count - 1;
        if r.count = 0 then
          undefine r.tag;
        end;
        return;
      end;
    end;
    assert r.overflow > 0 "evict with nothing to decrement";
    r.overflow := r.overflow - 1;
  end;
end;

procedure clear_snoop(var p: snoop_t);
begin
  undefine p;
  p.busy := false;
end;

procedure clear_entry(var e: entry_record_t);
begin
  undefine e;
  e.busy := false;
end;

-- one clock cycle

procedure cycle(request: request_t; event_in: event_inputs_t; answer_in: answer_inputs_t);
var
  n: state_t;

  completes: boolean;
  completed: entry_t;
  completed_line: line_t;
  allocates: boolean;
  allocated_way: way_t;

  invalidation_writes: boolean;
  invalidation_contends: boolean;
  invalidation_reads: boolean;
  presence_writes: boolean;
  presence_contends: boolean;
  presence_reads: array [slice_t] of boolean;

  head: boolean;
  in_flight: 0..3;
  free_places: 0..TRACKER_ENTRIES+FORWARD_SLOTS;
  resource_hold: boolean;
  write_hold: boolean;
  aged: boolean;
  issues: boolean;
  takes_writes: boolean;
  displaced: boolean;

  forwards: boolean;
  answered: boolean;
  created: array [entry_t] of boolean;
  moved: boolean;
  placed: boolean;
  fresh: line_t;
  found: boolean;
  taken: boolean;
  line: line_t;
  op: event_op_t;
  slot: slot_t;
begin
  n := now;

  -- tracker completion and its allocation
  completes := false;
  for e: entry_t do
    if !completes & now.tracker[e].busy
       & forall s: slice_t do !now.tracker[e].pending[s] endforall then
      completes := true;
      completed := e;
      completed_line := now.tracker[e].line;
    end;
  end;
  allocates := false;
  if completes then
    if now.tracker[completed].merged = MISS & !now.tracker[completed].kill then
      allocates := true;
      if isundefined(now.tracker[completed].free_way) then
        allocated_way := now.round_robin;
      else
        allocated_way := now.tracker[completed].free_way;
      end;
    end;
  end;

  -- bank demand from updates
  invalidation_writes := invalidation_writing();
  invalidation_contends := !invalidation_writes & invalidation_queued();
  presence_writes := false;
  presence_contends := false;
  for s: slice_t do
    presence_writes := presence_writes | presence_writing(s);
    presence_contends := presence_contends | (!presence_writing(s) & presence_queued(s));
  end;

  -- The earlier rule let an invalidation start only when no snoop waited.
  head := now.ingress_depth > 0;
  if OLD_FREE_CYCLES & head then
    invalidation_contends := false;
  end;

  -- issue checks
  in_flight := 0;
  if now.s2.busy then in_flight := in_flight + 1; end;
  if now.s3.busy then in_flight := in_flight + 1; end;
  if now.s4.busy then in_flight := in_flight + 1; end;
  free_places := FORWARD_SLOTS - now.forward_depth;
  for e: entry_t do
    if !now.tracker[e].busy then
      free_places := free_places + 1;
    end;
  end;
  resource_hold := free_places < in_flight + 1
                 | in_flight + now.answer_depth + 1 > ANSWER_SLOTS;
  write_hold := invalidation_writes | presence_writes;

  issues := false;
  aged := false;
  if head then
    if OLD_AGING then
      aged := now.ingress[0].age >= AGED;
    else
      aged := now.ingress[0].wait >= AGED;
    end;
    issues := !resource_hold & !write_hold
            & (aged | !(invalidation_contends | presence_contends));
    if aged & !OLD_WRITE_KEPT then
      issues := !resource_hold;
    end;
  end;

  -- An aged snoop that issues takes a write cycle as well. The write is
  -- retried in the next cycle, and a younger update of the same engine in
  -- its compute cycle reads again. The earlier rule left every write to its
  -- update.
  takes_writes := issues & aged;

  -- An aged head claims its banks. The earlier rule did so in every cycle,
  -- the current one only in a cycle in which the snoop issues.
  invalidation_reads := invalidation_contends;
  for s: slice_t do
    presence_reads[s] := !presence_writing(s) & presence_queued(s);
  end;
  if head & aged & (issues | OLD_AGING) then
    invalidation_reads := false;
    for s: slice_t do
      presence_reads[s] := false;
    end;
  end;

  -- An invalidation read or write drops a colliding allocation.
  if allocates & (invalidation_writes | invalidation_reads) then
    allocates := false;
  end;
  displaced := issues & allocates;

  -- wait and age of the ingress queue
  if head & !issues & !resource_hold then
    if n.ingress[0].wait < BANK_WAIT_BOUND then
      n.ingress[0].wait := n.ingress[0].wait + 1;
    else
      error "snoop held by updates past the bound";
    end;
  end;
  if OLD_AGING then
    for i: 0..INGRESS_CREDITS-1 do
      if i < now.ingress_depth & now.ingress[i].age < AGED then
        n.ingress[i].age := now.ingress[i].age + 1;
      end;
    end;
  end;

  -- S1: issue, presence and exclusion reads
  if issues then
    n.s2.busy := true;
    n.s2.line := now.ingress[0].line;
    n.s2.owner := now.ingress[0].owner;
    for s: slice_t do
      n.s2.match[s] := present(now.slice[s].row, now.ingress[0].line);
    end;
    undefine n.s2.free_way;
    if displaced then
      -- only the written way is known, from the bypass register
      n.s2.hit := now.ingress[0].line != LINE_Z & completed_line = now.ingress[0].line;
    else
      n.s2.hit := excluded(now.ingress[0].line);
      for w: way_t do
        if isundefined(n.s2.free_way) & !now.ways[w].valid then
          n.s2.free_way := w;
        end;
      end;
    end;
    if now.ingress[0].line = LINE_Z then
      undefine n.s2.free_way;
    end;

    for i: 0..INGRESS_CREDITS-1 do
      if i + 1 < INGRESS_CREDITS then
        n.ingress[i] := n.ingress[i + 1];
      end;
    end;
    undefine n.ingress[INGRESS_CREDITS-1];
    n.ingress_depth := now.ingress_depth - 1;
    n.credits := n.credits + 1;
  else
    clear_snoop(n.s2);
  end;

  -- S2: compare, registered
  n.s3 := now.s2;

  -- S3: merge with the window, kill the exclusion hit
  n.s4 := now.s3;
  if now.s3.busy then
    for s: slice_t do
      n.s4.match[s] := now.s3.match[s] | page_fill_waiting(s, now.s3.line);
    end;
    n.s4.hit := now.s3.hit & !line_fill_waiting(now.s3.line);
  end;

  -- S4: decide
  forwards := false;
  answered := false;
  if now.s4.busy then
    forwards := !now.s4.hit & exists s: slice_t do now.s4.match[s] endexists;
    answered := !forwards;
    if now.s4.line != LINE_Z then
      for s: slice_t do
        if now.s4.owner[s] then
          assert forwards & now.s4.match[s] "ownership: holder not snooped";
        end;
      end;
    end;
  end;

  -- tracker: completed entry leaves, queued snoops move in without a gap
  moved := false;
  for e: entry_t do
    created[e] := false;
  end;
  if completes then
    clear_entry(n.tracker[completed]);
  end;
  for e: entry_t do
    if !now.tracker[e].busy & n.forward_depth > 0 then
      n.tracker[e] := n.forward[0];
      created[e] := true;
      moved := true;
      for s: slice_t do
        n.tracker[e].pending[s] := n.forward[0].target[s];
      end;
      n.tracker[e].merged := MISS;
      for i: 0..FORWARD_SLOTS-1 do
        if i + 1 < FORWARD_SLOTS then
          n.forward[i] := n.forward[i + 1];
        end;
      end;
      clear_entry(n.forward[FORWARD_SLOTS-1]);
      n.forward_depth := n.forward_depth - 1;
    end;
  end;
  if forwards then
    placed := false;
    if n.forward_depth = 0 then
      for e: entry_t do
        if !placed & !now.tracker[e].busy & !n.tracker[e].busy then
          placed := true;
          created[e] := true;
          n.tracker[e].busy := true;
          n.tracker[e].line := now.s4.line;
          n.tracker[e].target := now.s4.match;
          n.tracker[e].pending := now.s4.match;
          n.tracker[e].merged := MISS;
          n.tracker[e].kill := line_fill_waiting(now.s4.line);
          if !isundefined(now.s4.free_way) then
            n.tracker[e].free_way := now.s4.free_way;
          end;
        end;
      end;
    end;
    if !placed then
      assert n.forward_depth < FORWARD_SLOTS "forward queue overrun";
      n.forward[n.forward_depth].busy := true;
      n.forward[n.forward_depth].line := now.s4.line;
      n.forward[n.forward_depth].target := now.s4.match;
      n.forward[n.forward_depth].kill := line_fill_waiting(now.s4.line);
      if !isundefined(now.s4.free_way) then
        n.forward[n.forward_depth].free_way := now.s4.free_way;
      end;
      n.forward_depth := n.forward_depth + 1;
    end;
  end;

  -- A slice answers from the line only if it held the line when the snoop
  -- reached it and still holds it. A later fill may be answered MISS.
  for e: entry_t do
    if now.tracker[e].busy then
      for s: slice_t do
        if answer_in[s] & now.tracker[e].pending[s] then
          n.tracker[e].pending[s] := false;
          if now.tracker[e].held[s] & now.slice[s].holds[now.tracker[e].line] then
            n.tracker[e].merged := CLEAN;
          end;
        end;
      end;
    end;
  end;

  -- response port: answer queue and completion queue in turn
  if answered then
    assert n.answer_depth < ANSWER_SLOTS "answer queue overrun";
    n.answers[n.answer_depth] := now.s4.line;
    n.answer_depth := n.answer_depth + 1;
  end;
  if completes then
    assert n.completion_depth < COMPLETION_SLOTS "completion queue overrun";
    n.completions[n.completion_depth] := completed_line;
    n.completion_depth := n.completion_depth + 1;
  end;
  taken := false;
  if n.answer_depth > 0 & (n.completion_depth = 0 | !now.completion_turn) then
    fresh := n.answers[0];
    for i: 0..ANSWER_SLOTS-1 do
      if i + 1 < n.answer_depth then
        n.answers[i] := n.answers[i + 1];
      end;
    end;
    n.answer_depth := n.answer_depth - 1;
    undefine n.answers[n.answer_depth];
    taken := true;
    n.completion_turn := true;
  elsif n.completion_depth > 0 then
    fresh := n.completions[0];
    for i: 0..COMPLETION_SLOTS-1 do
      if i + 1 < n.completion_depth then
        n.completions[i] := n.completions[i + 1];
      end;
    end;
    n.completion_depth := n.completion_depth - 1;
    undefine n.completions[n.completion_depth];
    taken := true;
    n.completion_turn := false;
  end;
  if taken then
    n.open[fresh] := false;
  end;
  if n.answer_depth = 0 | n.completion_depth = 0 then
    n.completion_turn := false;
  end;

  -- presence updates: read e, compute e+1, write e+2
  for s: slice_t do
    for i: slot_t do
      if i < now.slice[s].depth then
        if now.slice[s].events[i].presence = WRITE & !takes_writes then
          n.slice[s].row := now.slice[s].new_row;
          n.slice[s].events[i].presence := DONE;
          undefine n.slice[s].new_row;
        end;
      end;
    end;
    for i: slot_t do
      if i < now.slice[s].depth then
        if now.slice[s].events[i].presence = COMPUTE & takes_writes & presence_writing(s) then
          n.slice[s].events[i].presence := QUEUED;
        elsif now.slice[s].events[i].presence = COMPUTE then
          -- bypass from the row being written in this cycle
          if presence_writing(s) then
            n.slice[s].new_row := now.slice[s].new_row;
          else
            n.slice[s].new_row := now.slice[s].row;
          end;
          apply_event(n.slice[s].new_row, now.slice[s].events[i].op,
                      page(now.slice[s].events[i].line));
          n.slice[s].events[i].presence := WRITE;
        end;
      end;
    end;
    found := false;
    for i: slot_t do
      if presence_reads[s] & !found & i < now.slice[s].depth then
        if now.slice[s].events[i].presence = QUEUED then
          found := true;
          n.slice[s].events[i].presence := COMPUTE;
        end;
      end;
    end;
  end;

  -- exclusion invalidations: read i, compare i+1, write i+2
  for s: slice_t do
    for i: slot_t do
      if i < now.slice[s].depth then
        if now.slice[s].events[i].invalidation = WRITE & !takes_writes then
          for w: way_t do
            if now.clear_mask[w] then
              n.ways[w].valid := false;
              undefine n.ways[w].tag;
            end;
          end;
          undefine n.clear_mask;
          n.slice[s].events[i].invalidation := DONE;
        end;
      end;
    end;
  end;
  for s: slice_t do
    for i: slot_t do
      if i < now.slice[s].depth then
        if now.slice[s].events[i].invalidation = COMPUTE & takes_writes & invalidation_writes then
          n.slice[s].events[i].invalidation := QUEUED;
        elsif now.slice[s].events[i].invalidation = COMPUTE then
          found := false;
          for w: way_t do
            n.clear_mask[w] := false;
            if now.ways[w].valid & !(found & OLD_ONE_WAY) then
              if now.ways[w].tag = now.slice[s].events[i].line then
                n.clear_mask[w] := true;
                found := true;
              end;
            end;
          end;
          n.slice[s].events[i].invalidation := WRITE;
        end;
      end;
    end;
  end;
  found := false;
  for s: slice_t do
    for i: slot_t do
      if invalidation_reads & !found & i < now.slice[s].depth then
        if now.slice[s].events[i].invalidation = QUEUED then
          found := true;
          n.slice[s].events[i].invalidation := COMPUTE;
        end;
      end;
    end;
  end;

  -- exclusion allocation
  if allocates then
    n.ways[allocated_way].valid := true;
    n.ways[allocated_way].tag := completed_line;
    if isundefined(now.tracker[completed].free_way) then
      n.round_robin := (now.round_robin + 1) % WAYS;
    end;
  end;

  -- event queues: retire, settle and age
  for s: slice_t do
    if n.slice[s].depth > 0 then
      if (OLD_WINDOW & n.slice[s].events[0].presence = DONE
                     & n.slice[s].events[0].invalidation = DONE)
         | (!OLD_WINDOW & now.slice[s].depth > 0 & now.slice[s].events[0].settled) then
        for i: 0..EVENT_CREDITS-1 do
          if i + 1 < EVENT_CREDITS then
            n.slice[s].events[i] := n.slice[s].events[i + 1];
          end;
        end;
        undefine n.slice[s].events[EVENT_CREDITS-1];
        n.slice[s].depth := n.slice[s].depth - 1;
        n.slice[s].credits := n.slice[s].credits + 1;
      end;
    end;
    for i: slot_t do
      if i < n.slice[s].depth then
        if n.slice[s].events[i].presence = DONE & n.slice[s].events[i].invalidation = DONE then
          n.slice[s].events[i].settled := true;
        end;
        assert n.slice[s].events[i].age < EVENT_BOUND "event credit held past the bound";
        n.slice[s].events[i].age := n.slice[s].events[i].age + 1;
      end;
    end;
  end;

  -- events at the pins
  for s: slice_t do
    if event_in[s] != NO_EVENT then
      line := event_line(event_in[s]);
      op := event_op(event_in[s]);
      assert n.slice[s].credits > 0 "event sent without a credit";
      n.slice[s].credits := n.slice[s].credits - 1;
      slot := n.slice[s].depth;
      n.slice[s].events[slot].op := op;
      n.slice[s].events[slot].line := line;
      n.slice[s].events[slot].presence := QUEUED;
      n.slice[s].events[slot].settled := false;
      n.slice[s].events[slot].age := 0;
      n.slice[s].depth := slot + 1;
      if op = FILL then
        n.slice[s].events[slot].invalidation := QUEUED;
        n.slice[s].holds[line] := true;

        -- fill watch of queued and tracked snoops
        for e: entry_t do
          if n.tracker[e].busy & n.tracker[e].line = line then
            n.tracker[e].kill := true;
          end;
        end;
        for i: 0..FORWARD_SLOTS-1 do
          if i < n.forward_depth then
            if n.forward[i].line = line then
              n.forward[i].kill := true;
            end;
          end;
        end;
      else
        n.slice[s].events[slot].invalidation := DONE;
        n.slice[s].holds[line] := false;

        -- a slice that gives the line up is no longer owed the snoop
        for i: 0..INGRESS_CREDITS-1 do
          if i < n.ingress_depth then
            if n.ingress[i].line = line then
              n.ingress[i].owner[s] := false;
            end;
          end;
        end;
        if n.s2.busy then
          if n.s2.line = line then n.s2.owner[s] := false; end;
        end;
        if n.s3.busy then
          if n.s3.line = line then n.s3.owner[s] := false; end;
        end;
        if n.s4.busy then
          if n.s4.line = line then n.s4.owner[s] := false; end;
        end;
      end;
    end;
  end;

  -- Deadlock check: while no slice answer is owed, some snoop must move
  -- within a bounded number of cycles.
  if (now.ingress_depth > 0 | now.forward_depth > 0 | now.answer_depth > 0
      | now.completion_depth > 0 | exists e: entry_t do now.tracker[e].busy endexists)
     & !(issues | now.s2.busy | now.s3.busy | now.s4.busy | taken | moved | completes)
     & !exists e: entry_t do exists s: slice_t do
          now.tracker[e].busy & now.tracker[e].pending[s] endexists endexists then
    assert now.stalled < STALL_BOUND "snoops stalled past the bound";
    n.stalled := now.stalled + 1;
  else
    n.stalled := 0;
  end;

  -- lines held when the forwarded snoop reaches the slices
  for e: entry_t do
    if created[e] then
      for s: slice_t do
        n.tracker[e].held[s] := n.slice[s].holds[n.tracker[e].line];
      end;
    end;
  end;

  -- snoop at the pins, ordered after this cycle's events
  if request != NO_SNOOP then
    assert n.credits > 0 "snoop sent without a credit";
    n.credits := n.credits - 1;
    slot := n.ingress_depth;
    switch request
      case SNOOP_X: line := LINE_X;
      case SNOOP_Y: line := LINE_Y;
      else line := LINE_Z;
    end;
    n.ingress[n.ingress_depth].line := line;
    n.ingress[n.ingress_depth].wait := 0;
    if OLD_AGING then
      n.ingress[n.ingress_depth].age := 0;
    end;
    if line != LINE_Z then
      n.open[line] := true;
      for s: slice_t do
        n.ingress[n.ingress_depth].owner[s] := n.slice[s].holds[line];
      end;
    end;
    n.ingress_depth := n.ingress_depth + 1;
  end;

  now := n;
end;

-- reset

startstate
begin
  undefine now;
  now.credits := INGRESS_CREDITS;
  for l: line_t do
    now.open[l] := false;
  end;
  now.ingress_depth := 0;
  clear_snoop(now.s2);
  clear_snoop(now.s3);
  clear_snoop(now.s4);
  for i: 0..FORWARD_SLOTS-1 do
    clear_entry(now.forward[i]);
  end;
  now.forward_depth := 0;
  for e: entry_t do
    clear_entry(now.tracker[e]);
  end;
  now.answer_depth := 0;
  now.completion_depth := 0;
  now.completion_turn := false;
  for w: way_t do
    now.ways[w].valid := false;
  end;
  now.round_robin := 0;
  now.stalled := 0;
  for s: slice_t do
    now.slice[s].credits := EVENT_CREDITS;
    for l: line_t do
      now.slice[s].holds[l] := false;
    end;
    now.slice[s].depth := 0;
    now.slice[s].row.count := 0;
    now.slice[s].row.overflow := 0;
  end;
end;

-- inputs of one cycle

function second_event(i: 0..4): event_in_t;
begin
  switch i
    case 1: return FILL_X;
    case 2: return FILL_Y;
    case 3: return EVICT_X;
    case 4: return EVICT_Y;
    else return NO_EVENT;
  end;
end;

function legal_event(s: slice_t; e: event_in_t): boolean;
begin
  if e = NO_EVENT then
    return true;
  end;
  if now.slice[s].credits = 0 then
    return false;
  end;
  if event_op(e) = FILL then
    return !now.slice[s].holds[event_line(e)];
  end;
  return now.slice[s].holds[event_line(e)];
end;

function legal_answer(s: slice_t; a: boolean): boolean;
begin
  return !a | exists e: entry_t do now.tracker[e].busy & now.tracker[e].pending[s] endexists;
end;

function legal_request(r: request_t): boolean;
begin
  switch r
    case NO_SNOOP: return true;
    case SNOOP_X: return now.credits > 0 & !now.open[LINE_X];
    case SNOOP_Y: return now.credits > 0 & !now.open[LINE_Y] & !SNOOP_X_ONLY;
    else return now.credits > 0 & !SNOOP_X_ONLY;
  end;
end;

-- The second slice's inputs collapse to one idle choice when SLICES is 1.
ruleset request: request_t; event0: event_in_t; answer0: boolean;
        event1: 0..(SLICES-1)*4; answer1: 0..SLICES-1 do
  rule "cycle"
    legal_request(request) & legal_event(0, event0) & legal_answer(0, answer0)
    & (SLICES = 1 | legal_event(SLICES-1, second_event(event1))
                    & legal_answer(SLICES-1, answer1 = 1))
  ==>
  var
    event_in: event_inputs_t;
    answer_in: answer_inputs_t;
  begin
    event_in[0] := event0;
    answer_in[0] := answer0;
    if SLICES = 2 then
      event_in[SLICES-1] := second_event(event1);
      answer_in[SLICES-1] := answer1 = 1;
    end;
    cycle(request, event_in, answer_in);
  end;
end;

-- properties

invariant "presence row counts every held line once the queue is empty"
  forall s: slice_t do
    now.slice[s].depth = 0 ->
      (now.slice[s].row.count + now.slice[s].row.overflow
         = (now.slice[s].holds[LINE_X] ? 1 : 0) + (now.slice[s].holds[LINE_Y] ? 1 : 0))
      & (now.slice[s].holds[LINE_X] -> present(now.slice[s].row, LINE_X))
      & (now.slice[s].holds[LINE_Y] -> present(now.slice[s].row, LINE_Y))
  endforall;

