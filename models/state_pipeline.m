-- three requests in flight is the least that holds both entries while a third misses in P0

const
  ENTRY_COUNT: 2;
  CONN_COUNT: 3;
  IN_FLIGHT: 3;
  WORD_COUNT: 1;
  VALUE_COUNT: 2;
  LAST_STAGE: 7;
  WRITEBACK_BOUND: 8;
  -- longest stall in P0, as measured: the wait for an entry that is not held, then a dirty miss
  STALL_BOUND: 15 + 4 * WORD_COUNT;

type
  entry_t: 0..ENTRY_COUNT-1;
  conn_t: scalarset(CONN_COUNT);
  slot_t: scalarset(IN_FLIGHT);
  word_t: 0..WORD_COUNT-1;
  value_t: 0..VALUE_COUNT-1;
  stage_t: 1..LAST_STAGE;
  stall_t: 0..STALL_BOUND;
  miss_t: enum { IDLE, EVICT, FETCH, FILL };

  waiting_t: record
    valid: boolean;
    conn: conn_t;
    order: boolean;
  end;

  -- a request between P1 and its write-back
  flight_t: record
    valid: boolean;
    entry: entry_t;
    conn: conn_t;
    stage: stage_t;
    cycles: 2..WRITEBACK_BOUND+1;
    writeback_stage: stage_t;
    value: value_t;
  end;

  cache_entry_t: record
    valid: boolean;
    tag: conn_t;
    value: value_t;
    dirty: boolean;
    held: boolean;
  end;

  -- memory command registers and the write buffer, updated at clk_mem edges
  write_port_t: record
    enable: boolean;
    conn: conn_t;
    word: word_t;
    value: value_t;
  end;

  read_port_t: record
    enable: boolean;
    conn: conn_t;
    word: word_t;
  end;

  read_result_t: record
    valid: boolean;
    value: value_t;
  end;

var
  mem_edge_next: boolean;

  skid: waiting_t;
  p0: waiting_t;
  p0_stall: stall_t;
  flight: array [slot_t] of flight_t;

  cache: array [entry_t] of cache_entry_t;
  older: array [entry_t] of array [entry_t] of boolean;

  miss_state: miss_t;
  victim: entry_t;
  word: word_t;

  write_buffer: write_port_t;
  fetch: read_port_t;
  sram_write_in: write_port_t;
  sram_read_in: read_port_t;
  sram_write_macro: write_port_t;
  sram_read_macro: read_port_t;
  sram_out: read_result_t;
  fill_low: value_t;
  memory: array [conn_t] of array [word_t] of value_t;

  input_conn: conn_t;
  last_written: array [conn_t] of value_t;
  order_issued: array [conn_t] of boolean;
  order_granted: array [conn_t] of boolean;

function requests_in_flight(): 0..IN_FLIGHT+2;
var count: 0..IN_FLIGHT+2;
begin
  count := 0;
  if skid.valid then count := count + 1; endif;
  if p0.valid then count := count + 1; endif;
  for s: slot_t do
    if flight[s].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function p0_hit(): boolean;
begin
  return p0.valid & exists e: entry_t do cache[e].valid & cache[e].tag = p0.conn endexists;
end;

function p0_entry(): entry_t;
begin
  for e: entry_t do
    if cache[e].valid & cache[e].tag = p0.conn then return e; endif;
  endfor;
  error "p0_entry without a hit";
end;

function p0_grant(): boolean;
begin
  if !p0_hit() then return false; endif;
  return !cache[p0_entry()].held;
end;

-- least recently used entry among those not held
function has_candidate(): boolean;
begin
  return exists e: entry_t do !cache[e].held endexists;
end;

function candidate(): entry_t;
begin
  for e: entry_t do
    if !cache[e].held & forall o: entry_t do o = e | cache[o].held | older[e][o] endforall then
      return e;
    endif;
  endfor;
  error "no least recently used entry among those not held";
end;

function free_slot(): boolean;
begin
  return exists s: slot_t do !flight[s].valid endexists;
end;

procedure clear_order(c: conn_t);
begin
  if !(skid.valid & skid.conn = c) & !(p0.valid & p0.conn = c) then
    order_issued[c] := false;
    order_granted[c] := false;
  endif;
end;

procedure cycle(offer: boolean; writeback_stage: stage_t);
var
  grant: boolean;
  grant_entry: entry_t;
  load_p0: boolean;
  accept: boolean;
  edge: boolean;
  fill_write: boolean;
  fill_value: value_t;
  next_flight: array [slot_t] of flight_t;
  next_cache: array [entry_t] of cache_entry_t;
  next_older: array [entry_t] of array [entry_t] of boolean;
  placed: boolean;
  buffer_last: boolean;
begin
  edge := mem_edge_next;
  buffer_last := !write_buffer.enable | write_buffer.word = WORD_COUNT - 1;
  grant := p0.valid & p0_grant();
  if grant then grant_entry := p0_entry(); endif;
  accept := offer & !skid.valid;
  next_cache := cache;
  next_older := older;
  next_flight := flight;

  -- write-backs from P1 to P7
  for s: slot_t do
    if flight[s].valid then
      if flight[s].stage = flight[s].writeback_stage then
        if !cache[flight[s].entry].held then error "write-back to an entry that is not held"; endif;
        if !cache[flight[s].entry].valid | cache[flight[s].entry].tag != flight[s].conn then
          error "held entry lost its connection";
        endif;

        next_cache[flight[s].entry].value := (flight[s].value + 1) % VALUE_COUNT;
        next_cache[flight[s].entry].dirty := true;
        next_cache[flight[s].entry].held := false;
        last_written[flight[s].conn] := (flight[s].value + 1) % VALUE_COUNT;
        undefine next_flight[s];
        next_flight[s].valid := false;
      else
        if flight[s].cycles = WRITEBACK_BOUND then error "write-back later than the bound"; endif;
        next_flight[s].stage := flight[s].stage + 1;
        next_flight[s].cycles := flight[s].cycles + 1;
      endif;
    endif;
  endfor;

  -- P0 grant, no bypass of a write-back in the same cycle
  if grant then
    if cache[grant_entry].value != last_written[p0.conn] then error "grant does not see the last write-back"; endif;
    if p0.order != order_granted[p0.conn] then error "requests to one connection granted out of order"; endif;
    order_granted[p0.conn] := !order_granted[p0.conn];
    next_cache[grant_entry].held := true;
    for o: entry_t do
      if o != grant_entry then
        next_older[grant_entry][o] := false;
        next_older[o][grant_entry] := true;
      endif;
    endfor;
    placed := false;
    for s: slot_t do
      if !placed & !next_flight[s].valid then
        next_flight[s].valid := true;
        next_flight[s].entry := grant_entry;
        next_flight[s].conn := p0.conn;
        next_flight[s].stage := 1;
        next_flight[s].cycles := 2;
        next_flight[s].writeback_stage := writeback_stage;
        next_flight[s].value := cache[grant_entry].value;
        placed := true;
      endif;
    endfor;
    if !placed then error "no room in P1 to P7"; endif;
  endif;

  -- memory side, clk_mem edge at the end of this cycle
  fill_write := false;
  if edge then
    if sram_out.valid & miss_state = FILL then
      if word = WORD_COUNT - 1 then
        fill_write := true;
        fill_value := sram_out.value;
        if WORD_COUNT > 1 & fill_low != sram_out.value then error "fill words differ"; endif;
      else
        fill_low := sram_out.value;
        word := word + 1;
      endif;
    elsif sram_out.valid then
      error "read data while no fill waits";
    endif;

    -- macro: write at the falling edge, read data after it
    if sram_write_macro.enable & sram_read_macro.enable
       & sram_write_macro.conn = sram_read_macro.conn & sram_write_macro.word = sram_read_macro.word then
      error "port 0 write and port 1 read of one word in one cycle";
    endif;
    if sram_write_macro.enable then
      memory[sram_write_macro.conn][sram_write_macro.word] := sram_write_macro.value;
    endif;
    if sram_read_macro.enable then
      sram_out.valid := true;
      sram_out.value := memory[sram_read_macro.conn][sram_read_macro.word];
    else
      undefine sram_out;
      sram_out.valid := false;
    endif;
    sram_write_macro := sram_write_in;
    sram_read_macro := sram_read_in;
    sram_write_in := write_buffer;
    sram_read_in := fetch;
    if !sram_write_macro.enable then undefine sram_write_macro; sram_write_macro.enable := false; endif;
    if !sram_read_macro.enable then undefine sram_read_macro; sram_read_macro.enable := false; endif;
    if !sram_write_in.enable then undefine sram_write_in; sram_write_in.enable := false; endif;
    if !sram_read_in.enable then undefine sram_read_in; sram_read_in.enable := false; endif;

    -- command registers
    if write_buffer.enable & write_buffer.word < WORD_COUNT - 1 then
      write_buffer.word := write_buffer.word + 1;
    else
      undefine write_buffer;
      write_buffer.enable := false;
    endif;
    if fetch.enable & fetch.word < WORD_COUNT - 1 then
      fetch.word := fetch.word + 1;
    else
      undefine fetch;
      fetch.enable := false;
    endif;
  endif;

  -- miss handling
  switch miss_state
  case IDLE:
    if p0.valid & !p0_hit() & has_candidate() then
      victim := candidate();
      if cache[victim].valid & cache[victim].dirty then
        miss_state := EVICT;
      else
        miss_state := FETCH;
      endif;
    endif;
  case EVICT:
    if cache[victim].held then error "held entry chosen as victim"; endif;
    if edge then
      if write_buffer.enable then error "write buffer loaded while full"; endif;
      write_buffer.enable := true;
      write_buffer.conn := cache[victim].tag;
      write_buffer.word := 0;
      write_buffer.value := cache[victim].value;
      fetch.enable := true;
      fetch.conn := p0.conn;
      fetch.word := 0;
      word := 0;
      miss_state := FILL;
    endif;
  case FETCH:
    if edge & buffer_last then
      fetch.enable := true;
      fetch.conn := p0.conn;
      fetch.word := 0;
      word := 0;
      miss_state := FILL;
    endif;
  case FILL:
    if fill_write then
      if cache[victim].held then error "fill over a held entry"; endif;
      if exists s: slot_t do flight[s].valid & flight[s].stage = flight[s].writeback_stage endexists then
        error "fill and write-back in one cycle";
      endif;
      next_cache[victim].valid := true;
      next_cache[victim].tag := p0.conn;
      next_cache[victim].value := fill_value;
      next_cache[victim].dirty := false;
      word := 0;
      undefine fill_low;
      miss_state := IDLE;
    endif;
  endswitch;

  -- P0 and the skid register
  load_p0 := grant | !p0.valid;
  if p0.valid & !grant then
    if p0_stall = STALL_BOUND then error "request stalled in P0 past the bound"; endif;
    p0_stall := p0_stall + 1;
  else
    p0_stall := 0;
  endif;
  if accept then
    order_issued[input_conn] := !order_issued[input_conn];
  endif;
  if load_p0 then
    if skid.valid then
      p0 := skid;
      undefine skid;
      skid.valid := false;
    elsif accept then
      p0.valid := true;
      p0.conn := input_conn;
      p0.order := !order_issued[input_conn];
    else
      undefine p0;
      p0.valid := false;
    endif;
  endif;
  if accept & !(load_p0 & !skid.valid) then
    skid.valid := true;
    skid.conn := input_conn;
    skid.order := !order_issued[input_conn];
  endif;

  cache := next_cache;
  older := next_older;
  flight := next_flight;
  for c: conn_t do clear_order(c); endfor;
  mem_edge_next := !mem_edge_next;
  if miss_state = IDLE then undefine victim; endif;
end;

ruleset phase: boolean do
startstate "after the reset sweep"
begin
  mem_edge_next := phase;
  undefine skid; skid.valid := false;
  undefine p0; p0.valid := false;
  p0_stall := 0;
  for s: slot_t do undefine flight[s]; flight[s].valid := false; endfor;
  for e: entry_t do
    undefine cache[e];
    cache[e].valid := false;
    cache[e].dirty := false;
    cache[e].held := false;
    for o: entry_t do older[e][o] := e < o; endfor;
  endfor;
  miss_state := IDLE;
  undefine victim;
  word := 0;
  undefine write_buffer; write_buffer.enable := false;
  undefine fetch; fetch.enable := false;
  undefine sram_write_in; sram_write_in.enable := false;
  undefine sram_read_in; sram_read_in.enable := false;
  undefine sram_write_macro; sram_write_macro.enable := false;
  undefine sram_read_macro; sram_read_macro.enable := false;
  undefine sram_out; sram_out.valid := false;
  undefine fill_low;
  undefine input_conn;
  for c: conn_t do
    for w: word_t do memory[c][w] := 0; endfor;
    last_written[c] := 0;
    order_issued[c] := false;
    order_granted[c] := false;
  endfor;
end;
endruleset;

rule "cycle without a request"
  !(p0.valid & p0_grant())
==>
begin
  cycle(false, LAST_STAGE);
end;

ruleset writeback_stage: stage_t do
rule "cycle with a grant, without a request"
  p0.valid & p0_grant()
==>
begin
  cycle(false, writeback_stage);
end;
endruleset;

ruleset c: conn_t do
rule "cycle with a request"
  requests_in_flight() < IN_FLIGHT & !(p0.valid & p0_grant())
==>
begin
  input_conn := c;
  cycle(true, LAST_STAGE);
  undefine input_conn;
end;

ruleset writeback_stage: stage_t do
rule "cycle with a grant and a request"
  requests_in_flight() < IN_FLIGHT & p0.valid & p0_grant()
==>
begin
  input_conn := c;
  cycle(true, writeback_stage);
  undefine input_conn;
end;
endruleset;
endruleset;

invariant "one entry per connection"
  forall a: entry_t do forall b: entry_t do
    a = b | !cache[a].valid | !cache[b].valid | cache[a].tag != cache[b].tag
  endforall endforall;

invariant "held entries are valid and own their request"
  forall s: slot_t do
    !flight[s].valid | (cache[flight[s].entry].held & cache[flight[s].entry].valid
                        & cache[flight[s].entry].tag = flight[s].conn)
  endforall;

invariant "a held entry has exactly one request"
  forall e: entry_t do
    !cache[e].held | exists s: slot_t do flight[s].valid & flight[s].entry = e endexists
  endforall;

invariant "clean entries match the memory"
  forall e: entry_t do
    !cache[e].valid | cache[e].dirty
    | forall w: word_t do memory[cache[e].tag][w] = cache[e].value endforall
  endforall;

invariant "least recently used order is total"
  forall a: entry_t do forall b: entry_t do
    a = b | older[a][b] != older[b][a]
  endforall endforall;

liveness "every request leaves P0"
  !p0.valid;
