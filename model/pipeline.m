-- Context pipeline model

const
  CAPACITY : 8;
  SEQ_SIZE : 4;
  READY_MARGIN : 2;
  INIT_MARGIN : 3;
  OTHER_ROWS : false;

type
  count_t : 0..1;
  seq_t : 0..SEQ_SIZE - 1;
  fill_t : 0..CAPACITY;
  slot_t : 0..CAPACITY - 1;
  distance_t : 0..3;
  reserve_t : 0..6;

  state_t : enum { FREE, OPEN, FINISHED };
  kind_t : enum { DATA, FINAL };
  row_t : enum { TRACKED, FILLER };
  link_t : enum { NO_EVENT, DATA_0, FINAL_0, DATA_1, FINAL_1, OTHER_ROW };

  context_t : record
    state : state_t;
    count : count_t;
    seq : seq_t;
  end;

  -- An event of the tracked row carries its reuse count and kind. A filler event stands for
  -- an event to any other row of the bank and carries no context.
  event_t : record
    valid : boolean;
    row : row_t;
    count : count_t;
    kind : kind_t;
    forward : distance_t;
    expect : context_t;
  end;

  result_t : record
    valid : boolean;
    row : row_t;
    count : count_t;
    forward : distance_t;
    dropped : boolean;
    finished : boolean;
    ctx : context_t;
  end;

  entry_t : record
    row : row_t;
    data : context_t;
  end;

var
  -- pipeline registers
  s1 : event_t;
  s2 : event_t;
  s3 : event_t;
  s4 : event_t;
  s5 : event_t;
  result : result_t;
  read4 : context_t;
  read5 : context_t;
  hist2 : context_t;
  hist3 : context_t;

  -- bank
  ram : context_t;
  buffer : array [slot_t] of entry_t;
  buffer_length : fill_t;

  -- ready registers
  xc_ready : boolean;
  init_ready : boolean;

  -- free list and request intake, tracked exchange number only
  free_valid : boolean;
  free_count : count_t;
  pending : boolean;
  pending_count : count_t;
  init_last : boolean;

  -- link side and sequential reference
  use_count : count_t;
  started : boolean;
  shadow : context_t;

-- Context update

function accepts(c : context_t; count : count_t) : boolean;
begin
  return c.state = OPEN & c.count = count;
end;

function updated(c : context_t; count : count_t; kind : kind_t) : context_t;
var n : context_t;
begin
  n := c;
  if accepts(c, count) then
    if !OTHER_ROWS then
      n.seq := (c.seq + 1) % SEQ_SIZE;
    end;
    if kind = FINAL then
      n.state := FINISHED;
    end;
  end;
  return n;
end;

-- Idle fields

procedure clear_event(var e : event_t);
begin
  e.valid := false;
  undefine e.row;
  undefine e.count;
  undefine e.kind;
  undefine e.forward;
  undefine e.expect;
end;

procedure clear_result(var r : result_t);
begin
  r.valid := false;
  undefine r.row;
  undefine r.count;
  undefine r.forward;
  undefine r.dropped;
  undefine r.finished;
  undefine r.ctx;
end;

-- Write buffer

function tracked_slot_valid() : boolean;
begin
  for i : slot_t do
    if i < buffer_length & buffer[i].row = TRACKED then
      return true;
    end;
  end;
  return false;
end;

function tracked_slot_data() : context_t;
begin
  for i : slot_t do
    if i < buffer_length & buffer[i].row = TRACKED then
      return buffer[i].data;
    end;
  end;
  error "no tracked entry in the write buffer";
  return ram;
end;

function visible_row() : context_t;
begin
  if tracked_slot_valid() then
    return tracked_slot_data();
  end;
  return ram;
end;

-- Rumur cannot compare a returned record inside an invariant, so compare here.
function row_matches_shadow() : boolean;
var visible : context_t;
begin
  visible := visible_row();
  return visible = shadow;
end;

procedure drain_oldest();
begin
  if buffer[0].row = TRACKED then
    ram := buffer[0].data;
  end;
  for i : slot_t do
    if i + 1 < buffer_length then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_length := buffer_length - 1;
  undefine buffer[buffer_length];
end;

-- Replace the entry of a buffered row, else take a new entry. Filler writes always take a
-- new entry, as if every other row were distinct.
procedure buffer_write(row : row_t; data : context_t);
begin
  if row = TRACKED then
    for i : slot_t do
      if i < buffer_length & buffer[i].row = TRACKED then
        buffer[i].data := data;
        return;
      end;
    end;
  end;
  if buffer_length = CAPACITY then
    error "write buffer overflow";
  end;
  buffer[buffer_length].row := row;
  if row = TRACKED then
    buffer[buffer_length].data := data;
  else
    undefine buffer[buffer_length].data;
  end;
  buffer_length := buffer_length + 1;
end;

-- Ready rules

function counts(e : event_t) : boolean;
begin
  return e.valid & (e.row = FILLER | e.forward = 0);
end;

function reserve() : reserve_t;
var n : reserve_t;
begin
  n := 0;
  if s1.valid then n := n + 1; end;
  if s2.valid then n := n + 1; end;
  if counts(s3) then n := n + 1; end;
  if counts(s4) then n := n + 1; end;
  if counts(s5) then n := n + 1; end;
  if result.valid & !result.dropped & (result.row = FILLER | result.forward = 0) then
    n := n + 1;
  end;
  return n;
end;

function selects(e : event_t; distance : distance_t) : boolean;
begin
  return e.valid & e.row = TRACKED & e.forward = distance;
end;

-- Link side

function same_oxid(a : event_t; b : event_t) : boolean;
begin
  return a.valid & b.valid & a.row = TRACKED & b.row = TRACKED & a.count = b.count;
end;

function link_count(link : link_t) : count_t;
begin
  if link = DATA_0 | link = FINAL_0 then
    return 0;
  end;
  return 1;
end;

-- An event of the current use arrives only after its exchange start, and no event of the
-- use before the previous one is still on the link.
function link_allowed(link : link_t) : boolean;
begin
  if link = NO_EVENT then
    return true;
  end;
  if OTHER_ROWS & (link = FINAL_0 | link = FINAL_1) then
    return false;
  end;
  if link = OTHER_ROW then
    return OTHER_ROWS;
  end;
  if link_count(link) = use_count then
    return started;
  end;
  return link = DATA_0 | link = DATA_1;
end;

function in_flight(count : count_t) : boolean;
begin
  return (s1.valid & s1.row = TRACKED & s1.count = count)
       | (s2.valid & s2.row = TRACKED & s2.count = count)
       | (s3.valid & s3.row = TRACKED & s3.count = count)
       | (s4.valid & s4.row = TRACKED & s4.count = count)
       | (s5.valid & s5.row = TRACKED & s5.count = count)
       | (result.valid & result.row = TRACKED & result.count = count);
end;

function on_link(link : link_t; count : count_t) : boolean;
begin
  return link != NO_EVENT & link != OTHER_ROW & link_count(link) = count;
end;

startstate "after sweep"
begin
  clear_event(s1);
  clear_event(s2);
  clear_event(s3);
  clear_event(s4);
  clear_event(s5);
  clear_result(result);
  undefine read4;
  undefine read5;
  undefine hist2;
  undefine hist3;

  ram.state := FINISHED;
  ram.count := 0;
  ram.seq := 0;
  undefine buffer;
  buffer_length := 0;

  xc_ready := true;
  init_ready := true;

  free_valid := true;
  free_count := 1;
  pending := false;
  undefine pending_count;
  init_last := false;

  use_count := 0;
  started := true;
  shadow := ram;
end;

ruleset link : link_t; filler_init : boolean; pop : boolean do
  rule "clock cycle"
    (link = NO_EVENT | (xc_ready & link_allowed(link)))
    & (filler_init -> (OTHER_ROWS & init_ready & !pending & !init_last))
    & (pop -> (free_valid & !pending & !in_flight(free_count) & !on_link(link, free_count)))
  ==>
  var next1 : event_t;
  var next2 : event_t;
  var next3 : event_t;
  var next4 : event_t;
  var next5 : event_t;
  var next_result : result_t;
  var next_read4 : context_t;
  var next_read5 : context_t;
  var next_hist2 : context_t;
  var next_hist3 : context_t;
  var selected : context_t;
  var ram_read : boolean;
  var init_taken : boolean;
  var initial : context_t;
  var ready_reserve : reserve_t;
  var free_entries : fill_t;
  begin
    -- Count this cycle's reserve before anything moves
    ready_reserve := reserve();
    free_entries := CAPACITY - buffer_length;

    -- Capture at the pins (S1)
    clear_event(next1);
    if link != NO_EVENT then
      next1.valid := true;
      if link = OTHER_ROW then
        next1.row := FILLER;
      else
        next1.row := TRACKED;
        next1.count := link_count(link);
        if link = DATA_0 | link = DATA_1 then
          next1.kind := DATA;
        else
          next1.kind := FINAL;
        end;
      end;
    end;

    -- Decode and compare with S3, S4 and S5, youngest first (S2)
    next2 := s1;
    next3 := s2;
    if s2.valid then
      if same_oxid(s2, s3) then
        next3.forward := 1;
      elsif same_oxid(s2, s4) then
        next3.forward := 2;
      elsif same_oxid(s2, s5) then
        next3.forward := 3;
      else
        next3.forward := 0;
      end;
    end;

    -- Address the bank, read unless forwarded, compare the buffer (S3)
    next4 := s3;
    undefine next_read4;
    ram_read := s3.valid & (s3.row = FILLER | s3.forward = 0);
    if s3.valid & s3.row = TRACKED then
      next4.expect := shadow;
      shadow := updated(shadow, s3.count, s3.kind);
      if s3.forward = 0 then
        next_read4 := visible_row();
      end;
    end;

    -- Carry read data to the centre (S4)
    next5 := s4;
    undefine next_read5;
    if s4.valid & s4.row = TRACKED & s4.forward = 0 then
      next_read5 := read4;
    end;

    -- Loop: select the youngest forwarded context and update it (S5)
    clear_result(next_result);
    if s5.valid then
      next_result.valid := true;
      next_result.row := s5.row;
      next_result.forward := s5.forward;
      if s5.row = FILLER then
        next_result.dropped := false;
        next_result.finished := false;
      else
        switch s5.forward
          case 1: selected := result.ctx;
          case 2: selected := hist2;
          case 3: selected := hist3;
          else selected := read5;
        end;
        -- An event of another reuse count never forwards from the current use, so it can
        -- see a context a few updates old. It must then be dropped, as in the reference.
        if s5.count = s5.expect.count then
          if selected != s5.expect then
            error "loop context differs from the sequential context";
          end;
        elsif accepts(selected, s5.count) then
          error "event of another reuse count accepted";
        end;
        next_result.count := s5.count;
        next_result.dropped := !accepts(selected, s5.count);
        next_result.finished := accepts(selected, s5.count) & s5.kind = FINAL;
        next_result.ctx := updated(selected, s5.count, s5.kind);
      end;
    end;

    -- Shift the loop history, keeping only what a flag in flight still selects
    undefine next_hist2;
    undefine next_hist3;
    if result.valid & result.row = TRACKED & (selects(s4, 2) | selects(s3, 3)) then
      next_hist2 := result.ctx;
    end;
    if selects(s4, 3) then
      next_hist3 := hist2;
    end;

    -- Drain the oldest entry on a free RAM cycle
    if !ram_read & buffer_length > 0 then
      drain_oldest();
    end;

    -- Write back unless dropped, and free a finished exchange (S6)
    if result.valid & !result.dropped then
      if result.row = TRACKED then
        if result.count != shadow.count then
          error "write-back to a row that another use owns";
        end;
      end;
      buffer_write(result.row, result.ctx);
      if result.finished then
        if free_valid then
          error "free push of an exchange number that is already free";
        end;
        free_valid := true;
        free_count := (result.count + 1) % 2;
      end;
    end;

    -- Take the initial context write, at most one every two cycles
    init_taken := pending & init_ready & !init_last;
    if init_taken then
      if shadow.state = OPEN then
        error "initial write to an open context";
      end;
      initial.state := OPEN;
      initial.count := pending_count;
      initial.seq := 0;
      buffer_write(TRACKED, initial);
      shadow := initial;
      started := true;
      pending := false;
      undefine pending_count;
    elsif filler_init then
      buffer_write(FILLER, ram);
    end;
    init_last := init_taken | filler_init;

    -- Pop the free list for the next request
    if pop then
      free_valid := false;
      pending := true;
      pending_count := free_count;
      use_count := free_count;
      started := false;
      undefine free_count;
    end;

    -- Register the ready outputs
    xc_ready := free_entries >= ready_reserve + READY_MARGIN;
    init_ready := free_entries >= ready_reserve + INIT_MARGIN;

    s1 := next1;
    s2 := next2;
    s3 := next3;
    s4 := next4;
    s5 := next5;
    result := next_result;
    read4 := next_read4;
    read5 := next_read5;
    hist2 := next_hist2;
    hist3 := next_hist3;
  end;
end;

-- Checks

invariant "a quiet row holds the sequential context"
  (!s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid & !result.valid)
    -> row_matches_shadow();

invariant "one buffer entry per row"
  forall i : slot_t do
    forall j : slot_t do
      (i < j & j < buffer_length) -> !(buffer[i].row = TRACKED & buffer[j].row = TRACKED)
    end
  end;

liveness "xc_ready rises again"
  xc_ready;

liveness "an initial write is taken"
  !pending;
