-- SIZES

const
  NUM_BANKS: 1;
  NUM_SETS: 2;                -- per bank
  NUM_VERTICES: 2;
  NUM_BLOCKS: 3;
  NUM_LANES: 2;
  GEN_MOD: 2;                 -- generation width of one bit, so it wraps on every second open
  WINDOW: 3;                  -- entries
  FUNNEL_DEPTH: 2;
  INDEX_QUEUE_DEPTH: 2;
  CLOSE_DEPTH: 2;
  QUEUE_DEPTH: 1;
  PRIM_CREDITS: 1;
  OUTPUT_TRIANGLES: 2;        -- triangles out of the window whose credit has not returned
  AGE_CAP: WINDOW;            -- older than any entry that the window can still hold

-- MODEL OPTIONS

  -- With wrapping generations, a block's generation is GEN_MOD wide. Without, a block's open
  -- drops every RAM word that names it, as a generation too wide to wrap would.
  WRAPPING_GENERATIONS: false;

  -- With whole triangles, the three indices of a triangle enter the window in one cycle.
  -- Without, indices enter one a cycle, at any cycle.
  WHOLE_TRIANGLES: false;

  -- New groups start a draw or an instance, and so a new epoch. Without them, every lookup
  -- is of one epoch.
  NEW_GROUPS: true;

  -- A draw ends with a marker, whose transfer takes a credit and whose close request closes
  -- the open block.
  DRAW_ENDS: true;

  -- The drain check proves that from every state the slice can empty its window, primitive
  -- queue and credits. It costs about as much again as the search.
  DRAIN_CHECK: true;

  -- An empty group is a marker that also starts a group with no lookup (a draw with no
  -- surviving index). Without them, a marker only ends a draw.
  EMPTY_GROUPS: true;

-- DESIGN OPTIONS

  -- Each option is the fix for a counterexample of this model. Setting one to false brings
  -- back the design without that fix.

  -- Misses open the chosen next block only if it is still free in the registered state of
  -- this cycle, else S3 stalls.
  OPEN_ONLY_IF_FREE: true;

  -- The alloc sends (block, lane count) to the close FIFO after the block's last miss, and
  -- the batcher ends a wave only after that many lanes. Without it the batcher ends the wave
  -- itself on timeout with the lanes that have left the funnel.
  CLOSE_AFTER_LAST_MISS: true;

  -- Opening a block whose generation wraps to 0 flushes every tag and bypass register.
  FLUSH_ON_GENERATION_WRAP: true;

  -- The epoch advances at the first lookup entry of a new group. Without it, a group with no
  -- lookup (a marker of an empty draw) advances the epoch too, and S3 never sees it.
  EPOCH_AT_FIRST_LOOKUP: true;

  -- S3 reads the tag valid bit from the flops in its own cycle. Without it, S2 reads the bit
  -- and registers it, so a lookup one cycle behind an epoch flush sees the old bit.
  VALID_READ_IN_S3: true;

  -- A hit on the free next block, while the open block may not take every miss of the
  -- cycle, is turned into a miss.
  RESERVE_NEXT: true;

-- TYPES

type
  bank_t: 0..NUM_BANKS-1;
  set_t: 0..NUM_SETS-1;
  tag_t: 0..(NUM_VERTICES-1) / (NUM_BANKS*NUM_SETS);
  vertex_t: 0..NUM_VERTICES-1;
  block_t: 0..NUM_BLOCKS-1;
  lane_t: 0..NUM_LANES-1;
  lane_count_t: 0..NUM_LANES;
  gen_t: 0..GEN_MOD-1;
  epoch_t: 0..1;
  age_t: 0..AGE_CAP;
  window_index_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  funnel_index_t: 0..FUNNEL_DEPTH-1;
  funnel_count_t: 0..FUNNEL_DEPTH;
  index_queue_index_t: 0..INDEX_QUEUE_DEPTH-1;
  index_queue_count_t: 0..INDEX_QUEUE_DEPTH;
  close_index_t: 0..CLOSE_DEPTH-1;
  close_count_t: 0..CLOSE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  flight_index_t: 0..PRIM_CREDITS-1;
  flight_count_t: 0..PRIM_CREDITS;
  corner_t: 0..2;
  depth_t: 0..1;

  entry_kind_t: enum { LOOKUP, MARKER };
  entry_state_t: enum { PENDING, ISSUED, DONE };
  shade_t: enum { ALLOCATED, SENT, SHADED };

  slot_t: record
    block: block_t;
    lane: lane_t;
  end;

  entry_t: record
    kind: entry_kind_t;
    state: entry_state_t;
    index: vertex_t;
    epoch: epoch_t;
    last: boolean;
    leader: window_index_t;
    slot: slot_t;
    age: age_t;                -- checker only: groups started since this entry
  end;

  lookup_t: record
    valid: boolean;
    position: window_index_t;
    valid_bit: boolean;        -- registered in S2 when S3 does not read the flops
  end;

  word_t: record
    tag: tag_t;
    slot: slot_t;
    gen: gen_t;
  end;

  fill_t: record
    valid: boolean;
    set: set_t;
    tag: tag_t;
    slot: slot_t;
    gen: gen_t;
  end;

  close_t: record
    block: block_t;
    lanes: lane_count_t;
  end;

  triangle_t: record
    null: boolean;
    slots: array [corner_t] of slot_t;
  end;

  flight_t: record
    null: boolean;
    blocks: array [corner_t] of block_t;
  end;

  -- checker only: what the slot was allocated for and how far its wave has gone
  content_t: record
    index: vertex_t;
    age: age_t;
    shade: shade_t;
  end;

  state_t: record
    -- window and S1
    window: array [window_index_t] of entry_t;
    window_count: window_count_t;
    input_position: corner_t;
    input_epoch: epoch_t;
    group_pending: boolean;

    -- S3 and tag banks
    s3: array [bank_t] of lookup_t;
    s3_epoch: epoch_t;
    valid: array [bank_t] of array [set_t] of boolean;
    ram: array [bank_t] of array [set_t] of word_t;
    bypass: array [bank_t] of array [depth_t] of fill_t;
    late_write: array [bank_t] of fill_t;   -- a flushed fill still on its way to the RAM

    -- block table and alloc
    gen: array [block_t] of gen_t;
    complete: array [block_t] of boolean;
    open_valid: boolean;
    open_block: block_t;       -- also the ring pointer while no block is open
    open_lanes: lane_count_t;
    close_pending: boolean;
    close_by_timeout: boolean;
    next_valid: boolean;
    next_block: block_t;

    -- wave batcher and cluster (funnel and index queue words carry the slot for the checker)
    funnel: array [funnel_index_t] of slot_t;
    funnel_count: funnel_count_t;
    index_queue: array [index_queue_index_t] of slot_t;
    index_queue_count: index_queue_count_t;
    close_fifo: array [close_index_t] of close_t;
    close_count: close_count_t;
    sent: lane_count_t;
    at_cluster: array [block_t] of boolean;

    -- assembler, primitive queue, setup credits
    queue: array [queue_index_t] of triangle_t;
    queue_count: queue_count_t;
    flight: array [flight_index_t] of flight_t;
    flight_count: flight_count_t;

    contents: array [block_t] of array [lane_t] of content_t;
  end;

var
  st: state_t;

-- INDEX MAPPING

function bank_of(v: vertex_t): bank_t;
begin
  return v % NUM_BANKS;
end;

function set_of(v: vertex_t): set_t;
begin
  return (v / NUM_BANKS) % NUM_SETS;
end;

function tag_of(v: vertex_t): tag_t;
begin
  return v / (NUM_BANKS * NUM_SETS);
end;

-- CHECKER HELPERS

function holds(c: content_t; v: vertex_t; age: age_t): boolean;
begin
  if isundefined(c.index) then
    return false;
  endif;
  return c.index = v & c.age = age;
end;

-- Whatever can never be read again is forgotten, so that equal futures make equal states:
-- slot data that no tag, bypass register or window entry names, shading of slots that
-- nothing holds, ages that no window entry can match, RAM words that are never read, and
-- the absolute epoch value (we keep the S3 epoch at 0).
procedure canonicalise(var s: state_t);
var data_named: array [block_t] of array [lane_t] of boolean;
    wave_named: array [block_t] of array [lane_t] of boolean;
    age_live: array [age_t] of boolean;
begin
  -- epochs relative to S3
  if s.s3_epoch = 1 then
    s.s3_epoch := 0;
    s.input_epoch := 1 - s.input_epoch;
    for i: window_index_t do
      if i < s.window_count then
        s.window[i].epoch := 1 - s.window[i].epoch;
      endif;
    endfor;
  endif;

  for k: bank_t do
    for x: set_t do
      if !s.valid[k][x] & VALID_READ_IN_S3 & !isundefined(s.ram[k][x].tag) then
        undefine s.ram[k][x];
      endif;
      if s.valid[k][x] & VALID_READ_IN_S3 & isundefined(s.ram[k][x].tag)
         & !(s.bypass[k][0].valid & s.bypass[k][0].set = x)
         & !(s.bypass[k][1].valid & s.bypass[k][1].set = x) then
        s.valid[k][x] := false;
      endif;

      -- With both fixes a word of an older generation can never hit again.
      if s.valid[k][x] & VALID_READ_IN_S3 & FLUSH_ON_GENERATION_WRAP
         & !isundefined(s.ram[k][x].gen)
         & !(s.bypass[k][0].valid & s.bypass[k][0].set = x)
         & !(s.bypass[k][1].valid & s.bypass[k][1].set = x) then
        if s.ram[k][x].gen != s.gen[s.ram[k][x].slot.block] then
          s.valid[k][x] := false;
          undefine s.ram[k][x];
        endif;
      endif;
    endfor;
    for d: depth_t do
      if !s.bypass[k][d].valid & !isundefined(s.bypass[k][d].set) then
        undefine s.bypass[k][d];
        s.bypass[k][d].valid := false;
      endif;
    endfor;
    if !s.late_write[k].valid & !isundefined(s.late_write[k].set) then
      undefine s.late_write[k];
      s.late_write[k].valid := false;
    endif;
  endfor;

  for b: block_t do
    for l: lane_t do
      data_named[b][l] := false;
      wave_named[b][l] := false;
    endfor;
  endfor;
  for k: bank_t do
    for x: set_t do
      if !isundefined(s.ram[k][x].slot.block) then
        data_named[s.ram[k][x].slot.block][s.ram[k][x].slot.lane] := true;
      endif;
    endfor;
    for d: depth_t do
      if s.bypass[k][d].valid then
        data_named[s.bypass[k][d].slot.block][s.bypass[k][d].slot.lane] := true;
      endif;
    endfor;
    if s.late_write[k].valid then
      data_named[s.late_write[k].slot.block][s.late_write[k].slot.lane] := true;
    endif;
  endfor;
  for a: age_t do
    age_live[a] := (a = 0);
  endfor;
  for i: window_index_t do
    if i < s.window_count then
      if s.window[i].kind = LOOKUP then
        age_live[s.window[i].age] := true;
        if s.window[i].state = DONE then
          data_named[s.window[i].slot.block][s.window[i].slot.lane] := true;
        endif;
      endif;
    endif;
  endfor;
  for q: queue_index_t do
    if q < s.queue_count then
      if !s.queue[q].null then
        for c: corner_t do
          wave_named[s.queue[q].slots[c].block][s.queue[q].slots[c].lane] := true;
        endfor;
      endif;
    endif;
  endfor;
  for f: funnel_index_t do
    if f < s.funnel_count then
      wave_named[s.funnel[f].block][s.funnel[f].lane] := true;
    endif;
  endfor;
  for w: index_queue_index_t do
    if w < s.index_queue_count then
      wave_named[s.index_queue[w].block][s.index_queue[w].lane] := true;
    endif;
  endfor;

  for b: block_t do
    for l: lane_t do
      if !isundefined(s.contents[b][l].shade) then
        if !data_named[b][l] then
          if !isundefined(s.contents[b][l].index) then
            undefine s.contents[b][l].index;
            undefine s.contents[b][l].age;
          endif;
          if s.contents[b][l].shade = SHADED & !wave_named[b][l] then
            undefine s.contents[b][l];
          endif;
        elsif s.contents[b][l].age != AGE_CAP & !age_live[s.contents[b][l].age] then
          s.contents[b][l].age := AGE_CAP;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure age_everything(var s: state_t);
begin
  -- checker only

  for i: window_index_t do
    if i < s.window_count then
      if s.window[i].kind = LOOKUP & s.window[i].age < AGE_CAP then
        s.window[i].age := s.window[i].age + 1;
      endif;
    endif;
  endfor;
  for b: block_t do
    for l: lane_t do
      if !isundefined(s.contents[b][l].age) then
        if s.contents[b][l].age < AGE_CAP then
          s.contents[b][l].age := s.contents[b][l].age + 1;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Counts every holder of block b in the registered state. Lanes that are allocated but not
-- yet shaded count too, because their wave is still on its way.
function holders(var s: state_t; b: block_t): boolean;
begin
  for i: window_index_t do
    if i < s.window_count then
      if s.window[i].kind = LOOKUP & s.window[i].state = DONE then
        if s.window[i].slot.block = b then return true; endif;
      endif;
    endif;
  endfor;
  for q: queue_index_t do
    if q < s.queue_count then
      if !s.queue[q].null then
        for c: corner_t do
          if s.queue[q].slots[c].block = b then return true; endif;
        endfor;
      endif;
    endif;
  endfor;
  for f: flight_index_t do
    if f < s.flight_count then
      if !s.flight[f].null then
        for c: corner_t do
          if s.flight[f].blocks[c] = b then return true; endif;
        endfor;
      endif;
    endif;
  endfor;
  for l: lane_t do
    if !isundefined(s.contents[b][l].shade) then
      if s.contents[b][l].shade != SHADED then return true; endif;
    endif;
  endfor;
  return s.at_cluster[b];
end;

procedure sort_triangle(var t: triangle_t);
var slot: slot_t;
begin
  for pass: 0..1 do
    for c: 0..1 do
      if t.slots[c].block * NUM_LANES + t.slots[c].lane
         > t.slots[c + 1].block * NUM_LANES + t.slots[c + 1].lane then
        slot := t.slots[c];
        t.slots[c] := t.slots[c + 1];
        t.slots[c + 1] := slot;
      endif;
    endfor;
  endfor;
end;

-- RESET

startstate "reset"
begin
  undefine st;
  st.window_count := 0;
  st.input_position := 0;
  st.input_epoch := 0;
  st.group_pending := false;
  for k: bank_t do
    st.s3[k].valid := false;
    for x: set_t do
      st.valid[k][x] := false;
    endfor;
    for d: depth_t do
      st.bypass[k][d].valid := false;
    endfor;
    st.late_write[k].valid := false;
  endfor;
  st.s3_epoch := 0;
  for b: block_t do
    st.gen[b] := 0;
    st.complete[b] := true;
    st.at_cluster[b] := false;
  endfor;
  st.open_valid := false;
  st.open_block := NUM_BLOCKS - 1;
  st.close_pending := false;
  st.close_by_timeout := false;
  st.next_valid := true;
  st.next_block := 0;
  st.funnel_count := 0;
  st.index_queue_count := 0;
  st.close_count := 0;
  st.sent := 0;
  st.queue_count := 0;
  st.flight_count := 0;
end;

-- INDEX STREAM

-- Push 0 is none, 1 one index, 2 a marker that ends a draw.
function push_allowed(push: 0..2; v: vertex_t; start: boolean): boolean;
begin
  if push = 0 then
    return v = 0 & !start;
  elsif push = 1 then
    return !WHOLE_TRIANGLES & st.window_count < WINDOW
      & (start -> (NEW_GROUPS & st.input_position = 0));
  else
    return DRAW_ENDS & v = 0 & st.window_count < WINDOW & st.input_position = 0
      & (start -> (NEW_GROUPS & EMPTY_GROUPS));
  endif;
end;

procedure push_index(v: vertex_t; start: boolean);
var i: window_index_t;
begin
  if start then
    age_everything(st);
    st.input_epoch := 1 - st.input_epoch;
    st.group_pending := false;
  elsif st.group_pending then
    st.input_epoch := 1 - st.input_epoch;
    st.group_pending := false;
  endif;

  i := st.window_count;
  st.window[i].kind := LOOKUP;
  st.window[i].state := PENDING;
  st.window[i].index := v;
  st.window[i].epoch := st.input_epoch;
  st.window[i].last := false;
  st.window[i].age := 0;
  st.window_count := st.window_count + 1;
  st.input_position := (st.input_position + 1) % 3;
end;

procedure push_marker(start: boolean);
var i: window_index_t;
begin
  if start then
    age_everything(st);
    if EPOCH_AT_FIRST_LOOKUP then
      st.group_pending := true;
    else
      st.input_epoch := 1 - st.input_epoch;
    endif;
  endif;

  i := st.window_count;
  st.window[i].kind := MARKER;
  st.window[i].epoch := st.input_epoch;
  st.window[i].last := true;
  st.window_count := st.window_count + 1;
end;

-- CLUSTER, SETUP AND TIMEOUT

-- event 0 is none, 1 a setup credit, 2 the wave timeout, 3 + b the completion of block b
function event_allowed(event: 0..NUM_BLOCKS + 2): boolean;
begin
  if event = 0 then
    return true;
  elsif event = 1 then
    return st.flight_count > 0;
  elsif event = 2 then
    return st.open_valid & !st.close_pending
      & (CLOSE_AFTER_LAST_MISS | st.close_count < CLOSE_DEPTH);
  else
    return st.at_cluster[event - 3];
  endif;
end;

procedure completion(b: block_t);
begin
  if st.complete[b] | (st.open_valid & st.open_block = b) then
    error "completion for a block that is not closed and waiting";
  endif;
  cover "completion while another wave is at the cluster"
    exists c: block_t do c != b & st.at_cluster[c] end;
  st.complete[b] := true;
  st.at_cluster[b] := false;
  for l: lane_t do
    if !isundefined(st.contents[b][l].shade) then
      if st.contents[b][l].shade = SENT then
        st.contents[b][l].shade := SHADED;
      endif;
    endif;
  endfor;
end;

procedure credit_return();
begin
  for f: flight_index_t do
    if f + 1 < st.flight_count then
      st.flight[f] := st.flight[f + 1];
    endif;
  endfor;
  undefine st.flight[st.flight_count - 1];
  st.flight_count := st.flight_count - 1;
end;

procedure wave_timeout();
var lanes: lane_count_t;
begin
  st.close_pending := true;

  -- The batcher ends the wave with the lanes that have left the funnel.
  if !CLOSE_AFTER_LAST_MISS then
    lanes := st.open_lanes;
    for f: funnel_index_t do
      if f < st.funnel_count then
        if st.funnel[f].block = st.open_block then lanes := lanes - 1; endif;
      endif;
    endfor;
    if lanes > 0 then
      st.close_fifo[st.close_count].block := st.open_block;
      st.close_fifo[st.close_count].lanes := lanes;
      st.close_count := st.close_count + 1;
    endif;
    st.close_by_timeout := true;
  endif;
end;

-- CLOCK

-- Every decision below reads the registered state in now, and only st is written. No value
-- computed in the cycle feeds back into the hit, pin, reservation or stall decisions.
procedure clock();
var
  now: state_t;
  free: array [block_t] of boolean;
  window_ref: array [block_t] of boolean;
  held: array [block_t] of boolean;
  lookups: 0..NUM_BANKS;
  open_free: lane_count_t;
  avail: lane_count_t;
  next_ok: boolean;
  may_close: boolean;
  stall: boolean;
  epoch_change: boolean;
  flush: boolean;
  hit: array [bank_t] of boolean;
  miss: array [bank_t] of boolean;
  slot: array [bank_t] of slot_t;
  fill: array [bank_t] of fill_t;
  reserved: boolean;
  p: window_index_t;
  v: vertex_t;
  b: block_t;
  have_block: boolean;
  opened: boolean;
  alloc_block: block_t;
  alloc_lanes: lane_count_t;
  closing: boolean;
  close_lanes: lane_count_t;
  removed: 0..3;
  head_epoch: epoch_t;
  picked: boolean;
  t: triangle_t;
  found: boolean;
  word: slot_t;
  seen: array [0..16] of boolean;   -- checker only: events of this cycle for the covers
begin
  now := st;
  for e: 0..16 do
    seen[e] := false;
  endfor;

  -- BLOCK STATUS
  for c: block_t do
    window_ref[c] := false;
    held[c] := false;
  endfor;
  for i: window_index_t do
    if i < now.window_count then
      if now.window[i].kind = LOOKUP & now.window[i].state = DONE then
        window_ref[now.window[i].slot.block] := true;
      endif;
    endif;
  endfor;
  for q: queue_index_t do
    if q < now.queue_count then
      if !now.queue[q].null then
        for c: corner_t do held[now.queue[q].slots[c].block] := true; endfor;
      endif;
    endif;
  endfor;
  for f: flight_index_t do
    if f < now.flight_count then
      if !now.flight[f].null then
        for c: corner_t do held[now.flight[f].blocks[c]] := true; endfor;
      endif;
    endif;
  endfor;
  for c: block_t do
    free[c] := now.complete[c] & !window_ref[c] & !held[c] & !(now.open_valid & now.open_block = c);
  endfor;

  -- STALL
  lookups := 0;
  for k: bank_t do
    if now.s3[k].valid then lookups := lookups + 1; endif;
  endfor;
  if now.open_valid then
    open_free := NUM_LANES - now.open_lanes;
  else
    open_free := 0;
  endif;
  if now.close_pending then
    avail := 0;
  else
    avail := open_free;
  endif;
  next_ok := now.next_valid & (!OPEN_ONLY_IF_FREE | free[now.next_block]);
  may_close := now.open_valid & (now.close_pending | lookups >= open_free);
  stall := lookups > 0
    & ((lookups > avail & !next_ok)
       | FUNNEL_DEPTH - now.funnel_count < NUM_BANKS
       | (may_close & now.close_count = CLOSE_DEPTH));

  -- TAG COMPARE AND PIN-OR-MISS
  epoch_change := false;
  for k: bank_t do
    hit[k] := false;
    miss[k] := false;
    undefine slot[k];
    undefine fill[k];
    fill[k].valid := false;
    if now.s3[k].valid then
      if now.window[now.s3[k].position].epoch != now.s3_epoch then
        epoch_change := true;
      endif;
    endif;
  endfor;

  if !stall then
    for k: bank_t do
      if now.s3[k].valid then
        p := now.s3[k].position;
        v := now.window[p].index;
        if epoch_change then
          hit[k] := false;
        elsif now.bypass[k][0].valid & now.bypass[k][0].set = set_of(v) then
          hit[k] := now.bypass[k][0].tag = tag_of(v);
          slot[k] := now.bypass[k][0].slot;
          seen[1] := seen[1] | hit[k];
          seen[3] := seen[3] | !hit[k];
        elsif now.bypass[k][1].valid & now.bypass[k][1].set = set_of(v) then
          hit[k] := now.bypass[k][1].tag = tag_of(v);
          slot[k] := now.bypass[k][1].slot;
          seen[2] := seen[2] | hit[k];
          seen[3] := seen[3] | !hit[k];
        elsif (VALID_READ_IN_S3 ? now.valid[k][set_of(v)] : now.s3[k].valid_bit)
              & !isundefined(now.ram[k][set_of(v)].tag) then
          hit[k] := now.ram[k][set_of(v)].tag = tag_of(v)
                    & now.ram[k][set_of(v)].gen = now.gen[now.ram[k][set_of(v)].slot.block];
          slot[k] := now.ram[k][set_of(v)].slot;
          seen[0] := seen[0] | hit[k];
        endif;

        if hit[k] then
          b := slot[k].block;
          reserved := RESERVE_NEXT & now.next_valid & now.next_block = b
            & (open_free < NUM_BANKS | !now.open_valid | now.close_pending);
          if free[b] & reserved then
            hit[k] := false;
            seen[5] := true;
            seen[14] := seen[14] | !now.open_valid;
            seen[15] := seen[15] | now.close_pending;
            seen[16] := seen[16] | (now.open_valid & !now.close_pending);
          elsif free[b] then
            seen[4] := true;
          endif;
        endif;

        if hit[k] then
          if !holds(now.contents[slot[k].block][slot[k].lane], v, now.window[p].age) then
            error "hit names a slot that does not hold this vertex of the current epoch";
          endif;
        else
          miss[k] := true;
          undefine slot[k];
        endif;
      endif;
    endfor;
  endif;

  -- ALLOCATION
  closing := false;
  close_lanes := 0;
  opened := false;
  have_block := false;
  if now.open_valid then
    if now.close_pending then
      if now.close_count < CLOSE_DEPTH then
        closing := true;
        close_lanes := now.open_lanes;
      endif;
    else
      have_block := true;
      alloc_block := now.open_block;
      alloc_lanes := now.open_lanes;
    endif;
  endif;

  for k: bank_t do
    if miss[k] then
      -- the open block filled up with an earlier miss of this cycle
      if have_block & alloc_lanes = NUM_LANES then
        closing := true;
        close_lanes := NUM_LANES;
        have_block := false;
      endif;

      if !have_block then
        if opened then
          error "two blocks opened in one cycle";
        endif;
        if !now.next_valid then
          error "allocation without a next block";
        endif;
        b := now.next_block;

        -- ownership
        if holders(now, b) then
          error "ownership: a block opens while a window entry, triangle or wave still holds it";
        endif;
        for j: bank_t do
          if hit[j] then
            if slot[j].block = b then
              error "ownership: a block opens in the cycle that a hit names it";
            endif;
          endif;
        endfor;
        opened := true;
        have_block := true;
        alloc_block := b;
        alloc_lanes := 0;
      endif;

      slot[k].block := alloc_block;
      slot[k].lane := alloc_lanes;
      alloc_lanes := alloc_lanes + 1;
      v := now.window[now.s3[k].position].index;
      fill[k].valid := true;
      fill[k].set := set_of(v);
      fill[k].tag := tag_of(v);
      fill[k].slot := slot[k];
    endif;
  endfor;

  if have_block & alloc_lanes = NUM_LANES then
    if opened then
      error "a new block filled in one cycle";
    endif;
    closing := true;
    close_lanes := NUM_LANES;
    have_block := false;
  endif;

  -- NEXT STATE: BLOCK TABLE
  if closing then
    for f: funnel_index_t do
      if f < now.funnel_count then
        seen[12] := seen[12] | now.funnel[f].block = now.open_block;
      endif;
    endfor;
    if CLOSE_AFTER_LAST_MISS | !now.close_by_timeout then
      st.close_fifo[st.close_count].block := now.open_block;
      st.close_fifo[st.close_count].lanes := close_lanes;
      st.close_count := st.close_count + 1;
    endif;
    st.close_pending := false;
    st.close_by_timeout := false;
  endif;

  flush := !stall & epoch_change;
  seen[8] := flush;
  if opened then
    if WRAPPING_GENERATIONS then
      st.gen[alloc_block] := (now.gen[alloc_block] + 1) % GEN_MOD;
    endif;
    st.complete[alloc_block] := false;
    st.open_valid := true;
    st.open_block := alloc_block;
    st.open_lanes := alloc_lanes;
    for l: lane_t do
      undefine st.contents[alloc_block][l];
    endfor;
    if st.gen[alloc_block] = 0 & FLUSH_ON_GENERATION_WRAP & WRAPPING_GENERATIONS then
      flush := true;
      seen[9] := true;
    endif;
  elsif have_block then
    st.open_lanes := alloc_lanes;
  elsif closing then
    st.open_valid := false;
    undefine st.open_lanes;
  endif;

  for k: bank_t do
    if fill[k].valid then
      fill[k].gen := st.gen[fill[k].slot.block];
      p := now.s3[k].position;
      st.contents[fill[k].slot.block][fill[k].slot.lane].index := now.window[p].index;
      st.contents[fill[k].slot.block][fill[k].slot.lane].age := now.window[p].age;
      st.contents[fill[k].slot.block][fill[k].slot.lane].shade := ALLOCATED;
    endif;
  endfor;

  -- next block, from the registered state only
  st.next_valid := false;
  undefine st.next_block;
  found := false;
  for step: 1..NUM_BLOCKS do
    b := (now.open_block + step) % NUM_BLOCKS;
    if !found & free[b] then
      found := true;
      st.next_valid := true;
      st.next_block := b;
    endif;
  endfor;

  -- NEXT STATE: TAG BANKS
  -- A fill reaches the RAM one cycle after S3, and a read issued by S2 in that cycle still
  -- returns the old word, so the bypass covers the fills of the last two advancing cycles.
  for k: bank_t do
    if now.late_write[k].valid then
      st.ram[k][now.late_write[k].set].tag := now.late_write[k].tag;
      st.ram[k][now.late_write[k].set].slot := now.late_write[k].slot;
      st.ram[k][now.late_write[k].set].gen := now.late_write[k].gen;
      st.late_write[k].valid := false;
    endif;
  endfor;
  if !stall then
    if epoch_change then
      for k: bank_t do
        if now.s3[k].valid then
          st.s3_epoch := now.window[now.s3[k].position].epoch;
        endif;
      endfor;
    endif;
    for k: bank_t do
      if now.bypass[k][1].valid then
        st.ram[k][now.bypass[k][1].set].tag := now.bypass[k][1].tag;
        st.ram[k][now.bypass[k][1].set].slot := now.bypass[k][1].slot;
        st.ram[k][now.bypass[k][1].set].gen := now.bypass[k][1].gen;
      endif;
      st.bypass[k][1] := now.bypass[k][0];
      st.bypass[k][0] := fill[k];
    endfor;
    if flush then
      for k: bank_t do
        for x: set_t do
          st.valid[k][x] := false;
        endfor;
        if st.bypass[k][1].valid & !VALID_READ_IN_S3 then
          st.late_write[k] := st.bypass[k][1];
        endif;
        st.bypass[k][1].valid := false;
      endfor;
    endif;
    for k: bank_t do
      if fill[k].valid then
        st.valid[k][fill[k].set] := true;
      endif;
    endfor;
  endif;

  -- unbounded generation
  if opened & !WRAPPING_GENERATIONS then
    for k: bank_t do
      for x: set_t do
        if !isundefined(st.ram[k][x].slot.block) then
          if st.ram[k][x].slot.block = alloc_block then
            undefine st.ram[k][x];
          endif;
        endif;
      endfor;
    endfor;
  endif;

  -- NEXT STATE: WINDOW RESULTS
  if !stall then
    for k: bank_t do
      if now.s3[k].valid then
        for i: window_index_t do
          if i < now.window_count then
            if now.window[i].kind = LOOKUP & now.window[i].state = ISSUED then
              if now.window[i].leader = now.s3[k].position then
                st.window[i].state := DONE;
                st.window[i].slot := slot[k];
                undefine st.window[i].leader;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- NEXT STATE: S2 PICK AND MERGE
  if !stall then
    for k: bank_t do
      st.s3[k].valid := false;
      undefine st.s3[k].position;
      undefine st.s3[k].valid_bit;
    endfor;
    if now.window_count > 0 then
      head_epoch := now.window[0].epoch;
      for k: bank_t do
        picked := false;
        for i: window_index_t do
          if !picked & i < now.window_count then
            if now.window[i].kind = LOOKUP & now.window[i].state = PENDING
               & now.window[i].epoch = head_epoch & bank_of(now.window[i].index) = k then
              picked := true;
              st.s3[k].valid := true;
              st.s3[k].position := i;
              if !VALID_READ_IN_S3 then
                st.s3[k].valid_bit := now.valid[k][set_of(now.window[i].index)];
              endif;
              for j: window_index_t do
                if j < now.window_count then
                  if now.window[j].kind = LOOKUP & now.window[j].state = PENDING
                     & now.window[j].epoch = head_epoch
                     & now.window[j].index = now.window[i].index then
                    st.window[j].state := ISSUED;
                    st.window[j].leader := i;
                    seen[10] := seen[10] | j != i;
                  endif;
                endif;
              endfor;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endif;

  -- NEXT STATE: ASSEMBLER
  removed := 0;
  if now.window_count > 0 then
    if now.window[0].kind = MARKER then
      if !now.window[0].last then
        removed := 1;
      elsif now.queue_count < QUEUE_DEPTH
            & now.queue_count + now.flight_count < OUTPUT_TRIANGLES then
        removed := 1;
        st.queue[st.queue_count].null := true;
        seen[11] := true;
        st.queue_count := st.queue_count + 1;
      endif;
    elsif now.window_count >= 3 & now.queue_count < QUEUE_DEPTH
          & now.queue_count + now.flight_count < OUTPUT_TRIANGLES then
      if now.window[0].state = DONE & now.window[1].state = DONE & now.window[2].state = DONE then
        removed := 3;
        t.null := false;
        for c: corner_t do
          if !holds(now.contents[now.window[c].slot.block][now.window[c].slot.lane],
                    now.window[c].index, now.window[c].age) then
            error "triangle leaves the window naming a slot of another vertex";
          endif;
          t.slots[c] := now.window[c].slot;
        endfor;
        sort_triangle(t);
        st.queue[st.queue_count] := t;
        st.queue_count := st.queue_count + 1;
      endif;
    endif;

    -- end of draw
    if removed > 0 then
      if now.window[removed - 1].last & st.open_valid & !st.close_pending then
        st.close_pending := true;
      endif;
    endif;
  endif;
  if removed > 0 then
    for i: window_index_t do
      if i + removed < now.window_count then
        st.window[i] := st.window[i + removed];
        if st.window[i].kind = LOOKUP then
          if st.window[i].state = ISSUED then
            st.window[i].leader := st.window[i].leader - removed;
          endif;
        endif;
      endif;
    endfor;
    for i: window_index_t do
      if i + removed >= now.window_count & i < now.window_count then
        undefine st.window[i];
      endif;
    endfor;
    st.window_count := now.window_count - removed;
    for k: bank_t do
      if st.s3[k].valid then
        st.s3[k].position := st.s3[k].position - removed;
      endif;
    endfor;
  endif;

  -- NEXT STATE: PRIMITIVE QUEUE
  if now.queue_count > 0 & now.flight_count < PRIM_CREDITS then
    t := now.queue[0];
    if t.null
       | (now.complete[t.slots[0].block] & now.complete[t.slots[1].block]
          & now.complete[t.slots[2].block]) then
      if !t.null then
        for c: corner_t do
          if isundefined(now.contents[t.slots[c].block][t.slots[c].lane].shade) then
            error "triangle sent naming a slot that lost its vertex";
          endif;
          if now.contents[t.slots[c].block][t.slots[c].lane].shade != SHADED then
            error "triangle sent naming a slot that is not shaded";
          endif;
        endfor;
      endif;
      st.flight[st.flight_count].null := t.null;
      for c: corner_t do
        if t.null then
          undefine st.flight[st.flight_count].blocks[c];
        else
          st.flight[st.flight_count].blocks[c] := t.slots[c].block;
        endif;
      endfor;
      st.flight_count := st.flight_count + 1;
      for q: queue_index_t do
        if q + 1 < st.queue_count then
          st.queue[q] := st.queue[q + 1];
        endif;
      endfor;
      undefine st.queue[st.queue_count - 1];
      st.queue_count := st.queue_count - 1;
    endif;
  endif;

  -- NEXT STATE: WAVE BATCHER
  -- one lane of the head wave
  if now.close_count > 0 & now.index_queue_count > 0 then
    word := now.index_queue[0];
    if word.block != now.close_fifo[0].block | word.lane != now.sent then
      error "dispatch sends a lane under another slot";
    endif;
    if now.contents[word.block][word.lane].shade != ALLOCATED then
      error "dispatch of a lane that is not waiting";
    endif;
    st.contents[word.block][word.lane].shade := SENT;
    for w: index_queue_index_t do
      if w + 1 < now.index_queue_count then
        st.index_queue[w] := now.index_queue[w + 1];
      endif;
    endfor;
    undefine st.index_queue[now.index_queue_count - 1];
    st.index_queue_count := now.index_queue_count - 1;
    if now.sent + 1 = now.close_fifo[0].lanes then
      st.at_cluster[now.close_fifo[0].block] := true;
      st.sent := 0;
      for x: close_index_t do
        if x + 1 < st.close_count then
          st.close_fifo[x] := st.close_fifo[x + 1];
        endif;
      endfor;
      undefine st.close_fifo[st.close_count - 1];
      st.close_count := st.close_count - 1;
    else
      st.sent := now.sent + 1;
    endif;
  endif;

  -- funnel to index queue, one word a cycle
  if now.funnel_count > 0 & st.index_queue_count < INDEX_QUEUE_DEPTH then
    st.index_queue[st.index_queue_count] := now.funnel[0];
    st.index_queue_count := st.index_queue_count + 1;
    for f: funnel_index_t do
      if f + 1 < now.funnel_count then
        st.funnel[f] := now.funnel[f + 1];
      endif;
    endfor;
    undefine st.funnel[now.funnel_count - 1];
    st.funnel_count := now.funnel_count - 1;
  endif;

  -- this cycle's misses, in bank order
  for k: bank_t do
    if fill[k].valid then
      if st.funnel_count = FUNNEL_DEPTH then
        error "funnel overflow";
      endif;
      st.funnel[st.funnel_count] := fill[k].slot;
      st.funnel_count := st.funnel_count + 1;
    endif;
  endfor;

  -- COVERS
  seen[6] := lookups > 0 & lookups > avail & now.next_valid & !free[now.next_block];
  seen[7] := lookups > 0 & (FUNNEL_DEPTH - now.funnel_count < NUM_BANKS
                            | (may_close & now.close_count = CLOSE_DEPTH));
  seen[13] := opened & lookups > 1 & (exists k: bank_t do hit[k] end);
  cover "hit from the RAM" seen[0];
  cover "hit from the newer bypass register" seen[1] | WHOLE_TRIANGLES;
  cover "hit from the older bypass register" seen[2] | WHOLE_TRIANGLES;
  cover "bypass register of the set with another index"
    seen[3] | NUM_VERTICES <= NUM_BANKS * NUM_SETS;
  cover "pin of a free block" seen[4];
  cover "hit on the reserved next block made a miss" seen[5] | !RESERVE_NEXT;
  cover "reserved while no block is open" seen[14] | !RESERVE_NEXT;
  cover "reserved while a close is pending" seen[15] | !RESERVE_NEXT;
  cover "reserved while the open block is nearly full" seen[16] | !RESERVE_NEXT | NUM_BANKS = 1;
  cover "stall on a next block that is no longer free" seen[6];
  cover "stall on a full funnel or close FIFO" seen[7] | NUM_BANKS = 1;
  cover "epoch flush" seen[8] | !NEW_GROUPS;
  cover "generation wrap flush" seen[9] | !WRAPPING_GENERATIONS | !FLUSH_ON_GENERATION_WRAP;
  cover "merge of a duplicate index" seen[10];
  cover "end of draw without a triangle" seen[11] | !DRAW_ENDS;
  cover "close while misses of the block are in the funnel" seen[12];
  cover "hit and open in one cycle" seen[13] | NUM_BANKS = 1;

  canonicalise(st);
end;

-- CYCLE

-- One rule is one clock cycle. The inputs of the cycle (a pushed window entry, and one of a
-- setup credit, a wave timeout or a completion) reach the registered state at the edge
-- that starts it.
procedure apply_event(event: 0..NUM_BLOCKS + 2);
begin
  if event = 1 then
    credit_return();
  elsif event = 2 then
    wave_timeout();
  elsif event >= 3 then
    completion(event - 3);
  endif;
end;

ruleset push: 0..2; v: vertex_t; start: boolean; event: 0..NUM_BLOCKS + 2 do
  rule "cycle"
    push_allowed(push, v, start) & event_allowed(event)
  ==>
  begin
    if push = 1 then
      push_index(v, start);
    elsif push = 2 then
      push_marker(start);
    endif;
    apply_event(event);
    clock();
  end;
end;

-- The triangle is numbered in base NUM_VERTICES, first index in the low digit.
ruleset triangle: 0..NUM_VERTICES * NUM_VERTICES * NUM_VERTICES - 1; start: boolean;
        event: 0..NUM_BLOCKS + 2 do
  rule "cycle with a triangle"
    WHOLE_TRIANGLES & st.window_count + 3 <= WINDOW & (start -> NEW_GROUPS)
    & event_allowed(event)
  ==>
  begin
    push_index(triangle % NUM_VERTICES, start);
    push_index((triangle / NUM_VERTICES) % NUM_VERTICES, false);
    push_index(triangle / (NUM_VERTICES * NUM_VERTICES), false);
    apply_event(event);
    clock();
  end;
end;

-- INVARIANTS

invariant "S3 holds lookups of one epoch"
  forall j: bank_t do forall k: bank_t do
    (st.s3[j].valid & st.s3[k].valid)
    -> st.window[st.s3[j].position].epoch = st.window[st.s3[k].position].epoch
  end end;

invariant "an open block holds lanes and has room"
  st.open_valid -> (st.open_lanes > 0 & st.open_lanes < NUM_LANES & !st.complete[st.open_block]);

liveness "the slice can always drain"
  !DRAIN_CHECK | (st.window_count = 0 & st.queue_count = 0 & st.flight_count = 0);
