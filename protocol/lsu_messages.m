-- CONFIGURATION

const
  LOSS_ENDS_EPOCH: false;        -- true: a crossbar loss also ends the epoch
  SILENT_REJECTIONS: false;      -- true: a slice sends no resolution for a rejection
  STREAMS: 2;
  QUEUES: 2;                     -- queue q lives in slice q
  LINES: 2;
  OPS: 2;                        -- ops issued by each stream
  PIPE_DEPTH: 2;
  EPOCHS: 4;

-- TYPES

type
  stream_t: scalarset(STREAMS);
  queue_t: scalarset(QUEUES);
  line_t: 0..LINES-1;
  fill_t: 0..LINES;
  op_t: 0..OPS-1;
  op_count_t: 0..OPS;
  epoch_t: 0..EPOCHS-1;
  value_t: 0..STREAMS*OPS;       -- a push writes its sequence number in its queue
  kind_t: enum { PUSH, POP, PRED_POP };
  status_t: enum { WAITING, ISSUED, COMPLETE };

  entry_t: record
    kind: kind_t;
    queue: queue_t;
    status: status_t;
    epoch: epoch_t;              -- epoch of the issue in flight
  end;

  requester_t: record
    epoch: epoch_t;
    next: op_count_t;
    window: array [op_t] of entry_t;
  end;

  request_t: record
    index: op_t;
    kind: kind_t;
    queue: queue_t;
    epoch: epoch_t;
  end;

  request_pipe_t: record
    count: 0..PIPE_DEPTH;
    slot: array [0..PIPE_DEPTH-1] of request_t;
  end;

  resolution_t: record
    index: op_t;
    epoch: epoch_t;
    rejected: boolean;
  end;

  resolution_pipe_t: record
    count: op_count_t;
    slot: array [op_t] of resolution_t;
  end;

  slice_t: record
    head: line_t;
    count: fill_t;
    line: array [line_t] of value_t;
    last_rejected: array [stream_t] of epoch_t;
  end;

-- STATE

var
  requester: array [stream_t] of requester_t;
  request: array [stream_t] of request_pipe_t;        -- crossbar to slices, in issue order
  resolution: array [stream_t] of resolution_pipe_t;  -- slices to requester, in loop order
  slice: array [queue_t] of slice_t;
  effected: array [stream_t] of op_count_t;           -- ops that took effect
  pushed: array [queue_t] of value_t;
  popped: array [queue_t] of value_t;

-- HELPERS

function Generated(s: stream_t): boolean;
begin
  return requester[s].next < OPS
       & !isundefined(requester[s].window[requester[s].next].kind);
end;

procedure Accept(s: stream_t);
var slot: 0..PIPE_DEPTH-1;
begin
  alias r: requester[s]; w: requester[s].window[requester[s].next] do
    slot := request[s].count;
    request[s].slot[slot].index := r.next;
    request[s].slot[slot].kind := w.kind;
    request[s].slot[slot].queue := w.queue;
    request[s].slot[slot].epoch := r.epoch;
    request[s].count := request[s].count + 1;
    w.status := ISSUED;
    w.epoch := r.epoch;
    r.next := r.next + 1;
  end;
end;

procedure Resolve(s: stream_t; index: op_t; epoch: epoch_t; rejected: boolean);
var slot: op_t;
begin
  slot := resolution[s].count;
  resolution[s].slot[slot].index := index;
  resolution[s].slot[slot].epoch := epoch;
  resolution[s].slot[slot].rejected := rejected;
  resolution[s].count := resolution[s].count + 1;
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
  if request[s].count != 0 | resolution[s].count != 0 | !Generated(s) then
    return false;
  end;
  q := requester[s].window[requester[s].next].queue;
  switch requester[s].window[requester[s].next].kind
  case PUSH:
    return slice[q].count = LINES;
  case POP:
    return slice[q].count = 0;
  else
    return false;
  end;
end;

-- START

startstate
begin
  for s: stream_t do
    requester[s].epoch := 0;
    requester[s].next := 0;
    for i: op_t do
      undefine requester[s].window[i];
      requester[s].window[i].status := WAITING;
    end;
    undefine request[s];
    request[s].count := 0;
    undefine resolution[s];
    resolution[s].count := 0;
    effected[s] := 0;
  end;
  for q: queue_t do
    undefine slice[q];
    slice[q].head := 0;
    slice[q].count := 0;
    for s: stream_t do
      slice[q].last_rejected[s] := EPOCHS - 1;
    end;
    pushed[q] := 0;
    popped[q] := 0;
  end;
end;

-- REQUESTERS

ruleset s: stream_t do
  rule "requester takes resolution"
    resolution[s].count > 0
  ==>
  var index: op_t;
      epoch: epoch_t;
      rejected: boolean;
  begin
    index := resolution[s].slot[0].index;
    epoch := resolution[s].slot[0].epoch;
    rejected := resolution[s].slot[0].rejected;
    for i: 0..OPS-2 do
      resolution[s].slot[i] := resolution[s].slot[i + 1];
    end;
    undefine resolution[s].slot[OPS - 1];
    resolution[s].count := resolution[s].count - 1;

    alias r: requester[s] do
      if !rejected then
        if r.window[index].status != ISSUED | r.window[index].epoch != epoch then
          error "completion that the window does not expect";
        end;
        r.window[index].status := COMPLETE;
        undefine r.window[index].epoch;

      -- replay from the rejected op
      elsif epoch = r.epoch then
        if r.window[index].status != ISSUED | r.window[index].epoch != epoch then
          error "rejection that the window does not expect";
        end;
        r.epoch := (epoch + 1) % EPOCHS;
        r.next := index;
        for i: op_t do
          if i >= index then
            if r.window[i].status = COMPLETE then
              error "younger op completed before a rejected one";
            end;
            r.window[i].status := WAITING;
            undefine r.window[i].epoch;
          end;
        end;
      end;
    end;
  end;
end;

-- CROSSBAR

-- The next op of a stream is chosen when it is first presented, and the
-- window keeps it for replay.
function Presents(s: stream_t; kind: kind_t; q: queue_t): boolean;
begin
  return requester[s].next < OPS
       & (isundefined(requester[s].window[requester[s].next].kind)
          | (requester[s].window[requester[s].next].kind = kind
             & requester[s].window[requester[s].next].queue = q));
end;

procedure Present(s: stream_t; kind: kind_t; q: queue_t);
begin
  requester[s].window[requester[s].next].kind := kind;
  requester[s].window[requester[s].next].queue := q;
end;

ruleset s: stream_t; kind: kind_t; q: queue_t do
  rule "crossbar passes op"
    Presents(s, kind, q) & request[s].count < PIPE_DEPTH
  ==>
  begin
    Present(s, kind, q);
    Accept(s);
  end;
end;

ruleset winner: stream_t; loser: stream_t; winner_kind: kind_t; loser_kind: kind_t; q: queue_t do
  rule "crossbar loss"
    winner != loser
    & Presents(winner, winner_kind, q) & Presents(loser, loser_kind, q)
    & request[winner].count < PIPE_DEPTH
  ==>
  begin
    Present(winner, winner_kind, q);
    Present(loser, loser_kind, q);
    Accept(winner);
    if LOSS_ENDS_EPOCH then
      requester[loser].epoch := (requester[loser].epoch + 1) % EPOCHS;
    end;
  end;
end;

-- SLICES

ruleset s: stream_t do
  rule "slice resolves op"
    request[s].count > 0 & resolution[s].count < OPS
  ==>
  var op: request_t;
      value: value_t;
  begin
    op := request[s].slot[0];
    for i: 0..PIPE_DEPTH-2 do
      request[s].slot[i] := request[s].slot[i + 1];
    end;
    undefine request[s].slot[PIPE_DEPTH - 1];
    request[s].count := request[s].count - 1;

    alias q: slice[op.queue] do
      -- squashed epoch
      if op.epoch = q.last_rejected[s] then

      -- rejection, seen by every slice before the next op of the stream
      elsif (op.kind = PUSH & q.count = LINES) | (op.kind = POP & q.count = 0) then
        for k: queue_t do
          slice[k].last_rejected[s] := op.epoch;
        end;
        if !SILENT_REJECTIONS then
          Resolve(s, op.index, op.epoch, true);
        end;

      else
        if op.index != effected[s] then
          error "op took effect out of stream order";
        end;
        effected[s] := effected[s] + 1;
        if op.kind = PUSH then
          q.line[(q.head + q.count) % LINES] := pushed[op.queue];
          pushed[op.queue] := pushed[op.queue] + 1;
          q.count := q.count + 1;
        elsif q.count > 0 then
          value := q.line[q.head];
          if value != popped[op.queue] then
            error "pop returned a line out of queue order";
          end;
          popped[op.queue] := popped[op.queue] + 1;
          undefine q.line[q.head];
          q.head := (q.head + 1) % LINES;
          q.count := q.count - 1;
        end;
        Resolve(s, op.index, op.epoch, false);
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "queue holds every line pushed and not popped"
  forall q: queue_t do pushed[q] - popped[q] = slice[q].count end;

invariant "completed ops took effect"
  forall s: stream_t do
    forall i: op_t do
      requester[s].window[i].status = COMPLETE -> i < effected[s]
    end
  end;

invariant "slices agree on squashed epochs"
  forall s: stream_t do
    forall q: queue_t do
      forall k: queue_t do slice[q].last_rejected[s] = slice[k].last_rejected[s] end
    end
  end;

liveness "every op completes unless its own program holds it"
  forall s: stream_t do Finished(s) | HeldByProgram(s) end;
