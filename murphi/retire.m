const
  SLOTS: 2;
  MEMBERS: 2;
  SEGMENTS: 3;
  FULL: 1;
  PIPE_DEPTH: 2;
  BURSTS_PER_ID: 2;
  CHANNEL_DEPTH: 2;
  ACC_DEPTH: 1;
  RECORD_DEPTH: 1;
  NONE: SEGMENTS;

  -- rules under test, cleared one at a time by run.sh
  AW_OWED_BEFORE_ACC: true;
  PIECE_COUNT_RULE: true;
  CLOSED_SEGMENT_RULE: true;
  BEHIND_WINDOW_RULE: true;

type
  slot_t: 0..SLOTS-1;
  member_t: 0..MEMBERS-1;
  segment_t: 0..SEGMENTS;
  units_t: 0..FULL+1;
  size_t: 1..FULL;
  owed_t: 0..8;
  pipe_index_t: 0..PIPE_DEPTH;
  burst_index_t: 0..BURSTS_PER_ID;
  channel_index_t: 0..CHANNEL_DEPTH;
  record_index_t: 0..RECORD_DEPTH;

  slot_state_t: enum { IDLE, OPEN, CLOSED, DRAINING, DRAINED };
  drain_state_t: enum { DRAIN_IDLE, DRAIN_READING, DRAIN_WRITING };
  message_kind_t: enum { AW_OWED, B_DONE };
  record_kind_t: enum { RETIRED, DISCARDED, REJECTED };

  piece_t: record
    slot: slot_t;
    member: member_t;
    units: size_t;
    segment: segment_t;
    started: boolean;
  end;

  burst_t: record
    slot: slot_t;
    segment: segment_t;
  end;

  writer_message_t: record
    kind: message_kind_t;
    slot: slot_t;
    failed: boolean;
    segment: segment_t;
  end;

  acc_message_t: record
    slot: slot_t;
    member: member_t;
    units: size_t;
    segment: segment_t;
  end;

  scoreboard_slot_t: record
    state: slot_state_t;
    count: array [member_t] of units_t;
    data_error: boolean;
    parity_error: boolean;
    overflow: boolean;
    owed: owed_t;
    pieces: 0..PIPE_DEPTH + ACC_DEPTH;
  end;

  record_t: record
    kind: record_kind_t;
    segment: segment_t;
    data_error: boolean;
    parity_error: boolean;
    overflow: boolean;
  end;

var
  -- descriptor queue and read issuer
  halted: boolean;
  rejected_used: boolean;
  overlap_used: boolean;
  held: boolean;
  error_used: boolean;
  described: array [slot_t] of array [member_t] of units_t;
  last_touched: segment_t;

  -- pipeline, in issue order
  pipe: array [0..PIPE_DEPTH-1] of piece_t;
  pipe_count: pipe_index_t;

  -- data writer slot FIFOs, one per write ID, and the fabric behind them
  bursts: array [member_t] of array [0..BURSTS_PER_ID-1] of burst_t;
  burst_count: array [member_t] of burst_index_t;

  -- messages toward the scoreboard
  writer_channel: array [0..CHANNEL_DEPTH-1] of writer_message_t;
  writer_count: channel_index_t;
  acc_channel: array [0..ACC_DEPTH-1] of acc_message_t;
  acc_count: 0..ACC_DEPTH;
  parity_done_valid: boolean;
  parity_done_slot: slot_t;
  parity_done_error: boolean;

  -- parity drain
  drain_state: drain_state_t;
  drain_slot: slot_t;

  -- retire scoreboard
  board: array [slot_t] of scoreboard_slot_t;
  oldest: segment_t;
  discarding: boolean;

  -- record port
  records: array [0..RECORD_DEPTH-1] of record_t;
  record_count: record_index_t;

  -- reference
  next_record: segment_t;
  true_data_error: array [0..SEGMENTS-1] of boolean;
  true_parity_error: array [0..SEGMENTS-1] of boolean;
  true_overflow: array [0..SEGMENTS-1] of boolean;

function segment_of(s: slot_t): segment_t;
begin
  if oldest % SLOTS = s then
    return oldest;
  else
    return oldest + 1;
  endif;
end;

function slot_of(g: segment_t): slot_t;
begin
  return g % SLOTS;
end;

procedure open_slot(s: slot_t);
begin
  undefine board[s];
  board[s].state := OPEN;
  for m: member_t do
    board[s].count[m] := 0;
    described[s][m] := 0;
  endfor;
  board[s].data_error := false;
  board[s].parity_error := false;
  board[s].overflow := false;
  board[s].owed := 0;
  board[s].pieces := 0;
end;

procedure idle_slot(s: slot_t);
begin
  undefine board[s];
  board[s].state := IDLE;
  for m: member_t do
    undefine described[s][m];
  endfor;
end;

procedure push_writer(kind: message_kind_t; s: slot_t; failed: boolean; g: segment_t);
begin
  assert writer_count < CHANNEL_DEPTH "writer channel overflow";
  writer_channel[writer_count].kind := kind;
  writer_channel[writer_count].slot := s;
  writer_channel[writer_count].failed := failed;
  writer_channel[writer_count].segment := g;
  writer_count := writer_count + 1;
end;

procedure pop_writer();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < writer_count then
      writer_channel[i] := writer_channel[i + 1];
    endif;
  endfor;
  writer_count := writer_count - 1;
  undefine writer_channel[writer_count];
end;

procedure post_record(kind: record_kind_t; g: segment_t; s: slot_t);
begin
  assert record_count < RECORD_DEPTH "record port overflow";
  records[record_count].kind := kind;
  records[record_count].segment := g;
  if kind = REJECTED then
    records[record_count].data_error := false;
    records[record_count].parity_error := false;
    records[record_count].overflow := false;
  else
    records[record_count].data_error := board[s].data_error;
    records[record_count].parity_error := board[s].parity_error;
    records[record_count].overflow := board[s].overflow;
  endif;
  record_count := record_count + 1;
end;

procedure halt();
begin
  halted := true;
end;

-- a segment's writes are settled when nothing of it is left anywhere
function settled(g: segment_t): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].segment = g then return false; endif;
    endif;
  endfor;
  for i: 0..ACC_DEPTH-1 do
    if i < acc_count then
      if acc_channel[i].segment = g then return false; endif;
    endif;
  endfor;
  for m: member_t do
    for i: 0..BURSTS_PER_ID-1 do
      if i < burst_count[m] then
        if bursts[m][i].segment = g then return false; endif;
      endif;
    endfor;
  endfor;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < writer_count then
      if writer_channel[i].segment = g then return false; endif;
    endif;
  endfor;
  return true;
end;

function nothing_in_flight(): boolean;
begin
  if pipe_count > 0 | acc_count > 0 | writer_count > 0 | parity_done_valid | drain_state != DRAIN_IDLE then
    return false;
  endif;
  for m: member_t do
    if burst_count[m] > 0 then return false; endif;
  endfor;
  return true;
end;

function complete(s: slot_t): boolean;
begin
  for m: member_t do
    if board[s].count[m] != FULL then return false; endif;
  endfor;
  if PIECE_COUNT_RULE & board[s].pieces > 0 then
    return false;
  endif;
  return true;
end;

startstate
begin
  halted := false;
  rejected_used := false;
  overlap_used := false;
  held := false;
  error_used := false;
  last_touched := NONE;

  undefine pipe;
  pipe_count := 0;
  undefine bursts;
  for m: member_t do
    burst_count[m] := 0;
  endfor;
  undefine writer_channel;
  writer_count := 0;
  undefine acc_channel;
  acc_count := 0;
  parity_done_valid := false;
  undefine parity_done_slot;
  undefine parity_done_error;

  drain_state := DRAIN_IDLE;
  undefine drain_slot;

  oldest := 0;
  discarding := false;
  for s: slot_t do
    if s < SEGMENTS then
      open_slot(s);
    else
      idle_slot(s);
    endif;
  endfor;

  undefine records;
  record_count := 0;

  next_record := 0;
  for g: 0..SEGMENTS-1 do
    true_data_error[g] := false;
    true_parity_error[g] := false;
    true_overflow[g] := false;
  endfor;
end;

-- read issuer: one piece of a described extent
ruleset offset: 0..SLOTS-1; m: member_t; size: size_t do
rule "issue piece"
  !halted & !held
  & oldest + offset < SEGMENTS
  & pipe_count < PIPE_DEPTH
  & described[slot_of(oldest + offset)][m] + size <= FULL + 1
  & (described[slot_of(oldest + offset)][m] + size <= FULL | !overlap_used)
==>
var
  g: segment_t;
  s: slot_t;
begin
  g := oldest + offset;
  s := slot_of(g);
  if described[s][m] + size > FULL then
    overlap_used := true;
  endif;
  described[s][m] := described[s][m] + size;

  -- every member of a closed segment already has 256 bytes
  if CLOSED_SEGMENT_RULE & board[s].state != OPEN then
    board[s].overflow := true;
    true_overflow[g] := true;
    halt();
  endif;

  pipe[pipe_count].slot := s;
  pipe[pipe_count].member := m;
  pipe[pipe_count].units := size;
  pipe[pipe_count].segment := g;
  pipe[pipe_count].started := false;
  pipe_count := pipe_count + 1;
  board[s].pieces := board[s].pieces + 1;
  if last_touched = NONE | g > last_touched then
    last_touched := g;
  endif;
end;
end;

-- read issuer: a late overlapping piece whose segment has already left the window
rule "piece behind the window"
  !halted & !held & !overlap_used & oldest > 0 & oldest <= SEGMENTS
==>
begin
  overlap_used := true;
  if BEHIND_WINDOW_RULE then
    halt();
  else
    held := true;
  endif;
end;

-- descriptor queue: a rejected descriptor
-- a held engine must finish without help, so no rejection rescues it
rule "reject descriptor"
  !halted & !held & !rejected_used & record_count < RECORD_DEPTH
==>
begin
  rejected_used := true;
  post_record(REJECTED, 0, 0);
  halt();
end;

-- scheduler starts the oldest piece not yet started
rule "start piece"
  exists i: 0..PIPE_DEPTH-1 do
    i < pipe_count & !pipe[i].started & burst_count[pipe[i].member] < BURSTS_PER_ID
    & (i = 0 | pipe[i - 1].started)
  endexists
  & (AW_OWED_BEFORE_ACC | writer_count < CHANNEL_DEPTH)
==>
var
  n: pipe_index_t;
  m: member_t;
begin
  n := 0;
  while pipe[n].started do
    n := n + 1;
  endwhile;
  m := pipe[n].member;
  pipe[n].started := true;
  bursts[m][burst_count[m]].slot := pipe[n].slot;
  bursts[m][burst_count[m]].segment := pipe[n].segment;
  burst_count[m] := burst_count[m] + 1;
  if AW_OWED_BEFORE_ACC then
    board[pipe[n].slot].owed := board[pipe[n].slot].owed + 1;
  else
    push_writer(AW_OWED, pipe[n].slot, false, pipe[n].segment);
  endif;
end;

-- last word of the oldest piece leaves E4
rule "accumulate piece"
  pipe_count > 0 & pipe[0].started & acc_count < ACC_DEPTH
==>
begin
  acc_channel[acc_count].slot := pipe[0].slot;
  acc_channel[acc_count].member := pipe[0].member;
  acc_channel[acc_count].units := pipe[0].units;
  acc_channel[acc_count].segment := pipe[0].segment;
  acc_count := acc_count + 1;
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- fabric: B responses in order per ID, in any order between IDs
ruleset m: member_t; failed: boolean do
rule "data write response"
  burst_count[m] > 0 & writer_count < CHANNEL_DEPTH & (!failed | !error_used)
==>
begin
  assert bursts[m][0].slot = slot_of(bursts[m][0].segment) "slot FIFO names another slot";
  if failed then
    error_used := true;
    true_data_error[bursts[m][0].segment] := true;
  endif;
  push_writer(B_DONE, bursts[m][0].slot, failed, bursts[m][0].segment);
  for i: 0..BURSTS_PER_ID-2 do
    if i + 1 < burst_count[m] then
      bursts[m][i] := bursts[m][i + 1];
    endif;
  endfor;
  burst_count[m] := burst_count[m] - 1;
  undefine bursts[m][burst_count[m]];
end;
end;

-- parity drain
rule "drain reads done"
  drain_state = DRAIN_READING
==>
begin
  drain_state := DRAIN_WRITING;
end;

ruleset failed: boolean do
rule "parity write response"
  drain_state = DRAIN_WRITING & !parity_done_valid & (!failed | !error_used)
==>
begin
  if failed then
    error_used := true;
    true_parity_error[segment_of(drain_slot)] := true;
  endif;
  parity_done_valid := true;
  parity_done_slot := drain_slot;
  parity_done_error := failed;
  drain_state := DRAIN_IDLE;
  undefine drain_slot;
end;
end;

-- scoreboard: data writer messages
rule "scoreboard takes writer message"
  writer_count > 0
==>
var
  s: slot_t;
begin
  s := writer_channel[0].slot;
  assert board[s].state != IDLE & segment_of(s) = writer_channel[0].segment "write message for a slot that holds another segment";
  if writer_channel[0].kind = AW_OWED then
    board[s].owed := board[s].owed + 1;
  else
    assert board[s].owed > 0 "B response with nothing owed";
    board[s].owed := board[s].owed - 1;
    if writer_channel[0].failed then
      board[s].data_error := true;
    endif;
  endif;
  pop_writer();
end;

-- scoreboard: accumulated bytes
rule "scoreboard takes acc message"
  acc_count > 0
==>
var
  s: slot_t;
  m: member_t;
begin
  s := acc_channel[0].slot;
  m := acc_channel[0].member;
  assert board[s].state != IDLE & segment_of(s) = acc_channel[0].segment "bytes for a slot that holds another segment";
  assert board[s].state = OPEN | board[s].overflow "bytes for a segment that has closed";
  assert board[s].pieces > 0 "bytes for a piece never issued";
  board[s].pieces := board[s].pieces - 1;
  if board[s].count[m] + acc_channel[0].units > FULL then
    board[s].count[m] := FULL + 1;
    board[s].overflow := true;
    true_overflow[acc_channel[0].segment] := true;
    halt();
  else
    board[s].count[m] := board[s].count[m] + acc_channel[0].units;
  endif;
  for i: 0..ACC_DEPTH-1 do
    if i + 1 < acc_count then
      acc_channel[i] := acc_channel[i + 1];
    endif;
  endfor;
  acc_count := acc_count - 1;
  undefine acc_channel[acc_count];
end;

-- scoreboard: parity_done
rule "scoreboard takes parity_done"
  parity_done_valid
==>
var
  s: slot_t;
begin
  s := parity_done_slot;
  assert board[s].state = DRAINING "parity_done for a slot that is not draining";
  board[s].state := DRAINED;
  if parity_done_error then
    board[s].parity_error := true;
  endif;
  parity_done_valid := false;
  undefine parity_done_slot;
  undefine parity_done_error;
end;

-- close in zone order
rule "close oldest segment"
  oldest < SEGMENTS
  & board[slot_of(oldest)].state = OPEN & complete(slot_of(oldest))
==>
begin
  board[slot_of(oldest)].state := CLOSED;
end;

rule "drain_start"
  oldest < SEGMENTS & board[slot_of(oldest)].state = CLOSED & drain_state = DRAIN_IDLE
==>
begin
  board[slot_of(oldest)].state := DRAINING;
  drain_state := DRAIN_READING;
  drain_slot := slot_of(oldest);
end;

-- retire, then slot_free and the window moves
rule "retire oldest segment"
  oldest < SEGMENTS & board[slot_of(oldest)].state = DRAINED
  & board[slot_of(oldest)].owed = 0 & record_count < RECORD_DEPTH
  & (!CLOSED_SEGMENT_RULE | board[slot_of(oldest)].pieces = 0)
==>
var
  s: slot_t;
begin
  s := slot_of(oldest);
  assert settled(oldest) "record posted before every write of the segment settled";
  assert board[s].overflow | forall m: member_t do board[s].count[m] = FULL endforall "segment retired without 256 bytes of every member";
  post_record(RETIRED, oldest, s);
  if oldest + SLOTS < SEGMENTS then
    open_slot(s);
  else
    idle_slot(s);
  endif;
  oldest := oldest + 1;
end;

-- halt: discard what is still open once nothing is in flight
rule "start discarding"
  halted & !discarding & nothing_in_flight()
  & (oldest >= SEGMENTS | board[slot_of(oldest)].state = OPEN)
  & !(oldest < SEGMENTS & complete(slot_of(oldest)))
==>
begin
  discarding := true;
end;

-- a complete segment still closes and retires between discards
rule "discard oldest segment"
  discarding & oldest < SEGMENTS & last_touched != NONE & oldest <= last_touched
  & board[slot_of(oldest)].state = OPEN & !complete(slot_of(oldest))
  & record_count < RECORD_DEPTH
==>
var
  s: slot_t;
begin
  s := slot_of(oldest);
  assert board[s].state = OPEN "discard of a segment that has closed";
  assert board[s].owed = 0 & board[s].pieces = 0 "discard with writes owed";
  post_record(DISCARDED, oldest, s);
  if oldest + SLOTS < SEGMENTS then
    open_slot(s);
  else
    idle_slot(s);
  endif;
  oldest := oldest + 1;
end;

-- command processor takes a record
rule "record taken"
  record_count > 0
==>
begin
  if records[0].kind != REJECTED then
    assert records[0].segment = next_record "records out of zone order";
    assert records[0].data_error = true_data_error[records[0].segment] "data write flag differs";
    assert records[0].parity_error = true_parity_error[records[0].segment] "parity write flag differs";
    assert records[0].overflow = true_overflow[records[0].segment] "overflow flag differs";
    next_record := next_record + 1;
  endif;
  for i: 0..RECORD_DEPTH-1 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    endif;
  endfor;
  record_count := record_count - 1;
  undefine records[record_count];
end;

function finished(): boolean;
begin
  return record_count = 0
       & (next_record = SEGMENTS
          | (discarding & (last_touched = NONE | next_record > last_touched)));
end;

-- finished engine waits for the next apply
rule "idle"
  finished()
==>
begin
end;

liveness "every segment retires, or the halt completes" finished();
