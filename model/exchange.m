-- Exchange message model

const
  NUM_EXCHANGES : 1;
  NUM_REQUESTS : 2;
  COUNT_SIZE : 8;
  WINDOW : 4;
  DATA_FRAMES : 1;
  SWEEP_STEP : 2;
  RESETS : 2;

type
  exchange_t : 0..NUM_EXCHANGES - 1;
  request_t : 0..NUM_REQUESTS - 1;
  count_t : 0..COUNT_SIZE - 1;
  seq_t : 0..DATA_FRAMES;
  next_t : 0..DATA_FRAMES + 1;
  use_t : 0..NUM_EXCHANGES * (WINDOW + 1);
  fill_t : 0..NUM_EXCHANGES;

  context_state_t : enum { FREE, OPEN, FINISHED };
  request_state_t : enum { IDLE, WAITING, ACTIVE };
  entry_state_t : enum { NONE, LIVE, ENDED };
  frame_kind_t : enum { DATA, RSP, ABORT };
  code_t : enum { GOOD, SEQUENCE_ERROR, ABORTED };

  -- The count field is the newest reuse count of the row, wherever it is held. The
  -- ram_count field is the copy in the bank RAM, which lags while the write buffer holds
  -- the row.
  context_t : record
    state : context_state_t;
    count : count_t;
    ram_count : count_t;
    buffered : boolean;
    tag : request_t;
    seq_known : boolean;
    seq_next : next_t;
    seq_error : boolean;
    use : use_t;
  end;

  request_info_t : record
    state : request_state_t;
    exchange : exchange_t;
    use : use_t;
  end;

  -- Engine side, one entry per OX_ID that still has frames on the link.
  entry_t : record
    state : entry_state_t;
    next : next_t;
    use : use_t;
  end;

  oxid_t : record
    exchange : exchange_t;
    count : count_t;
  end;

  start_t : record
    exchange : exchange_t;
    count : count_t;
    use : use_t;
  end;

var
  ctx : array [exchange_t] of context_t;
  request : array [request_t] of request_info_t;
  engine : array [exchange_t] of array [count_t] of entry_t;
  free_list : array [exchange_t] of oxid_t;
  free_length : fill_t;
  start_queue : array [exchange_t] of start_t;
  start_length : fill_t;
  resets_left : 0..RESETS;

-- Counting helpers

function advance(count : count_t; step : 0..SWEEP_STEP) : count_t;
begin
  return (count + step) % COUNT_SIZE;
end;

function distance(newer : count_t; older : count_t) : count_t;
begin
  return (newer + COUNT_SIZE - older) % COUNT_SIZE;
end;

function use_taken(candidate : use_t) : boolean;
begin
  for x : exchange_t do
    if ctx[x].state = OPEN & ctx[x].use = candidate then
      return true;
    end;
    for k : count_t do
      if engine[x][k].state != NONE & engine[x][k].use = candidate then
        return true;
      end;
    end;
  end;
  for i : exchange_t do
    if i < start_length & start_queue[i].use = candidate then
      return true;
    end;
  end;
  return false;
end;

function fresh_use() : use_t;
begin
  for candidate : use_t do
    if !use_taken(candidate) then
      return candidate;
    end;
  end;
  error "use numbers exhausted";
  return 0;
end;

-- Idle fields

procedure clear_idle_context(x : exchange_t);
begin
  undefine ctx[x].tag;
  undefine ctx[x].seq_known;
  undefine ctx[x].seq_next;
  undefine ctx[x].seq_error;
  undefine ctx[x].use;
end;

procedure clear_request(r : request_t);
begin
  request[r].state := IDLE;
  undefine request[r].exchange;
  undefine request[r].use;
end;

procedure clear_entry(x : exchange_t; k : count_t);
begin
  engine[x][k].state := NONE;
  undefine engine[x][k].next;
  undefine engine[x][k].use;
end;

-- Free list

procedure push_free(x : exchange_t; k : count_t);
begin
  if free_length = NUM_EXCHANGES then
    error "free push to a full free list";
  end;
  for i : exchange_t do
    if i < free_length & free_list[i].exchange = x then
      error "free push of an exchange number that is already free";
    end;
  end;
  free_list[free_length].exchange := x;
  free_list[free_length].count := k;
  free_length := free_length + 1;
end;

procedure pop_free(var x : exchange_t; var k : count_t);
begin
  x := free_list[0].exchange;
  k := free_list[0].count;
  for i : exchange_t do
    if i + 1 < free_length then
      free_list[i] := free_list[i + 1];
    end;
  end;
  free_length := free_length - 1;
  undefine free_list[free_length];
end;

-- Host side

procedure host_completion(r : request_t; x : exchange_t; use : use_t; kind : frame_kind_t; code : code_t);
begin
  if request[r].state != ACTIVE then
    error "completion for a request that is not outstanding";
  end;
  if request[r].exchange != x | request[r].use != use then
    error "completion from another exchange use";
  end;
  if kind = RSP & code != GOOD then
    error "RSP of an in-order exchange completed with an error code";
  end;
  if kind = ABORT & code != ABORTED then
    error "ABORT completed with the wrong code";
  end;
  clear_request(r);
end;

-- Reply intake, one event taken as a whole

procedure reply_event(x : exchange_t; k : count_t; kind : frame_kind_t; seq : seq_t; use : use_t);
var code : code_t;
begin
  if ctx[x].state != OPEN | ctx[x].count != k then
    return;
  end;

  if ctx[x].use != use then
    error "event of another exchange use accepted";
  end;

  -- Update sequence state
  if ctx[x].seq_known & seq != ctx[x].seq_next then
    ctx[x].seq_error := true;
  end;
  ctx[x].seq_known := true;
  ctx[x].seq_next := seq + 1;
  ctx[x].buffered := true;

  if kind = DATA then
    return;
  end;

  -- Finish and free
  if kind = ABORT then
    code := ABORTED;
  elsif ctx[x].seq_error then
    code := SEQUENCE_ERROR;
  else
    code := GOOD;
  end;
  ctx[x].state := FINISHED;
  push_free(x, advance(k, 1));
  host_completion(ctx[x].tag, x, use, kind, code);
  clear_idle_context(x);
end;

-- Engine side

-- Forget the entries whose count is WINDOW or more steps behind the newest one. Frames of
-- those uses are taken to have left the link, so that the count can come round again.
procedure forget_old(x : exchange_t; newest : count_t);
begin
  for k : count_t do
    if engine[x][k].state != NONE & distance(newest, k) >= WINDOW then
      clear_entry(x, k);
    end;
  end;
end;

startstate "after sweep"
begin
  for x : exchange_t do
    ctx[x].state := FREE;
    ctx[x].count := 0;
    ctx[x].ram_count := 0;
    ctx[x].buffered := false;
    clear_idle_context(x);
    free_list[x].exchange := x;
    free_list[x].count := 0;
    undefine start_queue[x];
    for k : count_t do
      clear_entry(x, k);
    end;
  end;
  for r : request_t do
    clear_request(r);
  end;
  free_length := NUM_EXCHANGES;
  start_length := 0;
  resets_left := RESETS;
end;

-- Host submits a request

ruleset r : request_t do
  rule "host submits request"
    request[r].state = IDLE
  ==>
  begin
    request[r].state := WAITING;
  end;
end;

-- Request intake allocates an exchange

ruleset r : request_t do
  rule "request intake allocates exchange"
    request[r].state = WAITING & free_length > 0
  ==>
  var x : exchange_t;
  var k : count_t;
  var use : use_t;
  begin
    pop_free(x, k);
    if ctx[x].state = OPEN then
      error "exchange number allocated while its context is open";
    end;
    for other : request_t do
      if request[other].state = ACTIVE & request[other].exchange = x then
        error "exchange number held twice";
      end;
    end;
    if start_length = NUM_EXCHANGES then
      error "exchange start queue overflow";
    end;

    -- Write the initial context
    use := fresh_use();
    ctx[x].state := OPEN;
    ctx[x].count := k;
    ctx[x].buffered := true;
    ctx[x].tag := r;
    ctx[x].seq_known := false;
    ctx[x].seq_next := 0;
    ctx[x].seq_error := false;
    ctx[x].use := use;
    request[r].state := ACTIVE;
    request[r].exchange := x;
    request[r].use := use;

    -- Send the exchange start
    start_queue[start_length].exchange := x;
    start_queue[start_length].count := k;
    start_queue[start_length].use := use;
    start_length := start_length + 1;
  end;
end;

-- Engine takes an exchange start

rule "engine takes exchange start"
  start_length > 0
==>
var head : start_t;
begin
  head := start_queue[0];
  for i : exchange_t do
    if i + 1 < start_length then
      start_queue[i] := start_queue[i + 1];
    end;
  end;
  start_length := start_length - 1;
  undefine start_queue[start_length];

  forget_old(head.exchange, head.count);
  if engine[head.exchange][head.count].state != NONE then
    error "exchange start for an OX_ID that the engine still holds";
  end;
  engine[head.exchange][head.count].state := LIVE;
  engine[head.exchange][head.count].next := 0;
  engine[head.exchange][head.count].use := head.use;
end;

-- Engine sends the next frame of a live exchange

ruleset x : exchange_t; k : count_t; kind : frame_kind_t do
  rule "engine sends in-order frame"
    engine[x][k].state = LIVE
    & (kind = DATA -> engine[x][k].next < DATA_FRAMES)
    & (kind = RSP -> engine[x][k].next = DATA_FRAMES)
  ==>
  var seq : seq_t;
  begin
    seq := engine[x][k].next;
    if kind = DATA then
      engine[x][k].next := seq + 1;
    else
      engine[x][k].state := ENDED;
      undefine engine[x][k].next;
    end;
    reply_event(x, k, kind, seq, engine[x][k].use);
  end;
end;

-- Engine repeats any frame of an ended exchange, late and in any order

ruleset x : exchange_t; k : count_t; kind : frame_kind_t; seq : seq_t do
  rule "engine repeats old frame"
    engine[x][k].state = ENDED
  ==>
  begin
    reply_event(x, k, kind, seq, engine[x][k].use);
  end;
end;

-- Bank drains the buffered row to its RAM

ruleset x : exchange_t do
  rule "bank drains write buffer"
    ctx[x].buffered
  ==>
  begin
    ctx[x].ram_count := ctx[x].count;
    ctx[x].buffered := false;
  end;
end;

-- Core reset and sweep

rule "core reset and sweep"
  resets_left > 0
==>
var swept : count_t;
begin
  resets_left := resets_left - 1;

  -- Abandon host requests and the exchange start port
  for r : request_t do
    clear_request(r);
  end;
  for i : exchange_t do
    undefine start_queue[i];
  end;
  start_length := 0;

  -- Sweep every row and rebuild the free list
  free_length := 0;
  for x : exchange_t do
    -- Read the count through the write buffer, which keeps its entries through rst_n.
    -- The RAM copy alone can be two uses behind.
    swept := advance(ctx[x].count, SWEEP_STEP);
    ctx[x].state := FREE;
    ctx[x].count := swept;
    ctx[x].ram_count := swept;
    ctx[x].buffered := false;
    clear_idle_context(x);
    free_list[x].exchange := x;
    free_list[x].count := swept;
    free_length := free_length + 1;
    forget_old(x, swept);
  end;
end;

-- Checks

invariant "no exchange number is held twice"
  forall a : request_t do
    forall b : request_t do
      (a != b & request[a].state = ACTIVE & request[b].state = ACTIVE)
        -> request[a].exchange != request[b].exchange
    end
  end;

invariant "a free exchange number is held by no request"
  forall i : exchange_t do
    i < free_length ->
      forall r : request_t do
        request[r].state = ACTIVE -> request[r].exchange != free_list[i].exchange
      end
  end;

invariant "an open context belongs to its request"
  forall x : exchange_t do
    ctx[x].state = OPEN ->
      (request[ctx[x].tag].state = ACTIVE
       & request[ctx[x].tag].exchange = x
       & request[ctx[x].tag].use = ctx[x].use)
  end;

liveness "every outstanding request can complete"
  forall r : request_t do
    request[r].state = IDLE
  end;
