-- SIZES
const
  LINE_COUNT: 3;          -- all lines map to one set
  WAY_COUNT: 2;
  BUFFER_COUNT: 2;
  ENTRY_COUNT: 3;         -- miss-table entries
  REQUEST_COUNT: 4;       -- host reads, writes, the marker and the BIST start in one run
  REMOTE_DEPTH: 2;
  FLIGHT_DEPTH: 2;        -- requests inside the remote fabric
  OLD_LINE: 0;            -- the one line of the remapped pool page

  -- FAULT selects one broken rule for make model-broken and is 0 in the real model.
  --   1 a write does not wait for a miss with no fetch queued
  --   2 an install ignores the stale flag
  --   3 the fabric reorders requests to one line
  --   4 a stale buffer is never freed
  --   5 buffers claimed during the BIST drain are not marked stale
  FAULT: 0;

type
  line_t: 0..LINE_COUNT-1;
  way_t: scalarset(WAY_COUNT);
  buffer_t: scalarset(BUFFER_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  tag_t: 0..REQUEST_COUNT-1;
  count_t: 0..REQUEST_COUNT;
  beat_t: 0..1;
  value_t: 1..REQUEST_COUNT+2*LINE_COUNT+2;   -- tag + 1 of a write, a reset value per line and beat, then the remap's
  data_t: array[beat_t] of value_t;

  op_t: enum {OP_READ, OP_WRITE, OP_MARKER};
  head_t: record
    full: boolean;
    op: op_t;
    line: line_t;
    beat: beat_t;
    value: value_t;
    tag: tag_t;
  end;

  way_state_t: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  fill_state_t: enum {FREE, FILLING, FULL};
  buffer_state_t: record
    state: fill_state_t;
    line: line_t;
    landed: array[beat_t] of boolean;
    data: data_t;
    stale: boolean;
    victim: way_t;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    beat: beat_t;
    tag: tag_t;
    linked: boolean;
    buffer: buffer_t;
    sent: 0..1;
  end;

  remote_kind_t: enum {FETCH, WRITE, REMAP};
  remote_t: record
    kind: remote_kind_t;
    line: line_t;
    beat: beat_t;
    value: value_t;
    buffer: buffer_t;
    tag: tag_t;
  end;
  remote_queue_t: record
    count: 0..REMOTE_DEPTH;
    item: array[0..REMOTE_DEPTH-1] of remote_t;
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

  shootdown_t: enum {SD_IDLE, SD_MARKED, SD_DONE, SD_REMAPPED};
  bist_t: enum {BIST_OFF, BIST_DRAIN, BIST_DONE};

var
  -- HOST AND REFERENCE
  issued: count_t;
  host: array[tag_t] of host_request_t;
  latest: array[line_t] of data_t;
  last_write: array[line_t] of count_t;   -- tag + 1 of the newest write queued, 0 for none
  shootdown: shootdown_t;
  bist: bist_t;

  -- BANK
  head: head_t;
  ways: array[way_t] of way_state_t;
  buffers: array[buffer_t] of buffer_state_t;
  entries: array[entry_t] of entry_state_t;
  remote: remote_queue_t;
  marker_active: boolean;
  marker_ahead: 0..REMOTE_DEPTH;

  -- FABRIC AND MEMORY
  flight: flight_t;
  returns: array[buffer_t] of return_t;
  memory: array[line_t] of data_t;

-- FUNCTIONS
function budget(): boolean;
begin
  return issued + (shootdown = SD_IDLE ? 0 : 1) + (bist = BIST_OFF ? 0 : 1) < REQUEST_COUNT;
end;

function host_may_use(line: line_t): boolean;
begin
  return line != OLD_LINE | shootdown = SD_IDLE | shootdown = SD_REMAPPED;
end;

function cached(line: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = line end;
end;

function live(b: buffer_t; line: line_t): boolean;
begin
  return buffers[b].state != FREE & !buffers[b].stale & buffers[b].line = line;
end;

function has_live_buffer(line: line_t): boolean;
begin
  return exists b: buffer_t do live(b, line) end;
end;

function waiting_miss(line: line_t): boolean;
begin
  return exists e: entry_t do
    entries[e].valid & !entries[e].linked & entries[e].line = line
  end;
end;

function has_free_entry(): boolean;
begin
  return exists e: entry_t do !entries[e].valid end;
end;

function buffer_linked(b: buffer_t): boolean;
begin
  return exists e: entry_t do
    entries[e].valid & entries[e].linked & entries[e].buffer = b
  end;
end;

function buffer_reusable(b: buffer_t): boolean;
begin
  return buffers[b].state = FREE | (buffers[b].state = FULL & !buffer_linked(b));
end;

function reserved(b: buffer_t; w: way_t): boolean;
begin
  return exists o: buffer_t do
    o != b & buffers[o].state != FREE & !buffers[o].stale & buffers[o].victim = w
  end;
end;

-- An invalid way first, else any way, but never the way that the other buffer will install.
function victim_allowed(b: buffer_t; w: way_t): boolean;
begin
  if reserved(b, w) then
    return false;
  endif;
  return ways[w].valid -> !(exists v: way_t do !ways[v].valid & !reserved(b, v) end);
end;

procedure clear_buffer(b: buffer_t);
begin
  buffers[b].state := FREE;
  undefine buffers[b].line;
  undefine buffers[b].landed;
  undefine buffers[b].data;
  buffers[b].stale := false;
  undefine buffers[b].victim;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].valid := false;
  undefine entries[e].line;
  undefine entries[e].beat;
  undefine entries[e].tag;
  entries[e].linked := false;
  undefine entries[e].buffer;
  undefine entries[e].sent;
end;

procedure clear_way(w: way_t);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].data;
end;

procedure mark_stale(line: line_t);
begin
  for b: buffer_t do
    if buffers[b].state != FREE & buffers[b].line = line then
      buffers[b].stale := true;
    endif;
  endfor;
end;

procedure invalidate(line: line_t);
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      clear_way(w);
    endif;
  endfor;
end;

procedure remote_push(item: remote_t);
begin
  assert remote.count < REMOTE_DEPTH "remote queue overflow";
  remote.item[remote.count] := item;
  remote.count := remote.count + 1;
end;

procedure flight_push(item: remote_t);
begin
  assert flight.count < FLIGHT_DEPTH "fabric overflow";
  flight.item[flight.count] := item;
  flight.count := flight.count + 1;
end;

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
end;

function head_ready(): boolean;
begin
  if !head.full then
    return false;
  endif;

  switch head.op
  case OP_READ:
    return cached(head.line) | has_free_entry();

  case OP_WRITE:
    -- hold a write while its line waits for a fetch
    if waiting_miss(head.line) & FAULT != 1 then
      return false;
    endif;
    return remote.count < REMOTE_DEPTH;

  case OP_MARKER:
    return true;
  endswitch;
  return false;
end;

-- RESET
startstate "reset"
begin
  issued := 0;
  for t: tag_t do
    host[t].state := DONE;
    undefine host[t].write;
    undefine host[t].line;
    undefine host[t].beat;
    undefine host[t].expect;
    undefine host[t].sent;
  endfor;
  for l: line_t do
    for k: beat_t do
      latest[l][k] := REQUEST_COUNT + 1 + 2 * l + k;
      memory[l][k] := REQUEST_COUNT + 1 + 2 * l + k;
    endfor;
    last_write[l] := 0;
  endfor;
  shootdown := SD_IDLE;
  bist := BIST_OFF;

  head.full := false;
  undefine head.op;
  undefine head.line;
  undefine head.beat;
  undefine head.value;
  undefine head.tag;
  for w: way_t do
    clear_way(w);
  endfor;
  for b: buffer_t do
    clear_buffer(b);
    returns[b].active := false;
    undefine returns[b].line;
    undefine returns[b].data;
    undefine returns[b].first;
    undefine returns[b].delivered;
  endfor;
  for e: entry_t do
    clear_entry(e);
  endfor;
  remote.count := 0;
  undefine remote.item;
  marker_active := false;
  marker_ahead := 0;
  flight.count := 0;
  undefine flight.item;
end;

-- HOST
ruleset line: line_t; beat: beat_t do
  rule "host read"
    !head.full & bist != BIST_DRAIN & budget() & host_may_use(line)
  ==>
  begin
    host[issued].state := WAITING;
    host[issued].write := false;
    host[issued].line := line;
    host[issued].beat := beat;
    host[issued].sent := 0;

    head.full := true;
    head.op := OP_READ;
    head.line := line;
    head.beat := beat;
    head.tag := issued;
    issued := issued + 1;
  end;

  rule "host write"
    !head.full & bist != BIST_DRAIN & budget() & host_may_use(line)
  ==>
  begin
    host[issued].state := WAITING;
    host[issued].write := true;

    head.full := true;
    head.op := OP_WRITE;
    head.line := line;
    head.beat := beat;
    head.value := issued + 1;
    head.tag := issued;
    issued := issued + 1;
  end;
end;

rule "shootdown marker"
  !head.full & bist != BIST_DRAIN & shootdown = SD_IDLE & budget()
==>
begin
  shootdown := SD_MARKED;
  head.full := true;
  head.op := OP_MARKER;
end;

-- The pool page is remapped once every bank is done. The new contents reach the
-- line behind the block's own writes because the fabric keeps per-line order.
rule "remap old page"
  shootdown = SD_DONE & flight.count < FLIGHT_DEPTH
==>
var
  item: remote_t;
begin
  item.kind := REMAP;
  item.line := OLD_LINE;
  undefine item.value;
  flight_push(item);
  latest[OLD_LINE][0] := REQUEST_COUNT + 2 * LINE_COUNT + 1;
  latest[OLD_LINE][1] := REQUEST_COUNT + 2 * LINE_COUNT + 2;
  shootdown := SD_REMAPPED;
end;

rule "bist start"
  bist = BIST_OFF & budget()
==>
begin
  bist := BIST_DRAIN;
  for b: buffer_t do
    if buffers[b].state != FREE then
      buffers[b].stale := true;
    endif;
  endfor;
end;

-- TAG STAGE
rule "tag stage"
  head_ready()
==>
var
  line: line_t;
  item: remote_t;
  placed: boolean;
begin
  -- the order of arrival here is the order of acceptance
  switch head.op
  case OP_READ:
    line := head.line;
    host[head.tag].expect := latest[line];
    if cached(line) then
      for w: way_t do
        if ways[w].valid & ways[w].line = line then
          respond(head.tag, head.beat, ways[w].data[head.beat]);
          respond(head.tag, 1 - head.beat, ways[w].data[1 - head.beat]);
        endif;
      endfor;
    else
      placed := false;
      for e: entry_t do
        if !placed & !entries[e].valid then
          placed := true;
          entries[e].valid := true;
          entries[e].line := line;
          entries[e].beat := head.beat;
          entries[e].tag := head.tag;
          entries[e].sent := 0;
          for b: buffer_t do
            if live(b, line) then
              entries[e].linked := true;
              entries[e].buffer := b;
            endif;
          endfor;
        endif;
      endfor;
    endif;

  case OP_WRITE:
    line := head.line;
    latest[line][head.beat] := head.value;
    invalidate(line);
    mark_stale(line);
    last_write[line] := head.tag + 1;
    item.kind := WRITE;
    item.line := line;
    item.beat := head.beat;
    item.value := head.value;
    item.tag := head.tag;
    remote_push(item);

  case OP_MARKER:
    invalidate(OLD_LINE);
    mark_stale(OLD_LINE);
    marker_active := true;
    marker_ahead := remote.count;
  endswitch;

  head.full := false;
  undefine head.op;
  undefine head.line;
  undefine head.beat;
  undefine head.value;
  undefine head.tag;
end;

-- MISS TABLE
ruleset e: entry_t; b: buffer_t; w: way_t do
  rule "claim buffer"
    entries[e].valid & !entries[e].linked & buffer_reusable(b) & remote.count < REMOTE_DEPTH
    & victim_allowed(b, w)
  ==>
  var
    line: line_t;
    item: remote_t;
  begin
    line := entries[e].line;
    assert !has_live_buffer(line) "second fetch for one line";

    -- install the old line on reuse
    if buffers[b].state = FULL & (!buffers[b].stale | FAULT = 2) then
      assert !cached(buffers[b].line) "install duplicates a valid line";
      ways[buffers[b].victim].valid := true;
      ways[buffers[b].victim].line := buffers[b].line;
      ways[buffers[b].victim].data := buffers[b].data;
    endif;

    clear_buffer(b);
    buffers[b].state := FILLING;
    buffers[b].line := line;
    for k: beat_t do
      buffers[b].landed[k] := false;
    endfor;
    buffers[b].stale := (marker_active & line = OLD_LINE) | (bist = BIST_DRAIN & FAULT != 5);
    buffers[b].victim := w;

    -- link every read waiting on the line
    for f: entry_t do
      if entries[f].valid & !entries[f].linked & entries[f].line = line then
        entries[f].linked := true;
        entries[f].buffer := b;
        assert entries[f].tag + 1 > last_write[line] "fetch queued behind a later write";
      endif;
    endfor;

    item.kind := FETCH;
    item.line := line;
    item.beat := entries[e].beat;
    item.buffer := b;
    remote_push(item);
  end;
end;

ruleset e: entry_t do
  rule "answer from buffer"
    entries[e].valid & entries[e].linked
    & buffers[entries[e].buffer].landed[(entries[e].beat + entries[e].sent) % 2]
  ==>
  var
    beat: beat_t;
  begin
    beat := (entries[e].beat + entries[e].sent) % 2;
    respond(entries[e].tag, beat, buffers[entries[e].buffer].data[beat]);
    if entries[e].sent = 1 then
      clear_entry(e);
    else
      entries[e].sent := 1;
    endif;
  end;
end;

-- FILL BUFFERS
ruleset b: buffer_t do
  rule "free stale buffer"
    FAULT != 4 & buffers[b].state = FULL & buffers[b].stale & !buffer_linked(b)
  ==>
  begin
    clear_buffer(b);
  end;
end;

-- SHOOTDOWN AND BIST
rule "shootdown done"
  marker_active & marker_ahead = 0
  & !(exists e: entry_t do entries[e].valid & entries[e].line = OLD_LINE end)
  & !(exists b: buffer_t do buffers[b].state != FREE & buffers[b].line = OLD_LINE end)
==>
begin
  assert !cached(OLD_LINE) "old page still cached at shootdown done";
  marker_active := false;
  shootdown := SD_DONE;
end;

rule "bist done"
  bist = BIST_DRAIN & !head.full & remote.count = 0
  & !(exists e: entry_t do entries[e].valid end)
  & !(exists b: buffer_t do buffers[b].state != FREE end)
==>
begin
  -- the March run leaves every array at 0
  for w: way_t do
    clear_way(w);
  endfor;
  bist := BIST_DONE;
end;

-- REMOTE QUEUE
rule "remote issue"
  remote.count > 0 & flight.count < FLIGHT_DEPTH
==>
begin
  flight_push(remote.item[0]);
  if remote.item[0].kind = WRITE then
    assert host[remote.item[0].tag].state = WAITING & host[remote.item[0].tag].write
      "write completed twice";
    host[remote.item[0].tag].state := DONE;
    undefine host[remote.item[0].tag].write;
  endif;
  if marker_ahead > 0 then
    marker_ahead := marker_ahead - 1;
  endif;

  for i: 0..REMOTE_DEPTH-2 do
    remote.item[i] := remote.item[i + 1];
  endfor;
  undefine remote.item[REMOTE_DEPTH - 1];
  remote.count := remote.count - 1;
end;

-- REMOTE FABRIC
ruleset i: 0..FLIGHT_DEPTH-1 do
  rule "fabric perform"
    i < flight.count
    & (FAULT = 3 | !(exists j: 0..FLIGHT_DEPTH-1 do j < i & flight.item[j].line = flight.item[i].line end))
  ==>
  var
    item: remote_t;
  begin
    item := flight.item[i];
    switch item.kind
    case WRITE:
      memory[item.line][item.beat] := item.value;
    case REMAP:
      memory[item.line][0] := REQUEST_COUNT + 2 * LINE_COUNT + 1;
      memory[item.line][1] := REQUEST_COUNT + 2 * LINE_COUNT + 2;
    case FETCH:
      assert !returns[item.buffer].active "two fetches outstanding on one buffer";
      returns[item.buffer].active := true;
      returns[item.buffer].line := item.line;
      returns[item.buffer].data := memory[item.line];
      returns[item.buffer].first := item.beat;
      returns[item.buffer].delivered := 0;
    endswitch;

    for j: 0..FLIGHT_DEPTH-2 do
      if j >= i then
        flight.item[j] := flight.item[j + 1];
      endif;
    endfor;
    undefine flight.item[FLIGHT_DEPTH - 1];
    flight.count := flight.count - 1;
  end;
end;

ruleset b: buffer_t do
  rule "fill beat"
    returns[b].active
  ==>
  var
    beat: beat_t;
  begin
    beat := (returns[b].first + returns[b].delivered) % 2;
    assert buffers[b].state = FILLING & buffers[b].line = returns[b].line & !buffers[b].landed[beat]
      "fill beat the buffer does not expect";
    buffers[b].landed[beat] := true;
    buffers[b].data[beat] := returns[b].data[beat];

    if returns[b].delivered = 1 then
      buffers[b].state := FULL;
      returns[b].active := false;
      undefine returns[b].line;
      undefine returns[b].data;
      undefine returns[b].first;
      undefine returns[b].delivered;
    else
      returns[b].delivered := 1;
    endif;
  end;
end;

-- QUIESCENCE
rule "idle"
  !budget() & !head.full & remote.count = 0 & flight.count = 0
  & bist != BIST_DRAIN & shootdown != SD_MARKED & shootdown != SD_DONE
  & !(exists e: entry_t do entries[e].valid end)
  & !(exists b: buffer_t do returns[b].active | buffers[b].state = FILLING end)
==>
begin
  assert forall t: tag_t do host[t].state = DONE end "request left unanswered";
end;

-- INVARIANTS
invariant "one copy per line"
  forall l: line_t do
    cached(l) -> !has_live_buffer(l)
  end;

invariant "no two ways hold one line"
  forall v: way_t do forall u: way_t do
    (v != u & ways[v].valid & ways[u].valid) -> ways[v].line != ways[u].line
  end end;

invariant "cached data is current"
  forall v: way_t do
    ways[v].valid -> ways[v].data = latest[ways[v].line]
  end;

invariant "live buffer data is current"
  forall b: buffer_t do
    (buffers[b].state != FREE & !buffers[b].stale) -> forall k: beat_t do
      buffers[b].landed[k] -> buffers[b].data[k] = latest[buffers[b].line][k]
    end
  end;
