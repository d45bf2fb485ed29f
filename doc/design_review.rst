Alnair-LSU design review
========================

The plan was reviewed before design work against the requirements. Each
finding below is a fault shown by a concrete failing case, and the
specification carries every fix. Row P1 comes from the protocol models,
which showed that the first fix of R1 still failed in one case. Rows S1 to S5
come from a second review of the plan, made after the RTL existed; each was
run on the design, and the row says where the design already differed from
the plan. Test names are runs of the top-level testbench (+test=NAME), and
case names are the bench's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slot 0 issues W, a pop of empty queue P in slice 0, then X, a pop of
       queue R in slice 0. W is rejected in the loop, and X loses the
       crossbar and is retried with a replay mark that ends the slice's
       squash, so X pops R. The replay from W sends X again, so R loses a
       line and X takes effect before W.
     - critical
     - Every op carries a two-bit stream epoch. Every slice drops later ops
       of a rejected epoch, and the requester replays from the rejected op
       with the next epoch. The handling of a crossbar loss was changed
       again by P1.
     - Message model. +test=replay and +test=protocol, with a slice
       rejection and a crossbar loss of the next op of the same stream, into
       the same slice and into another.
   * - R2
     - Slot 0 pushes q1 (slice 1), then pops q0 (slice 0). The one-cycle
       bubble on a change of slice returns the pop 8 cycles after its
       registered request. A loop that pops one queue and pushes another in
       a different slice issues every other cycle, about 3.0 accesses a cycle
       in all against 4.0.
     - high
     - No bubble. Registered rejections go straight through the top to the
       other slices and cancel the next op of that stream at the end of the
       loop. A lane B op that used a cancelled lane A update is cancelled
       too. The path is about 660 ps underated and both levels budget it.
     - Cycle model. +test=replay (pop latency on slice-alternating streams)
       and +test=workload (sustained rate with alternating slices). Flat
       timing of the cancel path after routing.
   * - R3
     - A slot that pops every cycle holds each window entry for 9 cycles, so
       8 entries give 8 pops in 9 cycles and four slots 3.56 accesses a
       cycle, 11% short of 4.0.
     - high
     - 10 entries, derived in the specification (one more for a re-offer).
     - +test=workload (sustained accesses a cycle, with pops only and with a
       mix). +test=stalls.
   * - R4
     - After an odd number of accesses, rst_cfg_n alone clears the cfg
       toggle, the core half sees a change and repeats a stale access, and
       the next read is acknowledged with its data. rst_core_n alone lets
       cfg_ack rise for a write that the core, in reset, never sees.
     - high
     - The crossing is reset as one unit. Each half is held in reset while
       either pin is asserted, and cfg_ack stays low until the core half is
       out of reset.
     - +test=resets, each with a reset during a
       register access and an access in the first cycle after reset ends.
   * - R5
     - Queue 5 holds count 3 when rst_core_n is asserted alone. No op
       selects queue 5, so its clock gate stays closed and the count stays
       3. After reset a predicated pop returns rsp_hit set with stale data.
     - high
     - Every clock gate is open while the synchronized reset is asserted.
     - +test=resets, with a reset in mid-traffic and then a predicated
       pop of every queue. The four-state reset simulation.
   * - R6
     - The four SRAMs of a slice draw 14 mW in about 10,100 um2 (1.38
       W/mm2). With one feed point a bump and bumps 50 um apart, the top's
       drop is estimated at about 2.3% against a share of 1.2%.
     - high
     - The split is 0.5% in the slice and 1.5% at the top. Each bump is
       modelled as the points where the M9 straps pass under its 16 um pad,
       and one bump pair sits over the two-port macros.
     - Sign-off IR check at both levels, the top's with the bump model's
       feed points (1.26% and 1.21% in top_signoff_whole_3, with M8 and M9
       straps 2 um wide and 1 um apart), and the project's sum of the two
       levels' drops against 2%.
   * - R7
     - The pointer-loop budget of 1,077 ps left out 80 ps of skew, about
       17 ps of derate on the unshared clock path, about 20 ps of extra setup
       and, with the loop ending at clock gate enables, about 94 ps of gate
       insertion. Recomputed, 889 to 973 ps remain underated.
     - high
     - The loop ends at flop D pins, gate enables are decoded from the lane
       registers at the start of the cycle, and the budget is about 960 ps
       underated.
     - Placed timing of the slice at SS with scan flops, clock gates,
       derates and uncertainty in. Routed sign-off timing.
   * - R8
     - One ICGx1 drives the 28 changing flops of a queue, about 17 fF. Its
       output transition at SS is 170 to 240 ps depending on Vt, against the
       60 ps clock limit, and its fanout of 28 exceeds 24.
     - high
     - ICGx5 or stronger and at most 24 flops a gate, so two gates a queue.
     - Sign-off electrical check at SS, and the grade report's worst clock
       transition.
   * - R9
     - At 48 queues a slice the queue number has 8 bits, so numbers 192 to
       255 exist on the port. Queue 200 maps to local queue 50 of slice 0,
       which does not exist. The RTL reads unknown state and a netlist
       updates another queue.
     - medium
     - The slot ports and the engine configuration check the number. A push
       to a missing queue is dropped and counted, a pop returns rsp_hit
       clear, and register reads return 0.
     - +test=registers with out-of-range numbers, where the chosen size has
       them. At 32 queues a slice every number names a queue and no run can
       reach the check.
   * - R10
     - With 16-line queues the fabric sends 64 lines for engine 0 ahead of
       one line for engine 1. Queue 0, region 0 and the skid register fill,
       fab_in_tready stays low, and a slot that waits on engine 1's queue
       before draining queue 0 hangs.
     - medium
     - None in hardware, because AXI4-Stream has one ready. The interface
       specification states the fabric's rule that avoids the hang.
     - +test=engines, with the stall and its release under the rule.
   * - R11
     - The kit's fakeram_256x64 model ORs a write into the old word, so the
       17th pop of a 16-line queue returns line 1 OR line 17. The kit's
       fakeregfile_128x64 model is single-port, while its Liberty and LEF
       are two-port.
     - medium
     - The SRAM wrappers use the project's own models, with a plain write
       and the Liberty's two-port pins.
     - Queue wrap in +test=random and +test=stalls, on RTL and on both
       netlists. Sign-off macro check of pins against LEF, Liberty and
       model.
   * - R12
     - The top's units hold about 8,000 flops and about 13,500 cells of
       selection logic, about 24,000 cells against the estimate of 16,000.
       Four clk_core chains would hold about 2,000 flops each.
     - medium
     - The top is budgeted at about 24,000 cells with at least eight
       clk_core chains. QUEUES_PER_SLICE and the slice outline follow from
       the first synthesis. The first synthesis gave 55,512 cells, 43,721
       with inferred clock gates, still above the budget; the top has twelve
       clk_core chains of about 935 flops.
     - Cell count per unit of the first synthesis (run records synthesis and
       qps_trial).
   * - R13
     - With the whole response select near each requester, all 1,080 slice
       response wires cross the middle of the die. With about 700 request
       wires, M4 and M6 reach about 87% of their tracks in a 60 um strip.
     - medium
     - The response select is split in two stages, so each half reduces its
       lanes before crossing and about 675 response wires cross. The strip
       height is derived from the wire count.
     - Global-route congestion of the top.
   * - P1
     - Op W of a stream is in the slice loop while the next op X loses the
       crossbar. With a crossbar loss ending the epoch, the requester resends
       X with the next epoch and X takes effect. W is then rejected, but its
       resolution carries the old epoch and is ignored, so X has taken effect
       before W is replayed.
     - critical
     - A crossbar loss keeps the epoch. The requester offers the same op
       with the same epoch again and issues nothing younger of that stream
       until it wins, so only a slice rejection ends an epoch.
     - Message model, whose counterexample is a case of +test=protocol.
   * - P2
     - A slice rejects op W of a stream, and the next op X of the same stream
       is in the same slice's loop one cycle later. With the cancel compare
       fed only by the other slices, X takes effect, because the drop state
       learns W's epoch only at the end of X's cycle.
     - critical
     - Every slice cancels on all slices' registered rejections, its own
       lanes included.
     - Cycle model, whose counterexample is a case of +test=protocol.
   * - S1
     - Slot 0 issues pops M and N to empty queue 0 in one epoch. N loses the
       crossbar and, under the plan's rule, is replayed at once in the next
       epoch, while M is rejected later and ends only the old epoch. N then
       takes line X, which M should have had.
     - critical
     - Already handled by P1: a crossbar loss keeps the epoch, so the
       rejection of M drops N wherever it is. No change.
     - +test=protocol, cases protocol_loss_overtake_same_queue, _same_slice
       and _other_slice, sweeping N's losses, the round-robin phase and the
       time of X over every reachable order. Each sweep plans 120 points and
       fails unless every point ran once and its pops returned the expected
       lines. A copy of the RTL in which a loss ends the epoch fails all
       three, and a bench that skips one point fails its sweep.
   * - S2
     - Four slots pop non-empty queues of one slice without stalls. The round
       robin and the replay of losers two cycles later lock in step, so that
       only dead ops of ended epochs win lanes and no op completes.
     - high
     - Already handled: a loss keeps the epoch, so a re-offered op is live,
       and only rejections make dead ops. No change.
     - +test=replay, five progress cases over 2,000 cycles (four and three
       slots popping one slice, pops in one bank, one-line queues in one
       bank, and a mix of pushes, pops and an engine). Every slot completes
       an op in every 64 cycles. Four slots popping got 0.482 pops a cycle
       each, and the one-bank case with 506 lane B rejections at least
       0.158. A round robin that does not advance fails all five.
   * - S3
     - Engines 0 and 1 fill queues of 16 lines while the fabric alternates
       their lines, which meets the plan's rule of no engine more than one
       line ahead. The program empties queue 1 before it reads queue 0, and
       after 48 lines for each engine the shared tready stays low for good.
     - high
     - Already handled in spirit: the interface rule counts unread lines.
       Its wording held only while a program waited and counted lines that
       the consumer took, which is exact only where the engine is the
       queue's only producer. The interface specification now states it for
       every engine at all times, in lines not yet pushed.
     - +test=engines, cases fabric_rule_alternating and
       fabric_rule_full_region, and fabric_weaker_rule_stalls, which shows
       the stall of the plan's rule (302 cycles of tready low, 48 of 64 pops
       back). An ingress region of 31 lines fails the full-region case.
   * - S4
     - A short pulse on rst_core_n resets only the core half of the
       register crossing, which then sees the held request toggle as new
       and repeats the last write, so an engine starts that nobody enabled.
     - high
     - The case as given was already handled by R4: the crossing is reset as
       a unit, and a pulse that no clk_cfg edge sees resets neither half. The
       tests found no repeat. Working through the synchronizers showed a
       narrower hazard: the toggle and the crossing reset changed on the same
       clk_cfg edge, so a reset synchronizer that resolved a cycle late could
       still repeat the last access. Fixed: the toggle is cleared a clk_cfg
       cycle after the crossing reset leaves.
     - +test=resets, each pin alone at the minimum width of three clk_cfg
       cycles at six phases, with the toggle at 1, idle and with an access in
       the first cycle after reset, and the out-of-spec 5 ns and 12 ns pulses
       (no repeat, no spurious cfg_ack). Copies of the RTL with either half
       reset alone fail at every phase. A copy with the reset a clk_core
       cycle late repeated the last write before the fix.
   * - S5
     - With the plan's budget method, the stage from the requester register
       to the crossbar lane register leaves about 245 ps beside the 710 ps
       wire to the far slice, for arbitration, selection, buffering of the
       selects and setup, and no spare pipeline stage exists.
     - high
     - Not changed so far. In the layout the lane selection and its
       registers sit over their own slice, and the round robin with the
       grants sits in the middle of the strip (run record top_placement).
       After the clock tree, on placement parasitics at SS with the grade,
       the lane registers meet with 68.0 ps and the grant loop back to the
       requesters with 30.7 ps (run top_route_15). On the signed-off top,
       in flat timing at SS with the grade (make own-checks, on the
       parasitics of the sign-off runs top_signoff_whole_3 and
       slice_signoff_whole_4), the stage from the requester registers to
       the crossbar lane registers meets with 170.1 ps, the response stage
       6 to 7 with 265.5 ps and the cross-slice cancel with 90.4 ps. The
       grant loop was not reported by name there; the flat worst setup
       slack of the whole design is +36.6 ps.
     - Flat timing of the routed top, which reports this stage by name
       (own check flat-timing).

Review of the protocol change
-----------------------------

Rows P1 and P2 changed the plan's protocol: a crossbar loss keeps the
stream's epoch, and every slice cancels on all registered rejections, its
own lanes included. That change was reviewed on its own against the
requirements and the plan, by working cases through the RTL and the
specification cycle by cycle. No fault was found in ten cases: two
successive losses of an op while an older op is rejected, in every phase; a
rejection and a loss of one stream in the same cycle; a stream alternating
slices; engines interleaved by the stream arbiter; the waiting-op rule; the
two-bit epoch's wrap-around; a replayed op that loses the crossbar; a
predicated pop beside a rejection; lane B forwarded from a cancelled lane A;
and a reset in mid-stream.

The review found two places where the specification said more than the RTL
does (the stream arbiter holds a losing engine op, and the waiting-op rule
ends at a resolution without reject), and the specification now says what
the RTL does. It also left these open:

- No model or directed case covers a crossbar loss together with the cancel
  one cycle late and lane B, and the protocol cases of the testbench use
  slots only, so the engine path has no directed rejection or loss case.
- The cancel relies on a fixed latency from the crossbar to the loop and on
  at most one op of a stream in each stage. Neither is asserted in the RTL.
- Starvation under the round robin with full write buffers, the register
  port and resets of one domain alone were outside this review.

The testbench now covers the first item at its ports, and the project's
bench runs assert both parts of the second. The third item is still open.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Open item
     - Covered by
     - Seen to fail
   * - No directed case puts a stream engine through a slice rejection and a
       crossbar loss, with the cancel one cycle late and lane B
     - +test=protocol, cases protocol_engine_push_after_rejection and
       protocol_engine_pop_after_rejection. Ingress engine 1 sends W, X and
       Y into a full queue of four lines, and egress engine 3 pops its empty
       queue once a cycle when fab_out opens. A slot pops or pushes the same
       queue beside W, X or Y, and other slots crowd the slice. Each engine
       runs 55 rounds, five cycles of the slot's op under each of eleven
       crowds and round-robin primes. Both cases check only the data at the
       ports against the reference model: every line must come out once and
       in order. A monitor inside the design, used during development and
       not kept, showed that each case contained a crossbar loss, a slice
       rejection and lane cancels.
     - Both cases fail on three copies of the RTL. Where the stream arbiter
       drops an engine op that loses the crossbar, the push case fails with
       "pop of queue 102 returned line 40 of engine 1 for queue 102,
       expected line 39" and the pop case with "fab_out engine 3: pop of
       queue 103 returned line 178 of slot 1 for queue 103, which was
       already popped or never pushed". Where a slice's cancel ignores its
       own lanes, they fail with "returned line 19 of engine 1 for queue
       102, expected line 18" and "returned line 5 of slot 0 for queue 103,
       expected line 4". Where a lone op is written into both lanes of its
       slice, they fail with "returned line 11 of engine 1 for queue 102,
       expected line 10" and "returned line 0 of slot 1 for queue 103, which
       was already popped or never pushed".
   * - The cancel relies on a fixed latency from the crossbar to the loop and
       on one op of a stream in each stage, and neither is asserted
     - The latency: monitors bound into the crossbar and into each pointer
       loop compare every loop's lane inputs with the crossbar's lane
       registers one edge earlier, in every run of ``make bench``, ``make
       bench-sim`` and CI's bench step. The sign-off's bench leaves them
       out, because it must not reach inside the design.

       The stream rule: in the same runs, monitors bound into the crossbars,
       the pointer loops and the response stages collect the stream of every
       valid op at each clk_core edge after reset. They cover the crossbar
       lane registers (edge 1), the slice lane registers (edge 2), the
       resolution and response command registers (edge 3), the response
       read registers (edge 4), the slice response registers (edge 5) and
       the strip's response registers (edge 6), in all slices and both
       lanes. A run fails when one register stage holds two ops of one
       stream, or two engine ops, because the engines share the stream
       arbiter. A dropped op still counts in the slice lane register, where
       its valid bit is set, and the rule holds there too.
     - Copies with one more register between the crossbar and slice 2, or
       at the inputs of every slice, fail every run on the monitors, for
       example "slice 2: the pointer loop's lane A holds valid 0, one edge
       after the crossbar's lane register held op 0 queue 1 stream 2 epoch 0
       tag 0". Before the monitors they passed +test=protocol.

       A copy in which slot 1's ops carry stream 0 (``slot1_stream_of_slot0``)
       fails eight of the eleven runs first on the rule, for example
       "stream rule: crossbar lane register (edge 1) holds two ops of stream
       0 (slot 0), in slice 0 lane A and slice 1 lane A" in +test=replay.
       +test=stalls, engines and protocol fail on their own checks before
       the two slots have ops in one stage. The copy that writes a lone op
       into both lanes of its slice now fails every run on the rule, for
       example "holds two ops of stream 5 (engine 1), in slice 1 lane A and
       slice 1 lane B" in +test=random.
