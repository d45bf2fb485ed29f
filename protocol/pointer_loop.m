-- CONFIGURATION

const
  OWN_REJECTIONS_CANCEL: true;   -- false: a slice cancels on other slices' rejections only
  B_KEEPS_CANCELLED_A: false;    -- true: lane B keeps the update of a cancelled lane A op
  CANCEL_GATES_BANK: true;       -- false: the cancel stops the state write, resolution and response only
  SILENT_REJECTIONS: false;      -- true: a rejection in this slice sends no resolution
  CONFIG_WRITES: true;           -- register writes that reset queue 0
  STALE_BUFFER_STARTS: true;     -- also start with a popped line in a write buffer
  STREAMS: 2;
  QUEUES: 2;                     -- queues of this slice
  LINES: 2;                      -- lines per queue
  BANKS: 2;
  ROWS: 2;                       -- QUEUES * LINES / BANKS
  OPS: 2;                        -- ops issued by each stream
  EPOCHS: 4;

-- TYPES

type
  stream_t: scalarset(STREAMS);
  queue_t: 0..QUEUES-1;
  target_t: 0..QUEUES;           -- QUEUES stands for a queue in another slice
  config_t: 0..QUEUES;           -- queue reset by a register write, QUEUES for none
  offset_t: 0..LINES-1;
  fill_t: 0..LINES;
  line_t: 0..QUEUES*LINES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  op_t: 0..OPS-1;
  op_count_t: 0..OPS;
  epoch_t: 0..EPOCHS-1;
  value_t: 0..STREAMS*OPS;       -- a push writes its sequence number in its queue
  mode_t: 0..2;                  -- no stream, the named stream, both streams

  kind_t: enum { PUSH, POP, PRED_POP };
  status_t: enum { WAITING, ISSUED, COMPLETE };
  outcome_t: enum { IDLE, REJECTED, COMPLETED, UPDATED };
  source_t: enum { NO_DATA, FROM_BANK, FROM_BUFFER, FROM_LANE_A };
  buffer_action_t: enum { KEEP, LOAD, REPLACE, INVALIDATE };

  entry_t: record
    kind: kind_t;
    target: target_t;
    status: status_t;
  end;

  requester_t: record
    epoch: epoch_t;
    next: op_count_t;
    window: array [op_t] of entry_t;
  end;

  lane_t: record                 -- lane register
    valid: boolean;
    stream: stream_t;
    index: op_t;
    epoch: epoch_t;
  end;

  remote_t: record               -- this stream's op in the other slice
    valid: boolean;
    index: op_t;
    epoch: epoch_t;
  end;

  rejection_t: record
    valid: boolean;
    epoch: epoch_t;
    here: boolean;               -- raised by this slice, set only without OWN_REJECTIONS_CANCEL
  end;

  result_t: record
    valid: boolean;
    index: op_t;
    epoch: epoch_t;
    rejected: boolean;
  end;

  pointers_t: record
    head: offset_t;
    tail: offset_t;
    count: fill_t;
  end;

  command_t: record
    valid: boolean;
    write: boolean;
    row: row_t;
    data: value_t;
  end;

  buffer_t: record
    valid: boolean;
    row: row_t;
    data: value_t;
  end;

  returning_t: record            -- pop data on its way to the response register
    valid: boolean;
    expected: value_t;
    source: source_t;
    bank: bank_t;
    data: value_t;
  end;

  decision_t: record             -- one lane's pass through the loop
    outcome: outcome_t;
    kind: kind_t;
    queue: queue_t;
    pointers: pointers_t;        -- queue state after this lane
    line: line_t;
    port: boolean;
    source: source_t;
    buffer_action: buffer_action_t;
    forwarded: boolean;          -- used lane A's update
    value: value_t;              -- data of a push
  end;

  busy_t: array [bank_t] of boolean;
  rejections_t: array [stream_t] of rejection_t;

-- STATE

var
  requester: array [stream_t] of requester_t;
  lane_a: lane_t;
  lane_b: lane_t;
  remote: array [stream_t] of remote_t;
  rejection: rejections_t;                      -- registered rejections of every slice
  last_rejected: array [stream_t] of epoch_t;   -- equal in every slice
  pointers: array [queue_t] of pointers_t;
  sram: array [bank_t] of array [row_t] of value_t;
  command: array [bank_t] of command_t;
  buffer: array [bank_t] of buffer_t;
  returning: array [stream_t] of returning_t;
  result: array [stream_t] of result_t;         -- resolution register
  result_late: array [stream_t] of result_t;    -- resolution as the requester sees it
  effected: array [stream_t] of op_count_t;     -- ops that took effect
  pushed: array [queue_t] of value_t;
  popped: array [queue_t] of value_t;

-- HELPERS

function Picks(s: stream_t; named: stream_t; mode: mode_t): boolean;
begin
  return mode = 2 | (mode = 1 & s = named);
end;

function BankOf(line: line_t): bank_t;
begin
  return line % BANKS;
end;

function RowOf(line: line_t): row_t;
begin
  return line / BANKS;
end;

function Holds(q: queue_t; offset: offset_t): boolean;
begin
  return (offset + LINES - pointers[q].head) % LINES < pointers[q].count;
end;

function Squashed(s: stream_t; epoch: epoch_t): boolean;
begin
  return rejection[s].valid & rejection[s].epoch = epoch
       & (OWN_REJECTIONS_CANCEL | !rejection[s].here);
end;

function Ready(s: stream_t): boolean;
begin
  return requester[s].next = OPS
       | !isundefined(requester[s].window[requester[s].next].kind);
end;

-- The next op to present, after the requester has taken this cycle's result.
function NextOp(s: stream_t): op_count_t;
begin
  if result_late[s].valid & result_late[s].rejected
     & result_late[s].epoch = requester[s].epoch then
    return result_late[s].index;
  end;
  return requester[s].next;
end;

function RemoteLive(s: stream_t): boolean;
begin
  return remote[s].valid
       & remote[s].epoch != last_rejected[s]
       & !Squashed(s, remote[s].epoch);
end;

procedure Idle(var lane: lane_t);
begin
  undefine lane;
  lane.valid := false;
end;

-- POINTER LOOP

procedure Decide(op: lane_t; a: decision_t; config: config_t; var busy: busy_t; var d: decision_t);
var p: pointers_t;
    bank: bank_t;
    row: row_t;
begin
  undefine d;
  d.outcome := IDLE;
  d.port := false;
  d.source := NO_DATA;
  d.buffer_action := KEEP;
  d.forwarded := false;

  -- squashed epoch
  if !op.valid then
    return;
  end;
  if op.epoch = last_rejected[op.stream] then
    return;
  end;

  -- queue select and forwarding
  d.kind := requester[op.stream].window[op.index].kind;
  d.queue := requester[op.stream].window[op.index].target;
  if a.outcome = UPDATED & a.queue = d.queue then
    p := a.pointers;
    d.forwarded := true;
  else
    p := pointers[d.queue];
  end;
  d.pointers := p;
  if config = d.queue then
    d.outcome := REJECTED;
    return;
  end;

  -- push
  if d.kind = PUSH then
    if p.count = LINES then
      d.outcome := REJECTED;
      return;
    end;
    d.line := d.queue * LINES + p.tail;
    bank := BankOf(d.line);
    row := RowOf(d.line);
    if !busy[bank] then
      busy[bank] := true;
      d.port := true;
      if buffer[bank].valid & buffer[bank].row = row then
        d.buffer_action := INVALIDATE;
      end;
    elsif buffer[bank].valid & buffer[bank].row = row then
      d.buffer_action := REPLACE;
    elsif !buffer[bank].valid then
      d.buffer_action := LOAD;
    else
      d.outcome := REJECTED;
      return;
    end;
    d.value := pushed[d.queue];
    d.pointers.tail := (p.tail + 1) % LINES;
    d.pointers.count := p.count + 1;
    d.outcome := UPDATED;
    return;
  end;

  -- pop
  if p.count = 0 then
    if d.kind = POP then
      d.outcome := REJECTED;
    else
      d.outcome := COMPLETED;
    end;
    return;
  end;
  d.line := d.queue * LINES + p.head;
  bank := BankOf(d.line);
  row := RowOf(d.line);
  if a.outcome = UPDATED & a.kind = PUSH & a.line = d.line then
    d.source := FROM_LANE_A;
  elsif buffer[bank].valid & buffer[bank].row = row then
    d.source := FROM_BUFFER;
  elsif !busy[bank] then
    busy[bank] := true;
    d.port := true;
    d.source := FROM_BANK;
  else
    d.outcome := REJECTED;
    return;
  end;
  d.pointers.head := (p.head + 1) % LINES;
  d.pointers.count := p.count - 1;
  d.outcome := UPDATED;
end;

procedure Resolve(s: stream_t; index: op_t; epoch: epoch_t; rejected: boolean; here: boolean; var raised: rejections_t);
begin
  if result[s].valid then
    error "two resolutions for one stream in a cycle";
  end;
  result[s].valid := true;
  result[s].index := index;
  result[s].epoch := epoch;
  result[s].rejected := rejected;
  if rejected then
    raised[s].valid := true;
    raised[s].epoch := epoch;
    if !OWN_REJECTIONS_CANCEL then
      raised[s].here := here;
    end;
  end;
end;

procedure TakeEffect(s: stream_t; index: op_t);
begin
  if index != effected[s] then
    error "op took effect out of stream order";
  end;
  effected[s] := effected[s] + 1;
end;

-- Bank command and write buffer of one lane, also used by a cancelled op
-- when the cancel does not gate the bank.
procedure DriveBank(d: decision_t; data_known: boolean);
var bank: bank_t;
    row: row_t;
begin
  if d.outcome != UPDATED then
    return;
  end;
  bank := BankOf(d.line);
  row := RowOf(d.line);
  if d.port then
    command[bank].valid := true;
    command[bank].write := d.kind = PUSH;
    command[bank].row := row;
    if d.kind = PUSH & data_known then
      command[bank].data := d.value;
    end;
  end;
  switch d.buffer_action
  case LOAD, REPLACE:
    buffer[bank].valid := true;
    buffer[bank].row := row;
    undefine buffer[bank].data;
    if data_known then
      buffer[bank].data := d.value;
    end;
  case INVALIDATE:
    undefine buffer[bank];
    buffer[bank].valid := false;
  end;
end;

procedure Commit(op: lane_t; var d: decision_t; a: decision_t; cancelled: boolean; reported: boolean; var raised: rejections_t);
var s: stream_t;
begin
  if d.outcome = IDLE then
    return;
  end;
  s := op.stream;

  -- cancelled by an earlier rejection of the same stream and epoch
  if cancelled then
    if !CANCEL_GATES_BANK then
      DriveBank(d, false);
    end;
    return;
  end;

  -- cancelled with a lane A op whose update it used
  if reported then
    if !CANCEL_GATES_BANK then
      DriveBank(d, false);
    end;
    Resolve(s, op.index, op.epoch, true, true, raised);
    return;
  end;

  if d.outcome = REJECTED then
    if SILENT_REJECTIONS then
      raised[s].valid := true;
      raised[s].epoch := op.epoch;
    else
      Resolve(s, op.index, op.epoch, true, true, raised);
    end;
    return;
  end;

  TakeEffect(s, op.index);
  Resolve(s, op.index, op.epoch, false, true, raised);
  if d.outcome = COMPLETED then
    if popped[d.queue] != pushed[d.queue] then
      error "predicated pop missed a line";
    end;
    return;
  end;

  pointers[d.queue] := d.pointers;
  if d.kind = PUSH then
    d.value := pushed[d.queue];
    pushed[d.queue] := pushed[d.queue] + 1;
    DriveBank(d, true);
  else
    if popped[d.queue] >= pushed[d.queue] then
      error "pop of a line that was never pushed";
    end;
    DriveBank(d, true);
    returning[s].valid := true;
    returning[s].expected := popped[d.queue];
    returning[s].source := d.source;
    returning[s].bank := BankOf(d.line);
    switch d.source
    case FROM_BUFFER:
      returning[s].data := buffer[BankOf(d.line)].data;
    case FROM_LANE_A:
      returning[s].data := a.value;
    end;
    popped[d.queue] := popped[d.queue] + 1;
  end;
end;

-- BANKS

procedure ExecuteBanks();
var data: value_t;
begin
  -- read data reaches the response register
  for s: stream_t do
    if returning[s].valid then
      if returning[s].source = FROM_BANK then
        alias c: command[returning[s].bank] do
          if !c.valid | c.write then
            error "pop data without a bank read";
          end;
          data := sram[returning[s].bank][c.row];
        end;
      else
        data := returning[s].data;
      end;
      if data != returning[s].expected then
        error "pop returned a line out of queue order";
      end;
    end;
    undefine returning[s];
    returning[s].valid := false;
  end;

  -- writes
  for b: bank_t do
    alias c: command[b] do
      if c.valid & c.write then
        if isundefined(c.data) then
          undefine sram[b][c.row];
        else
          sram[b][c.row] := c.data;
        end;
      end;
    end;
    undefine command[b];
    command[b].valid := false;
  end;
end;

-- Lines that no queue holds and no read awaits are undefined, so stale data
-- neither multiplies the states nor passes a data check.
procedure ForgetDeadLines();
var line: line_t;
    live: boolean;
    read: boolean;
    written: boolean;
    buffered: boolean;
begin
  for b: bank_t do
    for r: row_t do
      line := r * BANKS + b;
      live := Holds(line / LINES, line % LINES);
      read := command[b].valid & !command[b].write & command[b].row = r;
      written := command[b].valid & command[b].write & command[b].row = r;
      buffered := buffer[b].valid & buffer[b].row = r;
      if !read & (!live | written | buffered) then
        undefine sram[b][r];
      end;
      if written & !live then
        undefine command[b].data;
      end;
      if buffered & !live then
        undefine buffer[b].data;
      end;
    end;
  end;
end;

-- EPOCH NORMALIZATION

-- Epochs are only compared and incremented, so every epoch of a stream is
-- rotated to make the requester's own epoch 0. This keeps the relative
-- epochs, the wrap included, and folds four copies of each state into one.
function Rotate(epoch: epoch_t; offset: epoch_t): epoch_t;
begin
  return (epoch + EPOCHS - offset) % EPOCHS;
end;

procedure Normalize(s: stream_t);
var offset: epoch_t;
begin
  offset := requester[s].epoch;
  requester[s].epoch := 0;
  last_rejected[s] := Rotate(last_rejected[s], offset);
  if rejection[s].valid then
    rejection[s].epoch := Rotate(rejection[s].epoch, offset);
  end;
  if lane_a.valid & lane_a.stream = s then
    lane_a.epoch := Rotate(lane_a.epoch, offset);
  end;
  if lane_b.valid & lane_b.stream = s then
    lane_b.epoch := Rotate(lane_b.epoch, offset);
  end;
  if remote[s].valid then
    remote[s].epoch := Rotate(remote[s].epoch, offset);
  end;
  if result[s].valid then
    result[s].epoch := Rotate(result[s].epoch, offset);
  end;
  if result_late[s].valid then
    result_late[s].epoch := Rotate(result_late[s].epoch, offset);
  end;
end;

-- REQUESTERS

procedure TakeResult(s: stream_t);
begin
  alias r: requester[s]; res: result_late[s] do
    if !res.valid then
      return;
    end;
    if !res.rejected then
      if r.window[res.index].status != ISSUED | res.epoch != r.epoch then
        error "completion that the window does not expect";
      end;
      r.window[res.index].status := COMPLETE;

    -- replay from the rejected op
    elsif res.epoch = r.epoch then
      if r.window[res.index].status != ISSUED then
        error "rejection that the window does not expect";
      end;
      r.epoch := (r.epoch + 1) % EPOCHS;
      r.next := res.index;
      for i: op_t do
        if i >= res.index then
          if r.window[i].status = COMPLETE then
            error "younger op completed before a rejected one";
          end;
          r.window[i].status := WAITING;
        end;
      end;
    end;
  end;
end;

procedure Present(s: stream_t; var lane: lane_t);
begin
  alias r: requester[s] do
    if r.window[r.next].target = QUEUES then
      remote[s].valid := true;
      remote[s].index := r.next;
      remote[s].epoch := r.epoch;
    else
      lane.valid := true;
      lane.stream := s;
      lane.index := r.next;
      lane.epoch := r.epoch;
    end;
    r.window[r.next].status := ISSUED;
    r.next := r.next + 1;
  end;
end;

function Finished(s: stream_t): boolean;
begin
  return forall i: op_t do requester[s].window[i].status = COMPLETE end;
end;

-- A stream is held by its own program when nothing of it is in flight and
-- its next op is a pop of an empty queue or a push to a full one.
function HeldByProgram(s: stream_t): boolean;
var q: queue_t;
begin
  if (lane_a.valid & lane_a.stream = s) | (lane_b.valid & lane_b.stream = s)
     | remote[s].valid | result[s].valid | result_late[s].valid
     | requester[s].next = OPS
     | isundefined(requester[s].window[requester[s].next].kind) then
    return false;
  end;
  if exists i: op_t do requester[s].window[i].status = ISSUED end then
    return false;
  end;
  if requester[s].window[requester[s].next].target = QUEUES then
    return false;
  end;
  q := requester[s].window[requester[s].next].target;
  switch requester[s].window[requester[s].next].kind
  case PUSH:
    return pointers[q].count = LINES;
  case POP:
    return pointers[q].count = 0;
  else
    return false;
  end;
end;

-- START

procedure Reset(held_0: row_t; held_1: row_t; hold_0: boolean; hold_1: boolean);
begin
  for s: stream_t do
    requester[s].epoch := 0;
    requester[s].next := 0;
    for i: op_t do
      undefine requester[s].window[i];
      requester[s].window[i].status := WAITING;
    end;
    undefine remote[s];
    remote[s].valid := false;
    undefine rejection[s];
    rejection[s].valid := false;
    last_rejected[s] := EPOCHS - 1;
    undefine returning[s];
    returning[s].valid := false;
    undefine result[s];
    result[s].valid := false;
    undefine result_late[s];
    result_late[s].valid := false;
    effected[s] := 0;
  end;
  Idle(lane_a);
  Idle(lane_b);
  for q: queue_t do
    pointers[q].head := 0;
    pointers[q].tail := 0;
    pointers[q].count := 0;
    pushed[q] := 0;
    popped[q] := 0;
  end;
  undefine sram;
  for k: bank_t do
    undefine command[k];
    command[k].valid := false;
    undefine buffer[k];
    buffer[k].valid := false;
  end;
  if hold_0 then
    buffer[0].valid := true;
    buffer[0].row := held_0;
  end;
  if hold_1 then
    buffer[1].valid := true;
    buffer[1].row := held_1;
  end;
end;

startstate "reset"
begin
  Reset(0, 0, false, false);
end;

-- A write buffer can still hold a line that its queue has popped, when the
-- bank was busy ever since. Runs also start that way, with the first op of
-- one stream in lane A to keep the bank busy for a cycle. This is reachable
-- after longer traffic than the model issues, and it brings the buffer
-- replace and invalidate cases and the choice between the two bypasses
-- within reach of two ops per stream.
ruleset held_0: 0..ROWS; held_1: 0..ROWS; s: stream_t; kind: kind_t; q: queue_t do
  startstate "stale write buffer"
  begin
    if STALE_BUFFER_STARTS then
      Reset(held_0 % ROWS, held_1 % ROWS, held_0 != ROWS, held_1 != ROWS);
      requester[s].window[0].kind := kind;
      requester[s].window[0].target := q;
      requester[s].window[0].status := ISSUED;
      requester[s].next := 1;
      lane_a.valid := true;
      lane_a.stream := s;
      lane_a.index := 0;
      lane_a.epoch := 0;
    else
      Reset(0, 0, false, false);
    end;
  end;
end;

-- PROGRAMS

-- Each stream's next op is chosen before the clock edge that may present it,
-- and the window keeps it for replay.
ruleset s: stream_t; kind: kind_t; target: target_t do
  rule "requester chooses next op"
    !Ready(s)
    & (target != QUEUES | kind = PUSH)
  ==>
  begin
    requester[s].window[requester[s].next].kind := kind;
    requester[s].window[requester[s].next].target := target;
  end;
end;

-- CLOCK

-- The lead stream takes lane A when both streams present to this slice.
-- The victim's op in the other slice is rejected there. Register writes
-- reset queue 0 only, because queue 1 is its mirror image with the rows
-- swapped.
ruleset lead: stream_t; present: mode_t; victim: stream_t; reject: mode_t; config: config_t do
  rule "clock"
    (config = QUEUES | (CONFIG_WRITES & config = 0))
    & ((present = 0 & reject = 0) -> lead = victim)
    & (forall s: stream_t do Ready(s) end)
    & (forall s: stream_t do
         (Picks(s, lead, present) -> NextOp(s) < OPS)
         & (Picks(s, victim, reject) -> RemoteLive(s))
       end)
  ==>
  var a: decision_t;
      b: decision_t;
      idle: decision_t;
      busy: busy_t;
      drain: busy_t;
      a_cancel: boolean;
      b_cancel: boolean;
      b_reported: boolean;
      raised: rejections_t;
  begin
    -- loop, lane A then lane B
    for k: bank_t do
      busy[k] := false;
    end;
    undefine idle;
    idle.outcome := IDLE;
    Decide(lane_a, idle, config, busy, a);
    Decide(lane_b, a, config, busy, b);
    for k: bank_t do
      drain[k] := buffer[k].valid & !busy[k];
    end;

    -- late cancel
    a_cancel := a.outcome != IDLE & Squashed(lane_a.stream, lane_a.epoch);
    b_cancel := b.outcome != IDLE & Squashed(lane_b.stream, lane_b.epoch);
    b_reported := b.outcome != IDLE & !b_cancel & a_cancel & b.forwarded
                & !B_KEEPS_CANCELLED_A;

    -- SRAM edge
    ExecuteBanks();

    -- resolutions reach the requesters
    for s: stream_t do
      TakeResult(s);
    end;
    result_late := result;
    for s: stream_t do
      undefine result[s];
      result[s].valid := false;
      undefine raised[s];
      raised[s].valid := false;
    end;

    -- state write and bank commands
    Commit(lane_a, a, idle, a_cancel, false, raised);
    Commit(lane_b, b, a, b_cancel, b_reported, raised);
    for k: bank_t do
      if drain[k] then
        command[k].valid := true;
        command[k].write := true;
        command[k].row := buffer[k].row;
        if !isundefined(buffer[k].data) then
          command[k].data := buffer[k].data;
        end;
        undefine buffer[k];
        buffer[k].valid := false;
      end;
    end;

    -- other slice
    for s: stream_t do
      if RemoteLive(s) then
        if Picks(s, victim, reject) then
          Resolve(s, remote[s].index, remote[s].epoch, true, false, raised);
        else
          TakeEffect(s, remote[s].index);
          Resolve(s, remote[s].index, remote[s].epoch, false, false, raised);
        end;
      end;
    end;

    -- register write
    if config != QUEUES then
      pointers[config].head := 0;
      pointers[config].tail := 0;
      pointers[config].count := 0;
      popped[config] := pushed[config];
    end;

    -- squash state
    for s: stream_t do
      if rejection[s].valid then
        last_rejected[s] := rejection[s].epoch;
      end;
    end;
    rejection := raised;

    -- requesters present the next ops
    Idle(lane_a);
    Idle(lane_b);
    for s: stream_t do
      undefine remote[s];
      remote[s].valid := false;
    end;
    if Picks(lead, lead, present) then
      Present(lead, lane_a);
    end;
    for s: stream_t do
      if s != lead & Picks(s, lead, present) then
        if lane_a.valid then
          Present(s, lane_b);
        else
          Present(s, lane_a);
        end;
      end;
    end;

    ForgetDeadLines();
    for k: stream_t do
      Normalize(k);
    end;
  end;
end;

-- PROPERTIES

invariant "tail follows head and count"
  forall q: queue_t do
    pointers[q].tail = (pointers[q].head + pointers[q].count) % LINES
  end;

invariant "queue holds every line pushed and not popped"
  forall q: queue_t do pushed[q] - popped[q] = pointers[q].count end;

invariant "completed ops took effect"
  forall s: stream_t do
    forall i: op_t do
      requester[s].window[i].status = COMPLETE -> i < effected[s]
    end
  end;

liveness "every op completes unless its own program holds it"
  forall s: stream_t do Finished(s) | HeldByProgram(s) end;
