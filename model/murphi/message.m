const
  SETS: 2;
  WAYS: 2;
  LINES: 4;
  BLOCKS: 4;
  QUADS: 3;
  LINE_BUFFERS: 2;
  WAIT_ENTRIES: 2;
  RETRY_ENTRIES: 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  block_t: 0..BLOCKS-1;
  quad_t: scalarset(QUADS);
  buffer_t: scalarset(LINE_BUFFERS);
  count_t: 0..QUADS;

  line_state_t: enum { invalid, in_flight, resident };
  quad_state_t: enum { lookup, hit, waiting, retrying };

  line_r: record
    state: line_state_t;
    tag: block_t;
    data: block_t;
    old: boolean;
  end;

  quad_r: record
    state: quad_state_t;
    block: block_t;
    line: line_t;
    ready: boolean;
    after: boolean;
  end;

  buffer_r: record
    line: line_t;
    block: block_t;
    written: boolean;
  end;

var
  lines: array [line_t] of line_r;
  pointer: array [set_t] of way_t;
  quads: array [quad_t] of quad_r;
  buffers: array [buffer_t] of buffer_r;
  l1_request: array [line_t] of block_t;
  invalidate_pending: boolean;

-- block 0 to 2 share set 0, so set 0 has more blocks than ways
function set_of(b: block_t): set_t;
begin
  if b = 3 then
    return 1;
  end;
  return 0;
end;

function line_of(s: set_t; w: way_t): line_t;
begin
  return s * WAYS + w;
end;

function free_quad(q: quad_t): boolean;
begin
  return isundefined(quads[q].state);
end;

function count_state(st: quad_state_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: quad_t do
    if !free_quad(q) then
      if quads[q].state = st then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function locked(l: line_t): boolean;
begin
  return exists q: quad_t do
    !free_quad(q)
    & (quads[q].state = hit | quads[q].state = waiting)
    & quads[q].line = l
  endexists;
end;

function usable(l: line_t): boolean;
begin
  return !locked(l) & lines[l].state != in_flight;
end;

function usable_way(s: set_t): boolean;
begin
  return exists w: way_t do usable(line_of(s, w)) endexists;
end;

function buffered(l: line_t): boolean;
begin
  return exists i: buffer_t do
    !isundefined(buffers[i].line) & buffers[i].line = l
  endexists;
end;

function filling(l: line_t): boolean;
begin
  return exists i: buffer_t do
    !isundefined(buffers[i].line) & buffers[i].line = l & !buffers[i].written
  endexists;
end;

function empty_buffer_exists(): boolean;
begin
  return exists i: buffer_t do isundefined(buffers[i].line) endexists;
end;

-- a written line that no quad waits for is only a free buffer
procedure release_buffers();
begin
  for i: buffer_t do
    if !isundefined(buffers[i].line) then
      if buffers[i].written
         & !exists q: quad_t do
              !free_quad(q) & quads[q].state = waiting & quads[q].line = buffers[i].line
            endexists then
        undefine buffers[i];
      end;
    end;
  end;
end;

function wait_room(): boolean;
begin
  return count_state(waiting) + count_state(lookup) < WAIT_ENTRIES;
end;

function retry_room(): boolean;
begin
  return count_state(retrying) + count_state(lookup) < RETRY_ENTRIES;
end;

function idle(): boolean;
begin
  return forall q: quad_t do free_quad(q) endforall;
end;

procedure clear_line(l: line_t);
begin
  lines[l].state := invalid;
  undefine lines[l].tag;
  undefine lines[l].data;
  lines[l].old := false;
end;

-- victim is an invalid usable way, else the next usable way after the pointer
procedure allocate(q: quad_t; s: set_t);
var victim: way_t;
    found: boolean;
    w: way_t;
    l: line_t;
begin
  found := false;
  for k: way_t do
    if !found & lines[line_of(s, k)].state = invalid & usable(line_of(s, k)) then
      victim := k;
      found := true;
    end;
  end;
  for k: 1..WAYS do
    w := (pointer[s] + k) % WAYS;
    if !found & usable(line_of(s, w)) then
      victim := w;
      found := true;
    end;
  end;

  if !found then
    assert count_state(retrying) < RETRY_ENTRIES "retry buffer overflow";
    quads[q].state := retrying;
    undefine quads[q].line;
    quads[q].ready := false;
    return;
  end;

  l := line_of(s, victim);
  assert !locked(l) "victim is locked";
  assert lines[l].state != in_flight "victim is in flight";
  assert isundefined(l1_request[l]) "victim has a request outstanding";
  assert !buffered(l) "victim is held in a line buffer";
  assert count_state(waiting) < WAIT_ENTRIES "wait list overflow";
  pointer[s] := victim;
  lines[l].state := in_flight;
  lines[l].tag := quads[q].block;
  undefine lines[l].data;
  lines[l].old := false;
  l1_request[l] := quads[q].block;
  quads[q].state := waiting;
  quads[q].line := l;
  quads[q].ready := false;
end;

procedure decide(q: quad_t);
var s: set_t;
    l: line_t;
    matched: boolean;
begin
  s := set_of(quads[q].block);
  matched := false;
  for w: way_t do
    l := line_of(s, w);
    if lines[l].state != invalid then
      if lines[l].tag = quads[q].block then
        assert !matched "block valid in two ways";
        matched := true;
        if lines[l].state = resident then
          assert !(quads[q].after & lines[l].old) "hit on a line from before the invalidate";
          quads[q].state := hit;
          quads[q].line := l;
          quads[q].ready := false;
        else
          assert count_state(waiting) < WAIT_ENTRIES "wait list overflow";
          quads[q].state := waiting;
          quads[q].line := l;
          quads[q].ready := buffered(l);
        end;
      end;
    end;
  end;
  if !matched then
    allocate(q, s);
  end;
end;

startstate "reset"
begin
  for l: line_t do
    clear_line(l);
  end;
  for s: set_t do
    pointer[s] := 0;
  end;
  undefine quads;
  undefine buffers;
  undefine l1_request;
  invalidate_pending := false;
end;

-- pop and lookup

ruleset q: quad_t; b: block_t do
  rule "pop"
    free_quad(q) & !invalidate_pending & wait_room() & retry_room()
  ==>
  begin
    quads[q].state := lookup;
    quads[q].block := b;
    undefine quads[q].line;
    quads[q].ready := false;
    quads[q].after := true;
  end;
end;

ruleset q: quad_t do
  rule "lookup"
    !free_quad(q) & quads[q].state = lookup
  ==>
  begin
    decide(q);
  end;

  rule "retry"
    !free_quad(q) & quads[q].state = retrying
    & usable_way(set_of(quads[q].block)) & wait_room()
  ==>
  begin
    quads[q].state := lookup;
  end;
end;

-- fill

-- a new block takes an empty buffer, else any written one, whose waiters then
-- read the line store
ruleset l: line_t; i: buffer_t do
  rule "l1 response"
    !isundefined(l1_request[l])
    & (isundefined(buffers[i].line)
       | (buffers[i].written & !empty_buffer_exists()))
  ==>
  begin
    assert lines[l].state = in_flight "response for a line that is not in flight";
    assert !buffered(l) "second response for one line";
    buffers[i].line := l;
    buffers[i].block := l1_request[l];
    buffers[i].written := false;
    undefine l1_request[l];
    for q: quad_t do
      if !free_quad(q) then
        if quads[q].state = waiting & quads[q].line = l then
          quads[q].ready := true;
        end;
      end;
    end;
  end;
end;

ruleset l: line_t do
  rule "stray response"
    lines[l].state != in_flight & isundefined(l1_request[l])
  ==>
  begin
  end;
end;

ruleset i: buffer_t do
  rule "line store write"
    !isundefined(buffers[i].line) & !buffers[i].written
  ==>
  var l: line_t;
  begin
    l := buffers[i].line;
    assert lines[l].state = in_flight "line store write to a line that is not in flight";
    lines[l].state := resident;
    lines[l].data := buffers[i].block;
    buffers[i].written := true;
    release_buffers();
  end;
end;

-- replay

ruleset q: quad_t do
  rule "replay hit"
    !free_quad(q) & quads[q].state = hit
  ==>
  var l: line_t;
  begin
    l := quads[q].line;
    assert lines[l].state != in_flight "hit replay from a line in flight";
    assert lines[l].data = quads[q].block "hit replayed with another block";
    undefine quads[q];
  end;

  rule "replay waiter"
    !free_quad(q) & quads[q].state = waiting & quads[q].ready
  ==>
  var l: line_t;
      done: boolean;
  begin
    l := quads[q].line;
    done := false;
    for i: buffer_t do
      if !done & !isundefined(buffers[i].line) then
        if buffers[i].line = l then
          assert buffers[i].block = quads[q].block "waiter replayed with another block";
          done := true;
        end;
      end;
    end;
    if !done then
      assert lines[l].state = resident "ready waiter without a source";
      assert lines[l].data = quads[q].block "waiter replayed with another block";
    end;
    undefine quads[q];
    release_buffers();
  end;
end;

-- invalidate

rule "invalidate request"
  !invalidate_pending
==>
begin
  invalidate_pending := true;
  for l: line_t do
    if lines[l].state = resident then
      lines[l].old := true;
    end;
  end;
  for q: quad_t do
    if !free_quad(q) then
      quads[q].after := false;
    end;
  end;
end;

rule "invalidate complete"
  invalidate_pending
  & count_state(lookup) = 0
  & count_state(waiting) = 0
  & count_state(retrying) = 0
  & forall l: line_t do lines[l].state != in_flight endforall
==>
begin
  for l: line_t do
    if locked(l) then
      lines[l].state := invalid;
      undefine lines[l].tag;
      lines[l].old := false;
    else
      clear_line(l);
    end;
  end;
  invalidate_pending := false;
end;

-- properties

invariant "resident line holds the block of its tag"
  forall l: line_t do
    lines[l].state = resident -> lines[l].data = lines[l].tag
  endforall;

invariant "valid line is in the set of its block"
  forall s: set_t do forall w: way_t do
    lines[line_of(s, w)].state != invalid -> set_of(lines[line_of(s, w)].tag) = s
  endforall endforall;

invariant "in flight line has exactly one fill"
  forall l: line_t do
    lines[l].state = in_flight
      -> (!isundefined(l1_request[l]) != filling(l))
  endforall;

invariant "fill only for a line in flight"
  forall l: line_t do
    (!isundefined(l1_request[l]) | filling(l)) -> lines[l].state = in_flight
  endforall;

invariant "written line buffer matches the line store"
  forall i: buffer_t do
    (!isundefined(buffers[i].line) & buffers[i].written)
      -> (lines[buffers[i].line].state != in_flight
          & (lines[buffers[i].line].state = resident
             -> lines[buffers[i].line].data = buffers[i].block))
  endforall;

invariant "a line is in one line buffer at most"
  forall i: buffer_t do forall j: buffer_t do
    (i != j & !isundefined(buffers[i].line) & !isundefined(buffers[j].line))
      -> buffers[i].line != buffers[j].line
  endforall endforall;

invariant "locked line keeps its block"
  forall q: quad_t do
    (!free_quad(q) & quads[q].state = waiting
      -> (lines[quads[q].line].state != invalid
          & lines[quads[q].line].tag = quads[q].block))
    & (!free_quad(q) & quads[q].state = hit
      -> lines[quads[q].line].data = quads[q].block)
  endforall;

invariant "waiter on a filled line is ready"
  forall q: quad_t do
    (!free_quad(q) & quads[q].state = waiting & !quads[q].ready)
      -> (lines[quads[q].line].state = in_flight & !buffered(quads[q].line))
  endforall;

invariant "table sizes"
  count_state(waiting) <= WAIT_ENTRIES & count_state(retrying) <= RETRY_ENTRIES;

liveness "every quad is replayed" idle();
