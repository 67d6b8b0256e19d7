-- ============================================================================
-- pipeline.m
-- Solver update pipeline, cycle by cycle
-- ============================================================================

-- One rule firing is one clock edge. The source, the slot timer, the
-- ingress symbol and the core reset are free inputs of each cycle. Two
-- bundles and one neighbor slot are enough for every stage to meet every
-- other on a table or a memory port. A serving message is a header and two
-- data beats (one for each serving store), a join is a header and two paced
-- data beats (the neighbor estimates of bundle 0, then of bundle 1), a leave
-- is its header alone.

const
  BUNDLES : 2;

type
  bundle_t  : 0 .. BUNDLES - 1;
  bank_t    : 0 .. 1;
  index_t   : 0 .. 2;
  fill_t    : 0 .. 2;
  words_t   : 0 .. BUNDLES;

  kind_t    : enum { SERVING, JOIN, LEAVE };
  parser_t  : enum { SEEK, WAIT_HEADER, RECEIVE, RMW_READ, RMW_WRITE, APPLY };
  phase_t   : enum { TRIM, APPEND, BORDER, REBUILD };
  step_t    : enum { STEP_WAIT, STEP_READ, STEP_WRITE };
  store_t   : enum { NO_WRITE, WRITE_SERVING_0, WRITE_SERVING_1 };
  writer_t  : enum { WRITER_IDLE, FETCH, DRAIN, WRITTEN };
  timer_t   : enum { TIMER_IDLE, COUNTING, CUTOFF };
  event_t   : enum { NO_EVENT, CUTOFF_EVENT, STROBE };

  beat_t : record
    kind   : kind_t;
    bundle : bundle_t;
    index  : index_t;
    last   : boolean;
  end;

var
  -- estimate source and top port stage
  source_busy    : boolean;
  source_beat    : beat_t;
  port_ready     : boolean;
  skid_count     : fill_t;
  skid           : array [0 .. 1] of beat_t;

  -- message parser
  solver_ready   : boolean;
  parser         : parser_t;
  message_kind   : kind_t;
  message_bundle : bundle_t;
  estimate_write : store_t;
  rmw_last       : boolean;

  -- apply sequencer
  phase          : phase_t;
  step           : step_t;
  remaining      : array [bundle_t] of boolean;
  current        : bundle_t;

  -- solver tables, one neighbor slot
  mask           : boolean;
  valid          : array [bundle_t] of boolean;
  inverse        : array [bundle_t] of boolean;
  estimate_new   : array [bundle_t] of boolean;

  -- weight engine
  writer         : writer_t;
  writer_next    : bundle_t;
  writer_bank    : bank_t;
  multiply_valid : boolean;
  multiply_last  : boolean;
  write_valid    : boolean;
  write_last     : boolean;
  set_done       : boolean;
  shadow_words   : words_t;

  -- slot timer, banks and ingress
  timer          : timer_t;
  set_cutoff     : boolean;
  flip_pending   : boolean;
  active_bank    : bank_t;
  set_active     : boolean;
  symbol         : boolean;

  resets_left    : 0 .. 1;

-- ============================================================================
-- Functions
-- ============================================================================

function last_beat(kind : kind_t; index : index_t) : boolean;
begin
  return kind = LEAVE | (kind = JOIN & index = 2) | (kind = SERVING & index = 2);
end;

function first_remaining() : bundle_t;
begin
  for b : bundle_t do
    if remaining[b] then
      return b;
    end;
  end;
  error "no bundle left to step";
end;

function any_remaining() : boolean;
begin
  for b : bundle_t do
    if remaining[b] then
      return true;
    end;
  end;
  return false;
end;

-- Steps of the message held in the parser, taken when the apply starts
procedure plan_apply();
begin
  for b : bundle_t do
    remaining[b] := valid[b];
  end;
  if message_kind = SERVING then
    phase := REBUILD;
    for b : bundle_t do
      remaining[b] := b = message_bundle;
    end;
  elsif mask then
    phase := TRIM;
  elsif message_kind = JOIN then
    phase := APPEND;
    undefine remaining;
  else
    undefine phase;
    undefine remaining;
  end;
  step := STEP_WAIT;
end;

procedure end_apply();
begin
  parser := WAIT_HEADER;
  for b : bundle_t do
    estimate_new[b] := false;
  end;
  undefine message_kind;
  undefine message_bundle;
  undefine phase;
  undefine step;
  undefine remaining;
  undefine current;
end;

procedure core_reset();
begin
  port_ready   := false;
  skid_count   := 0;
  undefine skid;

  solver_ready := false;
  parser       := SEEK;
  undefine message_kind;
  undefine message_bundle;
  estimate_write := NO_WRITE;
  undefine rmw_last;
  undefine phase;
  undefine step;
  undefine remaining;
  undefine current;

  mask := false;
  for b : bundle_t do
    valid[b] := false;
    undefine inverse[b];
    estimate_new[b] := false;
  end;

  writer         := WRITER_IDLE;
  undefine writer_next;
  undefine writer_bank;
  multiply_valid := false;
  undefine multiply_last;
  write_valid    := false;
  undefine write_last;
  set_done       := false;
  shadow_words   := 0;

  timer        := TIMER_IDLE;
  set_cutoff   := false;
  flip_pending := false;
  active_bank  := 0;
  set_active   := false;
  symbol       := false;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- A reset cycle has no other event. The source is outside the core domain
-- and keeps its message.
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := resets_left - 1;
end;

ruleset start : 0 .. BUNDLES + 2; timer_event : event_t; toggle : boolean do
rule "clock"
  (start = 0 | !source_busy) &
  (timer_event != CUTOFF_EVENT | timer = COUNTING) &
  (!toggle | symbol | !flip_pending)
==>
var
  source_taken   : boolean;
  solver_taken   : boolean;
  head           : beat_t;
  serving_0_uses : 0 .. 3;
  serving_1_uses : 0 .. 3;
  neighbor_uses  : 0 .. 3;
  inverse_uses   : 0 .. 3;
  apply_reads    : boolean;
  apply_writes   : boolean;
  fetch          : boolean;
  fetch_last     : boolean;
  next_count     : 0 .. 3;
  next_parser    : parser_t;
  next_writer    : writer_t;
  strobe         : boolean;
begin
  -- handshakes seen this cycle
  source_taken := source_busy & port_ready;
  solver_taken := skid_count > 0 & solver_ready;
  if solver_taken then
    head := skid[0];
  else
    undefine head;
  end;
  apply_reads  := parser = APPLY & !isundefined(step) & step = STEP_READ;
  apply_writes := parser = APPLY & !isundefined(step) & step = STEP_WRITE;
  fetch        := writer = FETCH;
  fetch_last   := fetch & writer_next = BUNDLES - 1;
  strobe       := timer_event = STROBE;

  -- single-port memories
  serving_0_uses := 0;
  serving_1_uses := 0;
  neighbor_uses  := 0;
  inverse_uses   := 0;

  if estimate_write = WRITE_SERVING_0 then
    serving_0_uses := serving_0_uses + 1;
  end;
  if estimate_write = WRITE_SERVING_1 then
    serving_1_uses := serving_1_uses + 1;
  end;
  if parser = RMW_READ | parser = RMW_WRITE then
    neighbor_uses := neighbor_uses + 1;
  end;
  if apply_reads then
    serving_0_uses := serving_0_uses + 1;
    serving_1_uses := serving_1_uses + 1;
    neighbor_uses  := neighbor_uses + 1;
    inverse_uses   := inverse_uses + 1;
  end;
  if fetch then
    serving_0_uses := serving_0_uses + 1;
    serving_1_uses := serving_1_uses + 1;
    neighbor_uses  := neighbor_uses + 1;
    inverse_uses   := inverse_uses + 1;
  end;
  if apply_writes then
    inverse_uses := inverse_uses + 1;
  end;

  assert serving_0_uses <= 1 "two accesses to serving store 0 in one cycle";
  assert serving_1_uses <= 1 "two accesses to serving store 1 in one cycle";
  assert neighbor_uses  <= 1 "two accesses to the neighbor store in one cycle";
  assert inverse_uses   <= 1 "two accesses to an inverse store in one cycle";

  -- weight engine reads the tables of the bundle it fetches
  if fetch & valid[writer_next] then
    assert inverse[writer_next] = mask "set mixes neighbor sets";
    if mask then
      assert !estimate_new[writer_next] "set combines new estimates with an old inverse";
    end;
  end;

  -- lane shadow write against the lanes' reads
  if write_valid then
    assert writer_bank != active_bank "lanes read the bank being written";
    shadow_words := shadow_words + 1;
  end;

  -- weight engine pipeline
  if write_valid & write_last & writer = DRAIN then
    set_done := true;
  end;
  write_valid := multiply_valid;
  if multiply_valid then
    write_last := multiply_last;
  else
    undefine write_last;
  end;
  multiply_valid := fetch;
  if fetch then
    multiply_last := fetch_last;
  else
    undefine multiply_last;
  end;

  -- The solver's est_ready is a register, so it is still high in the first
  -- cycle of the cutoff. The set waits until that register is low, and a
  -- header taken in that cycle is applied before the set.
  next_writer := writer;
  if writer = WRITER_IDLE & set_cutoff & !solver_ready &
     (parser = SEEK | parser = WAIT_HEADER) then
    assert !solver_taken "header accepted as the set starts";
    next_writer  := FETCH;
    writer_next  := 0;
    writer_bank  := 1 - active_bank;
    shadow_words := 0;
  elsif fetch then
    if !set_cutoff then
      next_writer := WRITER_IDLE;
      undefine writer_next;
    elsif fetch_last then
      next_writer := DRAIN;
      undefine writer_next;
    else
      writer_next := writer_next + 1;
    end;
  elsif writer = DRAIN & set_done then
    next_writer := WRITTEN;
  end;

  -- estimate store write stage
  estimate_write := NO_WRITE;

  -- message parser
  next_parser := parser;
  if solver_taken then
    if parser = SEEK & head.index != 0 then
      next_parser := SEEK;
    elsif parser = SEEK | parser = WAIT_HEADER then
      assert head.index = 0 "data beat taken where a header is expected";
      assert writer = WRITER_IDLE "header accepted while a set is written";
      message_kind := head.kind;
      if head.kind = SERVING then
        message_bundle := head.bundle;
        estimate_write := WRITE_SERVING_0;
      end;
      if head.last then
        next_parser := APPLY;
      else
        next_parser := RECEIVE;
      end;
    elsif parser = RECEIVE then
      assert head.index != 0 "header inside a message";
      assert head.kind = message_kind "beat of another message";
      assert writer = WRITER_IDLE "data beat accepted while a set is written";
      if head.kind = SERVING then
        if head.index = 1 then
          estimate_write := WRITE_SERVING_0;
        else
          estimate_write := WRITE_SERVING_1;
        end;
        if head.last then
          next_parser := APPLY;
        end;
      else
        next_parser := RMW_READ;
        rmw_last    := head.last;
      end;
    else
      error "beat taken while a message is applied";
    end;
  elsif parser = RMW_READ then
    next_parser := RMW_WRITE;
  elsif parser = RMW_WRITE then
    if rmw_last then
      estimate_new[BUNDLES - 1] := true;
      next_parser := APPLY;
    else
      estimate_new[0] := true;
      next_parser := RECEIVE;
    end;
    undefine rmw_last;
  end;

  -- apply sequencer
  if parser = APPLY then
    if isundefined(phase) then
      end_apply();
      next_parser := WAIT_HEADER;
    elsif phase = APPEND then
      mask  := true;
      phase := BORDER;
      for b : bundle_t do
        remaining[b] := valid[b];
      end;
      step  := STEP_WAIT;
    elsif step = STEP_WAIT then
      if any_remaining() then
        current := first_remaining();
        step    := STEP_READ;
      elsif phase = TRIM then
        mask := false;
        if message_kind = JOIN then
          phase := APPEND;
          undefine remaining;
        else
          end_apply();
          next_parser := WAIT_HEADER;
        end;
      else
        end_apply();
        next_parser := WAIT_HEADER;
      end;
    elsif step = STEP_READ then
      step := STEP_WRITE;
    else
      if phase = TRIM then
        inverse[current] := false;
      elsif phase = BORDER then
        inverse[current] := true;
      else
        inverse[current] := mask;
        valid[current]   := true;
      end;
      remaining[current] := false;
      undefine current;
      step := STEP_WAIT;
    end;
  elsif next_parser = APPLY then
    plan_apply();
  end;
  parser := next_parser;
  writer := next_writer;

  -- top port stage, a two-entry skid with a registered ready
  next_count := skid_count;
  if solver_taken then
    skid[0] := skid[1];
    undefine skid[1];
    next_count := next_count - 1;
  end;
  if source_taken then
    skid[next_count] := source_beat;
    next_count := next_count + 1;
    if source_beat.last then
      source_busy := false;
      undefine source_beat;
    else
      source_beat.index := source_beat.index + 1;
      source_beat.last  := last_beat(source_beat.kind, source_beat.index);
    end;
  end;
  assert next_count <= 2 "port stage overflow";
  skid_count := next_count;
  port_ready := next_count <= 1;

  -- est_ready of the solver, from a register
  solver_ready := parser = RECEIVE |
                  ((parser = SEEK | parser = WAIT_HEADER) & !set_cutoff & writer = WRITER_IDLE);

  -- source starts a message
  if start != 0 then
    source_busy := true;
    if start <= BUNDLES then
      source_beat.kind   := SERVING;
      source_beat.bundle := start - 1;
    elsif start = BUNDLES + 1 then
      source_beat.kind := JOIN;
      undefine source_beat.bundle;
    else
      source_beat.kind := LEAVE;
      undefine source_beat.bundle;
    end;
    source_beat.index := 0;
    source_beat.last  := last_beat(source_beat.kind, 0);
  end;

  -- slot timer and flip
  if strobe then
    if timer = CUTOFF & set_done then
      flip_pending := true;
    end;
    timer    := COUNTING;
    set_done := false;
    writer   := WRITER_IDLE;
    undefine writer_next;
  elsif timer_event = CUTOFF_EVENT then
    timer := CUTOFF;
  end;

  if flip_pending & !symbol then
    assert shadow_words = BUNDLES "activated set is incomplete";
    active_bank  := 1 - active_bank;
    set_active   := true;
    flip_pending := false;
  end;
  if toggle then
    symbol := !symbol;
  end;

  set_cutoff := timer = CUTOFF & !flip_pending;
  if writer = WRITER_IDLE & !multiply_valid & !write_valid then
    undefine writer_bank;
  end;
end;
end;

startstate "after reset"
begin
  source_busy := false;
  undefine source_beat;
  core_reset();
  resets_left := 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a pending flip holds the shadow bank"
  flip_pending -> (writer = WRITER_IDLE & !write_valid);

invariant "valid inverses match the mask between messages"
  (parser != APPLY) -> forall b : bundle_t do valid[b] -> inverse[b] = mask end;

liveness "every message can complete"
  !source_busy & skid_count = 0 & parser = WAIT_HEADER;

liveness "a complete set can become active"
  set_active & !flip_pending & timer = COUNTING & writer = WRITER_IDLE;
