-- timing wheel of the shaper, one rule firing per clk_mem cycle
-- word n of the wheel memory: link and priority of connection n (connection bytes),
-- head and valid of slot n (slot bytes)

const
  CONNS: 3;
  SLOTS: 4;
  PRIOS: 2;
  WAIT: 4;

type
  conn_t: 0..CONNS-1;
  slot_t: 0..SLOTS-1;
  prio_t: 0..PRIOS-1;
  delay_t: 0..SLOTS-1;
  due_t: 0..SLOTS-1;
  wait_t: 0..WAIT;
  count_t: 0..CONNS+1;

  word_t: record
    link: conn_t;
    prio: prio_t;
    head: conn_t;
    valid: boolean;
  end;

  main_t: enum {
    M_IDLE,
    M_ENQ_DIRECT,
    M_ENQ_READ, M_ENQ_WAIT, M_ENQ_CONN, M_ENQ_SLOT,
    M_DETACH_READ, M_DETACH_WAIT, M_DETACH_ACT,
    M_WALK_READ, M_WALK_WAIT, M_WALK_ACT
  };

  deq_t: enum { D_IDLE, D_ISSUE, D_WAIT };

var
  -- wheel memory, as seen by the next read
  mem: array[slot_t] of word_t;

  -- time
  now: slot_t;
  due: due_t;

  -- priority queues of one port
  q_nonempty: array[prio_t] of boolean;
  q_head: array[prio_t] of conn_t;
  q_tail: array[prio_t] of conn_t;

  -- offer to segmentation
  offer: boolean;
  offer_prio: prio_t;

  -- dequeue engine
  d_state: deq_t;
  d_conn: conn_t;
  d_prio: prio_t;
  d_wait: wait_t;
  d_link: conn_t;

  -- main engine
  m_state: main_t;
  m_wait: wait_t;
  m_data: word_t;
  m_conn: conn_t;
  m_prio: prio_t;
  m_slot: slot_t;
  walk_active: boolean;
  walk_head: conn_t;
  turn_enq: boolean;

  -- segmentation side
  e_valid: boolean;
  e_conn: conn_t;
  e_prio: prio_t;
  e_delay: delay_t;
  owned: array[conn_t] of boolean;
  ghost_slot: array[conn_t] of slot_t;
  ghost_wait: array[conn_t] of delay_t;

-- priority is fixed at open
function conn_prio(c: conn_t): prio_t;
begin
  if c = 0 then
    return 0;
  else
    return 1;
  end;
end;

-- slot helpers

function slot_add(a: slot_t; b: 0..SLOTS): slot_t;
begin
  return (a + b) % SLOTS;
end;

function expire_slot(): slot_t;
begin
  return (now + SLOTS + 1 - due) % SLOTS;
end;

-- ownership count of one connection

function count_conn(c: conn_t): count_t;
var
  n: count_t;
  x: conn_t;
  steps: 0..CONNS+1;
  done: boolean;
begin
  n := 0;

  -- slot lists
  for s: slot_t do
    if mem[s].valid then
      x := mem[s].head;
      steps := 0;
      done := false;
      while !done do
        assert steps < CONNS "slot list has a cycle";
        steps := steps + 1;
        assert ghost_slot[x] = s "connection on the wrong slot";
        if x = c then
          n := n + 1;
        end;
        if mem[x].link = x then
          done := true;
        else
          x := mem[x].link;
        end;
      end;
    end;
  end;

  -- detached list being walked
  if walk_active then
    x := walk_head;
    steps := 0;
    done := false;
    while !done do
      assert steps < CONNS "detached list has a cycle";
      steps := steps + 1;
      assert ghost_slot[x] = expire_slot() "walked connection not due";
      if x = c then
        n := n + 1;
      end;
      if mem[x].link = x then
        done := true;
      else
        x := mem[x].link;
      end;
    end;
  end;

  -- priority queues
  for p: prio_t do
    if q_nonempty[p] then
      if d_state != D_IDLE & d_prio = p then
        if d_state = D_ISSUE then
          x := mem[d_conn].link;
        else
          x := d_link;
        end;
      else
        x := q_head[p];
      end;
      steps := 0;
      done := false;
      while !done do
        assert steps < CONNS "queue has a cycle";
        steps := steps + 1;
        assert conn_prio(x) = p "connection on the wrong queue";
        if x = c then
          n := n + 1;
        end;
        if x = q_tail[p] then
          done := true;
        else
          x := mem[x].link;
        end;
      end;
    end;
  end;

  -- enqueue in flight, not yet reachable
  if (m_state = M_ENQ_DIRECT | m_state = M_ENQ_READ | m_state = M_ENQ_WAIT | m_state = M_ENQ_CONN | m_state = M_ENQ_SLOT) & m_conn = c then
    n := n + 1;
  end;

  return n;
end;

-- append to a queue, seen before a pop of the same queue in the same cycle

procedure append(x: conn_t; p: prio_t; pop_single: boolean; var wr_en: boolean; var wr_addr: slot_t; var wr_link: conn_t);
begin
  if !q_nonempty[p] | pop_single then
    q_nonempty[p] := true;
    q_head[p] := x;
    q_tail[p] := x;
  else
    wr_en := true;
    wr_addr := q_tail[p];
    wr_link := x;
    q_tail[p] := x;
  end;
  -- the link of a tail is never followed
  undefine mem[x].link;
end;

ruleset tick: boolean; take: boolean; port_ready: boolean; new_conn: 0..CONNS; new_delay: delay_t do
rule "clk_mem cycle"
  (tick -> due < SLOTS - 1) &
  (new_conn < CONNS -> (!e_valid & !owned[new_conn])) &
  (new_conn = CONNS -> new_delay = 0)
==>
var
  wr_en: boolean;
  wr_addr: slot_t;
  wr_conn_bytes: boolean;
  wr_slot_bytes: boolean;
  wr_link: conn_t;
  wr_prio: prio_t;
  wr_head: conn_t;
  wr_valid: boolean;
  rd_en: boolean;
  rd_addr: slot_t;
  rd_data: word_t;
  d_rd: boolean;
  m_rd: boolean;
  popped: boolean;
  pop_single: boolean;
  pop_prio: prio_t;
  pop_conn: conn_t;
  app_en: boolean;
  app_conn: conn_t;
  app_prio: prio_t;
  ex: slot_t;
  l: conn_t;
begin
  wr_en := false;
  rd_en := false;
  d_rd := false;
  m_rd := false;
  app_en := false;
  popped := false;
  pop_single := false;
  ex := expire_slot();

  -- main engine writes
  switch m_state
  case M_ENQ_CONN:
    wr_en := true;
    wr_addr := m_conn;
    wr_conn_bytes := true;
    if m_data.valid then
      wr_link := m_data.head;
    else
      wr_link := m_conn;
    end;
    wr_prio := m_prio;
    wr_slot_bytes := (m_slot = m_conn);
    wr_head := m_conn;
    wr_valid := true;
  case M_ENQ_SLOT:
    wr_en := true;
    wr_addr := m_slot;
    wr_conn_bytes := false;
    wr_slot_bytes := true;
    wr_head := m_conn;
    wr_valid := true;
  case M_DETACH_ACT:
    if m_data.valid then
      wr_en := true;
      wr_addr := ex;
      wr_conn_bytes := false;
      wr_slot_bytes := true;
      wr_valid := false;
    end;
  end;

  -- queue appends from the main engine
  if m_state = M_WALK_ACT then
    app_en := true;
    app_conn := walk_head;
    app_prio := m_data.prio;
    assert ghost_slot[walk_head] = ex "walked connection from the wrong slot";
    assert m_data.prio = conn_prio(walk_head) "priority read back wrong";
    assert ghost_wait[walk_head] = 0 "connection expired before its delay";
    undefine ghost_slot[walk_head];
    undefine ghost_wait[walk_head];
  end;
  if m_state = M_ENQ_DIRECT then
    app_en := true;
    app_conn := m_conn;
    app_prio := m_prio;
  end;
  if app_en then
    assert !wr_en "two writes in one cycle";
    wr_conn_bytes := true;
    wr_slot_bytes := false;
  end;

  -- read port: the dequeue engine first, never the word written in this cycle
  if d_state = D_ISSUE & !(wr_en & wr_addr = d_conn) then
    d_rd := true;
    rd_en := true;
    rd_addr := d_conn;
  end;
  if !rd_en then
    switch m_state
    case M_ENQ_READ:
      rd_addr := m_slot;
      m_rd := true;
    case M_DETACH_READ:
      rd_addr := ex;
      m_rd := true;
    case M_WALK_READ:
      rd_addr := walk_head;
      m_rd := true;
    end;
    if m_rd & wr_en & wr_addr = rd_addr then
      m_rd := false;
    end;
    rd_en := m_rd;
  end;

  -- memory: read sees every earlier write, same-word read and write in one cycle is the fault
  if rd_en then
    rd_data := mem[rd_addr];
  end;

  -- pop offered head
  if offer & take then
    popped := true;
    pop_prio := offer_prio;
    pop_conn := q_head[offer_prio];
    offer := false;
  end;

  -- append and pop of one queue in one cycle
  pop_single := popped & q_head[pop_prio] = q_tail[pop_prio];
  if app_en then
    append(app_conn, app_prio, pop_single & pop_prio = app_prio, wr_en, wr_addr, wr_link);
  end;
  if popped then
    owned[pop_conn] := false;
    if pop_single then
      undefine mem[pop_conn].link;
      undefine mem[pop_conn].prio;
    end;
    if pop_single then
      if !(app_en & app_prio = pop_prio) then
        q_nonempty[pop_prio] := false;
        undefine q_head[pop_prio];
        undefine q_tail[pop_prio];
      end;
    else
      d_state := D_ISSUE;
      d_conn := pop_conn;
      d_prio := pop_prio;
    end;
  end;

  if wr_en then
    if rd_en then
      assert rd_addr != wr_addr "read and write of one word in one cycle";
    end;
    if wr_conn_bytes then
      mem[wr_addr].link := wr_link;
      if !app_en then
        mem[wr_addr].prio := wr_prio;
      end;
    end;
    if wr_slot_bytes then
      mem[wr_addr].valid := wr_valid;
      if wr_valid then
        mem[wr_addr].head := wr_head;
      else
        undefine mem[wr_addr].head;
      end;
    end;
  end;

  -- dequeue engine
  if d_state = D_WAIT then
    if d_wait = 0 then
      q_head[d_prio] := d_link;
      d_state := D_IDLE;
      undefine d_conn;
      undefine d_prio;
      undefine d_link;
      undefine d_wait;
    else
      d_wait := d_wait - 1;
    end;
  end;
  if d_rd then
    d_state := D_WAIT;
    d_link := rd_data.link;
    d_wait := WAIT - 1;
    undefine mem[d_conn].link;
    undefine mem[d_conn].prio;
  end;

  -- main engine
  switch m_state
  case M_IDLE:
    if e_valid & e_delay = 0 & (turn_enq | (!walk_active & due = 0)) then
      m_state := M_ENQ_DIRECT;
      m_conn := e_conn;
      m_prio := e_prio;
      owned[e_conn] := true;
      e_valid := false;
      turn_enq := false;
    elsif e_valid & e_delay != 0 & e_delay <= SLOTS - due & (turn_enq | (!walk_active & due = 0)) then
      m_state := M_ENQ_READ;
      m_conn := e_conn;
      m_prio := e_prio;
      m_slot := slot_add(now, e_delay);
      owned[e_conn] := true;
      ghost_slot[e_conn] := slot_add(now, e_delay);
      ghost_wait[e_conn] := e_delay;
      e_valid := false;
      turn_enq := false;
    elsif walk_active then
      m_state := M_WALK_READ;
      turn_enq := true;
    elsif due > 0 then
      m_state := M_DETACH_READ;
      turn_enq := true;
    end;
  case M_ENQ_READ, M_DETACH_READ, M_WALK_READ:
    if m_rd then
      m_data := rd_data;
      m_wait := WAIT - 1;
      if m_state = M_ENQ_READ then
        m_state := M_ENQ_WAIT;
      elsif m_state = M_DETACH_READ then
        m_state := M_DETACH_WAIT;
      else
        m_state := M_WALK_WAIT;
      end;
    end;
  case M_ENQ_WAIT, M_DETACH_WAIT, M_WALK_WAIT:
    if m_wait = 0 then
      undefine m_wait;
      if m_state = M_ENQ_WAIT then
        m_state := M_ENQ_CONN;
      elsif m_state = M_DETACH_WAIT then
        m_state := M_DETACH_ACT;
      else
        m_state := M_WALK_ACT;
      end;
    else
      m_wait := m_wait - 1;
    end;
  case M_ENQ_CONN:
    if m_slot = m_conn then
      m_state := M_IDLE;
    else
      m_state := M_ENQ_SLOT;
    end;
  case M_ENQ_SLOT, M_ENQ_DIRECT:
    m_state := M_IDLE;
  case M_DETACH_ACT:
    if m_data.valid then
      walk_active := true;
      walk_head := m_data.head;
    else
      due := due - 1;
    end;
    m_state := M_IDLE;
  case M_WALK_ACT:
    l := m_data.link;
    if l = walk_head then
      walk_active := false;
      undefine walk_head;
      due := due - 1;
    else
      walk_head := l;
    end;
    m_state := M_IDLE;
  end;
  if m_state = M_IDLE then
    undefine m_data;
    undefine m_conn;
    undefine m_prio;
    undefine m_slot;
  end;

  -- next offer: highest non-empty queue, while no dequeue read is outstanding
  if !offer & !popped & d_state = D_IDLE & port_ready then
    for p: prio_t do
      if !offer & q_nonempty[p] then
        offer := true;
        offer_prio := p;
      end;
    end;
  end;
  if !offer then
    undefine offer_prio;
  end;

  -- slot advance
  if tick then
    now := slot_add(now, 1);
    due := due + 1;
    for c: conn_t do
      if !isundefined(ghost_wait[c]) then
        if ghost_wait[c] > 0 then
          ghost_wait[c] := ghost_wait[c] - 1;
        end;
      end;
    end;
  end;

  -- segmentation offers a connection
  if new_conn < CONNS then
    e_valid := true;
    e_conn := new_conn;
    e_prio := conn_prio(new_conn);
    e_delay := new_delay;
  end;
  if !e_valid then
    undefine e_conn;
    undefine e_prio;
    undefine e_delay;
  end;
end;
end;

startstate
begin
  for w: slot_t do
    mem[w].valid := false;
    undefine mem[w].head;
    undefine mem[w].link;
    undefine mem[w].prio;
  end;
  now := 0;
  due := 1;
  for p: prio_t do
    q_nonempty[p] := false;
    undefine q_head[p];
    undefine q_tail[p];
  end;
  offer := false;
  undefine offer_prio;
  d_state := D_IDLE;
  undefine d_conn;
  undefine d_prio;
  undefine d_wait;
  undefine d_link;
  m_state := M_IDLE;
  undefine m_wait;
  undefine m_data;
  undefine m_conn;
  undefine m_prio;
  undefine m_slot;
  walk_active := false;
  undefine walk_head;
  turn_enq := false;
  e_valid := false;
  undefine e_conn;
  undefine e_prio;
  undefine e_delay;
  for c: conn_t do
    owned[c] := false;
    undefine ghost_slot[c];
    undefine ghost_wait[c];
  end;
end;

-- properties

ruleset c: conn_t do
invariant "connection on exactly one list while the shaper owns it"
  (owned[c] -> count_conn(c) = 1) & (!owned[c] -> count_conn(c) = 0);
end;

invariant "offered head belongs to the shaper"
  offer -> (q_nonempty[offer_prio] & owned[q_head[offer_prio]]);

liveness "every connection can drain"
  forall c: conn_t do !owned[c] end & !e_valid;
