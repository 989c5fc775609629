-- bank tile pipeline, cycle by cycle
-- one tile, two readers and the writer, one rule per clock edge

const
  READERS: 2;
  RETURN_DEPTH: 2;
  LANDING_DEPTH: 1;
  WRITE_DEPTH: 2;
  WRITE_SPACING: 4;
  TOTAL: 3;
  LENGTH: 3;
  AGING: false;
  AGE_LIMIT: 2;
  WAIT_BOUND: 4;
  WAIT_CAP: 15;

type
  reader_t: 0..READERS-1;
  word_t: 0..TOTAL;
  wait_t: 0..WAIT_CAP;

  entry_t: record
    asked: word_t;
    data: word_t;
    age: wait_t;
  end;

  queue_t: record
    count: 0..RETURN_DEPTH;
    slot: array [0..RETURN_DEPTH-1] of entry_t;
  end;

  word_register_t: record
    valid: boolean;
    asked: word_t;
  end;

  return_register_t: record
    valid: boolean;
    reader: reader_t;
    asked: word_t;
    data: word_t;
  end;

  reader_state_t: record
    next_request: word_t;
    next_pop: word_t;
    read_credit: 0..RETURN_DEPTH;
    request: word_register_t;
    landing: queue_t;
    credit_pulse: boolean;
  end;

  state_t: record
    -- ingest and pointer path
    next_write: word_t;
    spacing: 0..WRITE_SPACING-1;
    write_credit: 0..WRITE_DEPTH;
    write_out: word_register_t;
    done_in: boolean;
    performed_seen: word_t;
    pointer_register: word_t;
    pointer_station: word_t;
    pointer_seen: word_t;

    -- stations
    request_station: array [reader_t] of word_register_t;
    return_station: return_register_t;
    credit_station: array [reader_t] of boolean;

    -- tile
    write_in: word_register_t;
    write_queue: queue_t;
    request_in: array [reader_t] of word_register_t;
    request_fifo: array [reader_t] of queue_t;
    round_robin: reader_t;
    write_first: boolean;
    read_eligible: array [reader_t] of boolean;
    sram: return_register_t;
    performed: word_t;
    wr_done: boolean;
    return_queue: array [reader_t] of queue_t;
    return_round_robin: reader_t;
    return_bus: return_register_t;
    credit_in: array [reader_t] of boolean;
    landing_credit: array [reader_t] of 0..LANDING_DEPTH;
    worst_wait: wait_t;

    -- readers
    reader: array [reader_t] of reader_state_t;
  end;

var
  s: state_t;

-- queues and registers

procedure empty(var q: queue_t);
begin
  q.count := 0;
  for i: 0..RETURN_DEPTH-1 do
    undefine q.slot[i];
  end;
end;

procedure push(var q: queue_t; limit: 0..RETURN_DEPTH; asked: word_t; data: word_t; what: 0..1);
begin
  assert q.count < limit "queue entry written twice";
  q.slot[q.count].asked := asked;
  if what = 1 then
    q.slot[q.count].data := data;
  end;
  q.slot[q.count].age := 0;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  assert q.count > 0 "pop of an empty queue";
  for i: 0..RETURN_DEPTH-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure age_queue(var q: queue_t);
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < q.count & q.slot[i].age < WAIT_CAP then
      q.slot[i].age := q.slot[i].age + 1;
    end;
  end;
end;

procedure idle_word(var x: word_register_t);
begin
  x.valid := false;
  undefine x.asked;
end;

procedure idle_return(var x: return_register_t);
begin
  x.valid := false;
  undefine x.reader;
  undefine x.asked;
  undefine x.data;
end;

-- the word the macro row holds, TOTAL when never written (no lap wraps in this model)
function stored(performed: word_t; w: word_t): word_t;
begin
  if w < performed then
    return w;
  end;
  return TOTAL;
end;

function aged(q: queue_t): boolean;
begin
  return AGING & q.count > 0 & q.slot[0].age >= AGE_LIMIT;
end;

function run_done(t: state_t): boolean;
begin
  return t.next_write = TOTAL & t.performed = TOTAL
    & (forall r: reader_t do t.reader[r].next_pop = LENGTH & t.reader[r].read_credit = RETURN_DEPTH end);
end;

procedure reset();
begin
  s.next_write := 0;
  s.spacing := 0;
  s.write_credit := WRITE_DEPTH;
  idle_word(s.write_out);
  s.done_in := false;
  s.performed_seen := 0;
  s.pointer_register := 0;
  s.pointer_station := 0;
  s.pointer_seen := 0;
  idle_return(s.return_station);
  idle_word(s.write_in);
  empty(s.write_queue);
  s.round_robin := 0;
  s.write_first := true;
  idle_return(s.sram);
  s.performed := 0;
  s.wr_done := false;
  s.return_round_robin := 0;
  idle_return(s.return_bus);
  s.worst_wait := 0;
  for r: reader_t do
    idle_word(s.request_station[r]);
    s.credit_station[r] := false;
    idle_word(s.request_in[r]);
    empty(s.request_fifo[r]);
    s.read_eligible[r] := true;
    empty(s.return_queue[r]);
    s.credit_in[r] := false;
    s.landing_credit[r] := LANDING_DEPTH;
    s.reader[r].next_request := 0;
    s.reader[r].next_pop := 0;
    s.reader[r].read_credit := RETURN_DEPTH;
    idle_word(s.reader[r].request);
    empty(s.reader[r].landing);
    s.reader[r].credit_pulse := false;
  end;
end;
startstate "reset"
begin
  reset();
end;


procedure step(var t: state_t; offer: boolean; issue0: boolean; issue1: boolean; take0: boolean; take1: boolean);
var
  o: state_t;
  issue: array [reader_t] of boolean;
  take: array [reader_t] of boolean;
  grant_write: boolean;
  grant_read: boolean;
  granted: reader_t;
  wait: wait_t;
  chosen: boolean;
  picked: reader_t;
  candidate: reader_t;
  read_aged: array [reader_t] of boolean;
  any_aged: boolean;
begin
  o := t;
  issue[0] := issue0;
  issue[1] := issue1;
  take[0] := take0;
  take[1] := take1;

  -- bank arbiter on the flopped fifo heads and the age flags judged a cycle ahead
  grant_write := false;
  grant_read := false;
  undefine granted;
  if o.write_first & o.write_queue.count > 0 then
    grant_write := true;
  else
    for i: 1..READERS do
      candidate := (o.round_robin + i) % READERS;
      if !grant_read & o.read_eligible[candidate] & o.request_fifo[candidate].count > 0 then
        grant_read := true;
        granted := candidate;
      end;
    end;
  end;

  -- macro access, data on the sram output next cycle
  idle_return(t.sram);
  t.wr_done := false;
  if grant_write then
    wait := o.write_queue.slot[0].age;
    assert o.write_queue.slot[0].asked = o.performed "writes out of order";
    t.performed := o.performed + 1;
    t.wr_done := true;
    pop(t.write_queue);
  end;
  if grant_read then
    wait := o.request_fifo[granted].slot[0].age;
    t.sram.valid := true;
    t.sram.reader := granted;
    t.sram.asked := o.request_fifo[granted].slot[0].asked;
    t.sram.data := stored(o.performed, o.request_fifo[granted].slot[0].asked);
    pop(t.request_fifo[granted]);
    t.round_robin := granted;
  end;
  if grant_write | grant_read then
    if wait > t.worst_wait then
      t.worst_wait := wait;
    end;
    if AGING then
      assert wait <= WAIT_BOUND "request waited past the bound";
    end;
  end;

  -- ages of every waiting entry
  age_queue(t.write_queue);
  for r: reader_t do
    age_queue(t.request_fifo[r]);
  end;

  -- tile input registers into the queues
  if o.write_in.valid then
    assert t.write_queue.count < WRITE_DEPTH "write queue overflow";
    push(t.write_queue, WRITE_DEPTH, o.write_in.asked, 0, 0);
  end;
  for r: reader_t do
    if o.request_in[r].valid then
      assert t.request_fifo[r].count < RETURN_DEPTH "request fifo overflow";
      push(t.request_fifo[r], RETURN_DEPTH, o.request_in[r].asked, 0, 0);
    end;
  end;

  -- age flags for the next cycle, none for a head that follows a granted one
  if AGING then
    any_aged := false;
    for r: reader_t do
      read_aged[r] := aged(t.request_fifo[r]);
    end;
    if grant_read then
      read_aged[granted] := false;
    end;
    for r: reader_t do
      any_aged := any_aged | read_aged[r];
    end;
    t.write_first := (aged(t.write_queue) & !grant_write) | !any_aged;
    for r: reader_t do
      t.read_eligible[r] := read_aged[r] | !any_aged;
    end;
  end;

  -- return arbiter among queues holding a landing credit
  chosen := false;
  undefine picked;
  for i: 1..READERS do
    candidate := (o.return_round_robin + i) % READERS;
    if !chosen & o.return_queue[candidate].count > 0 & o.landing_credit[candidate] > 0 then
      chosen := true;
      picked := candidate;
    end;
  end;
  idle_return(t.return_bus);
  if chosen then
    t.return_bus.valid := true;
    t.return_bus.reader := picked;
    t.return_bus.asked := o.return_queue[picked].slot[0].asked;
    t.return_bus.data := o.return_queue[picked].slot[0].data;
    t.landing_credit[picked] := t.landing_credit[picked] - 1;
    pop(t.return_queue[picked]);
    t.return_round_robin := picked;
  end;

  -- sram output into the return queue, no bypass to the bus
  if o.sram.valid then
    push(t.return_queue[o.sram.reader], RETURN_DEPTH, o.sram.asked, o.sram.data, 1);
  end;

  -- landing credits back into the tile
  for r: reader_t do
    if o.credit_in[r] then
      assert t.landing_credit[r] < LANDING_DEPTH "landing credit above depth";
      t.landing_credit[r] := t.landing_credit[r] + 1;
    end;
    t.credit_in[r] := o.credit_station[r];
    t.credit_station[r] := o.reader[r].credit_pulse;
  end;

  -- return station and landing fifos
  t.return_station := o.return_bus;
  for r: reader_t do
    t.reader[r].credit_pulse := false;
    if take[r] & o.reader[r].landing.count > 0 then
      assert o.reader[r].landing.slot[0].asked = o.reader[r].next_pop "word out of request order";
      assert o.reader[r].landing.slot[0].data != TOTAL "word read before it was written";
      assert o.reader[r].landing.slot[0].data = o.reader[r].next_pop "word from another lap";
      pop(t.reader[r].landing);
      t.reader[r].next_pop := o.reader[r].next_pop + 1;
      t.reader[r].credit_pulse := true;
    end;
    if o.return_station.valid & o.return_station.reader = r then
      assert t.reader[r].read_credit < RETURN_DEPTH "return with no request outstanding";
      assert t.reader[r].landing.count < LANDING_DEPTH "landing fifo overflow";
      push(t.reader[r].landing, LANDING_DEPTH, o.return_station.asked, o.return_station.data, 1);
      t.reader[r].read_credit := t.reader[r].read_credit + 1;
    end;
  end;

  -- request path: reader register, station, tile input register
  for r: reader_t do
    t.request_in[r] := o.request_station[r];
    t.request_station[r] := o.reader[r].request;
    idle_word(t.reader[r].request);
    if issue[r] & o.reader[r].next_request < LENGTH & o.reader[r].read_credit > 0
       & o.pointer_seen > o.reader[r].next_request then
      t.reader[r].request.valid := true;
      t.reader[r].request.asked := o.reader[r].next_request;
      t.reader[r].next_request := o.reader[r].next_request + 1;
      t.reader[r].read_credit := t.reader[r].read_credit - 1;
    end;
  end;

  -- write path and pointer: wr_done, ingest count, pointer register, station, reader register
  t.write_in := o.write_out;
  t.done_in := o.wr_done;
  if o.done_in then
    assert o.write_credit < WRITE_DEPTH "wr_done without a write";
    t.write_credit := t.write_credit + 1;
    t.performed_seen := o.performed_seen + 1;
  end;
  t.pointer_register := o.performed_seen;
  t.pointer_station := o.pointer_register;
  t.pointer_seen := o.pointer_station;
  idle_word(t.write_out);
  if t.spacing > 0 then
    t.spacing := t.spacing - 1;
  end;
  if offer & o.next_write < TOTAL & o.write_credit > 0 & o.spacing = 0 then
    t.write_out.valid := true;
    t.write_out.asked := o.next_write;
    t.next_write := o.next_write + 1;
    t.write_credit := t.write_credit - 1;
    t.spacing := WRITE_SPACING - 1;
  end;
end;

-- one clock edge; the choices are the ingest offering a word, each reader
-- wanting to issue this cycle, and each fft taking a beat or stalling
ruleset offer: boolean; issue0: boolean; issue1: boolean; take0: boolean; take1: boolean do
  rule "clock"
    !run_done(s)
  ==>
  begin
    step(s, offer, issue0, issue1, take0, take1);
  end;
end;

-- a finished run starts again, so a state in which every choice leaves the
-- state unchanged is a deadlock
rule "run done"
  run_done(s)
==>
begin
  reset();
end;

-- credits

invariant "write credits conserved"
  s.write_credit + (s.write_out.valid ? 1 : 0) + (s.write_in.valid ? 1 : 0) + s.write_queue.count
    + (s.wr_done ? 1 : 0) + (s.done_in ? 1 : 0) = WRITE_DEPTH;

invariant "read credits conserved"
  forall r: reader_t do
    s.reader[r].read_credit + (s.reader[r].request.valid ? 1 : 0)
      + (s.request_station[r].valid ? 1 : 0) + (s.request_in[r].valid ? 1 : 0)
      + s.request_fifo[r].count + ((s.sram.valid & s.sram.reader = r) ? 1 : 0)
      + s.return_queue[r].count + ((s.return_bus.valid & s.return_bus.reader = r) ? 1 : 0)
      + ((s.return_station.valid & s.return_station.reader = r) ? 1 : 0) = RETURN_DEPTH
  end;

invariant "landing credits conserved"
  forall r: reader_t do
    s.landing_credit[r] + ((s.return_bus.valid & s.return_bus.reader = r) ? 1 : 0)
      + ((s.return_station.valid & s.return_station.reader = r) ? 1 : 0)
      + s.reader[r].landing.count + (s.reader[r].credit_pulse ? 1 : 0)
      + (s.credit_station[r] ? 1 : 0) + (s.credit_in[r] ? 1 : 0) = LANDING_DEPTH
  end;

-- write pointer

invariant "pointer passes only written words"
  s.pointer_seen <= s.performed & s.pointer_register <= s.performed;


-- wait figure
cover "worst wait 1" s.worst_wait >= 1;
cover "worst wait 2" s.worst_wait >= 2;
cover "worst wait 3" s.worst_wait >= 3;
cover "worst wait 4" s.worst_wait >= 4;
cover "worst wait 5" s.worst_wait >= 5;
cover "worst wait 6" s.worst_wait >= 6;
cover "worst wait 7" s.worst_wait >= 7;
cover "worst wait 8" s.worst_wait >= 8;
cover "worst wait 9" s.worst_wait >= 9;
cover "worst wait 10" s.worst_wait >= 10;
cover "worst wait 11" s.worst_wait >= 11;
cover "worst wait 12" s.worst_wait >= 12;
cover "worst wait 13" s.worst_wait >= 13;
cover "worst wait 14" s.worst_wait >= 14;
cover "worst wait 15" s.worst_wait >= 15;
