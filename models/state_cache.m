-- every message waits on its own channel until its receiver takes it, so no timing is assumed

const
  ENTRY_COUNT: 2;
  CONN_COUNT: 3;
  IN_FLIGHT: 3;
  VALUE_COUNT: 2;

type
  entry_t: 0..ENTRY_COUNT-1;
  conn_t: scalarset(CONN_COUNT);
  value_t: 0..VALUE_COUNT-1;
  position_t: 0..IN_FLIGHT-1;
  count_t: 0..IN_FLIGHT;
  kind_t: enum { CELL, OPEN, CLOSE, READ };
  miss_t: enum { IDLE, EVICT, FETCH, FILL };

  request_t: record
    conn: conn_t;
    kind: kind_t;
  end;

  grant_t: record
    conn: conn_t;
    kind: kind_t;
    entry: entry_t;
    value: value_t;
  end;

  writeback_t: record
    valid: boolean;
    entry: entry_t;
    conn: conn_t;
    value: value_t;
  end;

  cache_entry_t: record
    valid: boolean;
    tag: conn_t;
    value: value_t;
    dirty: boolean;
    held: boolean;
  end;

  buffered_write_t: record
    valid: boolean;
    conn: conn_t;
    value: value_t;
  end;

  read_t: record
    valid: boolean;
    conn: conn_t;
  end;

  fill_t: record
    valid: boolean;
    conn: conn_t;
    value: value_t;
  end;

var
  -- client to cache, in order
  requests: array [position_t] of request_t;
  request_count: count_t;

  -- cache to client, in order
  grants: array [position_t] of grant_t;
  grant_count: count_t;

  -- client side: issued and not yet granted, then granted and not yet written back
  issued: array [position_t] of conn_t;
  issued_count: count_t;
  granted: array [position_t] of grant_t;
  granted_count: count_t;

  -- client to cache, any order
  writebacks: array [position_t] of writeback_t;

  cache: array [entry_t] of cache_entry_t;
  older: array [entry_t] of array [entry_t] of boolean;
  miss_state: miss_t;
  victim: entry_t;

  write_buffer: buffered_write_t;
  read_request: read_t;
  fill: fill_t;
  memory: array [conn_t] of value_t;

  last_written: array [conn_t] of value_t;

function in_flight(): 0..3*IN_FLIGHT;
var count: 0..3*IN_FLIGHT;
begin
  count := issued_count + granted_count;
  for p: position_t do
    if writebacks[p].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function lookup(c: conn_t; var e: entry_t): boolean;
begin
  for i: entry_t do
    if cache[i].valid & cache[i].tag = c then
      e := i;
      return true;
    endif;
  endfor;
  return false;
end;

function candidate(var e: entry_t): boolean;
begin
  for i: entry_t do
    if !cache[i].held & forall o: entry_t do o = i | cache[o].held | older[i][o] endforall then
      e := i;
      return true;
    endif;
  endfor;
  return false;
end;

function written_value(kind: kind_t; value: value_t): value_t;
begin
  switch kind
  case CELL: return (value + 1) % VALUE_COUNT;
  case OPEN: return 1;
  case CLOSE: return 0;
  else return value;
  endswitch;
end;

procedure pop_request();
begin
  for p: position_t do
    if p + 1 < request_count then requests[p] := requests[p + 1]; endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_grant();
begin
  for p: position_t do
    if p + 1 < grant_count then grants[p] := grants[p + 1]; endif;
  endfor;
  grant_count := grant_count - 1;
  undefine grants[grant_count];
end;

procedure pop_issued();
begin
  for p: position_t do
    if p + 1 < issued_count then issued[p] := issued[p + 1]; endif;
  endfor;
  issued_count := issued_count - 1;
  undefine issued[issued_count];
end;

-- client

ruleset c: conn_t; k: kind_t do
rule "client issues a request"
  in_flight() < IN_FLIGHT
==>
begin
  requests[request_count].conn := c;
  requests[request_count].kind := k;
  request_count := request_count + 1;
  issued[issued_count] := c;
  issued_count := issued_count + 1;
end;
endruleset;

rule "client takes a grant"
  grant_count > 0
==>
begin
  if issued_count = 0 then error "grant without a request"; endif;
  if issued[0] != grants[0].conn then error "grant out of request order"; endif;
  pop_issued();
  granted[granted_count] := grants[0];
  granted_count := granted_count + 1;
  pop_grant();
end;

ruleset p: position_t do
rule "client writes back"
  p < granted_count & exists w: position_t do !writebacks[w].valid endexists
==>
var done: boolean;
begin
  done := false;
  for w: position_t do
    if !done & !writebacks[w].valid then
      writebacks[w].valid := true;
      writebacks[w].entry := granted[p].entry;
      writebacks[w].conn := granted[p].conn;
      writebacks[w].value := written_value(granted[p].kind, granted[p].value);
      done := true;
    endif;
  endfor;
  for q: position_t do
    if q >= p & q + 1 < granted_count then granted[q] := granted[q + 1]; endif;
  endfor;
  granted_count := granted_count - 1;
  undefine granted[granted_count];
end;
endruleset;

-- cache

rule "cache grants a hit"
  request_count > 0
==>
var e: entry_t;
begin
  if lookup(requests[0].conn, e) & !cache[e].held & grant_count < IN_FLIGHT then
    if cache[e].value != last_written[requests[0].conn] then error "grant does not see the last write-back"; endif;
    cache[e].held := true;
    for o: entry_t do
      if o != e then
        older[e][o] := false;
        older[o][e] := true;
      endif;
    endfor;
    grants[grant_count].conn := requests[0].conn;
    grants[grant_count].kind := requests[0].kind;
    grants[grant_count].entry := e;
    grants[grant_count].value := cache[e].value;
    grant_count := grant_count + 1;
    pop_request();
  endif;
end;

ruleset w: position_t do
rule "cache takes a write-back"
  writebacks[w].valid
==>
begin
  if !cache[writebacks[w].entry].held then error "write-back to an entry that is not held"; endif;
  if !cache[writebacks[w].entry].valid | cache[writebacks[w].entry].tag != writebacks[w].conn then
    error "write-back to an entry of another connection";
  endif;
  cache[writebacks[w].entry].value := writebacks[w].value;
  cache[writebacks[w].entry].dirty := true;
  cache[writebacks[w].entry].held := false;
  last_written[writebacks[w].conn] := writebacks[w].value;
  undefine writebacks[w];
  writebacks[w].valid := false;
end;
endruleset;

rule "cache starts a miss"
  miss_state = IDLE & request_count > 0
==>
var e: entry_t;
begin
  if !lookup(requests[0].conn, e) & candidate(e) then
    victim := e;
    if cache[e].valid & cache[e].dirty then
      miss_state := EVICT;
    else
      miss_state := FETCH;
    endif;
  endif;
end;

rule "cache moves the victim to the write buffer"
  miss_state = EVICT & !write_buffer.valid
==>
begin
  if cache[victim].held then error "held entry chosen as victim"; endif;
  if write_buffer.valid then error "write buffer loaded while full"; endif;
  write_buffer.valid := true;
  write_buffer.conn := cache[victim].tag;
  write_buffer.value := cache[victim].value;
  cache[victim].valid := false;
  undefine cache[victim].tag;
  undefine cache[victim].value;
  cache[victim].dirty := false;
  miss_state := FETCH;
end;

rule "cache sends the fill read"
  miss_state = FETCH & !(write_buffer.valid & write_buffer.conn = requests[0].conn)
==>
begin
  if read_request.valid | fill.valid then error "second read in flight"; endif;
  read_request.valid := true;
  read_request.conn := requests[0].conn;
  miss_state := FILL;
end;

rule "cache takes the fill"
  fill.valid
==>
begin
  if miss_state != FILL then error "fill while no miss waits"; endif;
  if request_count = 0 | fill.conn != requests[0].conn then error "fill for another connection"; endif;
  if cache[victim].held then error "fill over a held entry"; endif;
  cache[victim].valid := true;
  cache[victim].tag := fill.conn;
  cache[victim].value := fill.value;
  cache[victim].dirty := false;
  undefine fill;
  fill.valid := false;
  miss_state := IDLE;
  undefine victim;
end;

-- state memory

rule "memory writes the buffer"
  write_buffer.valid
==>
begin
  memory[write_buffer.conn] := write_buffer.value;
  undefine write_buffer;
  write_buffer.valid := false;
end;

rule "memory answers the read"
  read_request.valid & !fill.valid
==>
begin
  if write_buffer.valid & write_buffer.conn = read_request.conn then
    error "read of a word whose write is still buffered";
  endif;
  fill.valid := true;
  fill.conn := read_request.conn;
  fill.value := memory[read_request.conn];
  undefine read_request;
  read_request.valid := false;
end;

startstate "after the reset sweep"
begin
  for p: position_t do
    undefine requests[p];
    undefine grants[p];
    undefine issued[p];
    undefine granted[p];
    undefine writebacks[p];
    writebacks[p].valid := false;
  endfor;
  request_count := 0;
  grant_count := 0;
  issued_count := 0;
  granted_count := 0;
  for e: entry_t do
    undefine cache[e];
    cache[e].valid := false;
    cache[e].dirty := false;
    cache[e].held := false;
    for o: entry_t do older[e][o] := e < o; endfor;
  endfor;
  miss_state := IDLE;
  undefine victim;
  undefine write_buffer; write_buffer.valid := false;
  undefine read_request; read_request.valid := false;
  undefine fill; fill.valid := false;
  for c: conn_t do
    memory[c] := 0;
    last_written[c] := 0;
  endfor;
end;

invariant "one entry per connection"
  forall a: entry_t do forall b: entry_t do
    a = b | !cache[a].valid | !cache[b].valid | cache[a].tag != cache[b].tag
  endforall endforall;

invariant "held entries are valid"
  forall e: entry_t do !cache[e].held | cache[e].valid endforall;

invariant "a held entry has exactly one owner"
  forall e: entry_t do
    !cache[e].held
    | (exists p: position_t do p < grant_count & grants[p].entry = e endexists)
    | (exists p: position_t do p < granted_count & granted[p].entry = e endexists)
    | (exists p: position_t do writebacks[p].valid & writebacks[p].entry = e endexists)
  endforall;

invariant "clean entries match the memory"
  forall e: entry_t do
    !cache[e].valid | cache[e].dirty | memory[cache[e].tag] = cache[e].value
  endforall;

invariant "a buffered write is the newest value of its connection"
  !write_buffer.valid | last_written[write_buffer.conn] = write_buffer.value;

invariant "least recently used order is total"
  forall a: entry_t do forall b: entry_t do
    a = b | older[a][b] != older[b][a]
  endforall endforall;

liveness "every request is granted"
  request_count = 0;

liveness "every write-back is taken"
  forall p: position_t do !writebacks[p].valid endforall;
