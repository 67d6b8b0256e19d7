-- ============================================================================
-- messages.m
-- Weight-set message protocol against solver and slot timer
-- ============================================================================

-- Two bundles and two neighbor slots are the smallest sizes at which a set
-- can mix neighbor sets and a join can replace or reorder an active slot.
-- A message is a header and at most one data beat. One core reset is allowed
-- per path. A reset taken in the start state leads to the same tables, so
-- every configuration is also reached with no reset left, and the liveness
-- properties are not met through the reset rule alone.

const
  BUNDLES : 2;
  SLOTS   : 2;
  SEQS    : 2;

type
  bundle_t : 0 .. BUNDLES - 1;
  slot_t   : scalarset(SLOTS);
  pos_t    : 0 .. SLOTS - 1;
  count_t  : 0 .. SLOTS;
  bank_t   : 0 .. 1;
  seq_t    : 0 .. SEQS - 1;

  kind_t   : enum { SERVING, JOIN, LEAVE };
  host_t   : enum { HOST_IDLE, HOST_HEADER, HOST_DATA };
  parser_t : enum { SEEK, WAIT_HEADER, RECEIVE, APPLY };
  phase_t  : enum { TRIM, REMOVE, APPEND, BORDER };
  timer_t  : enum { TIMER_IDLE, COUNTING, CUTOFF };
  writer_t : enum { WRITER_IDLE, WRITING, WRITTEN };
  content_t: enum { STALE, ZERO, WEIGHTS };

  message_t : record
    kind   : kind_t;
    bundle : bundle_t;
    slot   : slot_t;
    seq    : seq_t;
  end;

  table_t : record
    count : count_t;
    entry : array [pos_t] of slot_t;
  end;

  word_t : record
    content   : content_t;
    positions : table_t;
  end;

var
  -- estimate source
  host         : host_t;
  host_message : message_t;
  host_seq     : seq_t;

  -- message parser
  parser       : parser_t;
  message      : message_t;
  phase        : phase_t;
  remaining         : array [bundle_t] of boolean;

  -- solver tables
  mask         : array [slot_t] of boolean;
  table        : table_t;
  valid        : array [bundle_t] of boolean;
  inverse      : array [bundle_t] of table_t;

  -- slot timer and banks
  timer        : timer_t;
  flip_pending : boolean;
  active_bank  : bank_t;
  set_active   : boolean;
  writer       : writer_t;
  writer_bank  : bank_t;
  writer_next  : bundle_t;
  bank         : array [bank_t] of array [bundle_t] of word_t;

  -- ingress symbol
  symbol       : boolean;
  symbol_bank  : bank_t;

  -- observers
  applied_seq  : seq_t;
  in_flight    : boolean;
  resets_left  : 0 .. 1;

-- ============================================================================
-- Functions
-- ============================================================================

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQS;
end;

function previous_seq(s : seq_t) : seq_t;
begin
  return (s + SEQS - 1) % SEQS;
end;

function same_table(a : table_t; b : table_t) : boolean;
begin
  if a.count != b.count then
    return false;
  end;
  for i : pos_t do
    if i < a.count & a.entry[i] != b.entry[i] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_table(var t : table_t);
begin
  t.count := 0;
  undefine t.entry;
end;

procedure remove_slot(var t : table_t; s : slot_t);
var
  found : boolean;
begin
  found := false;
  for i : pos_t do
    if i < t.count then
      if t.entry[i] = s then
        found := true;
      end;
      if found then
        if i + 1 < t.count then
          t.entry[i] := t.entry[i + 1];
        else
          undefine t.entry[i];
        end;
      end;
    end;
  end;
  assert found "trim of a position that is not in the inverse";
  t.count := t.count - 1;
end;

procedure append_slot(var t : table_t; s : slot_t);
begin
  assert t.count < SLOTS "border beyond the largest inverse";
  t.entry[t.count] := s;
  t.count := t.count + 1;
end;

function set_cutoff() : boolean;
begin
  return timer = CUTOFF & !flip_pending;
end;

function port_open() : boolean;
begin
  return (parser = SEEK | parser = WAIT_HEADER) & !set_cutoff() & writer = WRITER_IDLE;
end;

function set_consistent(k : bank_t) : boolean;
var
  seen  : boolean;
  first : table_t;
begin
  seen := false;
  for b : bundle_t do
    if bank[k][b].content = STALE then
      return false;
    end;
    if bank[k][b].content = WEIGHTS then
      if seen then
        if !same_table(first, bank[k][b].positions) then
          return false;
        end;
      else
        seen  := true;
        first := bank[k][b].positions;
      end;
    end;
  end;
  return true;
end;

procedure start_apply();
begin
  parser := APPLY;
  for b : bundle_t do
    remaining[b] := valid[b];
  end;
  if message.kind = SERVING then
    undefine phase;
  elsif mask[message.slot] then
    phase := TRIM;
  elsif message.kind = JOIN then
    phase := APPEND;
  else
    undefine phase;
  end;
end;

procedure finish_apply();
begin
  assert message.seq = next_seq(applied_seq) "messages applied out of order";
  applied_seq := message.seq;
  in_flight   := false;
  parser      := WAIT_HEADER;
  undefine message;
  undefine phase;
  undefine remaining;
end;

function nothing_to_do() : boolean;
begin
  for b : bundle_t do
    if remaining[b] then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Estimate source
-- ============================================================================

ruleset k : kind_t; b : bundle_t; s : slot_t do
  rule "source starts a message"
    host = HOST_IDLE
  ==>
  begin
    host                := HOST_HEADER;
    host_message.kind   := k;
    host_message.seq    := host_seq;
    host_seq            := next_seq(host_seq);
    if k = SERVING then
      host_message.bundle := b;
      undefine host_message.slot;
    else
      host_message.slot := s;
      undefine host_message.bundle;
    end;
  end;
end;

-- A leave is its header alone, so est_last is set on the header.
rule "header accepted"
  host = HOST_HEADER & port_open()
==>
begin
  assert writer = WRITER_IDLE "header accepted while a set is written";
  message      := host_message;
  in_flight    := true;
  if host_message.kind = LEAVE then
    host := HOST_IDLE;
    undefine host_message;
    start_apply();
  else
    host   := HOST_DATA;
    parser := RECEIVE;
  end;
end;

rule "data beat accepted"
  host = HOST_DATA & parser = RECEIVE
==>
begin
  assert host_message.seq = message.seq "data beat of another message";
  host := HOST_IDLE;
  undefine host_message;
  start_apply();
end;

-- After a core reset the parser drops beats until one carries est_first.
rule "data beat discarded"
  host = HOST_DATA & parser = SEEK & port_open()
==>
begin
  host := HOST_IDLE;
  undefine host_message;
end;

rule "data beat where a header is expected"
  host = HOST_DATA & parser = WAIT_HEADER & port_open()
==>
begin
  error "data beat taken where a header is expected";
end;

-- ============================================================================
-- Message apply
-- ============================================================================

rule "serving rebuild"
  parser = APPLY & message.kind = SERVING
==>
begin
  inverse[message.bundle] := table;
  valid[message.bundle]   := true;
  finish_apply();
end;

rule "leave of an inactive slot ignored"
  parser = APPLY & message.kind = LEAVE & isundefined(phase)
==>
begin
  finish_apply();
end;

ruleset b : bundle_t do
  rule "trim one bundle"
    parser = APPLY & !isundefined(phase) & phase = TRIM & remaining[b]
  ==>
  begin
    remove_slot(inverse[b], message.slot);
    remaining[b] := false;
  end;

  rule "border one bundle"
    parser = APPLY & !isundefined(phase) & phase = BORDER & remaining[b]
  ==>
  begin
    append_slot(inverse[b], message.slot);
    remaining[b] := false;
  end;
end;

rule "trims done, slot leaves the table"
  parser = APPLY & !isundefined(phase) & phase = TRIM & nothing_to_do()
==>
begin
  remove_slot(table, message.slot);
  mask[message.slot] := false;
  if message.kind = JOIN then
    phase := APPEND;
  else
    finish_apply();
  end;
end;

rule "join appends its slot"
  parser = APPLY & !isundefined(phase) & phase = APPEND
==>
begin
  assert !mask[message.slot] "join appends a slot that is active";
  append_slot(table, message.slot);
  mask[message.slot] := true;
  for b : bundle_t do
    remaining[b] := valid[b];
  end;
  phase := BORDER;
end;

rule "borders done"
  parser = APPLY & !isundefined(phase) & phase = BORDER & nothing_to_do()
==>
begin
  finish_apply();
end;

-- ============================================================================
-- Weight engine
-- ============================================================================

rule "set starts"
  set_cutoff() & writer = WRITER_IDLE & (parser = SEEK | parser = WAIT_HEADER)
==>
begin
  assert !in_flight "a message accepted before the cutoff is missing from the set";
  writer      := WRITING;
  writer_bank := 1 - active_bank;
  writer_next := 0;
end;

rule "set writes one bundle"
  writer = WRITING
==>
begin
  if valid[writer_next] then
    assert same_table(inverse[writer_next], table) "set mixes neighbor sets";
    bank[writer_bank][writer_next].content   := WEIGHTS;
    bank[writer_bank][writer_next].positions := inverse[writer_next];
  else
    bank[writer_bank][writer_next].content   := ZERO;
    undefine bank[writer_bank][writer_next].positions;
  end;
  if writer_next = BUNDLES - 1 then
    writer := WRITTEN;
    undefine writer_next;
  else
    writer_next := writer_next + 1;
  end;
end;

-- ============================================================================
-- Slot timer and bank flip
-- ============================================================================

rule "cutoff"
  timer = COUNTING
==>
begin
  timer := CUTOFF;
end;

-- A set still being written at the strobe is abandoned. The next cutoff
-- writes a complete set from its first word.
rule "slot strobe"
  true
==>
begin
  if timer = CUTOFF & writer = WRITTEN then
    flip_pending := true;
  end;
  timer  := COUNTING;
  writer := WRITER_IDLE;
  undefine writer_bank;
  undefine writer_next;
end;

rule "flip at the symbol end"
  flip_pending & !symbol
==>
begin
  active_bank  := 1 - active_bank;
  assert set_consistent(active_bank) "activated set is incomplete or mixed";
  set_active   := true;
  flip_pending := false;
end;

-- Credits of a symbol are returned only after a pending flip is applied.
rule "symbol starts"
  !symbol & !flip_pending
==>
begin
  symbol      := true;
  symbol_bank := active_bank;
end;

rule "symbol ends"
  symbol
==>
begin
  symbol := false;
  undefine symbol_bank;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

procedure core_reset();
begin
  parser := SEEK;
  undefine message;
  undefine phase;
  undefine remaining;

  for s : slot_t do
    mask[s] := false;
  end;
  clear_table(table);
  for b : bundle_t do
    valid[b] := false;
    undefine inverse[b];
  end;

  timer        := TIMER_IDLE;
  flip_pending := false;
  active_bank  := 0;
  set_active   := false;
  writer       := WRITER_IDLE;
  undefine writer_bank;
  undefine writer_next;

  symbol := false;
  undefine symbol_bank;

  for k : bank_t do
    for b : bundle_t do
      bank[k][b].content := STALE;
      undefine bank[k][b].positions;
    end;
  end;

  -- a message in progress is lost, a header still offered is taken later
  if host = HOST_HEADER then
    applied_seq := previous_seq(host_message.seq);
  else
    applied_seq := previous_seq(host_seq);
  end;
  in_flight    := false;
end;

rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := resets_left - 1;
end;

startstate "after reset"
begin
  host     := HOST_IDLE;
  undefine host_message;
  host_seq := 0;
  core_reset();
  resets_left := 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "lanes never read the bank being written"
  writer = WRITING -> writer_bank != active_bank;

invariant "a pending flip holds the shadow bank"
  flip_pending -> writer = WRITER_IDLE;

invariant "weights do not change within a symbol"
  symbol -> symbol_bank = active_bank;

invariant "active set is complete and holds one neighbor set"
  set_active -> set_consistent(active_bank);

invariant "written set is complete and holds one neighbor set"
  writer = WRITTEN -> set_consistent(writer_bank);

invariant "mask and position table agree"
  forall s : slot_t do
    mask[s] = exists i : pos_t do i < table.count & table.entry[i] = s end
  end;

invariant "valid inverses match the table between messages"
  parser != APPLY ->
    forall b : bundle_t do valid[b] -> same_table(inverse[b], table) end;

invariant "one message at a time"
  in_flight -> (parser = RECEIVE | parser = APPLY);

liveness "every message can complete"
  host = HOST_IDLE & parser = WAIT_HEADER;

liveness "a complete set can become active"
  set_active & !flip_pending & timer = COUNTING;
