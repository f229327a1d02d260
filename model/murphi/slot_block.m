-- SIZES

const
  NUM_BLOCKS: 3;
  NUM_LANES: 2;
  NUM_VERTICES: 3;
  WINDOW: 3;                  -- entries
  QUEUE_DEPTH: 1;
  PRIM_CREDITS: 1;

-- DESIGN OPTIONS

  -- A hit on the free next block, while no open block can take a miss, is turned into a miss.
  RESERVE_NEXT: true;

-- TYPES

type
  block_t: 0..NUM_BLOCKS-1;
  block_or_none_t: 0..NUM_BLOCKS;       -- NUM_BLOCKS means none
  lane_t: 0..NUM_LANES-1;
  lane_count_t: 0..NUM_LANES;
  vertex_t: scalarset(NUM_VERTICES);
  epoch_t: 0..1;
  window_index_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  flight_index_t: 0..PRIM_CREDITS-1;
  flight_count_t: 0..PRIM_CREDITS;
  close_index_t: 0..NUM_BLOCKS-1;
  close_count_t: 0..NUM_BLOCKS;
  corner_t: 0..2;
  rank_t: 0..WINDOW/3 + QUEUE_DEPTH;
  held_count_t: 0..3*(QUEUE_DEPTH+PRIM_CREDITS);
  reference_count_t: 0..WINDOW + 3*(QUEUE_DEPTH+PRIM_CREDITS);

  phase_t: enum { COMPLETE, OPEN, CLOSED, SHADING };
  entry_state_t: enum { PENDING, DONE };
  lookup_kind_t: enum { HIT, PIN, MISS };

  slot_t: record
    block: block_t;
    lane: lane_t;
  end;

  block_state_t: record
    phase: phase_t;
    lanes: lane_count_t;
    window_refs: window_count_t;
    held: held_count_t;
  end;

  tag_t: record
    valid: boolean;
    slot: slot_t;
  end;

  -- Epochs are kept relative to the lookup epoch, which is always 0.
  entry_t: record
    state: entry_state_t;
    vertex: vertex_t;
    epoch: epoch_t;
    last: boolean;
    rank: rank_t;
    slot: slot_t;
  end;

  triangle_t: record
    slots: array [corner_t] of slot_t;
    vertices: array [corner_t] of vertex_t;
    rank: rank_t;
  end;

  flight_t: record
    blocks: array [corner_t] of block_t;
  end;

  close_t: record
    block: block_t;
    lanes: lane_count_t;
  end;

-- STATE

var
  blocks: array [block_t] of block_state_t;
  tags: array [vertex_t] of tag_t;
  open_valid: boolean;
  open_block: block_t;        -- also the ring pointer while no block is open

  -- checker only: the vertex each slot was filled with
  contents: array [block_t] of array [lane_t] of vertex_t;

  window: array [window_index_t] of entry_t;
  window_count: window_count_t;
  input_epoch: epoch_t;

  queue: array [queue_index_t] of triangle_t;
  queue_count: queue_count_t;
  flight: array [flight_index_t] of flight_t;
  flight_count: flight_count_t;

  close_fifo: array [close_index_t] of close_t;
  close_count: close_count_t;

-- BLOCK TABLE

function is_free(b: block_t): boolean;
begin
  return blocks[b].phase = COMPLETE & blocks[b].window_refs = 0 & blocks[b].held = 0;
end;

function next_block(): block_or_none_t;
var b: block_t;
begin
  for step: 1..NUM_BLOCKS do
    b := (open_block + step) % NUM_BLOCKS;
    if is_free(b) & !(open_valid & b = open_block) then
      return b;
    endif;
  endfor;
  return NUM_BLOCKS;
end;

function is_reserved(b: block_t): boolean;
begin
  return RESERVE_NEXT & !open_valid & next_block() = b;
end;

-- Counts every holder directly, independent of the block table.
function live_references(b: block_t): reference_count_t;
var n: reference_count_t;
begin
  n := 0;
  for i: window_index_t do
    if i < window_count then
      if window[i].state = DONE then
        if window[i].slot.block = b then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for q: queue_index_t do
    if q < queue_count then
      for c: corner_t do
        if queue[q].slots[c].block = b then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  for f: flight_index_t do
    if f < flight_count then
      for c: corner_t do
        if flight[f].blocks[c] = b then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function holds_vertex(s: slot_t; v: vertex_t): boolean;
begin
  if isundefined(contents[s.block][s.lane]) then
    return false;
  endif;
  if blocks[s.block].phase != COMPLETE & s.lane >= blocks[s.block].lanes then
    return false;
  endif;
  return contents[s.block][s.lane] = v;
end;

-- Slot contents that no tag or holder names can never be read again, so we forget them.
procedure forget_dead_contents();
var named: array [block_t] of array [lane_t] of boolean;
begin
  for b: block_t do
    for l: lane_t do
      named[b][l] := false;
    endfor;
  endfor;
  for v: vertex_t do
    if tags[v].valid then
      named[tags[v].slot.block][tags[v].slot.lane] := true;
    endif;
  endfor;
  for i: window_index_t do
    if i < window_count then
      if window[i].state = DONE then
        named[window[i].slot.block][window[i].slot.lane] := true;
      endif;
    endif;
  endfor;
  for q: queue_index_t do
    if q < queue_count then
      for c: corner_t do
        named[queue[q].slots[c].block][queue[q].slots[c].lane] := true;
      endfor;
    endif;
  endfor;
  for b: block_t do
    for l: lane_t do
      if !named[b][l] then
        undefine contents[b][l];
      endif;
    endfor;
  endfor;
end;

-- The corners of a queued triangle are kept in slot order, because the order of corners
-- changes nothing in the protocol and would only multiply states.
procedure sort_corners(var t: triangle_t);
var slot: slot_t; vertex: vertex_t;
begin
  for pass: 0..1 do
    for c: 0..1 do
      if t.slots[c].block * NUM_LANES + t.slots[c].lane
         > t.slots[c + 1].block * NUM_LANES + t.slots[c + 1].lane then
        slot := t.slots[c];
        vertex := t.vertices[c];
        t.slots[c] := t.slots[c + 1];
        t.vertices[c] := t.vertices[c + 1];
        t.slots[c + 1] := slot;
        t.vertices[c + 1] := vertex;
      endif;
    endfor;
  endfor;
end;

-- MESSAGES TO THE BLOCK TABLE

procedure send_close(b: block_t; lanes: lane_count_t);
begin
  if blocks[b].phase != OPEN | lanes = 0 | lanes != blocks[b].lanes then
    error "close to a block that is not open with that lane count";
  endif;
  if close_count = NUM_BLOCKS then
    error "close FIFO overflow";
  endif;
  blocks[b].phase := CLOSED;
  close_fifo[close_count].block := b;
  close_fifo[close_count].lanes := lanes;
  close_count := close_count + 1;
  open_valid := false;
end;

procedure send_open(b: block_t);
begin
  if !is_free(b) then
    error "open of a block that is not free";
  endif;
  if live_references(b) != 0 then
    error "ownership: open of a block that a live entry or triangle names";
  endif;
  blocks[b].phase := OPEN;
  blocks[b].lanes := 0;
  for l: lane_t do
    undefine contents[b][l];
  endfor;

  -- generation moves on
  for v: vertex_t do
    if tags[v].valid then
      if tags[v].slot.block = b then
        tags[v].valid := false;
        undefine tags[v].slot;
      endif;
    endif;
  endfor;
  open_valid := true;
  open_block := b;
end;

procedure send_fill(b: block_t; v: vertex_t; var slot: slot_t);
var l: lane_t;
begin
  if blocks[b].phase != OPEN | blocks[b].lanes = NUM_LANES then
    error "fill to a block that is not open";
  endif;
  l := blocks[b].lanes;
  contents[b][l] := v;
  blocks[b].lanes := blocks[b].lanes + 1;
  slot.block := b;
  slot.lane := l;
  tags[v].valid := true;
  tags[v].slot := slot;
  blocks[b].window_refs := blocks[b].window_refs + 1;

  -- full block
  cover "close of a full block" blocks[b].lanes = NUM_LANES;
  if blocks[b].lanes = NUM_LANES then
    send_close(b, NUM_LANES);
  endif;
end;

procedure send_pin(b: block_t);
begin
  if !is_free(b) then
    error "pin of a block that is not free";
  endif;
  blocks[b].window_refs := blocks[b].window_refs + 1;
end;

procedure send_reference(b: block_t);
begin
  if is_free(b) then
    error "plain reference to a free block";
  endif;
  blocks[b].window_refs := blocks[b].window_refs + 1;
end;

procedure send_window_release(b: block_t);
begin
  if blocks[b].window_refs = 0 then
    error "window release without a reference";
  endif;
  blocks[b].window_refs := blocks[b].window_refs - 1;
end;

procedure send_hold(b: block_t);
begin
  if blocks[b].phase = OPEN & blocks[b].lanes = 0 then
    error "hold of an empty block";
  endif;
  blocks[b].held := blocks[b].held + 1;
end;

procedure send_credit_release(b: block_t);
begin
  if blocks[b].held = 0 then
    error "credit release without a hold";
  endif;
  blocks[b].held := blocks[b].held - 1;
end;

procedure send_dispatch(b: block_t; lanes: lane_count_t);
begin
  if blocks[b].phase != CLOSED | blocks[b].lanes != lanes then
    error "dispatch of a block that is not closed";
  endif;
  blocks[b].phase := SHADING;
end;

procedure send_completion(b: block_t);
begin
  if blocks[b].phase != SHADING then
    error "completion for a block that is not shading";
  endif;
  blocks[b].phase := COMPLETE;
  blocks[b].lanes := 0;
end;

-- LOOKUP

function lookup_kind(i: window_index_t): lookup_kind_t;
var v: vertex_t; b: block_t;
begin
  v := window[i].vertex;
  if window[i].epoch != 0 | !tags[v].valid then
    return MISS;
  endif;
  b := tags[v].slot.block;
  if is_free(b) then
    if is_reserved(b) then
      return MISS;
    endif;
    return PIN;
  endif;
  return HIT;
end;

-- A miss without an open block and without a free block stalls.
function can_resolve(i: window_index_t): boolean;
begin
  if lookup_kind(i) != MISS then
    return true;
  endif;
  return open_valid | next_block() != NUM_BLOCKS;
end;

function triangles_ahead(): rank_t;
begin
  return window_count / 3 + queue_count;
end;

-- RESET

startstate "reset"
begin
  for b: block_t do
    blocks[b].phase := COMPLETE;
    blocks[b].lanes := 0;
    blocks[b].window_refs := 0;
    blocks[b].held := 0;
  endfor;
  undefine contents;
  for v: vertex_t do
    tags[v].valid := false;
    undefine tags[v].slot;
  endfor;
  open_valid := false;
  open_block := NUM_BLOCKS - 1;
  undefine window;
  window_count := 0;
  input_epoch := 0;
  undefine queue;
  queue_count := 0;
  undefine flight;
  flight_count := 0;
  undefine close_fifo;
  close_count := 0;
end;

-- INDEX STREAM

-- A triangle enters the window whole. Entering one index at a time adds only interleavings of
-- pushes with lookups of older entries, which commute.
ruleset v0: vertex_t; v1: vertex_t; v2: vertex_t; last: boolean do
  rule "push triangle"
    window_count + 3 <= WINDOW
  ==>
  var i: window_index_t;
  begin
    for c: corner_t do
      i := window_count + c;
      window[i].state := PENDING;
      window[i].vertex := (c = 0 ? v0 : (c = 1 ? v1 : v2));
      window[i].epoch := input_epoch;
      window[i].last := (c = 2 & last);
      window[i].rank := triangles_ahead();
      undefine window[i].slot;
    endfor;
    window_count := window_count + 3;

    -- next draw
    if last then
      input_epoch := 1;
    endif;
  end;
end;

-- TAG LOOKUP AND ALLOCATION

-- Lookups of the head epoch resolve in any order, because four banks may reorder them.
ruleset i: window_index_t do
  rule "lookup"
    i < window_count
    & window[i].state = PENDING
    & window[i].epoch = window[0].epoch
    & can_resolve(i)
  ==>
  var b: block_or_none_t; slot: slot_t; kind: lookup_kind_t; v: vertex_t;
  begin
    v := window[i].vertex;

    -- epoch change flushes every tag
    cover "epoch flush" window[i].epoch != 0;
    if window[i].epoch != 0 then
      for u: vertex_t do
        tags[u].valid := false;
        undefine tags[u].slot;
      endfor;
      for k: window_index_t do
        if k < window_count then window[k].epoch := 0; endif;
      endfor;
      input_epoch := 0;
    endif;

    kind := lookup_kind(i);
    cover "pin of a free block" kind = PIN;
    cover "hit on a block in use" kind = HIT;
    cover "hit on the reserved next block made a miss"
      !RESERVE_NEXT | (kind = MISS & window[i].epoch = 0 & tags[v].valid);
    if kind = MISS then
      if !open_valid then
        b := next_block();
        send_open(b);
      endif;
      send_fill(open_block, v, slot);
    else
      slot := tags[v].slot;
      if kind = PIN then
        send_pin(slot.block);
      else
        send_reference(slot.block);
      endif;
    endif;

    if !holds_vertex(slot, v) then
      error "data: lookup result names a slot of another vertex";
    endif;
    window[i].state := DONE;
    window[i].slot := slot;
    forget_dead_contents();
  end;
end;

rule "timeout close"
  open_valid & blocks[open_block].lanes > 0
==>
begin
  send_close(open_block, blocks[open_block].lanes);
end;

-- ASSEMBLY

rule "assemble"
  window_count >= 3
  & window[0].state = DONE & window[1].state = DONE & window[2].state = DONE
  & queue_count < QUEUE_DEPTH
==>
var t: triangle_t; last: boolean;
begin
  for c: corner_t do
    if !holds_vertex(window[c].slot, window[c].vertex) then
      error "data: triangle leaves the window naming a slot of another vertex";
    endif;
    t.slots[c] := window[c].slot;
    t.vertices[c] := window[c].vertex;
    send_window_release(window[c].slot.block);
    send_hold(window[c].slot.block);
  endfor;
  t.rank := window[0].rank;
  last := window[2].last;
  sort_corners(t);
  queue[queue_count] := t;
  queue_count := queue_count + 1;

  for i: window_index_t do
    if i + 3 < window_count then
      window[i] := window[i + 3];
    endif;
  endfor;
  for i: window_index_t do
    if i + 3 >= window_count then
      undefine window[i];
    endif;
  endfor;
  window_count := window_count - 3;

  -- end of draw
  cover "close at the end of a draw" last & open_valid;
  if last & open_valid then
    send_close(open_block, blocks[open_block].lanes);
  endif;
  forget_dead_contents();
end;

-- PRIMITIVE QUEUE AND SETUP CREDITS

rule "send triangle"
  queue_count > 0
  & flight_count < PRIM_CREDITS
  & blocks[queue[0].slots[0].block].phase = COMPLETE
  & blocks[queue[0].slots[1].block].phase = COMPLETE
  & blocks[queue[0].slots[2].block].phase = COMPLETE
==>
var t: triangle_t;
begin
  t := queue[0];
  for c: corner_t do
    if !holds_vertex(t.slots[c], t.vertices[c]) then
      error "data: triangle sent naming a slot of another vertex";
    endif;
    if blocks[t.slots[c].block].phase != COMPLETE then
      error "data: triangle sent naming a slot that is not shaded";
    endif;
  endfor;
  for c: corner_t do
    flight[flight_count].blocks[c] := t.slots[c].block;
  endfor;
  if t.rank != 0 then
    error "order: triangle sent ahead of an older one";
  endif;
  flight_count := flight_count + 1;

  for q: queue_index_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
      queue[q].rank := queue[q].rank - 1;
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  for i: window_index_t do
    if i < window_count then
      window[i].rank := window[i].rank - 1;
    endif;
  endfor;
  forget_dead_contents();
end;

rule "credit return"
  flight_count > 0
==>
begin
  for c: corner_t do
    send_credit_release(flight[0].blocks[c]);
  endfor;
  for f: flight_index_t do
    if f + 1 < flight_count then
      flight[f] := flight[f + 1];
    endif;
  endfor;
  undefine flight[flight_count - 1];
  flight_count := flight_count - 1;
end;

-- WAVE BATCHER AND CLUSTER

rule "dispatch wave"
  close_count > 0
==>
begin
  send_dispatch(close_fifo[0].block, close_fifo[0].lanes);
  for k: close_index_t do
    if k + 1 < close_count then
      close_fifo[k] := close_fifo[k + 1];
    endif;
  endfor;
  undefine close_fifo[close_count - 1];
  close_count := close_count - 1;
end;

-- The cluster returns completions in any order.
ruleset b: block_t do
  rule "completion"
    blocks[b].phase = SHADING
  ==>
  begin
    cover "completion ahead of an older wave"
      exists c: block_t do c != b & blocks[c].phase = SHADING end;
    send_completion(b);
  end;
end;

-- INVARIANTS

function references_counted(): boolean;
var window_refs: array [block_t] of window_count_t; held: array [block_t] of held_count_t;
begin
  for b: block_t do
    window_refs[b] := 0;
    held[b] := 0;
  endfor;
  for i: window_index_t do
    if i < window_count then
      if window[i].state = DONE then
        window_refs[window[i].slot.block] := window_refs[window[i].slot.block] + 1;
      endif;
    endif;
  endfor;
  for q: queue_index_t do
    if q < queue_count then
      for c: corner_t do
        held[queue[q].slots[c].block] := held[queue[q].slots[c].block] + 1;
      endfor;
    endif;
  endfor;
  for f: flight_index_t do
    if f < flight_count then
      for c: corner_t do
        held[flight[f].blocks[c]] := held[flight[f].blocks[c]] + 1;
      endfor;
    endif;
  endfor;
  for b: block_t do
    if blocks[b].window_refs != window_refs[b] | blocks[b].held != held[b] then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "block table counts every reference"
  references_counted();

invariant "ownership: every named slot still holds its vertex"
  (forall i: window_index_t do
    (i < window_count & window[i].state = DONE) -> holds_vertex(window[i].slot, window[i].vertex)
  end)
  & (forall q: queue_index_t do
    q < queue_count -> forall c: corner_t do holds_vertex(queue[q].slots[c], queue[q].vertices[c]) end
  end);

invariant "one open block"
  forall b: block_t do
    (blocks[b].phase = OPEN) = (open_valid & open_block = b)
  end;

invariant "a valid tag names a filled slot of its vertex"
  forall v: vertex_t do
    tags[v].valid -> holds_vertex(tags[v].slot, v)
  end;

cover "lookup stalls without a free block"
  exists i: window_index_t do
    i < window_count & window[i].state = PENDING & !can_resolve(i)
  end;

liveness "the slice can always drain"
  window_count = 0 & queue_count = 0 & flight_count = 0;
