const
  SLOTS: 2;
  WORDS: 2;
  VALUES: 2;
  SEGMENTS: 3;
  OFFERS: SLOTS * WORDS * VALUES;

  -- rules under test, cleared one at a time by run.sh
  WITHHOLD_RULE: true;
  BYPASS_COMPARES_SLOT: true;
  DRAIN_WAITS_FOR_FREE_BANK: true;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  bank_t: 0..1;
  segment_t: 0..SEGMENTS;
  index_t: 0..WORDS;
  action_t: 0..OFFERS + SLOTS;
  phase_t: enum { IDLE, OPEN, ENDED, DRAINING };

  op_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    value: value_t;
    first: boolean;
    bypass: boolean;
    expect: value_t;
  end;

var
  pending: op_t;
  e1: op_t;
  e2: op_t;
  e3: op_t;
  e3_old: value_t;

  bypass_valid: boolean;
  bypass_slot: slot_t;
  bypass_word: word_t;
  bypass_data: value_t;

  acc_valid: boolean;
  acc_slot: slot_t;

  acc: array [slot_t] of array [word_t] of value_t;
  stale: array [slot_t] of array [word_t] of boolean;
  touched: array [slot_t] of array [word_t] of boolean;
  expected: array [slot_t] of array [word_t] of value_t;

  watch_slot: slot_t;
  watch_word: word_t;

  phase: array [slot_t] of phase_t;
  oldest: segment_t;
  retire_valid: boolean;

  drain_busy: boolean;
  drain_read: index_t;
  drain_landed: index_t;
  drain_write: index_t;
  drain_return: boolean;
  drain_return_data: value_t;
  drain_buffer: array [word_t] of value_t;

function bank(w: word_t): bank_t;
begin
  return w % 2;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

function in_flight(s: slot_t): boolean;
begin
  return (pending.valid & pending.slot = s)
       | (e1.valid & e1.slot = s)
       | (e2.valid & e2.slot = s)
       | (e3.valid & e3.slot = s)
       | (acc_valid & acc_slot = s);
end;

function all_touched(s: slot_t): boolean;
begin
  for w: word_t do
    if !touched[s][w] then
      return false;
    endif;
  endfor;
  return true;
end;

function same_word(a: op_t; b: op_t): boolean;
begin
  if BYPASS_COMPARES_SLOT then
    return a.slot = b.slot & a.word = b.word;
  else
    return a.word = b.word;
  endif;
end;

function allowed(a: action_t): boolean;
var
  s: slot_t;
begin
  if a = 0 then
    return true;
  elsif a <= OFFERS then
    s := (a - 1) / (WORDS * VALUES);
    if (a - 1) % VALUES != 0 & !(s = watch_slot & ((a - 1) / VALUES) % WORDS = watch_word) then
      return false;
    endif;
    return !pending.valid & phase[s] = OPEN;
  else
    s := a - OFFERS - 1;
    return phase[s] = OPEN & all_touched(s);
  endif;
end;

-- products of every word but the watched one are zero. control never
-- depends on data, so one watched word per run covers every word
ruleset watch: 0..SLOTS * WORDS - 1 do
startstate
begin
  watch_slot := watch / WORDS;
  watch_word := watch % WORDS;

  clear_op(pending);
  clear_op(e1);
  clear_op(e2);
  clear_op(e3);
  undefine e3_old;

  bypass_valid := false;
  undefine bypass_slot;
  undefine bypass_word;
  undefine bypass_data;
  acc_valid := false;
  undefine acc_slot;

  -- accumulator contents are unknown after reset
  for s: slot_t do
    for w: word_t do
      undefine acc[s][w];
      stale[s][w] := true;
      touched[s][w] := false;
      undefine expected[s][w];
    endfor;
    if s < SEGMENTS then
      phase[s] := OPEN;
    else
      phase[s] := IDLE;
    endif;
  endfor;
  oldest := 0;
  retire_valid := false;

  drain_busy := false;
  undefine drain_read;
  undefine drain_landed;
  undefine drain_write;
  drain_return := false;
  undefine drain_return_data;
  undefine drain_buffer;
end;
end;

ruleset action: action_t; fabric: boolean do
rule "clock edge"
  allowed(action)
==>
var
  offer: op_t;
  issue: op_t;
  read_bank: array [bank_t] of boolean;
  write_bank: array [bank_t] of boolean;
  drain_slot: slot_t;
  read_data: value_t;
  parity_done: boolean;
  w: word_t;
  old: value_t;
  data: value_t;
  s: slot_t;
begin
  undefine read_data;

  -- parity B response
  parity_done := drain_busy & fabric & drain_write = WORDS;

  -- bank use at this edge
  for b: bank_t do
    read_bank[b] := false;
    write_bank[b] := false;
  endfor;
  if e2.valid & !e2.first & !e2.bypass then
    read_bank[bank(e2.word)] := true;
  endif;
  if e3.valid then
    write_bank[bank(e3.word)] := true;
  endif;
  for b: bank_t do
    assert !(read_bank[b] & write_bank[b]) "bank read and written at one edge";
  endfor;

  -- parity drain
  if drain_busy then
    drain_slot := oldest % SLOTS;

    if drain_read < WORDS then
      w := drain_read;
      if !DRAIN_WAITS_FOR_FREE_BANK | (!read_bank[bank(w)] & !write_bank[bank(w)]) then
        assert !read_bank[bank(w)] & !write_bank[bank(w)] "drain read meets pipeline access";
        assert !stale[drain_slot][w] "drain read of a stale word";
        read_data := acc[drain_slot][w];
        drain_read := drain_read + 1;
      endif;
    endif;

    if fabric & drain_write < drain_landed then
      assert drain_buffer[drain_write] = expected[drain_slot][drain_write] "drain data differs from final accumulation";
      undefine drain_buffer[drain_write];
      drain_write := drain_write + 1;
    endif;

    if drain_return then
      drain_buffer[drain_landed] := drain_return_data;
      drain_landed := drain_landed + 1;
    endif;

    if isundefined(read_data) then
      drain_return := false;
      undefine drain_return_data;
    else
      drain_return := true;
      drain_return_data := read_data;
    endif;
  endif;

  -- accumulator read at E3
  if e2.valid & !e2.first & !e2.bypass then
    assert !stale[e2.slot][e2.word] "pipeline read of a stale word";
    old := acc[e2.slot][e2.word];
  else
    undefine old;
  endif;

  -- write-back at E4
  if e3.valid then
    if e3.first then
      data := e3.value;
    elsif e3.bypass then
      assert bypass_valid & bypass_slot = e3.slot & bypass_word = e3.word "bypass register holds another word";
      data := bypass_data ^ e3.value;
    else
      data := e3_old ^ e3.value;
    endif;
    assert data = e3.expect "lost or stale partial";
    acc[e3.slot][e3.word] := data;
    stale[e3.slot][e3.word] := false;
    bypass_valid := true;
    bypass_slot := e3.slot;
    bypass_word := e3.word;
    bypass_data := data;
    acc_valid := true;
    acc_slot := e3.slot;
  else
    acc_valid := false;
    undefine acc_slot;
  endif;

  -- E0 scheduler
  clear_op(offer);
  if pending.valid then
    offer := pending;
  elsif action > 0 & action <= OFFERS then
    offer.valid := true;
    offer.slot := (action - 1) / (WORDS * VALUES);
    offer.word := ((action - 1) / VALUES) % WORDS;
    offer.value := (action - 1) % VALUES;
  endif;

  clear_op(issue);
  clear_op(pending);
  if offer.valid then
    offer.first := !touched[offer.slot][offer.word];
    offer.bypass := false;
    if e1.valid & bank(e1.word) = bank(offer.word) then
      if same_word(e1, offer) then
        offer.bypass := true;
        offer.first := false;
      elsif !offer.first & WITHHOLD_RULE then
        pending := offer;
        undefine pending.first;
        undefine pending.bypass;
      endif;
    endif;
    if !pending.valid then
      issue := offer;
      if touched[issue.slot][issue.word] then
        expected[issue.slot][issue.word] := expected[issue.slot][issue.word] ^ issue.value;
      else
        expected[issue.slot][issue.word] := issue.value;
      endif;
      touched[issue.slot][issue.word] := true;
      issue.expect := expected[issue.slot][issue.word];
    endif;
  endif;

  -- pipeline registers
  e3 := e2;
  if e3.valid & !e3.first & !e3.bypass then
    e3_old := old;
  else
    undefine e3_old;
  endif;
  e2 := e1;
  e1 := issue;

  -- stream end for a slot
  if action > OFFERS then
    phase[action - OFFERS - 1] := ENDED;
  endif;

  -- retire and slot_free
  if retire_valid then
    retire_valid := false;
    s := oldest % SLOTS;
    for v: word_t do
      touched[s][v] := false;
      stale[s][v] := true;
      undefine acc[s][v];
      undefine expected[s][v];
    endfor;
    if oldest + SLOTS < SEGMENTS then
      phase[s] := OPEN;
    else
      phase[s] := IDLE;
    endif;
    oldest := oldest + 1;

  elsif parity_done then
    drain_busy := false;
    undefine drain_read;
    undefine drain_landed;
    undefine drain_write;
    undefine drain_buffer;
    retire_valid := true;

  -- drain_start in zone order
  elsif !drain_busy & oldest < SEGMENTS then
    s := oldest % SLOTS;
    if phase[s] = ENDED & !in_flight(s) then
      phase[s] := DRAINING;
      drain_busy := true;
      drain_read := 0;
      drain_landed := 0;
      drain_write := 0;
    endif;
  endif;
end;
end;

liveness "every segment drains and retires" oldest = SEGMENTS;
