-- SIZES
const
  LINE_COUNT: 5;          -- all lines map to set 0
  WAY_COUNT: 4;
  BUFFER_COUNT: 2;
  ENTRY_COUNT: 3;         -- miss-table entries
  PENDING_DEPTH: 3;       -- two buffers and three pending lines can meet the way limit
  QUEUE_DEPTH: 2;         -- request queue, boundary register folded in
  RR_DEPTH: 4;            -- two kept free, as in the full-size queue
  RESPONSE_DEPTH: 6;
  FLIGHT_DEPTH: 2;        -- requests inside the remote fabric
  WALK_SETS: 2;           -- sets visited by the shootdown walk
  REQUEST_COUNT: 3;       -- host reads, writes, the marker and the BIST start in one run
  STALL_COUNT: 2;         -- cycles in which the environment may hold back
  QUIET_LIMIT: 6;         -- cycles without progress before a livelock is reported
  OLD_LINE: 0;            -- the one line of the remapped pool page

  -- FAULT selects one broken rule for make model-broken and is 0 in the real model.
  --   1 a write takes one tag cycle, so the next lookup follows at once
  --   2 an install ignores the stale flag
  --   3 an install writes tag and data at the same edge
  --   4 an install may take the slot after a write's lookup
  --   5 a stale buffer is never freed
  --   6 busy buffers are marked stale only at the edge that starts BIST
  --   7 the writes-ahead count misses a transfer at the marker's edge
  --   8 a new line's victim skips only the ways of busy buffers, not of pending lines
  FAULT: 0;

type
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  buffer_t: 0..BUFFER_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  tag_t: 0..REQUEST_COUNT-1;
  count_t: 0..REQUEST_COUNT;
  beat_t: 0..1;
  value_t: 1..REQUEST_COUNT+2*LINE_COUNT;   -- tag + 1 of a write, or one reset value per line and beat
  data_t: array[beat_t] of value_t;
  way_mask_t: array[way_t] of boolean;

  op_t: enum {OP_READ, OP_WRITE, OP_MARKER};
  request_t: record
    op: op_t;
    line: line_t;
    beat: beat_t;
    tag: tag_t;
  end;
  queue_t: record
    count: 0..QUEUE_DEPTH;
    item: array[0..QUEUE_DEPTH-1] of request_t;
  end;

  t_kind_t: enum {T_NONE, T_READ, T_WRITE, T_MARKER, T_INSTALL, T_WALK};
  t_stage_t: record
    kind: t_kind_t;
    line: line_t;
    beat: beat_t;
    tag: tag_t;
    hit: way_mask_t;          -- from the tag read at the slot
    valid: way_mask_t;
    buffer: buffer_t;
  end;

  hit_kind_t: enum {HIT_NONE, HIT_ARRAY, HIT_BUFFER};
  hit_stage_t: record
    kind: hit_kind_t;
    beat: beat_t;
    tag: tag_t;
    buffer: buffer_t;
    data: data_t;             -- array hits only, a buffer is read in S
  end;

  tag_entry_t: record
    valid: boolean;
    line: line_t;
  end;

  buffer_state_t: record
    busy: boolean;
    line: line_t;
    critical: beat_t;
    landed: array[beat_t] of boolean;
    data: data_t;
    stale: boolean;
    installing: boolean;
    victim: way_t;
  end;

  pending_t: record
    line: line_t;
    critical: beat_t;
    victim: way_t;
  end;
  pending_fifo_t: record
    count: 0..PENDING_DEPTH;
    item: array[0..PENDING_DEPTH-1] of pending_t;
  end;

  entry_state_t: record
    valid: boolean;
    tag: tag_t;
    line: line_t;
    beat: beat_t;
    to_buffer: boolean;       -- else linked to the pending line of its line
    buffer: buffer_t;
    first_sent: boolean;
  end;

  pick_t: record
    valid: boolean;
    buffer: buffer_t;
    beat: beat_t;
    tag: tag_t;
  end;

  remote_kind_t: enum {FETCH, WRITE};
  remote_t: record
    kind: remote_kind_t;
    line: line_t;
    beat: beat_t;
    buffer: buffer_t;
    tag: tag_t;
  end;
  rr_queue_t: record
    count: 0..RR_DEPTH;
    item: array[0..RR_DEPTH-1] of remote_t;
  end;

  fill_in_t: record
    valid: boolean;
    buffer: buffer_t;
    beat: beat_t;
    value: value_t;
  end;

  bist_state_t: enum {BIST_OFF, BIST_DRAIN, BIST_DONE};

  bank_t: record
    queue: queue_t;
    t: t_stage_t;
    d: hit_stage_t;               -- hit_ahead, with the read data register
    s: hit_stage_t;               -- hit_valid
    tags: array[way_t] of tag_entry_t;
    data: array[way_t] of data_t;
    buffers: array[buffer_t] of buffer_state_t;
    pending: pending_fifo_t;
    entries: array[entry_t] of entry_state_t;
    install_request: boolean;
    install_buffer: buffer_t;
    pick: pick_t;                 -- reply pick register (R2)
    reply_wait: boolean;
    held: 0..RESPONSE_DEPTH;      -- beats in the response queue
    reserved: 0..RESPONSE_DEPTH;
    rr: rr_queue_t;
    rr_reserved: 0..1;
    sd_active: boolean;
    sd_walk: 0..WALK_SETS;        -- next set to read, WALK_SETS when the walk has ended
    sd_ahead: 0..RR_DEPTH;
    bist: bist_state_t;
    fill_in: fill_in_t;
    counter: way_t;               -- round-robin victim counter
  end;

  flight_t: record
    count: 0..FLIGHT_DEPTH;
    item: array[0..FLIGHT_DEPTH-1] of remote_t;
  end;

  return_t: record
    active: boolean;
    line: line_t;
    data: data_t;
    first: beat_t;
    delivered: 0..1;
  end;

  host_state_t: enum {WAITING, DONE};
  host_request_t: record
    state: host_state_t;
    write: boolean;
    line: line_t;
    beat: beat_t;
    expect: data_t;
    sent: 0..1;
  end;

  arrival_kind_t: enum {NOTHING, HOST_READ, HOST_WRITE, HOST_MARKER, HOST_BIST};

var
  -- BANK
  bank: bank_t;
  prior: bank_t;                  -- copy taken at the start of a cycle, undefined between cycles

  -- FABRIC AND MEMORY
  flight: flight_t;
  returns: array[buffer_t] of return_t;
  memory: array[line_t] of data_t;

  -- HOST AND REFERENCE
  issued: count_t;
  host: array[tag_t] of host_request_t;
  latest: array[line_t] of data_t;
  marker_sent: boolean;
  bist_level: boolean;
  bist_used: boolean;
  stalls: 0..STALL_COUNT;
  quiet: 0..QUIET_LIMIT;
  progress: boolean;              -- set within a cycle, undefined between cycles

-- FUNCTIONS ON THE PRIOR STATE
function free_entries(): 0..ENTRY_COUNT;
var
  count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: entry_t do
    if !prior.entries[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function pending_index(line: line_t): 0..PENDING_DEPTH;
begin
  for i: 0..PENDING_DEPTH-1 do
    if i < prior.pending.count & prior.pending.item[i].line = line then
      return i;
    endif;
  endfor;
  return PENDING_DEPTH;
end;

function live_buffer(line: line_t): 0..BUFFER_COUNT;
begin
  for b: buffer_t do
    if prior.buffers[b].busy & !prior.buffers[b].stale & !prior.buffers[b].installing
       & prior.buffers[b].line = line then
      return b;
    endif;
  endfor;
  return BUFFER_COUNT;
end;

function full(b: buffer_t): boolean;
begin
  return prior.buffers[b].landed[0] & prior.buffers[b].landed[1];
end;

function entry_linked(b: buffer_t): boolean;
begin
  return exists e: entry_t do
    prior.entries[e].valid & prior.entries[e].to_buffer & prior.entries[e].buffer = b
  end;
end;

function next_beat(e: entry_t): beat_t;
begin
  return prior.entries[e].first_sent ? 1 - prior.entries[e].beat : prior.entries[e].beat;
end;

function reply_ready(e: entry_t): boolean;
begin
  return prior.entries[e].valid & prior.entries[e].to_buffer
    & prior.buffers[prior.entries[e].buffer].landed[next_beat(e)];
end;

function free_beats(): 0..RESPONSE_DEPTH;
begin
  return RESPONSE_DEPTH - prior.held - prior.reserved;
end;

function reserved_way(w: way_t): boolean;
begin
  return (exists b: buffer_t do
            prior.buffers[b].busy & !prior.buffers[b].stale & prior.buffers[b].victim = w
          end)
    | (FAULT != 8 & exists i: 0..PENDING_DEPTH-1 do
         i < prior.pending.count & prior.pending.item[i].victim = w
       end);
end;

-- A read waits while WAY_COUNT new lines are in flight, counting a read in T,
-- so that every line in flight keeps a victim way of its own.
function lines_in_flight(): 0..BUFFER_COUNT+PENDING_DEPTH+1;
var
  count: 0..BUFFER_COUNT+PENDING_DEPTH+1;
begin
  count := prior.pending.count;
  for c: buffer_t do
    if prior.buffers[c].busy & !prior.buffers[c].stale then
      count := count + 1;
    endif;
  endfor;
  if prior.t.kind = T_READ then
    count := count + 1;
  endif;
  return count;
end;

-- FUNCTIONS ON THE CURRENT STATE
function victim_holders(w: way_t): 0..BUFFER_COUNT+PENDING_DEPTH;
var
  count: 0..BUFFER_COUNT+PENDING_DEPTH;
begin
  count := 0;
  for c: buffer_t do
    if bank.buffers[c].busy & !bank.buffers[c].stale & bank.buffers[c].victim = w then
      count := count + 1;
    endif;
  endfor;
  for i: 0..PENDING_DEPTH-1 do
    if i < bank.pending.count & bank.pending.item[i].victim = w then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function quiescent(): boolean;
begin
  return bank.queue.count = 0 & bank.t.kind = T_NONE & bank.d.kind = HIT_NONE & bank.s.kind = HIT_NONE
    & !bank.pick.valid & bank.pending.count = 0 & bank.rr.count = 0 & bank.held = 0
    & !bank.sd_active & bank.bist = BIST_OFF & !bist_level & !bank.fill_in.valid
    & flight.count = 0
    & !(exists e: entry_t do bank.entries[e].valid end)
    & !(exists b: buffer_t do
          returns[b].active
          | (bank.buffers[b].busy & (bank.buffers[b].stale
             | !(bank.buffers[b].landed[0] & bank.buffers[b].landed[1])))
        end);
end;

function performable(i: 0..FLIGHT_DEPTH-1): boolean;
begin
  return i < flight.count
    & !(exists j: 0..FLIGHT_DEPTH-1 do j < i & flight.item[j].line = flight.item[i].line end);
end;

-- The environment holds back at most STALL_COUNT cycles in a run and is eager otherwise.
-- A choice that makes no difference must take its last value, to avoid duplicate transitions.
function environment_ok(hold: boolean; perform: 0..FLIGHT_DEPTH; fill: 0..BUFFER_COUNT): boolean;
var
  can_perform: boolean;
  can_fill: boolean;
begin
  if (perform < FLIGHT_DEPTH & perform >= flight.count)
     | (fill < BUFFER_COUNT & !returns[fill].active)
     | (hold & stalls = 0) then
    return false;
  endif;
  can_perform := exists i: 0..FLIGHT_DEPTH-1 do performable(i) end;
  can_fill := exists b: buffer_t do returns[b].active end;

  if hold then
    return perform = FLIGHT_DEPTH & fill = BUFFER_COUNT
      & (can_perform | can_fill | bank.held > 0 | (bank.rr.count > 0 & flight.count < FLIGHT_DEPTH));
  endif;
  if can_perform then
    if perform = FLIGHT_DEPTH | !performable(perform) then return false; endif;
  elsif perform != FLIGHT_DEPTH then
    return false;
  endif;
  if can_fill then
    return fill != BUFFER_COUNT;
  endif;
  return fill = BUFFER_COUNT;
end;

function budget(): boolean;
begin
  return issued + (marker_sent ? 1 : 0) + (bist_used ? 1 : 0) < REQUEST_COUNT;
end;

function host_may_push(): boolean;
begin
  return budget() & bank.queue.count < QUEUE_DEPTH & bank.bist = BIST_OFF & !bist_level;
end;

-- PROCEDURES
procedure respond(tag: tag_t; beat: beat_t; value: value_t);
begin
  assert host[tag].state = WAITING & !host[tag].write "response to no waiting read";
  if host[tag].sent = 0 then
    assert beat = host[tag].beat "first beat is not the addressed beat";
  else
    assert beat != host[tag].beat "second beat repeats the first";
  endif;
  assert value = host[tag].expect[beat] "read returned data other than the last write before it";

  if host[tag].sent = 1 then
    host[tag].state := DONE;
    undefine host[tag].write;
    undefine host[tag].line;
    undefine host[tag].beat;
    undefine host[tag].expect;
    undefine host[tag].sent;
  else
    host[tag].sent := 1;
  endif;
  progress := true;
end;

procedure clear_buffer(b: buffer_t);
begin
  bank.buffers[b].busy := false;
  undefine bank.buffers[b].line;
  undefine bank.buffers[b].critical;
  undefine bank.buffers[b].landed;
  undefine bank.buffers[b].data;
  bank.buffers[b].stale := false;
  bank.buffers[b].installing := false;
  undefine bank.buffers[b].victim;
end;

procedure clear_entry(e: entry_t);
begin
  bank.entries[e].valid := false;
  undefine bank.entries[e].tag;
  undefine bank.entries[e].line;
  undefine bank.entries[e].beat;
  bank.entries[e].to_buffer := false;
  undefine bank.entries[e].buffer;
  bank.entries[e].first_sent := false;
end;

procedure clear_t();
begin
  bank.t.kind := T_NONE;
  undefine bank.t.line;
  undefine bank.t.beat;
  undefine bank.t.tag;
  undefine bank.t.hit;
  undefine bank.t.valid;
  undefine bank.t.buffer;
end;

procedure clear_d();
begin
  bank.d.kind := HIT_NONE;
  undefine bank.d.beat;
  undefine bank.d.tag;
  undefine bank.d.buffer;
  undefine bank.d.data;
end;

procedure clear_s();
begin
  bank.s.kind := HIT_NONE;
  undefine bank.s.beat;
  undefine bank.s.tag;
  undefine bank.s.buffer;
  undefine bank.s.data;
end;

procedure rr_push(item: remote_t);
begin
  assert bank.rr.count < RR_DEPTH "remote queue overflow";
  bank.rr.item[bank.rr.count] := item;
  bank.rr.count := bank.rr.count + 1;
  progress := true;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    bank.queue.item[i] := bank.queue.item[i + 1];
  endfor;
  undefine bank.queue.item[QUEUE_DEPTH - 1];
  bank.queue.count := bank.queue.count - 1;
  progress := true;
end;

procedure load_lookup(kind: t_kind_t; request: request_t);
begin
  bank.t.kind := kind;
  bank.t.line := request.line;
  bank.t.beat := request.beat;
  bank.t.tag := request.tag;
  for w: way_t do
    bank.t.hit[w] := prior.tags[w].valid & prior.tags[w].line = request.line;
    bank.t.valid[w] := prior.tags[w].valid;
  endfor;
  undefine bank.t.buffer;
end;

-- ONE CLOCK EDGE
-- Every stage reads prior, the state of the cycle that ends at this edge, and writes bank.
procedure clock(kind: arrival_kind_t; line: line_t; beat: beat_t;
                hold: boolean; perform: 0..FLIGHT_DEPTH; fill: 0..BUFFER_COUNT);
var
  request: request_t;
  item: remote_t;
  head: request_t;
  b: 0..BUFFER_COUNT;
  victim: way_t;
  found: boolean;
  allocated: 0..BUFFER_COUNT;
  allocated_line: line_t;
  slot_taken: boolean;
  commit: boolean;       -- the write in T takes effect at this edge
  pick_ready: boolean;
  transfer: boolean;
  beat_out: beat_t;
  first: 0..1;
begin
  prior := bank;
  progress := false;

  -- HOST REQUEST
  switch kind
  case HOST_READ, HOST_WRITE, HOST_MARKER:
    request.line := line;
    request.beat := beat;
    if kind = HOST_READ then
      request.op := OP_READ;
      host[issued].state := WAITING;
      host[issued].write := false;
      host[issued].line := line;
      host[issued].beat := beat;
      host[issued].expect := latest[line];
      host[issued].sent := 0;
      request.tag := issued;
      issued := issued + 1;
    elsif kind = HOST_WRITE then
      request.op := OP_WRITE;
      host[issued].state := WAITING;
      host[issued].write := true;
      latest[line][beat] := issued + 1;
      request.tag := issued;
      issued := issued + 1;
    else
      request.op := OP_MARKER;
      undefine request.line;
      undefine request.beat;
      undefine request.tag;
      marker_sent := true;
    endif;
    bank.queue.item[bank.queue.count] := request;
    bank.queue.count := bank.queue.count + 1;
    progress := true;
  case HOST_BIST:
    bist_level := true;
    bist_used := true;
    progress := true;
  else
  endswitch;

  -- RESPONSE PORT
  if prior.held > 0 & !hold then
    bank.held := bank.held - 1;
    progress := true;
  endif;

  -- S STAGE
  if prior.s.kind != HIT_NONE then
    assert !prior.pick.valid "hit beats and a miss reply meet at the response queue";
    if prior.s.kind = HIT_ARRAY then
      respond(prior.s.tag, prior.s.beat, prior.s.data[prior.s.beat]);
      respond(prior.s.tag, 1 - prior.s.beat, prior.s.data[1 - prior.s.beat]);
    else
      if prior.buffers[prior.s.buffer].busy then
        for k: beat_t do
          assert prior.buffers[prior.s.buffer].data[k] = prior.s.data[k] "buffer hit data changed before its select edge";
        endfor;
      endif;
      respond(prior.s.tag, prior.s.beat, prior.s.data[prior.s.beat]);
      respond(prior.s.tag, 1 - prior.s.beat, prior.s.data[1 - prior.s.beat]);
    endif;
    bank.held := bank.held + 2;
    bank.reserved := bank.reserved - 2;
    clear_s();
  endif;

  -- D STAGE
  -- S reads a hit's buffer one edge after this. The buffer may be freed at
  -- this edge (install or stale), and its registers then hold, since a fill
  -- beat writes only a busy buffer. So the line is taken here, while the
  -- buffer is still busy, and checked at S if the buffer is busy there.
  if prior.d.kind != HIT_NONE then
    bank.s := prior.d;
    if prior.d.kind = HIT_BUFFER then
      assert prior.buffers[prior.d.buffer].busy "buffer hit lost its buffer before leaving D";
      bank.s.data := prior.buffers[prior.d.buffer].data;
    endif;
    clear_d();
  endif;

  -- REPLY ENGINE, R2
  if prior.pick.valid then
    assert prior.buffers[prior.pick.buffer].landed[prior.pick.beat] "reply read a beat that has not landed";
    respond(prior.pick.tag, prior.pick.beat, prior.buffers[prior.pick.buffer].data[prior.pick.beat]);
    bank.held := bank.held + 1;
    bank.reserved := bank.reserved - 1;
    bank.pick.valid := false;
    undefine bank.pick.buffer;
    undefine bank.pick.beat;
    undefine bank.pick.tag;
  endif;

  -- FILL REGISTER TO BUFFER
  if prior.fill_in.valid then
    b := prior.fill_in.buffer;
    assert prior.buffers[b].busy & !prior.buffers[b].installing & !prior.buffers[b].landed[prior.fill_in.beat]
      "fill beat the buffer does not expect";
    bank.buffers[b].landed[prior.fill_in.beat] := true;
    bank.buffers[b].data[prior.fill_in.beat] := prior.fill_in.value;
    progress := true;
  endif;

  -- BUFFER MANAGER, ALLOCATE
  allocated := BUFFER_COUNT;
  found := false;
  if prior.pending.count > 0 & prior.t.kind != T_WRITE & prior.rr.count + prior.rr_reserved <= RR_DEPTH - 2 then
    for c: buffer_t do
      if !found & !prior.buffers[c].busy then
        found := true;
        allocated := c;
      endif;
    endfor;
  endif;
  if allocated < BUFFER_COUNT then
    allocated_line := prior.pending.item[0].line;
    bank.buffers[allocated].busy := true;
    bank.buffers[allocated].line := allocated_line;
    bank.buffers[allocated].critical := prior.pending.item[0].critical;
    bank.buffers[allocated].landed[0] := false;
    bank.buffers[allocated].landed[1] := false;
    -- The marker term covers an allocation at the very edge that ends the marker's T,
    -- which the marker's own stale marking does not see.
    bank.buffers[allocated].stale := (prior.sd_active & allocated_line = OLD_LINE)
      | (prior.t.kind = T_MARKER & allocated_line = OLD_LINE);
    bank.buffers[allocated].installing := false;
    bank.buffers[allocated].victim := prior.pending.item[0].victim;

    for e: entry_t do
      if prior.entries[e].valid & !prior.entries[e].to_buffer & prior.entries[e].line = allocated_line then
        bank.entries[e].to_buffer := true;
        bank.entries[e].buffer := allocated;
      endif;
    endfor;

    item.kind := FETCH;
    item.line := allocated_line;
    item.beat := prior.pending.item[0].critical;
    item.buffer := allocated;
    undefine item.tag;
    rr_push(item);

    for i: 0..PENDING_DEPTH-2 do
      bank.pending.item[i] := bank.pending.item[i + 1];
    endfor;
    undefine bank.pending.item[PENDING_DEPTH - 1];
    bank.pending.count := bank.pending.count - 1;
  endif;

  -- BUFFER MANAGER, FREE STALE AND REQUEST INSTALL
  found := allocated < BUFFER_COUNT;
  if !found & FAULT != 5 then
    for c: buffer_t do
      if !found & prior.buffers[c].busy & prior.buffers[c].stale & !prior.buffers[c].installing
         & full(c) & !entry_linked(c) & !(prior.pick.valid & prior.pick.buffer = c)
         & !(FAULT = 2 & prior.install_request & prior.install_buffer = c) then
        found := true;
        clear_buffer(c);
        progress := true;
      endif;
    endfor;
  endif;

  bank.install_request := false;
  undefine bank.install_buffer;
  if !found & prior.pending.count > 0 & (forall c: buffer_t do prior.buffers[c].busy end) then
    for c: buffer_t do
      if !found & (!prior.buffers[c].stale | FAULT = 2) & !prior.buffers[c].installing & full(c) & !entry_linked(c)
         & !(prior.pick.valid & prior.pick.buffer = c) then
        found := true;
        bank.install_request := true;
        bank.install_buffer := c;
      endif;
    endfor;
  endif;

  -- T STAGE
  switch prior.t.kind
  case T_READ:
    if exists w: way_t do prior.t.hit[w] end then
      -- array hit
      bank.d.kind := HIT_ARRAY;
      bank.d.beat := prior.t.beat;
      bank.d.tag := prior.t.tag;
      for w: way_t do
        if prior.t.hit[w] then
          bank.d.data := prior.data[w];
        endif;
      endfor;
    else
      b := live_buffer(prior.t.line);
      if b < BUFFER_COUNT & full(b) then
        bank.d.kind := HIT_BUFFER;
        bank.d.beat := prior.t.beat;
        bank.d.tag := prior.t.tag;
        bank.d.buffer := b;
      else
        -- miss entry
        found := false;
        for e: entry_t do
          if !found & !prior.entries[e].valid then
            found := true;
            bank.entries[e].valid := true;
            bank.entries[e].tag := prior.t.tag;
            bank.entries[e].line := prior.t.line;
            bank.entries[e].beat := prior.t.beat;
            bank.entries[e].first_sent := false;
            if b < BUFFER_COUNT then
              bank.entries[e].to_buffer := true;
              bank.entries[e].buffer := b;
            elsif allocated < BUFFER_COUNT & allocated_line = prior.t.line then
              bank.entries[e].to_buffer := true;
              bank.entries[e].buffer := allocated;
            else
              bank.entries[e].to_buffer := false;
              undefine bank.entries[e].buffer;
            endif;
          endif;
        endfor;
        assert found "miss table overflow";

        -- new pending line, victim from this tag read
        if b = BUFFER_COUNT & pending_index(prior.t.line) = PENDING_DEPTH then
          found := false;
          for w: way_t do
            if !found & !prior.t.valid[w] & !reserved_way(w) then
              found := true;
              victim := w;
            endif;
          endfor;
          if !found then
            for k: 0..WAY_COUNT-1 do
              if !found & !reserved_way((prior.counter + k) % WAY_COUNT) then
                found := true;
                victim := (prior.counter + k) % WAY_COUNT;
                bank.counter := (victim + 1) % WAY_COUNT;
              endif;
            endfor;
          endif;
          assert found "no victim way left for a new line";
          assert bank.pending.count < PENDING_DEPTH "pending line overflow";
          bank.pending.item[bank.pending.count].line := prior.t.line;
          bank.pending.item[bank.pending.count].critical := prior.t.beat;
          bank.pending.item[bank.pending.count].victim := victim;
          bank.pending.count := bank.pending.count + 1;
        endif;
        bank.reserved := bank.reserved - 2;
      endif;
    endif;
    progress := true;

  case T_WRITE:
    commit := pending_index(prior.t.line) = PENDING_DEPTH;
    bank.rr_reserved := 0;
    if commit then
      -- invalidation slot
      for w: way_t do
        if prior.t.hit[w] then
          bank.tags[w].valid := false;
          undefine bank.tags[w].line;
        endif;
      endfor;
      for c: buffer_t do
        if prior.buffers[c].busy & bank.buffers[c].busy & prior.buffers[c].line = prior.t.line then
          bank.buffers[c].stale := true;
        endif;
      endfor;
      item.kind := WRITE;
      item.line := prior.t.line;
      item.beat := prior.t.beat;
      undefine item.buffer;
      item.tag := prior.t.tag;
      rr_push(item);
      queue_pop();
    endif;

  case T_MARKER:
    for c: buffer_t do
      if prior.buffers[c].busy & bank.buffers[c].busy & prior.buffers[c].line = OLD_LINE then
        bank.buffers[c].stale := true;
      endif;
    endfor;
    bank.sd_active := true;
    bank.sd_walk := 0;
    bank.sd_ahead := prior.rr.count;
    progress := true;

  case T_INSTALL:
    -- data write one edge after the tag write
    if FAULT != 3 then
      bank.data[prior.buffers[prior.t.buffer].victim] := prior.buffers[prior.t.buffer].data;
    endif;
    clear_buffer(prior.t.buffer);
    progress := true;

  case T_WALK:
  case T_NONE:
  endswitch;

  -- SLOT OWNER
  slot_taken := false;
  if prior.t.kind != T_WRITE then
    commit := false;
  endif;
  clear_t();

  -- forced slots
  if prior.t.kind = T_WRITE & !(FAULT = 1 & commit) & FAULT != 4 then
    slot_taken := true;
  elsif prior.t.kind = T_MARKER then
    slot_taken := true;
    bank.t.kind := T_WALK;
    for w: way_t do
      bank.t.hit[w] := prior.tags[w].valid & prior.tags[w].line = OLD_LINE;
    endfor;
    bank.sd_walk := 1;
    progress := true;
  elsif prior.t.kind = T_WALK then
    slot_taken := true;
    for w: way_t do
      if prior.t.hit[w] then
        bank.tags[w].valid := false;
        undefine bank.tags[w].line;
      endif;
    endfor;
  endif;

  -- install
  if !slot_taken & prior.install_request then
    b := prior.install_buffer;
    if prior.buffers[b].busy & (!prior.buffers[b].stale | FAULT = 2)
       & !(exists c: buffer_t do prior.buffers[c].installing end) then
      slot_taken := true;
      assert !(exists w: way_t do prior.tags[w].valid & prior.tags[w].line = prior.buffers[b].line end)
        "install duplicates a valid line";
      bank.tags[prior.buffers[b].victim].valid := true;
      bank.tags[prior.buffers[b].victim].line := prior.buffers[b].line;
      bank.buffers[b].installing := true;
      if FAULT = 3 then
        -- the data port is taken, so a hit on the victim in T reads one cycle late
        bank.data[prior.buffers[b].victim] := prior.buffers[b].data;
        if prior.t.kind = T_READ & prior.t.hit[prior.buffers[b].victim] then
          bank.d.data := prior.buffers[b].data;
        endif;
      endif;
      bank.t.kind := T_INSTALL;
      bank.t.buffer := b;
      progress := true;
    endif;
  endif;

  -- in FAULT 4 the slot after a write's lookup is open to an install and idle otherwise
  if prior.t.kind = T_WRITE & FAULT = 4 & !slot_taken then
    slot_taken := true;
  endif;

  -- shootdown walk
  if !slot_taken & prior.sd_active & prior.sd_walk < WALK_SETS & prior.t.kind != T_MARKER then
    slot_taken := true;
    bank.t.kind := T_WALK;
    for w: way_t do
      bank.t.hit[w] := prior.sd_walk = 0 & prior.tags[w].valid & prior.tags[w].line = OLD_LINE;
    endfor;
    bank.sd_walk := prior.sd_walk + 1;
    progress := true;
  endif;

  -- head request, or in FAULT 1 the request behind a committing write
  first := 0;
  if FAULT = 1 & commit then
    first := 1;
  endif;
  if !slot_taken & prior.queue.count > first & !(prior.sd_active & prior.sd_walk < WALK_SETS) then
    head := prior.queue.item[first];
    switch head.op
    case OP_READ:
      if free_beats() >= 3
         & free_entries() - (prior.t.kind = T_READ ? 1 : 0) >= 1
         & PENDING_DEPTH - prior.pending.count - (prior.t.kind = T_READ ? 1 : 0) >= 1
         & lines_in_flight() < WAY_COUNT
         & !prior.reply_wait then
        load_lookup(T_READ, head);
        bank.reserved := bank.reserved + 2;
        queue_pop();
      endif;
    case OP_WRITE:
      if prior.rr.count + prior.rr_reserved <= RR_DEPTH - 2 then
        load_lookup(T_WRITE, head);
        bank.rr_reserved := 1;
      endif;
    case OP_MARKER:
      if !prior.sd_active then
        bank.t.kind := T_MARKER;
        queue_pop();
      endif;
    endswitch;
  endif;

  -- REPLY ENGINE, R1
  pick_ready := exists e: entry_t do reply_ready(e) end;
  -- A pick waits while D holds a hit, whose beats take the queue at the next edge.
  bank.reply_wait := pick_ready & prior.d.kind != HIT_NONE;
  if pick_ready & prior.d.kind = HIT_NONE & free_beats() >= 1 then
    found := false;
    for e: entry_t do
      if !found & reply_ready(e) then
        found := true;
        beat_out := next_beat(e);
        bank.pick.valid := true;
        bank.pick.buffer := prior.entries[e].buffer;
        bank.pick.beat := beat_out;
        bank.pick.tag := prior.entries[e].tag;
        bank.reserved := bank.reserved + 1;
        if prior.entries[e].first_sent then
          clear_entry(e);
        else
          bank.entries[e].first_sent := true;
        endif;
        progress := true;
      endif;
    endfor;
  endif;

  -- REMOTE QUEUE TO FABRIC
  transfer := prior.rr.count > 0 & flight.count < FLIGHT_DEPTH & !hold;
  if transfer then
    item := prior.rr.item[0];
    if item.kind = WRITE then
      assert host[item.tag].state = WAITING & host[item.tag].write "write completed twice";
      host[item.tag].state := DONE;
      undefine host[item.tag].write;
    endif;
    for i: 0..RR_DEPTH-2 do
      bank.rr.item[i] := bank.rr.item[i + 1];
    endfor;
    undefine bank.rr.item[RR_DEPTH - 1];
    bank.rr.count := bank.rr.count - 1;
    -- a transfer at the marker's own edge is taken off the count that the marker loads
    if prior.t.kind = T_MARKER then
      if FAULT != 7 then
        bank.sd_ahead := bank.sd_ahead - 1;
      endif;
    elsif prior.sd_ahead > 0 then
      bank.sd_ahead := bank.sd_ahead - 1;
    endif;
    progress := true;
  endif;

  -- SHOOTDOWN DONE
  if prior.sd_active & prior.sd_walk = WALK_SETS & prior.sd_ahead = 0
     & pending_index(OLD_LINE) = PENDING_DEPTH
     & !(exists c: buffer_t do prior.buffers[c].busy & prior.buffers[c].line = OLD_LINE end) then
    assert !(exists w: way_t do prior.tags[w].valid & prior.tags[w].line = OLD_LINE end)
      "old page still cached at sd_done";
    bank.sd_active := false;
    undefine bank.sd_walk;
    bank.sd_ahead := 0;
    progress := true;
  endif;

  -- BIST
  -- Busy buffers are marked stale at every edge of BIST mode, so that one allocated at
  -- the edge that starts it is caught one edge later.
  if prior.bist != BIST_OFF & FAULT != 6 then
    for c: buffer_t do
      if prior.buffers[c].busy & bank.buffers[c].busy then
        bank.buffers[c].stale := true;
      endif;
    endfor;
  endif;

  switch prior.bist
  case BIST_OFF:
    if bist_level then
      bank.bist := BIST_DRAIN;
      if FAULT = 6 then
        for c: buffer_t do
          if prior.buffers[c].busy & bank.buffers[c].busy then
            bank.buffers[c].stale := true;
          endif;
        endfor;
      endif;
    endif;
  case BIST_DRAIN:
    -- the March run is one cycle here and leaves every tag at 0
    if prior.queue.count = 0 & prior.t.kind = T_NONE & prior.d.kind = HIT_NONE & prior.s.kind = HIT_NONE
       & !prior.pick.valid
       & prior.pending.count = 0 & prior.rr.count = 0 & !prior.sd_active
       & !(exists e: entry_t do prior.entries[e].valid end)
       & !(exists c: buffer_t do prior.buffers[c].busy end) then
      for w: way_t do
        bank.tags[w].valid := false;
        undefine bank.tags[w].line;
        undefine bank.data[w];
      endfor;
      bank.bist := BIST_DONE;
      progress := true;
    endif;
  case BIST_DONE:
    if bist_level then
      bist_level := false;
    else
      bank.bist := BIST_OFF;
    endif;
    progress := true;
  endswitch;

  -- FABRIC
  if perform < FLIGHT_DEPTH then
    item := flight.item[perform];
    if item.kind = WRITE then
      memory[item.line][item.beat] := item.tag + 1;
    else
      assert !returns[item.buffer].active "two fetches outstanding on one buffer";
      returns[item.buffer].active := true;
      returns[item.buffer].line := item.line;
      returns[item.buffer].data := memory[item.line];
      returns[item.buffer].first := item.beat;
      returns[item.buffer].delivered := 0;
    endif;
    for j: 0..FLIGHT_DEPTH-2 do
      if j >= perform then
        flight.item[j] := flight.item[j + 1];
      endif;
    endfor;
    undefine flight.item[FLIGHT_DEPTH - 1];
    flight.count := flight.count - 1;
    progress := true;
  endif;
  if transfer then
    flight.item[flight.count] := prior.rr.item[0];
    flight.count := flight.count + 1;
  endif;

  bank.fill_in.valid := false;
  undefine bank.fill_in.buffer;
  undefine bank.fill_in.beat;
  undefine bank.fill_in.value;
  if fill < BUFFER_COUNT then
    assert bank.buffers[fill].busy & bank.buffers[fill].line = returns[fill].line
      "fill beat for a buffer that does not fetch its line";
    beat_out := (returns[fill].first + returns[fill].delivered) % 2;
    bank.fill_in.valid := true;
    bank.fill_in.buffer := fill;
    bank.fill_in.beat := beat_out;
    bank.fill_in.value := returns[fill].data[beat_out];
    if returns[fill].delivered = 1 then
      returns[fill].active := false;
      undefine returns[fill].line;
      undefine returns[fill].data;
      undefine returns[fill].first;
      undefine returns[fill].delivered;
    else
      returns[fill].delivered := 1;
    endif;
    progress := true;
  endif;

  -- STALLS AND PROGRESS
  if hold then
    stalls := stalls - 1;
  endif;
  assert bank.held + bank.reserved <= RESPONSE_DEPTH "response queue overbooked";

  if progress | hold | kind != NOTHING | quiescent() then
    quiet := 0;
  else
    assert quiet + 1 < QUIET_LIMIT "no progress while work is outstanding";
    quiet := quiet + 1;
  endif;

  if quiescent() then
    assert forall t: tag_t do host[t].state = DONE end "request left unanswered";
    for w: way_t do
      assert bank.tags[w].valid -> bank.data[w] = latest[bank.tags[w].line] "stale line left in the array";
    endfor;
    for c: buffer_t do
      assert (bank.buffers[c].busy & !bank.buffers[c].stale) -> bank.buffers[c].data = latest[bank.buffers[c].line]
        "stale line left in a fill buffer";
    endfor;
  endif;

  undefine prior;
  undefine progress;
end;

-- RESET AND WARM STARTS
-- Start 0 is an empty cache. Start 1 holds lines 1 and 2 in ways 0 and 1 and a full buffer
-- waiting to install over way 0, so that one miss and one hit reach the install hazards.
-- Start 2 holds lines 1, 2 and 4 in ways 1 to 3 and a full buffer waiting for way 1. A miss
-- takes the empty way 0, and a write and a read of line 1 then reach the counter past
-- both held ways.
ruleset start: 0..2 do
  startstate "reset"
  begin
    clear_t();
    clear_d();
    clear_s();
    bank.queue.count := 0;
    undefine bank.queue.item;
    for w: way_t do
      bank.tags[w].valid := false;
      undefine bank.tags[w].line;
      undefine bank.data[w];
    endfor;
    for c: buffer_t do
      clear_buffer(c);
    endfor;
    bank.pending.count := 0;
    undefine bank.pending.item;
    for e: entry_t do
      clear_entry(e);
    endfor;
    bank.install_request := false;
    undefine bank.install_buffer;
    bank.pick.valid := false;
    undefine bank.pick.buffer;
    undefine bank.pick.beat;
    undefine bank.pick.tag;
    bank.reply_wait := false;
    bank.held := 0;
    bank.reserved := 0;
    bank.rr.count := 0;
    undefine bank.rr.item;
    bank.rr_reserved := 0;
    bank.sd_active := false;
    undefine bank.sd_walk;
    bank.sd_ahead := 0;
    bank.bist := BIST_OFF;
    bank.fill_in.valid := false;
    undefine bank.fill_in.buffer;
    undefine bank.fill_in.beat;
    undefine bank.fill_in.value;
    bank.counter := 0;
    undefine prior;

    flight.count := 0;
    undefine flight.item;
    for c: buffer_t do
      returns[c].active := false;
      undefine returns[c].line;
      undefine returns[c].data;
      undefine returns[c].first;
      undefine returns[c].delivered;
    endfor;
    for l: line_t do
      for k: beat_t do
        memory[l][k] := REQUEST_COUNT + 1 + 2 * l + k;
        latest[l][k] := REQUEST_COUNT + 1 + 2 * l + k;
      endfor;
    endfor;

    issued := 0;
    for t: tag_t do
      host[t].state := DONE;
      undefine host[t].write;
      undefine host[t].line;
      undefine host[t].beat;
      undefine host[t].expect;
      undefine host[t].sent;
    endfor;
    marker_sent := false;
    bist_level := false;
    bist_used := false;
    stalls := STALL_COUNT;
    quiet := 0;
    undefine progress;

    if start = 1 then
      for w: 0..1 do
        bank.tags[w].valid := true;
        bank.tags[w].line := w + 1;
        bank.data[w] := memory[w + 1];
      endfor;
      bank.buffers[0].busy := true;
      bank.buffers[0].line := 3;
      bank.buffers[0].critical := 0;
      bank.buffers[0].landed[0] := true;
      bank.buffers[0].landed[1] := true;
      bank.buffers[0].data := memory[3];
      bank.buffers[0].victim := 0;
      bank.buffers[1].busy := true;
      bank.buffers[1].line := OLD_LINE;
      bank.buffers[1].critical := 1;
      bank.buffers[1].landed[0] := true;
      bank.buffers[1].landed[1] := true;
      bank.buffers[1].data := memory[OLD_LINE];
      bank.buffers[1].victim := 1;
    elsif start = 2 then
      for w: 1..3 do
        bank.tags[w].valid := true;
        bank.tags[w].line := (w = 3 ? 4 : w);
        bank.data[w] := memory[w = 3 ? 4 : w];
      endfor;
      bank.buffers[0].busy := true;
      bank.buffers[0].line := 3;
      bank.buffers[0].critical := 0;
      bank.buffers[0].landed[0] := true;
      bank.buffers[0].landed[1] := true;
      bank.buffers[0].data := memory[3];
      bank.buffers[0].victim := 1;
    endif;
  end;
end;

-- CYCLES
ruleset hold: boolean; perform: 0..FLIGHT_DEPTH; fill: 0..BUFFER_COUNT do
  rule "cycle"
    environment_ok(hold, perform, fill)
  ==>
  begin
    clock(NOTHING, 0, 0, hold, perform, fill);
  end;

  ruleset line: line_t; beat: beat_t do
    rule "cycle with read"
      host_may_push() & (line != OLD_LINE | !marker_sent) & environment_ok(hold, perform, fill)
    ==>
    begin
      clock(HOST_READ, line, beat, hold, perform, fill);
    end;

    rule "cycle with write"
      host_may_push() & (line != OLD_LINE | !marker_sent) & environment_ok(hold, perform, fill)
    ==>
    begin
      clock(HOST_WRITE, line, beat, hold, perform, fill);
    end;
  end;

  rule "cycle with marker"
    !marker_sent & host_may_push() & environment_ok(hold, perform, fill)
  ==>
  begin
    clock(HOST_MARKER, 0, 0, hold, perform, fill);
  end;

  rule "cycle with bist start"
    !bist_used & budget() & environment_ok(hold, perform, fill)
  ==>
  begin
    clock(HOST_BIST, 0, 0, hold, perform, fill);
  end;
end;

-- INVARIANTS
invariant "no two ways hold one line"
  forall v: way_t do forall u: way_t do
    (v != u & bank.tags[v].valid & bank.tags[u].valid) -> bank.tags[v].line != bank.tags[u].line
  end end;

invariant "one copy per line"
  forall c: buffer_t do
    (bank.buffers[c].busy & !bank.buffers[c].stale & !bank.buffers[c].installing)
    -> !(exists w: way_t do bank.tags[w].valid & bank.tags[w].line = bank.buffers[c].line end)
  end;

invariant "no two lines in flight hold one victim way"
  forall w: way_t do victim_holders(w) <= 1 end;
