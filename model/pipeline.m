-- Context pipeline model

const
  WB_ENTRIES : 9;
  INIT_ENTRIES : 2;
  SEQ_SIZE : 4;
  XC_MARGIN : 3;
  OTHER_ROWS : false;
  FAULTY_EVENTS : false;

type
  count_t : 0..1;
  seq_t : 0..SEQ_SIZE - 1;
  wb_fill_t : 0..WB_ENTRIES;
  init_fill_t : 0..INIT_ENTRIES;
  distance_t : 0..3;
  reserve_t : 0..5;

  state_t : enum { FREE, OPEN, FINISHED };
  kind_t : enum { DATA, FINAL, FAULTY };
  row_t : enum { TRACKED, FILLER };
  link_t : enum { NO_EVENT, DATA_0, FINAL_0, DATA_1, FINAL_1, FAULTY_EVENT, OTHER_ROW };
  intake_t : enum { NO_INIT, TRACKED_INIT, FILLER_INIT };

  context_t : record
    state : state_t;
    count : count_t;
    seq : seq_t;
  end;

  -- An event of the tracked row carries its reuse count and kind. A faulty event fails the
  -- ID or code check and is always dropped. A filler event stands for an event to any other
  -- row of the bank and carries no context.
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
    dropped : boolean;
    finished : boolean;
    ctx : context_t;
  end;

  history_t : record
    dropped : boolean;
    ctx : context_t;
  end;

  hold_t : record
    valid : boolean;
    row : row_t;
    count : count_t;
  end;

var
  -- pipeline registers, S5 is the result register
  s1 : event_t;
  s2 : event_t;
  s3 : event_t;
  s4 : event_t;
  result : result_t;
  read3 : context_t;
  read4 : context_t;
  hist2 : history_t;
  hist3 : history_t;

  -- bank RAM and the tracked row's entries in both groups
  ram : context_t;
  tracked_wb : boolean;
  tracked_wb_data : context_t;
  tracked_recent1 : boolean;
  tracked_recent2 : boolean;
  tracked_init : boolean;
  tracked_init_data : context_t;

  -- entries of other rows, counted per group
  filler_wb : wb_fill_t;
  filler_recent1 : boolean;
  filler_recent2 : boolean;
  filler_init : init_fill_t;

  -- drain data phase, one cycle after the launch
  drain_tracked : boolean;
  drain_data : context_t;

  -- ready registers
  events_fit : boolean;
  xc_ready : boolean;
  init_ready : boolean;

  -- free list, tracked exchange number only, and the initial write hold register
  free_valid : boolean;
  free_count : count_t;
  hold : hold_t;

  -- link side and sequential reference
  use_count : count_t;
  shadow : context_t;

-- Context update

function accepts(c : context_t; count : count_t) : boolean;
begin
  return c.state = OPEN & c.count = count;
end;

function takes(c : context_t; count : count_t; kind : kind_t) : boolean;
begin
  return kind != FAULTY & accepts(c, count);
end;

function updated(c : context_t; count : count_t; kind : kind_t) : context_t;
var n : context_t;
begin
  n := c;
  if takes(c, count, kind) then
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
  undefine r.dropped;
  undefine r.finished;
  undefine r.ctx;
end;

-- Bank state

function wb_used() : wb_fill_t;
begin
  if tracked_wb then
    return filler_wb + 1;
  end;
  return filler_wb;
end;

function init_used() : init_fill_t;
begin
  if tracked_init then
    return filler_init + 1;
  end;
  return filler_init;
end;

-- A read at S2 takes the buffer's entry over the RAM word.
function buffered_row() : context_t;
begin
  if tracked_wb then
    return tracked_wb_data;
  elsif tracked_init then
    return tracked_init_data;
  end;
  return ram;
end;

-- The row as a read one cycle later would see it, with a drain in its data phase
function settled_row() : context_t;
begin
  if !tracked_wb & !tracked_init & drain_tracked then
    return drain_data;
  end;
  return buffered_row();
end;

-- Rumur cannot compare a returned record inside an invariant, so compare here.
function row_matches_shadow() : boolean;
var settled : context_t;
begin
  settled := settled_row();
  return settled = shadow;
end;

-- Drain selection

function tracked_eligible() : boolean;
begin
  return tracked_wb & !tracked_recent1 & !tracked_recent2;
end;

function fillers_eligible() : boolean;
var recent : 0..2;
begin
  recent := 0;
  if filler_recent1 then recent := recent + 1; end;
  if filler_recent2 then recent := recent + 1; end;
  return filler_wb > recent;
end;

function same_oxid(a : event_t; b : event_t) : boolean;
begin
  return a.valid & b.valid & a.row = TRACKED & b.row = TRACKED & a.count = b.count;
end;

function s1_distance() : distance_t;
begin
  if same_oxid(s1, s2) then
    return 1;
  elsif same_oxid(s1, s3) then
    return 2;
  elsif same_oxid(s1, s4) then
    return 3;
  end;
  return 0;
end;

function s1_reads() : boolean;
begin
  return s1.valid & s1_distance() = 0;
end;

-- Both a tracked and an other-row entry can drain first. The RTL takes the lowest index,
-- which depends on the allocation history, so the model lets either go.
function drain_choice() : boolean;
begin
  if s1_reads() then
    return false;
  end;
  if tracked_init | filler_init > 0 then
    return tracked_init & filler_init > 0;
  end;
  return tracked_eligible() & fillers_eligible();
end;

-- Ready rules

-- Count the accepted events that may still take a write-back entry. A forwarded event
-- counts once the event it forwards from is known to be dropped.
function reserve() : reserve_t;
var n : reserve_t;
var s5_dropped : boolean;
begin
  s5_dropped := result.valid & result.dropped;
  n := 0;
  if s1.valid then
    n := n + 1;
  end;
  if s2.valid then
    if s2.forward = 0 | (s2.forward = 3 & s5_dropped) then
      n := n + 1;
    end;
  end;
  if s3.valid then
    if s3.forward = 0 | (s3.forward = 2 & s5_dropped) | (s3.forward = 3 & hist2.dropped) then
      n := n + 1;
    end;
  end;
  if s4.valid then
    if s4.forward = 0 | (s4.forward = 1 & s5_dropped) | (s4.forward = 2 & hist2.dropped)
       | (s4.forward = 3 & hist3.dropped) then
      n := n + 1;
    end;
  end;
  if result.valid & !result.dropped then
    n := n + 1;
  end;
  return n;
end;

function selects(e : event_t; distance : distance_t) : boolean;
begin
  return e.valid & e.row = TRACKED & e.forward = distance;
end;

-- Link side

function link_count(link : link_t) : count_t;
begin
  if link = FAULTY_EVENT then
    return use_count;
  elsif link = DATA_0 | link = FINAL_0 then
    return 0;
  end;
  return 1;
end;

-- An event of the current use arrives only after its initial write was issued, and no
-- event of the use before the previous one is still on the link. A late DATA of the
-- previous use is left out where faulty events stand for the dropped traffic.
function link_allowed(link : link_t) : boolean;
begin
  if link = NO_EVENT then
    return true;
  end;
  if link = FAULTY_EVENT then
    return FAULTY_EVENTS;
  end;
  if OTHER_ROWS & (link = FINAL_0 | link = FINAL_1) then
    return false;
  end;
  if link = OTHER_ROW then
    return OTHER_ROWS;
  end;
  if link_count(link) = use_count then
    return true;
  end;
  return !FAULTY_EVENTS & (link = DATA_0 | link = DATA_1);
end;

function in_flight(count : count_t) : boolean;
begin
  return (s1.valid & s1.row = TRACKED & s1.count = count)
       | (s2.valid & s2.row = TRACKED & s2.count = count)
       | (s3.valid & s3.row = TRACKED & s3.count = count)
       | (s4.valid & s4.row = TRACKED & s4.count = count)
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
  clear_result(result);
  undefine read3;
  undefine read4;
  undefine hist2;
  undefine hist3;

  ram.state := FINISHED;
  ram.count := 0;
  ram.seq := 0;
  tracked_wb := false;
  undefine tracked_wb_data;
  tracked_recent1 := false;
  tracked_recent2 := false;
  tracked_init := false;
  undefine tracked_init_data;
  filler_wb := 0;
  filler_recent1 := false;
  filler_recent2 := false;
  filler_init := 0;
  drain_tracked := false;
  undefine drain_data;

  events_fit := true;
  xc_ready := true;
  init_ready := true;

  free_valid := true;
  free_count := 1;
  hold.valid := false;
  undefine hold.row;
  undefine hold.count;

  use_count := 0;
  shadow := ram;
end;

ruleset link : link_t; intake : intake_t; drain_other : boolean do
  rule "clock cycle"
    (link = NO_EVENT | (xc_ready & link_allowed(link)))
    & (intake = TRACKED_INIT
         -> (init_ready & free_valid & !in_flight(free_count) & !on_link(link, free_count)))
    & (intake = FILLER_INIT -> (OTHER_ROWS & init_ready))
    & (drain_other -> drain_choice())
  ==>
  var next1 : event_t;
  var next2 : event_t;
  var next3 : event_t;
  var next4 : event_t;
  var next_result : result_t;
  var next_read3 : context_t;
  var next_read4 : context_t;
  var next_hist2 : history_t;
  var next_hist3 : history_t;
  var selected : context_t;
  var initial : context_t;
  var ready_reserve : reserve_t;
  var wb_free : wb_fill_t;
  var init_free : init_fill_t;
  var in_transit : 0..2;
  var bank_room : boolean;
  var init_room : boolean;
  var distance : distance_t;
  var launch_tracked_wb : boolean;
  var launch_tracked_init : boolean;
  var launch_filler_wb : boolean;
  var launch_filler_init : boolean;
  var wrote_tracked_wb : boolean;
  var wrote_tracked_init : boolean;
  var wrote_filler_wb : boolean;
  var old_wb_data : context_t;
  var old_init_data : context_t;
  begin
    -- Check the room from this cycle's registers
    ready_reserve := reserve();
    wb_free := WB_ENTRIES - wb_used();
    init_free := INIT_ENTRIES - init_used();
    bank_room := wb_free >= ready_reserve + XC_MARGIN;
    in_transit := 0;
    if hold.valid then in_transit := in_transit + 1; end;
    if intake != NO_INIT then in_transit := in_transit + 1; end;
    init_room := init_free > in_transit;

    -- Capture at the pins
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
        elsif link = FAULTY_EVENT then
          next1.kind := FAULTY;
        else
          next1.kind := FINAL;
        end;
      end;
    end;

    -- Compare S1 with S2, S3 and S4, youngest first
    distance := s1_distance();
    next2 := s1;
    if s1.valid then
      next2.forward := distance;
    end;

    -- Launch a drain from the registered state unless S1 reads the bank, initial contexts first
    launch_tracked_wb := false;
    launch_tracked_init := false;
    launch_filler_wb := false;
    launch_filler_init := false;
    if !s1_reads() then
      if tracked_init | filler_init > 0 then
        if tracked_init & !drain_other then
          launch_tracked_init := true;
        else
          launch_filler_init := true;
        end;
      elsif tracked_eligible() & !drain_other then
        launch_tracked_wb := true;
      elsif fillers_eligible() then
        launch_filler_wb := true;
      end;
    end;

    -- Compare the row with the buffer and read the RAM (S2)
    next3 := s2;
    undefine next_read3;
    if s2.valid & s2.row = TRACKED then
      next3.expect := shadow;
      shadow := updated(shadow, s2.count, s2.kind);
      if s2.forward = 0 then
        next_read3 := buffered_row();
      end;
    end;

    -- Carry the read data to the centre (S3)
    next4 := s3;
    undefine next_read4;
    if s3.valid & s3.row = TRACKED & s3.forward = 0 then
      next_read4 := read3;
    end;

    -- Loop: select the context by the flag and update it (S4)
    clear_result(next_result);
    if s4.valid then
      next_result.valid := true;
      next_result.row := s4.row;
      if s4.row = FILLER then
        next_result.dropped := false;
        next_result.finished := false;
      else
        switch s4.forward
          case 1: selected := result.ctx;
          case 2: selected := hist2.ctx;
          case 3: selected := hist3.ctx;
          else selected := read4;
        end;
        -- An event of another reuse count never forwards from the current use, so it can
        -- see a context a few updates old. It must then be dropped, as in the reference.
        if s4.count = s4.expect.count then
          if selected != s4.expect then
            error "loop context differs from the sequential context";
          end;
        elsif takes(selected, s4.count, s4.kind) then
          error "event of another reuse count accepted";
        end;
        next_result.count := s4.count;
        next_result.dropped := !takes(selected, s4.count, s4.kind);
        next_result.finished := s4.kind = FINAL & !next_result.dropped;
        next_result.ctx := updated(selected, s4.count, s4.kind);
      end;
    end;

    -- Shift the loop history, keeping only what a flag in flight still selects
    undefine next_hist2;
    undefine next_hist3;
    if result.valid & result.row = TRACKED & (selects(s3, 2) | selects(s2, 3)) then
      next_hist2.dropped := result.dropped;
      next_hist2.ctx := result.ctx;
    end;
    if selects(s3, 3) then
      next_hist3 := hist2;
    end;

    -- Write the drained word into the RAM, launched in the last cycle
    if drain_tracked then
      ram := drain_data;
    end;
    drain_tracked := false;
    undefine drain_data;

    -- Write back unless dropped (S5)
    undefine old_wb_data;
    undefine old_init_data;
    if tracked_wb then
      old_wb_data := tracked_wb_data;
    end;
    if tracked_init then
      old_init_data := tracked_init_data;
    end;
    wrote_tracked_wb := false;
    wrote_filler_wb := false;
    if result.valid & !result.dropped then
      if result.row = TRACKED then
        if result.count != shadow.count then
          error "write-back to a row that another use owns";
        end;
        if !tracked_wb & wb_used() = WB_ENTRIES then
          error "write-back entries overflow";
        end;
        wrote_tracked_wb := true;
      else
        if wb_used() = WB_ENTRIES then
          error "write-back entries overflow";
        end;
        wrote_filler_wb := true;
      end;
    end;

    -- Push a finished exchange number with the next reuse count
    if result.valid & result.finished then
      if free_valid then
        error "free push of an exchange number that is already free";
      end;
      free_valid := true;
      free_count := (result.count + 1) % 2;
    end;

    -- Take the held initial write into its own group of entries
    wrote_tracked_init := false;
    if hold.valid then
      if hold.row = TRACKED & !tracked_init & init_used() = INIT_ENTRIES then
        error "initial-context entries overflow";
      end;
      if hold.row = FILLER & init_used() = INIT_ENTRIES then
        error "initial-context entries overflow";
      end;
      if hold.row = TRACKED then
        if shadow.state = OPEN then
          error "initial write to an open context";
        end;
        initial.state := OPEN;
        initial.count := hold.count;
        initial.seq := 0;
        shadow := initial;
        wrote_tracked_init := true;
      end;
    end;

    -- A write retires the other group's copy of its row
    if wrote_tracked_wb then
      tracked_init := false;
      tracked_wb := true;
      tracked_wb_data := result.ctx;
    end;
    if wrote_tracked_init then
      tracked_wb := false;
      tracked_init := true;
      tracked_init_data := initial;
    end;
    if wrote_filler_wb then
      filler_wb := filler_wb + 1;
    end;
    if hold.valid & hold.row = FILLER then
      filler_init := filler_init + 1;
    end;

    -- Free the launched entry, unless a write met it, and read its data in the next cycle
    if launch_tracked_wb then
      drain_tracked := true;
      if wrote_tracked_wb then
        drain_data := tracked_wb_data;
      else
        drain_data := old_wb_data;
        tracked_wb := false;
      end;
    end;
    if launch_tracked_init then
      drain_tracked := true;
      if wrote_tracked_init then
        drain_data := tracked_init_data;
      else
        drain_data := old_init_data;
        tracked_init := false;
      end;
    end;
    if launch_filler_wb then
      filler_wb := filler_wb - 1;
    end;
    if launch_filler_init then
      filler_init := filler_init - 1;
    end;
    if !tracked_wb then
      undefine tracked_wb_data;
    end;
    if !tracked_init then
      undefine tracked_init_data;
    end;

    -- Track recent write-backs
    tracked_recent2 := tracked_recent1 & tracked_wb;
    tracked_recent1 := wrote_tracked_wb;
    filler_recent2 := filler_recent1;
    filler_recent1 := wrote_filler_wb;

    -- Issue an initial write from request intake
    hold.valid := intake != NO_INIT;
    undefine hold.row;
    undefine hold.count;
    if intake = TRACKED_INIT then
      hold.row := TRACKED;
      hold.count := free_count;
      use_count := free_count;
      free_valid := false;
      undefine free_count;
    elsif intake = FILLER_INIT then
      hold.row := FILLER;
    end;

    -- Register the ready outputs
    xc_ready := events_fit;
    events_fit := bank_room;
    init_ready := init_room;

    s1 := next1;
    s2 := next2;
    s3 := next3;
    s4 := next4;
    result := next_result;
    read3 := next_read3;
    read4 := next_read4;
    hist2 := next_hist2;
    hist3 := next_hist3;
  end;
end;

-- Checks

invariant "one buffer entry per row"
  !(tracked_wb & tracked_init);

invariant "a quiet row holds the sequential context"
  (!s1.valid & !s2.valid & !s3.valid & !s4.valid & !result.valid)
    -> row_matches_shadow();

liveness "xc_ready rises again"
  xc_ready;

liveness "init_ready rises again"
  init_ready;
