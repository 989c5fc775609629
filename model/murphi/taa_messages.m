-- credit and return protocol and write pointer rule, message level
-- two readers, two tiles, every station a channel of any delay

const
  READERS: 2;
  TILES: 2;
  RETURN_DEPTH: 2;
  LANDING_DEPTH: 1;
  WRITE_DEPTH: 1;
  QUEUE_MAX: 2;
  WINDOW: 6;
  ROWS: 3;
  TOTAL: 8;
  PER_TILE: 4;
  LENGTH: 3;
  START_STEP: 3;
  OVERRUN_LIMIT: 5;
  STALL_READER: 0;
  AGING: false;
  AGE_LIMIT: 1;
  POINTER_BY_COUNT: false;
  WRITE_STATION: false;
  REQUEST_STATION: false;
  POINTER_STATION: false;
  RETURN_STATION: true;

type
  reader_t: 0..READERS-1;
  tile_t: 0..TILES-1;
  word_t: 0..TOTAL;
  age_t: 0..AGE_LIMIT;

  entry_t: record
    asked: word_t;
    data: word_t;
    age: age_t;
  end;

  queue_t: record
    count: 0..QUEUE_MAX;
    slot: array [0..QUEUE_MAX-1] of entry_t;
  end;

  phase_t: enum { active, finished };

  reader_state_t: record
    phase: phase_t;
    start: word_t;
    next_request: word_t;
    next_pop: word_t;
    overrun: boolean;
    stalled: boolean;
    pointer: word_t;
    read_credit: array [tile_t] of 0..RETURN_DEPTH;
    landing: array [tile_t] of queue_t;
  end;

var
  next_word: word_t;
  write_credit: array [tile_t] of 0..WRITE_DEPTH;
  performed_seen: array [tile_t] of 0..PER_TILE;
  write_link: array [tile_t] of queue_t;
  done_link: array [tile_t] of 0..WRITE_DEPTH;

  write_queue: array [tile_t] of queue_t;
  performed: array [tile_t] of 0..PER_TILE;
  request_link: array [reader_t] of array [tile_t] of queue_t;
  request_fifo: array [tile_t] of array [reader_t] of queue_t;
  return_queue: array [tile_t] of array [reader_t] of queue_t;
  landing_credit: array [tile_t] of array [reader_t] of 0..LANDING_DEPTH;
  return_link: array [tile_t] of array [reader_t] of queue_t;
  credit_link: array [reader_t] of array [tile_t] of 0..LANDING_DEPTH;

  reader: array [reader_t] of reader_state_t;

-- queues

procedure empty(var q: queue_t);
begin
  q.count := 0;
  for i: 0..QUEUE_MAX-1 do
    undefine q.slot[i];
  end;
end;

procedure push(var q: queue_t; limit: 0..QUEUE_MAX; asked: word_t; data: word_t; what: 0..1);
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
  for i: 0..QUEUE_MAX-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure age_queue(var q: queue_t);
begin
  for i: 0..QUEUE_MAX-1 do
    if i < q.count & q.slot[i].age < AGE_LIMIT then
      q.slot[i].age := q.slot[i].age + 1;
    end;
  end;
end;

-- addressing and pointer

function tile_of(w: word_t): tile_t;
begin
  return w % TILES;
end;

function sequence_of(w: word_t): 0..PER_TILE;
begin
  return w / TILES;
end;

-- the word a tile holds at the row of word w, TOTAL when never written
function stored(k: tile_t; w: word_t): word_t;
var last: 0..PER_TILE;
begin
  if performed[k] = 0 then
    return TOTAL;
  end;
  last := performed[k] - 1;
  while last % ROWS != sequence_of(w) % ROWS do
    if last = 0 then
      return TOTAL;
    end;
    last := last - 1;
  end;
  return last * TILES + k;
end;

function write_pointer(): word_t;
var p: 0..TOTAL + TILES;
begin
  if POINTER_BY_COUNT then
    p := 0;
    for k: tile_t do
      p := p + performed_seen[k];
    end;
    return p;
  end;
  p := TOTAL + TILES;
  for k: tile_t do
    if TILES * performed_seen[k] + k < p then
      p := TILES * performed_seen[k] + k;
    end;
  end;
  if p > TOTAL then
    return TOTAL;
  end;
  return p;
end;

function pointer_seen(r: reader_t): word_t;
begin
  if POINTER_STATION then
    return reader[r].pointer;
  end;
  return write_pointer();
end;

function window_end(r: reader_t): 0..TOTAL + LENGTH;
begin
  return reader[r].start + LENGTH;
end;

-- stands in for the overrun margin: no write reaches a row while an
-- earlier-lap request for that row is still waiting to be read
function lap_request_waiting(k: tile_t; w: word_t): boolean;
begin
  if w < WINDOW then
    return false;
  end;
  for r: reader_t do
    for i: 0..QUEUE_MAX-1 do
      if i < request_link[r][k].count & request_link[r][k].slot[i].asked <= w - WINDOW then
        return true;
      end;
      if i < request_fifo[k][r].count & request_fifo[k][r].slot[i].asked <= w - WINDOW then
        return true;
      end;
    end;
  end;
  return false;
end;

-- arbiter eligibility

function write_ready(k: tile_t): boolean;
begin
  return write_queue[k].count > 0 & !lap_request_waiting(k, write_queue[k].slot[0].asked);
end;

function write_aged(k: tile_t): boolean;
begin
  return AGING & write_ready(k) & write_queue[k].slot[0].age = AGE_LIMIT;
end;

function read_aged(k: tile_t; r: reader_t): boolean;
begin
  return AGING & request_fifo[k][r].count > 0 & request_fifo[k][r].slot[0].age = AGE_LIMIT;
end;

function any_read_aged(k: tile_t): boolean;
begin
  return exists r: reader_t do read_aged(k, r) end;
end;

procedure age_tile(k: tile_t);
begin
  if AGING then
    age_queue(write_queue[k]);
    for r: reader_t do
      age_queue(request_fifo[k][r]);
    end;
  end;
end;

procedure land(r: reader_t; k: tile_t; asked: word_t; data: word_t);
begin
  assert reader[r].phase = active "return to a reader with no window";
  assert reader[r].read_credit[k] < RETURN_DEPTH "return with no request outstanding";
  assert reader[r].landing[k].count < LANDING_DEPTH "landing fifo overflow";
  reader[r].read_credit[k] := reader[r].read_credit[k] + 1;
  push(reader[r].landing[k], LANDING_DEPTH, asked, data, 1);
end;

function run_done(): boolean;
begin
  return next_word = TOTAL
    & (forall k: tile_t do write_link[k].count = 0 & write_queue[k].count = 0 & done_link[k] = 0 end)
    & (forall r: reader_t do reader[r].phase = finished | reader[r].stalled end);
end;

ruleset first: 0..(TOTAL-LENGTH)/START_STEP; second: 0..(TOTAL-LENGTH)/START_STEP do
startstate "reset"
begin
  next_word := 0;
  for k: tile_t do
    write_credit[k] := WRITE_DEPTH;
    performed_seen[k] := 0;
    empty(write_link[k]);
    done_link[k] := 0;
    empty(write_queue[k]);
    performed[k] := 0;
    for r: reader_t do
      empty(request_link[r][k]);
      empty(request_fifo[k][r]);
      empty(return_queue[k][r]);
      landing_credit[k][r] := LANDING_DEPTH;
      empty(return_link[k][r]);
      credit_link[r][k] := 0;
    end;
  end;
  for r: reader_t do
    reader[r].phase := active;
    reader[r].start := (r = 0 ? first : second) * START_STEP;
    reader[r].next_request := reader[r].start;
    reader[r].next_pop := reader[r].start;
    reader[r].overrun := false;
    reader[r].stalled := false;
    reader[r].pointer := 0;
    for k: tile_t do
      reader[r].read_credit[k] := RETURN_DEPTH;
      empty(reader[r].landing[k]);
    end;
  end;
end;

end;

-- ingest

rule "ingest sends a word"
  next_word < TOTAL & write_credit[tile_of(next_word)] > 0
==>
begin
  write_credit[tile_of(next_word)] := write_credit[tile_of(next_word)] - 1;
  if WRITE_STATION then
    push(write_link[tile_of(next_word)], WRITE_DEPTH, next_word, 0, 0);
  else
    assert write_queue[tile_of(next_word)].count < WRITE_DEPTH "write queue overflow";
    push(write_queue[tile_of(next_word)], WRITE_DEPTH, next_word, 0, 0);
  end;
  next_word := next_word + 1;
end;

ruleset k: tile_t do
  rule "ingest takes wr_done"
    done_link[k] > 0
  ==>
  begin
    assert write_credit[k] < WRITE_DEPTH "wr_done without a write";
    done_link[k] := done_link[k] - 1;
    write_credit[k] := write_credit[k] + 1;
    performed_seen[k] := performed_seen[k] + 1;
  end;
end;

ruleset r: reader_t do
  rule "reader takes the write pointer"
    POINTER_STATION & reader[r].pointer != write_pointer()
  ==>
  begin
    assert reader[r].pointer < write_pointer() "write pointer moved back";
    reader[r].pointer := write_pointer();
  end;
end;

-- tile

ruleset k: tile_t do
  rule "write arrives at tile"
    write_link[k].count > 0
  ==>
  begin
    assert write_queue[k].count < WRITE_DEPTH "write queue overflow";
    push(write_queue[k], WRITE_DEPTH, write_link[k].slot[0].asked, 0, 0);
    pop(write_link[k]);
  end;

  rule "tile performs a write"
    write_ready(k) & (write_aged(k) | !any_read_aged(k))
  ==>
  begin
    assert tile_of(write_queue[k].slot[0].asked) = k "write at the wrong tile";
    assert sequence_of(write_queue[k].slot[0].asked) = performed[k] "writes out of order";
    performed[k] := performed[k] + 1;
    done_link[k] := done_link[k] + 1;
    pop(write_queue[k]);
    age_tile(k);
  end;
end;

ruleset k: tile_t; r: reader_t do
  rule "request arrives at tile"
    request_link[r][k].count > 0
  ==>
  begin
    assert request_fifo[k][r].count < RETURN_DEPTH "request fifo overflow";
    push(request_fifo[k][r], RETURN_DEPTH, request_link[r][k].slot[0].asked, 0, 0);
    pop(request_link[r][k]);
  end;

  rule "tile performs a read"
    request_fifo[k][r].count > 0 & !write_aged(k)
    & (read_aged(k, r) | (!any_read_aged(k) & !write_ready(k)))
  ==>
  var w: word_t;
  begin
    w := request_fifo[k][r].slot[0].asked;
    assert tile_of(w) = k "read at the wrong tile";
    push(return_queue[k][r], RETURN_DEPTH, w, stored(k, w), 1);
    pop(request_fifo[k][r]);
    age_tile(k);
  end;

  rule "return arbiter sends a word"
    return_queue[k][r].count > 0 & landing_credit[k][r] > 0
  ==>
  begin
    landing_credit[k][r] := landing_credit[k][r] - 1;
    if RETURN_STATION then
      push(return_link[k][r], LANDING_DEPTH, return_queue[k][r].slot[0].asked, return_queue[k][r].slot[0].data, 1);
    else
      land(r, k, return_queue[k][r].slot[0].asked, return_queue[k][r].slot[0].data);
    end;
    pop(return_queue[k][r]);
  end;

  rule "landing credit arrives at tile"
    credit_link[r][k] > 0
  ==>
  begin
    assert landing_credit[k][r] < LANDING_DEPTH "landing credit above depth";
    credit_link[r][k] := credit_link[r][k] - 1;
    landing_credit[k][r] := landing_credit[k][r] + 1;
  end;
end;

-- reader


ruleset r: reader_t do
  rule "reader requests a word"
    reader[r].phase = active & !reader[r].overrun
    & reader[r].next_request < window_end(r)
    & pointer_seen(r) - reader[r].next_request >= 1
    & pointer_seen(r) - reader[r].next_request < OVERRUN_LIMIT
    & reader[r].read_credit[tile_of(reader[r].next_request)] > 0
    & performed[tile_of(reader[r].next_request)] <= sequence_of(reader[r].next_request) + ROWS
  ==>
  var w: word_t;
  begin
    w := reader[r].next_request;
    reader[r].read_credit[tile_of(w)] := reader[r].read_credit[tile_of(w)] - 1;
    if REQUEST_STATION then
      push(request_link[r][tile_of(w)], RETURN_DEPTH, w, 0, 0);
    else
      assert request_fifo[tile_of(w)][r].count < RETURN_DEPTH "request fifo overflow";
      push(request_fifo[tile_of(w)][r], RETURN_DEPTH, w, 0, 0);
    end;
    reader[r].next_request := w + 1;
  end;

  rule "reader detects an overrun"
    reader[r].phase = active & !reader[r].overrun
    & reader[r].next_request < window_end(r)
    & pointer_seen(r) - reader[r].next_request >= OVERRUN_LIMIT
  ==>
  begin
    reader[r].overrun := true;
    undefine reader[r].next_request;
    undefine reader[r].next_pop;
  end;

  rule "fft stalls for good"
    r = STALL_READER & !reader[r].stalled & reader[r].phase != finished
  ==>
  begin
    reader[r].stalled := true;
  end;

  rule "reader emits zeros to the window end"
    reader[r].phase = active & reader[r].overrun & !reader[r].stalled
    & (forall k: tile_t do reader[r].read_credit[k] = RETURN_DEPTH & reader[r].landing[k].count = 0 end)
  ==>
  begin
    reader[r].phase := finished;
    reader[r].overrun := false;
    undefine reader[r].start;
  end;
end;

ruleset r: reader_t; k: tile_t do
  rule "word lands at reader"
    return_link[k][r].count > 0
  ==>
  begin
    land(r, k, return_link[k][r].slot[0].asked, return_link[k][r].slot[0].data);
    pop(return_link[k][r]);
  end;

  rule "fft takes a word"
    reader[r].phase = active & !reader[r].overrun & !reader[r].stalled
    & tile_of(reader[r].next_pop) = k & reader[r].landing[k].count > 0
  ==>
  var w: word_t;
  begin
    w := reader[r].next_pop;
    assert reader[r].landing[k].slot[0].asked = w "word out of request order";
    assert reader[r].landing[k].slot[0].data != TOTAL "word read before it was written";
    assert reader[r].landing[k].slot[0].data >= w "word from an earlier lap";
    assert reader[r].landing[k].slot[0].data <= w "word from a later lap";
    pop(reader[r].landing[k]);
    credit_link[r][k] := credit_link[r][k] + 1;
    if w + 1 = window_end(r) then
      reader[r].phase := finished;
      undefine reader[r].start;
      undefine reader[r].next_request;
      undefine reader[r].next_pop;
    else
      reader[r].next_pop := w + 1;
    end;
  end;

  rule "reader discards a word after an overrun"
    reader[r].phase = active & reader[r].overrun & reader[r].landing[k].count > 0
  ==>
  begin
    pop(reader[r].landing[k]);
    credit_link[r][k] := credit_link[r][k] + 1;
  end;
end;

rule "run done"
  run_done()
==>
begin
end;

-- credits

invariant "write credits conserved"
  forall k: tile_t do
    write_credit[k] + write_link[k].count + write_queue[k].count + done_link[k] = WRITE_DEPTH
  end;

invariant "read credits conserved"
  forall r: reader_t do forall k: tile_t do
    reader[r].read_credit[k] + request_link[r][k].count + request_fifo[k][r].count
      + return_queue[k][r].count + return_link[k][r].count = RETURN_DEPTH
  end end;

invariant "landing credits conserved"
  forall r: reader_t do forall k: tile_t do
    landing_credit[k][r] + return_link[k][r].count + reader[r].landing[k].count
      + credit_link[r][k] = LANDING_DEPTH
  end end;

-- write pointer

invariant "pointer passes only written words"
  forall w: 0..TOTAL-1 do
    w < write_pointer() -> performed[tile_of(w)] > sequence_of(w)
  end;

invariant "reader pointer never ahead"
  forall r: reader_t do pointer_seen(r) <= write_pointer() end;

