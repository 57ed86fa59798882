const
  SETS: 3;
  WAYS: 1;
  LINES: 3;
  BLOCKS: 5;
  QUADS: 4;
  WAIT_ENTRIES: 4;
  RETRY_ENTRIES: 3;
  LINE_BUFFERS: 2;
  TAG_BUFFER_DEPTH: 2;
  HOLD_AGE: 4;
  -- cycles from an old hold age to a served slot, derived at the invariant
  SLOT_BOUND: 6;
  STORE_WAIT: 2;
  RETRY_LIMIT: 3;

  -- a false switch removes the fix of that review case
  FIX_DR3: true;
  FIX_DR4: true;
  FIX_DR6: true;
  FIX_D4: true;
  FIX_D6: true;

  -- some runs switch these off to finish in time
  INVALIDATE: true;
  CHECK_LIVENESS: true;

  -- holds for an old quad tag, requested by the environment
  TAG_HOLD: true;

  -- true takes the hold rules of tag_lookup, false those of the specification
  DESIGN_HOLDS: false;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  block_t: 0..BLOCKS-1;
  wait_index_t: 0..WAIT_ENTRIES-1;
  retry_index_t: 0..RETRY_ENTRIES-1;
  buffer_index_t: 0..LINE_BUFFERS-1;
  tag_index_t: 0..TAG_BUFFER_DEPTH-1;
  count_t: 0..QUADS;
  age_t: 0..HOLD_AGE+SLOT_BOUND+1;

  line_state_t: enum { invalid, in_flight, resident };
  buffer_state_t: enum { decoding, full, held };
  candidate_t: enum { unchosen, buffer_next, store_next };

  lookup_r: record
    block: block_t;
    state: array [way_t] of line_state_t;
    read: array [way_t] of block_t;
  end;

  replay_r: record
    block: block_t;
    line: line_t;
  end;

  wait_r: record
    block: block_t;
    line: line_t;
    ready: boolean;
    candidate: candidate_t;
  end;

  line_buffer_r: record
    state: buffer_state_t;
    line: line_t;
    block: block_t;
  end;

  tag_write_r: record
    set: set_t;
    block: block_t;
  end;

var
  line_state: array [line_t] of line_state_t;
  line_tag: array [line_t] of block_t;
  line_data: array [line_t] of block_t;
  tag_macro: array [line_t] of block_t;
  tag_buffer: array [way_t] of array [tag_index_t] of tag_write_r;
  pointer: array [set_t] of way_t;

  stage1: block_t;
  stage2: lookup_r;
  stage3: replay_r;

  wait_list: array [wait_index_t] of wait_r;
  retry_buffer: array [retry_index_t] of block_t;
  line_buffer: array [buffer_index_t] of line_buffer_r;
  l1_outstanding: array [line_t] of block_t;

  wait_age: age_t;
  hold_gap: 0..3;
  slot_left: boolean;
  slot_served: boolean;
  store_priority: boolean;
  store_wait: 0..STORE_WAIT;
  retry_age: 0..RETRY_LIMIT+1;
  last_write: line_t;
  last_allocation: line_t;
  was_locked: array [line_t] of boolean;
  invalidate_pending: boolean;
  outstanding: count_t;
  -- pop_allowed() and tag_hold_allowed() of this state, kept for the rule guard
  pop_open: boolean;
  tag_open: boolean;

function set_of(b: block_t): set_t;
begin
  return b % SETS;
end;

function line_of(s: set_t; w: way_t): line_t;
begin
  return s * WAYS + w;
end;

function way_of(l: line_t): way_t;
begin
  return l % WAYS;
end;

function wait_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: wait_index_t do
    if !isundefined(wait_list[i].block) then
      n := n + 1;
    end;
  end;
  return n;
end;

function retry_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: retry_index_t do
    if !isundefined(retry_buffer[i]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function tag_count(w: way_t): 0..TAG_BUFFER_DEPTH;
var n: 0..TAG_BUFFER_DEPTH;
begin
  n := 0;
  for i: tag_index_t do
    if !isundefined(tag_buffer[w][i].set) then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_full(l: line_t): boolean;
begin
  return exists i: buffer_index_t do
    !isundefined(line_buffer[i].line)
    & line_buffer[i].line = l & line_buffer[i].state = full
  endexists;
end;

-- decoded, written or not
function buffered(l: line_t): boolean;
begin
  return exists i: buffer_index_t do
    !isundefined(line_buffer[i].line)
    & line_buffer[i].line = l & line_buffer[i].state != decoding
  endexists;
end;

-- not yet written
function filling(l: line_t): boolean;
begin
  return exists i: buffer_index_t do
    !isundefined(line_buffer[i].line)
    & line_buffer[i].line = l & line_buffer[i].state != held
  endexists;
end;

-- the decoded buffer of a line, LINE_BUFFERS if none
function buffer_of(l: line_t): 0..LINE_BUFFERS;
var k: 0..LINE_BUFFERS;
begin
  k := LINE_BUFFERS;
  for i: buffer_index_t do
    if !isundefined(line_buffer[i].line) then
      if line_buffer[i].line = l & line_buffer[i].state != decoding then
        k := i;
      end;
    end;
  end;
  return k;
end;

function holds(l: line_t): boolean;
begin
  return exists i: buffer_index_t do
    !isundefined(line_buffer[i].line) & line_buffer[i].line = l
  endexists;
end;

-- a waiter of this buffer can be the next candidate
function may_pick(k: buffer_index_t): boolean;
begin
  if isundefined(line_buffer[k].line) then
    return false;
  end;
  return exists i: wait_index_t do
    !isundefined(wait_list[i].block) & wait_list[i].line = line_buffer[k].line
    & (wait_list[i].ready | line_buffer[k].state = decoding)
  endexists;
end;

function wanted(k: buffer_index_t): boolean;
begin
  return exists i: wait_index_t do
    !isundefined(wait_list[i].block) & wait_list[i].line = line_buffer[k].line
  endexists;
end;

function locked(l: line_t): boolean;
begin
  if !isundefined(stage3.line) then
    if stage3.line = l then
      return true;
    end;
  end;
  return exists i: wait_index_t do
    !isundefined(wait_list[i].block) & wait_list[i].line = l
  endexists;
end;

function in_flight_for_victim(l: line_t): boolean;
begin
  if FIX_DR4 then
    return line_state[l] = in_flight;
  end;
  return line_state[l] = in_flight & !held_full(l);
end;

function usable(l: line_t): boolean;
begin
  if locked(l) | in_flight_for_victim(l) then
    return false;
  end;
  if FIX_DR6 then
    return tag_count(way_of(l)) < TAG_BUFFER_DEPTH;
  end;
  return true;
end;

function usable_way(s: set_t): boolean;
begin
  return exists w: way_t do usable(line_of(s, w)) endexists;
end;

function unlocked_now(s: set_t): boolean;
begin
  return exists w: way_t do
    !isundefined(was_locked[line_of(s, w)])
    & was_locked[line_of(s, w)] & !locked(line_of(s, w))
  endexists;
end;

function buffered_tag(l: line_t): boolean;
begin
  return exists i: tag_index_t do
    !isundefined(tag_buffer[way_of(l)][i].set)
    & tag_buffer[way_of(l)][i].set = l / WAYS
  endexists;
end;

function effective_tag(l: line_t): block_t;
var t: block_t;
begin
  if !buffered_tag(l) then
    return tag_macro[l];
  end;
  for i: tag_index_t do
    if !isundefined(tag_buffer[way_of(l)][i].set) then
      if tag_buffer[way_of(l)][i].set = l / WAYS then
        t := tag_buffer[way_of(l)][i].block;
      end;
    end;
  end;
  return t;
end;

function buffers_full(): boolean;
begin
  return forall i: buffer_index_t do
    !isundefined(line_buffer[i].line) & line_buffer[i].state = full
  endforall;
end;

function something_waits(): boolean;
begin
  return (exists i: buffer_index_t do
            !isundefined(line_buffer[i].line) & line_buffer[i].state != held
          endexists)
       | (exists i: wait_index_t do
            !isundefined(wait_list[i].block) & wait_list[i].ready
          endexists);
end;

function idle(): boolean;
begin
  return outstanding = 0;
end;

procedure wait_push(b: block_t; l: line_t; r: boolean);
var placed: boolean;
begin
  placed := false;
  for i: wait_index_t do
    if !placed & isundefined(wait_list[i].block) then
      wait_list[i].block := b;
      wait_list[i].line := l;
      wait_list[i].ready := r;
      wait_list[i].candidate := unchosen;
      placed := true;
    end;
  end;
  assert placed "wait list overflow";
end;

procedure wait_remove(k: wait_index_t);
begin
  for i: wait_index_t do
    if i >= k & i < WAIT_ENTRIES - 1 then
      wait_list[i] := wait_list[i + 1];
    end;
  end;
  undefine wait_list[WAIT_ENTRIES - 1];
end;

procedure retry_push(b: block_t);
var placed: boolean;
begin
  placed := false;
  for i: retry_index_t do
    if !placed & isundefined(retry_buffer[i]) then
      retry_buffer[i] := b;
      placed := true;
    end;
  end;
  assert placed "retry buffer overflow";
end;

procedure retry_pop();
begin
  for i: retry_index_t do
    if i < RETRY_ENTRIES - 1 then
      undefine retry_buffer[i];
      if !isundefined(retry_buffer[i + 1]) then
        retry_buffer[i] := retry_buffer[i + 1];
      end;
    end;
  end;
  undefine retry_buffer[RETRY_ENTRIES - 1];
end;

procedure tag_push(w: way_t; s: set_t; b: block_t);
var placed: boolean;
begin
  placed := false;
  for i: tag_index_t do
    if !placed & isundefined(tag_buffer[w][i].set) then
      tag_buffer[w][i].set := s;
      tag_buffer[w][i].block := b;
      placed := true;
    end;
  end;
  -- without the DR-6 fix a write to a full buffer is lost
  if !placed then
    assert !FIX_DR6 "tag write buffer overflow";
  end;
end;

procedure tag_drain(w: way_t);
begin
  tag_macro[line_of(tag_buffer[w][0].set, w)] := tag_buffer[w][0].block;
  for i: tag_index_t do
    if i < TAG_BUFFER_DEPTH - 1 then
      tag_buffer[w][i] := tag_buffer[w][i + 1];
    end;
  end;
  undefine tag_buffer[w][TAG_BUFFER_DEPTH - 1];
end;

-- an empty buffer, else a held one that no waiter reads, else the oldest held one
function free_buffer(): 0..LINE_BUFFERS;
var choice: 0..LINE_BUFFERS;
begin
  choice := LINE_BUFFERS;
  for i: buffer_index_t do
    if choice = LINE_BUFFERS & isundefined(line_buffer[i].line) then
      choice := i;
    end;
  end;
  for i: buffer_index_t do
    if choice = LINE_BUFFERS & !isundefined(line_buffer[i].line) then
      if line_buffer[i].state = held & !wanted(i) then
        choice := i;
      end;
    end;
  end;
  for i: buffer_index_t do
    if choice = LINE_BUFFERS & !isundefined(line_buffer[i].line) then
      if line_buffer[i].state = held then
        choice := i;
      end;
    end;
  end;
  return choice;
end;

function pop_room(): boolean;
var n: count_t;
begin
  n := 1;
  if !isundefined(stage1) then n := n + 1; end;
  if !isundefined(stage2.block) then n := n + 1; end;
  return wait_count() + n <= WAIT_ENTRIES;
end;

function retry_room(): boolean;
var n: count_t;
begin
  n := 1;
  if !isundefined(stage1) then n := n + 1; end;
  if !isundefined(stage2.block) then n := n + 1; end;
  return retry_count() + n <= RETRY_ENTRIES;
end;

-- none in the three cycles after a cycle that allowed no pop
function drain_hold(): boolean;
begin
  return wait_age >= HOLD_AGE & hold_gap = 0;
end;

function retry_wake(): boolean;
begin
  if isundefined(retry_buffer[0]) | !pop_room() then
    return false;
  end;
  if FIX_D6 then
    return usable_way(set_of(retry_buffer[0]));
  end;
  return usable_way(set_of(retry_buffer[0])) & unlocked_now(set_of(retry_buffer[0]));
end;

function retry_go(): boolean;
begin
  return retry_wake() & (DESIGN_HOLDS | !drain_hold());
end;

-- pop_allow of tag_lookup, which does not look at the quads left to pop
function drain_open(): boolean;
begin
  return !drain_hold() & !retry_go() & !invalidate_pending & pop_room() & retry_room();
end;

function pop_allowed(): boolean;
begin
  return drain_open() & outstanding < QUADS;
end;

-- the design makes it only where the drain is otherwise open, since elsewhere it
-- changes nothing
function tag_hold_allowed(): boolean;
begin
  if DESIGN_HOLDS then
    return TAG_HOLD & hold_gap = 0 & drain_open();
  end;
  return TAG_HOLD & !drain_hold() & !retry_go();
end;

procedure cycle(pop: 0..BLOCKS+1; response: 0..LINES; request_invalidate: boolean;
                pick: buffer_index_t);
var
  state_now: array [line_t] of line_state_t;
  completing: array [line_t] of boolean;
  read_way: array [way_t] of boolean;
  next1: block_t;
  next2: lookup_r;
  next3: replay_r;
  slot_free: boolean;
  written: line_t;
  allocated: line_t;
  allocated_block: block_t;
  allocated_way: way_t;
  waiting_before: boolean;
  served: boolean;
  from_store: boolean;
  buffer_found: boolean;
  store_found: boolean;
  candidate: wait_index_t;
  candidate_buffer: 0..LINE_BUFFERS;
  next_buffer: buffer_index_t;
  next_candidate: wait_index_t;
  next_store: wait_index_t;
  buffer_keep: boolean;
  store_keep: boolean;
  store_candidate: wait_index_t;
  store_turn: boolean;
  write_buffer: buffer_index_t;
  take: 0..LINE_BUFFERS;
  incoming: line_buffer_r;
  kept: 0..LINE_BUFFERS;
  room: boolean;
  popping: boolean;
  tag_hold: boolean;
  hold: boolean;
  wake: boolean;
  open: boolean;
  retry_usable: boolean;
  s: set_t;
  l: line_t;
  b: block_t;
  matched: boolean;
  found: boolean;
  victim: way_t;
  st: line_state_t;
  tag: block_t;
  ready: boolean;
  clear_lines: boolean;
  written_block: block_t;
  k: way_t;
begin
  undefine next1;
  undefine next2;
  undefine next3;
  undefine written;
  undefine written_block;
  undefine write_buffer;
  undefine incoming;
  undefine candidate;
  undefine next_buffer;
  undefine next_candidate;
  undefine next_store;
  undefine allocated;
  undefine allocated_block;
  undefine allocated_way;
  for i: line_t do
    state_now[i] := line_state[i];
    completing[i] := false;
  end;
  for w: way_t do
    read_way[w] := false;
  end;
  waiting_before := something_waits();

  -- hold, retry and pop decision on the state at the start of cycle 0
  room := pop_room();
  popping := pop < BLOCKS & pop_allowed();
  tag_hold := pop = BLOCKS + 1;
  hold := drain_hold() | tag_hold;
  wake := retry_go();
  open := drain_open() & !tag_hold;
  retry_usable := false;
  if !isundefined(retry_buffer[0]) then
    retry_usable := usable_way(set_of(retry_buffer[0]));
  end;

  -- decoder output
  for i: buffer_index_t do
    if !isundefined(line_buffer[i].line) then
      if line_buffer[i].state = decoding then
        completing[line_buffer[i].line] := true;
      end;
    end;
  end;

  -- replay candidates chosen in the previous cycle
  buffer_found := false;
  store_found := false;
  for i: wait_index_t do
    if !isundefined(wait_list[i].block) then
      if wait_list[i].candidate = buffer_next then
        candidate := i;
        candidate_buffer := buffer_of(wait_list[i].line);
        assert candidate_buffer < LINE_BUFFERS "buffer candidate without a line buffer";
        buffer_found := true;
      elsif wait_list[i].candidate = store_next then
        store_candidate := i;
        store_found := true;
      end;
    end;
  end;
  take := free_buffer();

  -- cycle 3 slot
  slot_free := isundefined(stage3.block);
  served := false;
  from_store := false;
  if !slot_free then
    l := stage3.line;
    assert line_state[l] != in_flight "hit read of a line in flight";
    assert line_data[l] = stage3.block "hit replayed with another block";
    outstanding := outstanding - 1;
  else
    -- the candidate's line, else the lowest complete line, else the one completing now
    if buffer_found then
      if line_buffer[candidate_buffer].state = full then
        write_buffer := candidate_buffer;
      end;
    end;
    for i: buffer_index_t do
      if isundefined(write_buffer) & !isundefined(line_buffer[i].line) then
        if line_buffer[i].state = full then
          write_buffer := i;
        end;
      end;
    end;
    for i: buffer_index_t do
      if isundefined(write_buffer) & !isundefined(line_buffer[i].line) then
        if line_buffer[i].state = decoding then
          write_buffer := i;
        end;
      end;
    end;

    -- a store waiter goes ahead of the write when no waiter can use a buffer
    store_turn := (store_priority | store_wait = STORE_WAIT | !buffer_found)
                  & store_found & !buffers_full();
    if store_turn then
      undefine write_buffer;
    end;
    if !isundefined(write_buffer) then
      written := line_buffer[write_buffer].line;
      written_block := line_buffer[write_buffer].block;
      assert line_state[written] = in_flight "line store write to a line that is not in flight";
    end;

    if !isundefined(written) | !store_found then
      if buffer_found then
        assert line_buffer[candidate_buffer].block = wait_list[candidate].block
          "waiter replayed with another block";
        wait_remove(candidate);
        served := true;
      end;
    else
      l := wait_list[store_candidate].line;
      assert state_now[l] = resident "store replay of a line that is not resident";
      assert line_data[l] = wait_list[store_candidate].block "waiter replayed with another block";
      wait_remove(store_candidate);
      served := true;
      from_store := true;
    end;
    if served then
      outstanding := outstanding - 1;
    end;

    if !isundefined(written) & !served & store_found then
      store_priority := true;
    elsif served & store_turn then
      store_priority := false;
    end;
  end;

  -- l1 response, one block per cycle
  if response < LINES then
    if !isundefined(l1_outstanding[response]) then
      if take < LINE_BUFFERS then
        if state_now[response] = in_flight then
          undefine line_buffer[take];
          incoming.state := decoding;
          incoming.line := response;
          incoming.block := l1_outstanding[response];
        end;
        undefine l1_outstanding[response];
      end;
    end;
  end;
  -- fill marks the waiters already in the list
  for i: wait_index_t do
    if !isundefined(wait_list[i].block) then
      if completing[wait_list[i].line] then
        wait_list[i].ready := true;
      end;
    end;
  end;

  -- candidates for the next cycle; one that is not taken and can still replay
  -- from its source stays
  buffer_keep := false;
  store_keep := false;
  for i: wait_index_t do
    if !isundefined(wait_list[i].block) then
      if wait_list[i].candidate = buffer_next then
        buffer_keep := wait_list[i].ready & holds(wait_list[i].line);
      elsif wait_list[i].candidate = store_next then
        store_keep := wait_list[i].ready & !holds(wait_list[i].line);
      end;
    end;
  end;

  -- waiters on held lines first
  if !buffer_keep then
    for pass: 0..1 do
      for j: buffer_index_t do
        if isundefined(next_candidate) & !isundefined(line_buffer[j].line) then
          if (line_buffer[j].state = held) = (pass = 0) then
            for i: wait_index_t do
              if !isundefined(wait_list[i].block) then
                if wait_list[i].ready & wait_list[i].candidate = unchosen
                   & wait_list[i].line = line_buffer[j].line then
                  if isundefined(next_buffer) | j = pick then
                    next_buffer := j;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
      if !isundefined(next_buffer) & isundefined(next_candidate) then
        for i: wait_index_t do
          if isundefined(next_candidate) & !isundefined(wait_list[i].block) then
            if wait_list[i].ready & wait_list[i].candidate = unchosen
               & wait_list[i].line = line_buffer[next_buffer].line then
              next_candidate := i;
            end;
          end;
        end;
      end;
    end;
  end;
  if !store_keep then
    for i: wait_index_t do
      if isundefined(next_store) & !isundefined(wait_list[i].block) then
        if wait_list[i].ready & wait_list[i].candidate = unchosen
           & !holds(wait_list[i].line) then
          next_store := i;
        end;
      end;
    end;
  end;

  for i: wait_index_t do
    if !isundefined(wait_list[i].block) then
      if (wait_list[i].candidate = buffer_next & !buffer_keep)
         | (wait_list[i].candidate = store_next & !store_keep) then
        wait_list[i].candidate := unchosen;
      end;
    end;
  end;
  if !isundefined(next_candidate) then
    wait_list[next_candidate].candidate := buffer_next;
  end;
  if !isundefined(next_store) then
    wait_list[next_store].candidate := store_next;
  end;

  -- cycle 2 decision
  if !isundefined(stage2.block) then
    b := stage2.block;
    s := set_of(b);
    matched := false;
    for w: way_t do
      l := line_of(s, w);
      st := stage2.state[w];
      undefine tag;
      if !isundefined(last_allocation) then
        if last_allocation = l then
          st := in_flight;
        end;
      end;
      if st != invalid then
        if !isundefined(stage2.read[w]) then
          tag := stage2.read[w];
        end;
        for i: tag_index_t do
          if !isundefined(tag_buffer[w][i].set) then
            if tag_buffer[w][i].set = s then
              tag := tag_buffer[w][i].block;
            end;
          end;
        end;
        if !isundefined(tag) then
          if tag = b then
            matched := true;
            if st = resident then
              next3.block := b;
              next3.line := l;
            else
              ready := false;
              if FIX_DR3 then
                ready := buffered(l) | completing[l];
                if !isundefined(written) then
                  ready := ready | written = l;
                end;
                if !isundefined(last_write) then
                  ready := ready | last_write = l;
                end;
              end;
              wait_push(b, l, ready);
            end;
          end;
        end;
      end;
    end;

    if !matched then
      found := false;
      for w: way_t do
        if !found & state_now[line_of(s, w)] = invalid & usable(line_of(s, w)) then
          victim := w;
          found := true;
        end;
      end;
      for j: 1..WAYS do
        k := (pointer[s] + j) % WAYS;
        if !found & usable(line_of(s, k)) then
          victim := k;
          found := true;
        end;
      end;
      if found then
        l := line_of(s, victim);
        pointer[s] := victim;
        line_state[l] := in_flight;
        line_tag[l] := b;
        undefine line_data[l];
        l1_outstanding[l] := b;
        for i: buffer_index_t do
          if !isundefined(line_buffer[i].line) then
            if line_buffer[i].line = l & line_buffer[i].state = held then
              undefine line_buffer[i];
            end;
          end;
        end;
        allocated := l;
        allocated_block := b;
        allocated_way := victim;
        wait_push(b, l, false);
      else
        retry_push(b);
      end;
    end;
  end;

  -- line store write takes effect after the victim choice of this cycle
  if !isundefined(written) then
    line_state[written] := resident;
    line_data[written] := written_block;
    line_buffer[write_buffer].state := held;
  end;

  -- cycle 1 reads line state and the tag macros of valid ways
  if !isundefined(stage1) then
    s := set_of(stage1);
    next2.block := stage1;
    for w: way_t do
      l := line_of(s, w);
      next2.state[w] := state_now[l];
      if state_now[l] != invalid then
        if !isundefined(tag_macro[l]) then
          next2.read[w] := tag_macro[l];
        end;
        read_way[w] := true;
      end;
    end;
  end;

  -- tag write buffers drain when their way is not read
  for w: way_t do
    if !read_way[w] & !isundefined(tag_buffer[w][0].set) then
      tag_drain(w);
    end;
  end;
  if !isundefined(allocated) then
    tag_push(allocated_way, set_of(allocated_block), allocated_block);
  end;

  for i: buffer_index_t do
    if !isundefined(line_buffer[i].line) then
      if line_buffer[i].state = decoding & completing[line_buffer[i].line] then
        line_buffer[i].state := full;
      end;
    end;
  end;

  -- a retry whose set has a usable way must not be left waiting
  if retry_usable & !wake then
    retry_age := retry_age + 1;
  else
    retry_age := 0;
  end;

  -- cycle 0
  if wake then
    next1 := retry_buffer[0];
    retry_pop();
  elsif popping then
    next1 := pop;
    outstanding := outstanding + 1;
  end;

  -- invalidate
  clear_lines := false;
  if invalidate_pending then
    if FIX_D4 then
      clear_lines := isundefined(stage1) & isundefined(stage2.block)
               & wait_count() = 0 & retry_count() = 0
               & forall i: line_t do line_state[i] != in_flight endforall;
    else
      clear_lines := true;
    end;
  end;
  if clear_lines then
    for i: line_t do
      line_state[i] := invalid;
      undefine line_tag[i];
      undefine tag_macro[i];
      if isundefined(next3.line) then
        undefine line_data[i];
      elsif next3.line != i then
        undefine line_data[i];
      end;
    end;
    invalidate_pending := false;
  elsif request_invalidate then
    invalidate_pending := true;
  end;

  -- drain hold age and spacing
  -- Only a served slot that a quad left restarts the design's age, one cycle late through the
  -- slot_served register. Any other served slot brings an old age back to HOLD_AGE, so the count
  -- above HOLD_AGE is the wait for a served slot while the hold still sees an old age.
  if DESIGN_HOLDS then
    if !waiting_before | slot_served then
      wait_age := 0;
    elsif (served | !isundefined(written)) & wait_age >= HOLD_AGE then
      wait_age := HOLD_AGE;
    else
      wait_age := wait_age + 1;
    end;
    slot_served := slot_left & (served | !isundefined(written));
    slot_left := !isundefined(stage2.block) & isundefined(next3.block);
    if !open then
      hold_gap := 3;
    elsif hold_gap > 0 then
      hold_gap := hold_gap - 1;
    end;
  elsif hold | served | !isundefined(written) | !waiting_before then
    wait_age := 0;
  else
    wait_age := wait_age + 1;
  end;

  -- a store waiter goes first after STORE_WAIT cycles without a store slot
  if !store_found | from_store then
    store_wait := 0;
  elsif store_wait < STORE_WAIT then
    store_wait := store_wait + 1;
  end;

  if !FIX_D6 then
    for i: line_t do
      was_locked[i] := locked(i);
    end;
  end;

  for i: line_t do
    if line_state[i] = invalid & isundefined(line_tag[i]) then
      undefine tag_macro[i];
    end;
  end;

  -- a held line that no waiter reads is only a free buffer once no entering
  -- waiter can have seen it in flight
  for i: buffer_index_t do
    if !isundefined(line_buffer[i].line) then
      if line_buffer[i].state = held & !wanted(i)
         & !(!isundefined(written) & written = line_buffer[i].line)
         & !(!isundefined(last_write) & last_write = line_buffer[i].line) then
        undefine line_buffer[i];
      end;
    end;
  end;

  -- buffers stay in fill order, the new block last
  kept := 0;
  for i: buffer_index_t do
    if !isundefined(line_buffer[i].line) then
      if kept != i then
        line_buffer[kept] := line_buffer[i];
        undefine line_buffer[i];
      end;
      kept := kept + 1;
    end;
  end;
  if !isundefined(incoming.line) then
    line_buffer[kept] := incoming;
  end;

  undefine last_write;
  if !isundefined(written) then
    last_write := written;
  end;
  undefine last_allocation;
  if !isundefined(allocated) then
    last_allocation := allocated;
  end;
  undefine stage1;
  if !isundefined(next1) then
    stage1 := next1;
  end;
  stage2 := next2;
  stage3 := next3;
  pop_open := pop_allowed();
  tag_open := tag_hold_allowed();
end;

-- each line starts invalid or resident with a block of its set
ruleset start: 0..26 do
  startstate "warm cache"
  var code: 0..26;
      choice: 0..2;
  begin
    code := start;
    for i: line_t do
      choice := code % 3;
      code := code / 3;
      if choice = 2 & i + SETS >= BLOCKS then
        choice := 0;
      end;
      if choice = 0 then
        line_state[i] := invalid;
        undefine line_tag[i];
        undefine line_data[i];
        undefine tag_macro[i];
      else
        line_state[i] := resident;
        line_tag[i] := i + (choice - 1) * SETS;
        line_data[i] := line_tag[i];
        tag_macro[i] := line_tag[i];
      end;
    end;
    undefine tag_buffer;
    for i: set_t do
      pointer[i] := 0;
    end;
    undefine stage1;
    undefine stage2;
    undefine stage3;
    undefine wait_list;
    undefine retry_buffer;
    undefine line_buffer;
    undefine l1_outstanding;
    wait_age := 0;
    hold_gap := 0;
    slot_left := false;
    slot_served := false;
    store_priority := false;
    store_wait := 0;
    retry_age := 0;
    undefine last_write;
    undefine last_allocation;
    undefine was_locked;
    invalidate_pending := false;
    outstanding := 0;
    pop_open := pop_allowed();
    tag_open := tag_hold_allowed();
  end;
end;

-- pop is the popped block, BLOCKS for no key or BLOCKS + 1 for a tag hold, and
-- pick is the buffer of the next replay when waiters of two buffers are ready
ruleset pop: 0..BLOCKS+1; response: 0..LINES; request_invalidate: boolean;
        pick: buffer_index_t do
  rule "cycle"
    (response = LINES | !isundefined(l1_outstanding[response]))
    & !(request_invalidate & (invalidate_pending | !INVALIDATE))
    & (pick = 0
       | (may_pick(pick) & exists k: buffer_index_t do k != pick & may_pick(k) endexists))
    & (pop = BLOCKS | (pop < BLOCKS & pop_open) | (pop > BLOCKS & tag_open))
  ==>
  begin
    cycle(pop, response, request_invalidate, pick);
  end;
end;

-- properties

invariant "resident line holds the block of its tag"
  forall i: line_t do
    line_state[i] = resident -> line_data[i] = line_tag[i]
  endforall;

invariant "tag macro and write buffer hold the tag of every valid line"
  forall i: line_t do
    line_state[i] != invalid -> effective_tag(i) = line_tag[i]
  endforall;

invariant "in flight line has exactly one fill"
  forall i: line_t do
    line_state[i] = in_flight -> (!isundefined(l1_outstanding[i]) != filling(i))
  endforall;

invariant "waiter on a filled line is ready"
  forall i: wait_index_t do
    (!isundefined(wait_list[i].block) & !wait_list[i].ready)
      -> (line_state[wait_list[i].line] = in_flight & !buffered(wait_list[i].line))
  endforall;

invariant "a line is in one line buffer at most"
  forall i: buffer_index_t do forall j: buffer_index_t do
    (i != j & !isundefined(line_buffer[i].line) & !isundefined(line_buffer[j].line))
      -> line_buffer[i].line != line_buffer[j].line
  endforall endforall;

invariant "held line buffer matches the line store"
  forall i: buffer_index_t do
    (!isundefined(line_buffer[i].line) & line_buffer[i].state = held)
      -> (line_state[line_buffer[i].line] != in_flight
          & (line_state[line_buffer[i].line] = resident
             -> line_data[line_buffer[i].line] = line_buffer[i].block))
  endforall;

invariant "waiter names the line of its block"
  forall i: wait_index_t do
    !isundefined(wait_list[i].block)
      -> (line_state[wait_list[i].line] != invalid
          & line_tag[wait_list[i].line] = wait_list[i].block)
  endforall;

invariant "every quad is held in exactly one place"
  outstanding = wait_count() + retry_count()
    + (isundefined(stage1) ? 0 : 1)
    + (isundefined(stage2.block) ? 0 : 1)
    + (isundefined(stage3.block) ? 0 : 1);

-- With the design's holds a woken retry can take the cycle in which the age becomes old and then
-- hit a resident line. The spacing puts the hold four cycles after the retry, and the hold's slot
-- comes three cycles later.
invariant "a decoded line or ready waiter gets a free slot in time"
  wait_age <= HOLD_AGE + SLOT_BOUND;

invariant "a retry with a usable way is woken in time"
  retry_age <= RETRY_LIMIT;

liveness "every quad is replayed" !CHECK_LIVENESS | idle();
