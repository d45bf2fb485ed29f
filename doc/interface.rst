Alnair-LSU interface
====================

Alnair-LSU holds 128 circular queues of 128-bit lines for one DSP core. The
core's four vector slots push and pop lines through their own ports, four
stream engines move lines between the queues and the accelerator fabric, and
a register port configures queues and engines. This note gives what is seen
at the ports and registers, fully enough to verify the block from. Sizes
below are for QUEUES_PER_SLICE = 32 (the value in ``rtl/lsu_pkg.sv``);
Q = 4 x QUEUES_PER_SLICE is the number of queues and QW = clog2(Q).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - clk_core
     - in
     - Core clock, 1.25 ns. Every port except the register port is sampled
       and driven on its rising edge.
   * - clk_cfg
     - in
     - Register port clock, 10 ns, asynchronous to clk_core.
   * - rst_core_n
     - in
     - Core reset, active low, asynchronous at the pin. It is synchronized
       by two clk_core flops and then acts synchronously.
   * - rst_cfg_n
     - in
     - Register port reset, active low, asynchronous at the pin,
       synchronized by two clk_cfg flops.

The synchronized reset is asserted two or three clock edges after the pin
falls and released two clock edges after the pin rises. clk_cfg may stop
between accesses, but both clocks must run while a reset pin is low. Each
reset pin must stay low for at least three clk_cfg cycles, because it also
reaches the register port's half in the other domain. While a domain is in
reset, no port of that domain accepts a transfer: slotN_req_ready,
fab_in_tready and cfg_ack are low, and slotN_rsp_valid and fab_out_tvalid are
low. Ready and valid fall one edge after the synchronized reset is asserted;
a transfer accepted between the pin's fall and that edge is lost with
everything else in flight.

Vector slot ports
-----------------

There are four identical slot ports, slot0 to slot3. Each is a valid/ready
request channel and a valid/ready response channel. A transfer happens on a
rising edge of clk_core where valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - slotN_req_valid
     - in
     - 1
     - A request is offered.
   * - slotN_req_ready
     - out
     - 1
     - Registered. High when the op window has room for one more op.
   * - slotN_req_op
     - in
     - 2
     - 0 push, 1 pop, 2 predicated pop, 3 reserved (runs as a predicated
       pop).
   * - slotN_req_queue
     - in
     - QW
     - Queue number, 0 to Q-1 (7 bits at 128 queues).
   * - slotN_req_data
     - in
     - 128
     - Line to push. Ignored for pops.
   * - slotN_rsp_valid
     - out
     - 1
     - Registered. A pop response is offered.
   * - slotN_rsp_ready
     - in
     - 1
     - The slot takes the response.
   * - slotN_rsp_hit
     - out
     - 1
     - Registered. Set when the pop returned a line; clear when a
       predicated pop found its queue empty, or the queue does not exist.
   * - slotN_rsp_data
     - out
     - 128
     - Registered. The popped line; zero when rsp_hit is clear.

A request may be withdrawn or changed until it is accepted. An offered
response, with rsp_hit and rsp_data, holds until it is taken.

Every accepted pop gets exactly one response, and responses come back in the
order of their requests on that slot. A push gets no response. Once accepted,
a push always takes effect; the slot cannot cancel it.

Ops of one slot take effect in the queues in the order in which they were
accepted, whatever queues they name. A pop of an empty queue and a push to a
full queue do not complete: the op waits inside the block, and so do all
later ops of that slot, until the queue has a line (or room). While it waits
the op is retried; it holds nothing that another slot or engine needs, so a
waiting slot never blocks another slot's traffic to other queues. The slot
sees this only as responses that come later and, once the op window is full,
as slotN_req_ready low. A predicated pop never waits for data: it returns at
once with rsp_hit clear if its queue is empty when it takes effect.

The op window holds 10 ops per slot, from acceptance until the push has taken
effect or the pop's response has been taken. A pop that meets no contention
and no earlier waiting op returns its response exactly 7 clk_core cycles
after it was accepted, provided slotN_rsp_ready is high. A slot that pops every
cycle with rsp_ready high keeps one access a cycle.

Queue numbers
-------------

Queue q lives in slice q mod 4 as local queue q / 4. Consecutive queues are
therefore in different slices, and four slots that use four consecutive queues
never meet in a slice. Where Q is not a power of two, queue numbers Q to
2^QW - 1 name no queue. An op to such a number never reaches a slice: a push
is dropped and counted in DROPPED_PUSHES, a pop (predicated or not) returns
rsp_hit clear and zero data, and register reads of it return 0. The pop's
response follows those of the slot's earlier pops, and is offered one cycle
after acceptance when none of them is outstanding (counted as the 7 cycles of
a pop are). At QUEUES_PER_SLICE = 32 every queue number exists.

Fabric ports
------------

The fabric ports are AXI4-Stream, 128 bits each way, on clk_core. TDEST
selects one of the four stream engines. TKEEP, TSTRB, TID and TUSER are not
present.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - fab_in_tvalid
     - in
     - 1
     - A line is offered.
   * - fab_in_tready
     - out
     - 1
     - Registered. The skid register in front of the ingress buffer is
       empty, or its line is written into its region in this cycle.
   * - fab_in_tdata
     - in
     - 128
     - The line.
   * - fab_in_tdest
     - in
     - 2
     - The engine whose ingress region takes the line.
   * - fab_in_tlast
     - in
     - 1
     - Accepted and ignored.
   * - fab_out_tvalid
     - out
     - 1
     - Registered. A line is offered.
   * - fab_out_tready
     - in
     - 1
     - The fabric takes the line.
   * - fab_out_tdata
     - out
     - 128
     - The line.
   * - fab_out_tdest
     - out
     - 2
     - The engine that popped the line.
   * - fab_out_tlast
     - out
     - 1
     - Set on the last line of an engine's programmed count.

An accepted fab_in line goes to the ingress region of engine TDEST (32
lines). An ingress engine that is enabled pushes the lines of its region, in
arrival order, into its queue. A line whose region is full stays in the skid
register with fab_in_tready low, and holds back every line behind it, for all
engines, because AXI4-Stream has one ready. The fabric must therefore keep
this rule at all times, for every engine k: it sends a line for engine k only
while fewer than 32 of its earlier lines for engine k are still waiting in the
region, that is, not yet pushed into engine k's queue. Where engine k is the
only producer of its queue, the rule holds when the lines sent for engine k
exceed the lines popped from that queue by at most 32, counted in unread
lines and not as the lead of one engine over another. Alternating lines for
two engines does not keep it: with queues of 16 lines and a program that
empties one queue before it reads the other, the port stalls after 48 lines
for each engine. Lines for an engine that is not enabled fill its region and
then stall the port.

An egress engine pops lines from its queue and sends them on fab_out with
TDEST equal to its number, in the order in which it popped them. The round
robin picks among engines with lines in their regions, one line each turn,
three lines ahead of fab_out. With fab_out stalled, up to three lines wait in
that output path beyond the egress regions of 32 lines, so an egress engine
pops up to 35 lines.

Register port
-------------

The register port runs on clk_cfg. The host raises cfg_req with cfg_write,
cfg_addr and cfg_wdata, and holds all four until a rising edge of clk_cfg at
which cfg_ack is high. cfg_ack is high for exactly one cycle per access, and
cfg_rdata holds the read data in that cycle (zero for a write). The host may
start the next access in the cycle after the ack. Addresses are byte
addresses of 32-bit registers; cfg_addr[1:0] are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - cfg_req
     - in
     - 1
     - An access is requested.
   * - cfg_write
     - in
     - 1
     - 1 write, 0 read.
   * - cfg_addr
     - in
     - 16
     - Byte address.
   * - cfg_wdata
     - in
     - 32
     - Write data.
   * - cfg_ack
     - out
     - 1
     - Registered. The access is complete.
   * - cfg_rdata
     - out
     - 32
     - Registered. Read data, valid with cfg_ack.

An access crosses to clk_core and back, and takes from 6 to 8 clk_cfg cycles
from cfg_req to cfg_ack, counted from the clk_cfg edge after which cfg_req
rises to the edge at which cfg_ack is sampled high. For an access that
follows an ack at once, the count starts at the edge at which that ack was
sampled.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - DROPPED_PUSHES
     - R, W clears
     - [31:0] pushes dropped for naming no queue, saturating at all ones.
   * - 0x0100 + 0x20 x k
     - ENGINE_CTRL k
     - R/W
     - [0] enable, [1] direction (0 fabric to queue, 1 queue to fabric).
   * - 0x0104 + 0x20 x k
     - ENGINE_QUEUE k
     - R/W
     - [QW-1:0] queue number.
   * - 0x0108 + 0x20 x k
     - ENGINE_COUNT k
     - R/W
     - [15:0] lines to move; 0 moves lines until the engine is disabled.
   * - 0x010C + 0x20 x k
     - ENGINE_STATUS k
     - R
     - - [15:0] lines moved since enable, modulo 65,536 (pushes that took
         effect for ingress, pops that took effect for egress)
       - [16] busy: enabled and not done, or an op of the engine, or an
         egress line that fab_out has not yet taken, still in flight
       - [17] done
       - [18] bad queue
   * - 0x1000 + 0x10 x q
     - QUEUE_CONFIG q
     - R/W
     - [8:0] base line, [25:16] size in lines, 0 to 512; a larger value leaves the queue's
       behaviour undefined.
   * - 0x1004 + 0x10 x q
     - QUEUE_POINTERS q
     - R
     - [8:0] head line, [24:16] tail line.
   * - 0x1008 + 0x10 x q
     - QUEUE_COUNT q
     - R
     - [9:0] lines held.

Every other address reads 0 and ignores writes, and so do read-only
registers on a write. Bits that no field names read 0, and writes to them
are ignored.

Queues. Each slice holds 512 lines, and each of its queues owns the lines
[base, base + size) of its slice. After reset, local queue i of a slice has
base i x L and size L, with L = floor(512 / QUEUES_PER_SLICE) (16 lines at 32
queues), and is empty. A write of QUEUE_CONFIG sets base and size and empties
the queue (head = tail = base, count = 0). Lines that the queue held are lost,
and a pop already accepted by the slice still returns its line. Regions of
two queues in one slice must not overlap; where they do, both queues keep
working but may read each other's data. A region that runs past line 511
wraps inside the slice's 512 lines. A queue of size 0 is always full and
always empty.

Engines. Every engine register resets to 0. ENGINE_QUEUE, ENGINE_COUNT and
the direction bit are written only while enable is clear, and writes to them
while the engine is enabled are ignored. Setting enable clears lines moved and
done and starts the engine. The engine refuses to start (enable stays clear
and bad queue reads 1) when ENGINE_QUEUE names no queue. A write of enable 1
to an enabled engine changes nothing. Lines moved and done are cleared only
when enable is next set, and bad queue shows whether the last write of enable
1 to a disabled engine was refused. An engine with a count stops issuing
after count lines and sets done when the last of them has taken effect.

Clearing enable stops new issue, but up to three ops already in the stream
arbiter may still be sent. An op that a slice rejects after enable is cleared
is not retried: a waiting egress pop is dropped, and a waiting ingress line
stays in its region. An ingress engine that is disabled keeps the lines of
its region, and they are pushed when it is enabled again.

Ordering and collisions
-----------------------

Ops come from eight ordering streams: slot 0 to 3 and engine 0 to 3. Each
stream's ops take effect in its issue order. Where ops of different streams
meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Push and pop of one queue take effect in one cycle
     - The slice's two lanes are ordered, lane A first. When the push is on
       lane A and the queue was empty, the pop returns the pushed line in that
       cycle. When the pop is on lane A, it sees the queue without the push.
       Which stream gets lane A is free (round robin); either order is a
       correct outcome.
   * - Two pops of one queue in one cycle
     - Lane A takes the head line and lane B the next. If only one line is
       held, lane B's pop waits (or returns rsp_hit clear if predicated).
   * - Two pops of lines in one bank in one cycle
     - The bank reads one line a cycle. Lane A reads; lane B's pop is retried
       later, unless its line is in the bank's write buffer.
   * - A pop of a line still in the write buffer
     - The pop returns the buffered line. The order of pushes and pops on the
       queue is kept.
   * - Two pushes to one bank in one cycle
     - One writes the bank and the other goes to the bank's write buffer; if
       the buffer is full, the second push is retried later.
   * - More than two streams target one slice in one cycle
     - Two are taken (round robin); the others retry in the next cycle. No
       op is lost or reordered within its stream.
   * - A slot and an engine on one queue
     - Allowed. Their ops interleave in an order that is free, each stream
       keeping its own order.
   * - QUEUE_CONFIG write to a queue in traffic
     - The write takes effect in one clk_core cycle. Ops to that queue in that
       cycle are retried and see the new, empty queue; ops that took effect
       before it keep their results.
   * - Register read of a queue in traffic
     - Returns the queue's state in one clk_core cycle during the access.
   * - Engine and slot write ENGINE registers
     - Not applicable: only the register port writes registers.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n alone
     - All core state returns to its reset value: every queue takes its reset
       configuration and is empty, engines are disabled, op windows and
       fabric buffers are empty, DROPPED_PUSHES is 0. Ops and lines in flight
       are lost. The register port is held in reset too (both halves), so
       cfg_ack stays low until the core half is out of reset.
   * - rst_cfg_n alone
     - Only the register port is reset, both halves. Queue and engine state
       and traffic on the slot and fabric ports are not affected.
   * - An access pending when either reset is asserted
     - It is dropped, though a write may already have taken effect. If
       cfg_req is still high once both halves are out of reset, the access
       is started again from the beginning and acknowledged once, within 10
       clk_cfg cycles of the release of the later reset pin.

A transfer offered in the first cycle after a reset ends is accepted as soon
as the port's ready is high; ready rises within three cycles of the reset
pin's release.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - scan_en
     - in
     - 1
     - 1 shifts every chain. Tied to 0 in functional mode.
   * - scan_in
     - in
     - 29
     - Chain inputs: [15:0] the slices' chains (slice k has 4k to 4k+3),
       [27:16] the top's clk_core chains, [28] the top's clk_cfg chain.
   * - scan_out
     - out
     - 29
     - Chain outputs, numbered as scan_in.

Every flop is on a chain, and clock gates pass the clock while scan_en is
high. Shift runs with both clocks at 10 ns. A scan input reaches only scan
data pins, through buffers and inverters, so it carries no data in
functional mode. A scan output shows the last flop of its chain in every
mode, and only a tester in shift mode may sample it. The functional mode's
constraints give the slices' scan ports two cycles on that basis, and
``make scan-shift`` checks the fan-out of every scan input and the source
of every scan enable in the routed netlists.
