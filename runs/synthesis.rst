First synthesis and clock gating
================================

We synthesized both levels at full size from the first complete RTL, at SS
with the long-life grade, three Vt flavours, scan-ready flops and the
registers kept by name (``make synth``). The top takes the slice as a black
box.

.. list-table:: Cells per unit, first synthesis (synthesis_1)
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Flops
   * - lsu_slice
     - u_queue_state
     - 6,369
     - 1,792
   * - lsu_slice
     - u_pointer_loop
     - 3,425
     - 24
   * - lsu_slice
     - u_response_stage
     - 2,237
     - 820
   * - lsu_slice
     - two banks
     - 1,964
     - 550
   * - lsu_slice
     - u_csr_target
     - 1,209
     - 48
   * - lsu_slice
     - u_squash_tracker and lane registers
     - 1,087
     - 308
   * - lsu_slice
     - total
     - 16,291
     - 3,542
   * - alnair_lsu
     - u_slot0 to u_slot3, each
     - 8,663
     - 1,710
   * - alnair_lsu
     - u_xbar_response
     - 7,168
     - 1,420
   * - alnair_lsu
     - u_xbar_request
     - 5,470
     - 1,188
   * - alnair_lsu
     - u_fabric_port
     - 2,611
     - 667
   * - alnair_lsu
     - four stream engines
     - 2,610
     - 464
   * - alnair_lsu
     - u_stream_arbiter
     - 1,301
     - 320
   * - alnair_lsu
     - registers, register port, resets
     - 1,700
     - 322
   * - alnair_lsu
     - total
     - 55,512
     - 11,221

Cause
-----

The top came out at 55,512 cells, above 1.5 times the planned 32,000 of its
sign-off limits (the size check) and more than twice the 24,000 of the
specification's budget. ASAP7 has no flop with an enable pin, so every held
bit costs a multiplexer, and the op windows, lane registers and response
registers hold about 9,000 bits that load only on an enable.

Fix
---

Synthesis now turns register enables of at least 8 bits into ICGx1 clock
gates, with their test enable moved onto scan_en in the scan step. No gate is
inferred behind the queue state's own gates, whose enables come from the lane
registers; otherwise the pointer loop would end at gate enables (review
finding R7).

.. list-table:: Before and after (synthesis_1, synthesis_2)
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Inferred gates
   * - lsu_slice
     - 16,291
     - 14,982
     - 37
   * - alnair_lsu
     - 55,512
     - 43,721
     - 1,070

Register names are the same with and without gating (3,542 in the slice,
11,310 in the top after the last RTL changes). The top stays well above the
specification's budget of 24,000; its logic is the function of the op
windows, the crossbar and the response select, and nothing was cut to reach
a size. Whether the gates meet the 60 ps clock transition after the clock
tree was not checked at this stage.
