Protocol models
===============

The ordering rules of the unit (stream epochs, rejection, squash, replay and
the cross-slice cancel) are checked with two Murphi models before the slot
port and pointer loop RTL is written. Both are explicit-state models checked
with rumur. The message model follows the ops of two streams through the
crossbar and two slices as messages. The cycle model runs one slice's pointer
loop cycle by cycle with its queue state, banks, write buffers and bypasses.
``make model`` checks both and also checks that each fails on a faulty
variant.

Message model
-------------

``protocol/lsu_messages.m`` holds two requesters, a crossbar with one lane per
slice, and two slices with one queue each. A requester keeps each op in its
window until the op is complete, presents its next op with the current epoch,
and on a rejection of its current epoch replays from the rejected op with the
next epoch. Rejections of other epochs are ignored. Ops travel to the slices
and resolutions travel back through in-order channels, one per stream. A
stream's ops therefore reach the loops in issue order, as they do in the
fixed-latency pipeline, while ops of different streams interleave freely.

When two requesters present ops to the same slice, either may win, and the
loser is rejected at once. A slice drops an op whose epoch equals the stream's
last rejected epoch, rejects a pop of an empty queue and a push to a full one,
and otherwise takes the op and resolves it. A predicated pop of an empty
queue completes with hit clear. A rejection updates the squash
state of every slice in the same step. The hardware gives the same guarantee
with the drop state and the cancel path, and the cycle model checks that
part.

The requester treats a message that its window does not expect as an
error: a completion of an op that is not in flight with that epoch, or a
rejection of its current epoch for such an op.

Cycle model
-----------

``protocol/pointer_loop.m`` advances one slice by one clock cycle per rule.
Each cycle contains the following steps:

* The loop takes lane A and then lane B. It drops an op whose epoch equals
  its stream's last rejected epoch, reads the queue's head, tail and count
  (lane B gets lane A's update when both use one queue), checks for empty and
  full, grants the bank ports and computes the new pointers.
* Each bank has one port a cycle. Lane A has it first, then lane B, then the
  write buffer drain. A pop of the line that lane A pushes in the same
  cycle, or of the line in the write buffer, is served by bypass. A push that
  finds the port taken replaces the buffered line when the line numbers
  match, loads an empty buffer, and is rejected otherwise. A push that gets
  the port invalidates a buffered copy of its line.
* At the end of the loop the registered rejections cancel the state write and
  bank command of an op of the same stream and epoch. A lane B op that used
  the update of a cancelled lane A op is cancelled too and reported as a
  rejection.
* Rejections are registered, reach every slice's cancel compare in the next
  cycle, and update the drop state in the cycle after that.
* Bank commands execute at the next edge, and pop data is checked when it
  reaches the response register.

The other slices are one abstract slice that may accept or reject any op sent
to it, with the same drop and cancel rules. A register write resets queue 0
and rejects ops to queue 0 in its cycle. The requesters are the same as in
the message model, with a resolution seen two cycles after the loop. A stream
may present an op or stay idle in any cycle.

Lines that no queue holds and no read awaits are undefined in the model. A
read of a stale line therefore stops the check with a read of an undefined
value. Epochs
are stored relative to the requester's current epoch, because the protocol
only compares and increments them. Counterexample traces show these relative
epochs.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Cycle model
   * - Streams
     - 2
     - 2
   * - Ops per stream
     - 2
     - 2
   * - Slices
     - 2, one lane each
     - 1 in full, the others abstract
   * - Queues
     - 2, one per slice, 2 lines each
     - 2 in the slice, 2 lines each
   * - Banks and write buffers
     - none
     - 2 banks of 2 rows, one buffer entry each
   * - Epoch bits
     - 2
     - 2
   * - Ops in flight per stream
     - 2 to the slices, 2 resolutions back
     - 1 per cycle, 2 cycles of resolution delay

Both models choose each op (push, pop or predicated pop, and its queue) when
the op is first presented, which covers all programs of two ops per stream.
The cycle model also starts from states in which a write buffer holds a line
that its queue has already popped, with the first op of one stream in lane A
to keep that bank busy for a cycle. Reaching such a state from reset takes
more ops than the model issues, and without it the buffer replace and
invalidate cases and the choice between the two bypasses are never reached.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - FIFO order per queue
     - A push writes its sequence number in the queue. A pop must return the
       next number in push order, and the queue count must equal pushes less
       pops.
   * - Order per stream
     - An op that takes effect must be the stream's next op in issue order.
   * - Exactly once
     - The same check stops an op that takes effect twice or is skipped, and
       every completed op must have taken effect.
   * - Unexpected messages
     - The requester stops on a completion or rejection that its window does
       not expect.
   * - Deadlock
     - A rumur liveness property. From each reachable state, a state must be
       reachable in which each stream has completed all its ops or waits, with
       nothing in flight, on a pop of an empty queue or a push to a full one.

A stream may wait forever when its program pops a queue that no stream
fills. The deadlock property allows that and nothing else. It is an "always
eventually reachable" check without fairness, and it does not show that
round-robin arbitration reaches the completing state.

Runs
----

``make model`` builds each model under ``build/model`` with ``rumur
--threads 4`` and ``cc -O2 -mcx16``, runs it under a five-minute timeout, and
fails on any error or timeout. The faulty variants are copies with constants
changed, and each must stop with the error named below. A full run took
about 5.5 minutes, and ``make model-options`` another 3 minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Setting
     - Expected result
     - States
     - Check time
   * - Message model
     - default
     - pass
     - 140,228
     - 6 s
   * - Cycle model
     - default
     - pass
     - 384,230
     - 172 s
   * - Message model
     - ``LOSS_ENDS_EPOCH`` true
     - order error
     - 13,959
     - 0 s
   * - Message model
     - ``SILENT_REJECTIONS`` true
     - liveness error
     - 22,236
     - 2 s
   * - Cycle model
     - ``OWN_REJECTIONS_CANCEL`` false
     - order error
     - 17,075
     - 0 s
   * - Cycle model
     - ``B_KEEPS_CANCELLED_A`` true
     - queue count error
     - 73,230
     - 1 s
   * - Cycle model
     - ``SILENT_REJECTIONS`` true, ``CONFIG_WRITES`` and
       ``STALE_BUFFER_STARTS`` false
     - liveness error
     - 174,911
     - 71 s
   * - Cycle model
     - ``CANCEL_GATES_BANK`` false
     - pass (``make model-options``)
     - 387,732
     - 164 s

The check time is the figure that the verifier prints. Generating and
compiling the cycle model adds about 15 s.

State counts of failing runs vary a little from run to run, because four
threads search in parallel.

Counterexamples and decisions
-----------------------------

Crossbar loss ending the epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of design review finding R1 let any rejection end the epoch, a
crossbar loss included, with the requester replaying the lost op with the
next epoch. The message model fails on that rule (``LOSS_ENDS_EPOCH``) with
a trace of the same pattern as the R1 case:

#. Stream 1 issues W, a pop of empty queue 1 with epoch 0, and W passes the
   crossbar.
#. Stream 1 presents X, a push to queue 1, and loses the crossbar to a push
   of stream 0. Stream 1 moves to epoch 1.
#. X passes the crossbar as X with epoch 1.
#. Slice 1 rejects W, and every slice squashes stream 1, epoch 0.
#. Slice 1 takes X, which is not squashed, and X pushes before W has been
   replayed.

The epoch still tells squashed ops from live ones, but a crossbar loss no
longer ends it. The loser is rejected at once and the requester presents the
same op with the same epoch in a later cycle. Nothing younger has been issued,
so order holds, and a squash of that epoch still drops the op. The model
passes with this rule. If a loss and a rejection of the current epoch reach
the slot port in the same cycle, the replay must win. The model interleaves
the two events and cannot show a wrong priority, and a testbench case covers
it instead.

Own rejections in the cancel compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering rules send each slice's registered rejections to the other
slices for the cancel. The cycle model fails when a slice does not also compare against its
own registered rejections (``OWN_REJECTIONS_CANCEL`` false):

#. Cycle 0: stream 0's W, a pop of empty queue 1, is rejected in lane A.
#. Cycle 1: stream 0's X, a push to queue 0 in the same slice, is in lane A.
   Only the other slices' rejections reach the cancel compare, and the drop
   state takes W's epoch only at the end of cycle 1. Nothing stops X.
#. X pushes before W has been replayed.

A slice must therefore cancel on the registered rejections of all slices,
including its own. The RTL follows that, and the default model checks it.

Faulty variants
~~~~~~~~~~~~~~~

More constants break a rule on purpose, so that each property is seen to
fail:

* ``SILENT_REJECTIONS`` in either model: a slice rejects an op but sends no
  resolution. The stream waits forever and the deadlock property fails. In
  the full cycle model the liveness check runs past five minutes before it
  fails, which ``make model`` would also report as a failure, so this variant
  leaves out the register writes and the stale buffer starts.
* ``B_KEEPS_CANCELLED_A``: lane B keeps the update of a cancelled lane A op.
  In cycle 0 stream 0's pop of empty queue 1 is rejected. In cycle 1 stream
  0's push to queue 0 in lane A is cancelled, while stream 1's push to queue
  0 in lane B used its tail and count and is kept. Queue 0 ends with two lines
  after one push, and the queue count check fails.

We also edited copies of the cycle model by hand, once each, to see which
rules the checks depend on. These copies are not kept.

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - No drop state, cancel path only
     - order error
   * - No cancel path, drop state only
     - order error
   * - Lane B does not get lane A's update
     - queue count error
   * - Cancelled lane B op not reported
     - order error
   * - A lane B pop prefers the write buffer to lane A's pushed line
     - read of a stale line
   * - A push that gets the port keeps a buffered copy of its line
     - read of a stale line
   * - A pop ignores the write buffer
     - read of a stale line
   * - A pop reads a bank whose port is taken
     - read of a stale line
   * - The drain ignores the port
     - pop data without a bank read
   * - A push that finds its line in the buffer is rejected instead
     - pass, this only costs replays
   * - A register write does not reject ops to its queue
     - pass (see below)

Other decisions
~~~~~~~~~~~~~~~

The model fixes the following points, which the ordering rules leave open.
The RTL follows them.

* The drop compare uses the lane register and the drop state at the start of
  the loop. A dropped lane A op gives lane B no update. Only the cross-slice
  cancel is late.
* When a pop of lane B matches both the line that lane A pushes and the line
  in the write buffer, lane A's data is newer and wins.
* Lane B checks the write buffer as registered at the start of the cycle.
* The drain uses the port grant before the cancel. The port of a cancelled
  op stays idle.
* A completion must carry the requester's current epoch. No trace produced
  one with another epoch.
* With ``CANCEL_GATES_BANK`` false, the late cancel stops only the queue state
  write, the resolution and the response, and leaves the bank command and the
  write buffer update alone. The model still passes, because a cancelled push
  writes a line that no queue holds and a cancelled read returns nothing. The
  cancel path can use this to reach fewer flops. The RTL may take either
  form, and ``make model-options`` checks the second.
* The register write wins over the loop's state write to its queue. With that
  priority the model passes even without the rejection of ops to that queue
  in the write's cycle. We keep the rejection, because it gives each op a
  defined place before or after the write.

What the models leave out
-------------------------

* Three ops per stream ran past five minutes in both models, and both use
  two. At five minutes the message model had explored 19 million states and
  the cycle model 11 million, before its liveness check. The
  rejected op followed by one op in the cancel cycle and one in the drop
  state's reach is covered in the cycle model through idle cycles, but not
  both in one stream's program.
* The message model has no lane B, banks or register writes, and it takes the
  squash of every slice as immediate.
* The cycle model has one slice in full. Its requester sees a resolution two
  cycles after the loop, and at most two ops of a stream follow a rejected
  op. The real slot port has more ops in flight behind it, and all of them
  fall to the drop state.
* The cycle model has no crossbar losses, because two streams always fit in
  two lanes. Register writes go to queue 0 only, since queue 1 is the same
  with the rows swapped. A register write is taken to reset the queue's
  pointers.
* Neither model has resets, stream engines, the fifth requester, the
  response handshake, missing queue numbers or clock gating.
* The deadlock property assumes no fairness. Starvation, for example a write
  buffer that never drains because both lanes use its bank every cycle, is
  not checked.
* A deadlock in the full cycle model shows as a run over five minutes rather
  than as a trace, because the liveness check needs longer than that to fail.

Testbench cases from the models
-------------------------------

Queue q lives in slice q mod 4. Each case is run once for each round-robin
phase, with the start shifted by one cycle at a time, so that each requester
wins and loses in turn.

* Crossbar loss after a rejection: slot 0 pops empty queue 0 at cycle t and
  pushes line X to queue 1 at t+1, while slots 1 to 3 push queues 5, 9 and 13
  at t+1. Slot 2 pushes line Y to queue 1 at t+10 and slot 1 pushes queue 0
  at t+20. Slot 3 then pops queue 1 twice and must get Y before X.
* Rejection and crossbar loss at the slot port in one cycle: as the case
  above, with slot 0's push to queue 1 and the pushes of slots 1 to 3 moved
  together from t+1 to t+6, one run each. In one of these runs the push loses
  the crossbar in the cycle in which the rejection of the pop reaches slot 0.
  The same order Y before X must hold.
* Back-to-back ops of one stream in one slice: slot 0 pops empty queue 0 at
  cycle t and pushes line X to queue 4 at t+1, with no other slot using slice
  0 at t+1. Slot 2 pushes line Y to queue 4 at t+10 and slot 1 pushes queue 0
  at t+20. Slot 3 pops queue 4 twice and must get Y before X.
* Lane B after a cancelled lane A: slot 0 pops empty queue 1 at cycle t and
  pushes line X to queue 0 at t+1, and slot 1 makes a predicated pop of queue
  0 at t+1. Slot 1's response must have rsp_hit clear. Slot 2 pushes queue 1
  at t+20, and a later pop of queue 0 must return X.
* Stale write buffer line: queue 0 is configured with two lines. Slot 0
  keeps bank 0 of slice 0 busy every cycle with ops on lines of another queue
  in that bank, while slot 1 pushes a line of queue 0 that goes to the write
  buffer, pops it, and pushes and pops queue 0 until the same line is pushed
  by lane A while lane B pops it in one cycle. The pop must return the new
  data, and a later pop of that line from the bank must too.
