Alnair-LSU specification
========================

Alnair-LSU is the queue load/store unit of one baseband DSP core. It keeps 128
hardware-managed circular queues of 128-bit lines in local SRAM. The core's
four vector slots push and pop lines through their own ports, and four stream
engines move lines between the queues and the accelerator fabric without slot
instructions. A register port on its own clock configures queues and engines.

The block is built in ASAP7 for clk_core at 1.25 ns at the SS corner (0.63 V,
100 C) under the long-life grade. We harden one partition, ``lsu_slice``,
place it four times (u_slice0 to u_slice3) in the top level ``alnair_lsu``,
and sign both levels off. What is seen at the ports and registers is given in
the interface specification. This note covers how the block is built, and
derives its main sizes and margins. Sizes and codes come from ``lsu_pkg``.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Value
     - Package name
   * - Slices
     - 4
     - NUM_SLICES
   * - Queues in a slice
     - 32 (planned, see Cells and queues per slice)
     - QUEUES_PER_SLICE
   * - Lines in a slice
     - 512 (8 KB), in two banks of 256
     - SLICE_LINES
   * - Lines of a queue after reset
     - floor(512 / QUEUES_PER_SLICE), 16 at 32 queues
     - QUEUE_LINES
   * - Requesters
     - 5 (four slots and the stream arbiter)
     - NUM_REQUESTERS
   * - Ordering streams
     - 8 (four slots and four engines)
     - NUM_STREAMS
   * - Epoch and tag
     - 2 and 5 bits
     - EPOCH_WIDTH, TAG_WIDTH
   * - Op window of a slot
     - 10 entries
     - WINDOW_DEPTH
   * - Fabric buffer region of an engine
     - 32 lines
     - REGION_LINES

There are 20 SRAM macros: four fakeram_256x64 in each slice and four
fakeregfile_128x64 at the top.

Slice
-----

A slice holds QUEUES_PER_SLICE queues in 512 lines and serves two ops a cycle,
one on each lane (A and B). Lane A is ordered before lane B. Queue q of the
block is local queue q >> 2 of slice q[1:0], so consecutive queues are in
different slices. The slice contains these units:

- ``queue_state`` holds, for each queue, the base line (9 bits), the size in
  lines (10), the head and tail lines (9 each) and the count (10). It may
  also keep the last line, base + size - 1 modulo 512, so that the wrap needs
  no adder in the loop. After reset, queue i holds lines [i x L, (i + 1) x L)
  with L = QUEUE_LINES, and is empty.
- ``pointer_loop`` is the one-cycle loop of both lanes. It selects the queue,
  reads its state, compares the occupancy (with lane A's update forwarded to
  lane B when both name one queue), grants the bank port, increments the
  pointer, applies the cancel and writes the state back.
- ``bank`` (two) pairs two fakeram_256x64 as one 256 x 128 bank behind the
  ``sram_256x64`` wrapper, with a command register, a one-entry write buffer
  and the read bypass.
- ``response_stage`` merges SRAM data, bypass data and the op tags into the
  two response lanes (rsp_a, rsp_b).
- ``csr_target`` applies QUEUE_CONFIG writes and answers status reads.

Line l of the slice is in bank l[0] at row l[8:1], so a queue's lines
alternate banks. Two pushes or two pops of one queue in one cycle therefore
use different banks, except across the wrap of a queue of odd size.

Top
---

The top contains the requesters, the crossbar in both directions, the fabric
port and the register port:

- ``slot_port`` (four) has an input register, an op window of 10 entries,
  replay from the window and an in-order response output from flops. An
  entry is held from acceptance until its push is resolved without
  rejection, or until its pop's response is taken. slotN_req_ready is
  registered and means that the window has room. The queue number is checked
  here, so an op to a missing queue never reaches a slice.
- ``stream_engine`` (four) moves lines between its fabric region and its
  queue once configured by registers. An ingress engine pushes the lines of
  its ingress region into its queue, and an egress engine pops its queue into
  the slot of its egress region that it reserved at issue. The op's tag is
  that slot, so the egress region is also the engine's response buffer. The
  engine's window is its region ring (an issue pointer and a retire pointer).
- ``stream_arbiter`` picks one engine op a cycle and is the fifth requester.
- ``xbar_request`` has two lanes (A and B) for each slice, filled from the
  five requesters by round robin. The winner with priority takes lane A.
  Losers are refused in the cycle they are offered, so the crossbar never
  holds an op. The lane registers are placed above their slice.
- ``xbar_response`` gives each requester its one response a cycle out of the
  eight slice response lanes, in two stages. In each half of the strip the
  lanes of that half's two slices are first reduced to one bus for each
  requester on the other half (edge 6). The last stage sits near the
  requester's pins. It also routes the resolutions to the requesters by
  stream, registered once at edge 4.
- ``fabric_port`` carries AXI4-Stream in and out. fab_in_tready is registered,
  with a skid register in front of the ingress regions, because a 625 ps
  input budget and a 625 ps output budget leave no time for a combinational
  ready. The ingress and egress buffers are each two fakeregfile_128x64 side
  by side (128 lines of 128 bits) behind the ``regfile_128x64`` wrapper, split
  into four 32-line regions. One tready serves all four ingress regions, so a
  line for a full region holds back the lines behind it. The interface
  specification gives the fabric's rule that avoids a hang (design review,
  R10).
- ``register_port`` runs the req/ack handshake on clk_cfg, crosses to clk_core
  with a toggle handshake, and drives the csr bus to the slices and the top's
  own registers.
- ``reset_sync`` (one per domain), ``sync``, ``clock_gate`` and the SRAM
  wrappers.

The kit's simulation models do not fit this design. Its fakeram_256x64 model
ORs a write into the old word, and its fakeregfile_128x64 model has
single-port pins that differ from the two-port Liberty and LEF. The project
keeps its own models in ``macros/`` with a plain write and the Liberty's pins.
They are for simulation only and are never synthesized (design review, R11).

Pipeline
--------

Every stage below is a register clocked by clk_core. A pop that meets no
rejection returns at edge 7, counted from the registered request at edge 0,
which is the 7-cycle limit of the requirements and includes both partition
crossings and the SRAM read.

.. list-table:: Pipeline of one op
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - Requester register (slot input register or stream arbiter output)
     - top
   * - 1
     - Crossbar lane register above the slice (``xbar_request``)
     - top
   * - 2
     - Slice lane register (req_a, req_b go straight into flops)
     - slice
   * - 3
     - Loop result: queue state, bank command register, resolution registers
     - slice
   * - 4
     - SRAM output (fakeram_256x64 samples its pins here, data 218 ps later)
     - macro
   * - 5
     - Slice response register (rsp_a, rsp_b, straight from flops)
     - slice
   * - 6
     - Response register in the strip (first stage of ``xbar_response``)
     - top
   * - 7
     - Slot output register, or the egress region write of an engine
     - top

The crossbar decides in cycle 0 to 1, and a loser is refused in that cycle. A
resolution leaves the slice at edge 3, is registered in the strip at edge 4
and is acted on by the requester at edge 5. Bypass data is delayed in the
slice so that it reaches the response register at edge 5 together with SRAM
data. A push returns no response, only its resolution.

The horizontal distance across the die is covered in the stages from 0 to 1
and from 6 to 7, up to about 600 um each, which takes about 710 ps underated
on repeated M4.

Each requester issues at most one op a cycle, so the peak is five 128-bit
accesses a cycle. With queues spread over the slices the four slots sustain
at least four (51 GB/s), which the op window below is sized for. This holds
with each slot on a slice of its own. Engine traffic in a slot's slice shares
its banks and lowers that slot's rate.

Banks
-----

Each bank has one port a cycle, shared in a fixed order: lane A's op first,
then lane B's, then the write-buffer drain. The rules are:

- A pop whose line is held in the write buffer, or is the line that lane A
  pushes in the same cycle, is served by the bypass and needs no port.
- A push that finds the port taken goes to the write buffer if the buffer is
  empty.
- A push to the line that the write buffer holds replaces the buffered line.
  If the push takes the port instead, the buffered line is invalidated.
- Otherwise a push or a pop that finds the port taken is rejected.
- The buffer drains in a cycle in which neither lane uses the port.

Note that the drain has the lowest priority. A bank that is used in every
cycle keeps its buffer full, and a second push to it is rejected until a cycle
leaves the port free. The round robin of the crossbar gives the waiting stream
lane A in turn, which is how it makes progress.

The bank command register drives the SRAM pins directly from edge 3. The SRAM
data reaches the response register at edge 5 after 218 ps, or 257 ps under
the grade's 1.177 derate on the typical-only SRAM view.

Queue state and clock gates
---------------------------

The 28 changing flops of a queue (head, tail, count) are split over two clock
gates, one for head and count (19 flops) and one for the tail (9 flops),
which only a push changes. The configuration flops (base, size and the
optional last line) sit on gates of their own. Each gate is the ``clock_gate``
wrapper around ICGx5_ASAP7_75t_R or a stronger ICG, with its test enable tied
to scan_en. No gate drives more than 24 flops. With the last line kept, the
configuration group has 28 flops and needs two gates as well.

A gate's enable is decoded at the start of the cycle from the queue fields of
the slice lane registers and from the registered csr write, never from the
loop's result. The loop therefore ends at flop D pins, and a queue whose op is
cancelled or rejected simply writes back its old value. Every gate is open
while the synchronized reset is asserted, because a synchronous reset needs
clock edges to reach gated flops (design review, R5).

The gate size follows from the clock transition limit of 60 ps. A scan flop
(SDFHx1) has 0.45 fF on its clock pin, so the head and count gate carries
about 8.5 fF of pins and 3.5 fF of wire, 12 fF in all. The SS Liberty gives
ICGx5 (RVT) a rising output transition of about 43 ps there at a 40 ps input,
and about 52 ps at 24 flops (15 fF). ICGx1 driving all 28 flops of a queue (17
fF) would give 170 to 240 ps depending on Vt, and a fanout of 28 against the
limit of 24 (design review, R8).

Ordering, rejection and replay
------------------------------

Ops belong to eight ordering streams. Stream s is slot s for s = 0 to 3, and
stream 4 + k is engine k. A requester offers at most one op a cycle, so a
stream has at most one op in any pipeline stage. Each op carries its
stream's two-bit epoch and a five-bit tag that the requester uses to find the
op again (the window index 0 to 9 at a slot, the region slot 0 to 31 at an
engine). The op codes are push 0, pop 1 and predicated pop 2, and code 3 runs
as a predicated pop.

Rejection. In the pointer loop an op is rejected, with no side effect, when:

- it is a pop (not predicated) and its queue is empty,
- it is a push and its queue is full,
- it needs a bank port that is taken and the write buffer cannot take it, or
- a QUEUE_CONFIG write to its queue takes effect in that cycle.

A predicated pop of an empty queue is not a rejection. It completes with hit
clear. The requirements call this a return with valid clear, and we keep
rsp_valid for the handshake and clear rsp_hit instead.

Resolution. Every slice lane registers a resolution at edge 3 (res_X_valid,
res_X_reject, res_X_stream, res_X_epoch, res_X_tag). Valid means that an op was
in the lane and was neither dropped nor cancelled. Reject is set only with
valid. A push is complete at a resolution without reject, and a pop when its
response arrives (at a slot, when the response is taken).

Crossbar loss. An op that does not get a lane is refused in the cycle it is
offered and never reaches a slice. The requester offers the same op, with the
same epoch, in a later cycle, and issues nothing younger of that stream until
it wins. Order is kept because nothing younger has left, and if an older op of
the stream was rejected in the meantime, the epoch's drop still removes the
re-offered op. The stream arbiter keeps a losing engine op in its output
register and offers it again, so the other engines wait behind it. That
costs throughput only, since order is kept per stream.

We first treated a crossbar loss as a rejection that ends the epoch. That rule
fails. An older op W is in a slice while the next op X of the same stream
loses the crossbar. The requester moves to the next epoch and resends X, and
X takes effect. W is then rejected in its slice, but its resolution carries
the old epoch, so the requester ignores it, and X has taken effect before W
was replayed. The protocol models note gives the full trace. Keeping the
epoch on a crossbar loss removes the case, because only a slice rejection can
now end an epoch.

Drop. Each slice keeps, for each stream, the epoch of the last rejection seen
from any slice (reset value 3, while requesters start at epoch 0). An op in
the slice lane register whose epoch equals its stream's last rejected epoch
is dropped silently, with no side effect, no resolution and no response.

Cancel. The drop acts from the edge after the rejection is registered, which
is one op too late. The top therefore wires each slice's res_a and res_b
reject, stream and epoch straight to the squash inputs of the other three
slices, and a slice uses its own two lanes the same way. The own lanes are needed:
the cycle model found that an op of the same stream one cycle behind a
rejection in the same slice otherwise takes effect before the rejected op is
replayed. A registered
rejection of stream s and epoch e seen in cycle n cancels, at the end of the
loop in cycle n, the state write, bank command, write-buffer write, response
and resolution of the op of stream s and epoch e that is in the loop in that
cycle. That op is exactly one cycle behind the rejected one, and from the next
edge the drop takes over. There is no bubble when a stream moves from one
slice to another, so a stream that alternates slices keeps its full rate
(design review, R2).

A lane B op on the same queue that used lane A's forwarded update is cancelled
with it when lane A's op is cancelled. The lane B op is reported as rejected
(res_b_valid and res_b_reject set), so that its own stream replays.

Replay. A requester that sees a resolution with reject set and with its
current epoch advances the epoch by one (modulo 4) and replays from the
rejected op (found by its tag) in order. Every younger op of that stream that
had been issued is sent again, and an op waiting for a crossbar lane is
resent with the new epoch. Resolutions of other epochs are ignored.

Waiting ops. A slot or engine whose op is rejected twice in a row (a pop that
keeps finding its queue empty, say) keeps a single op in flight until a
resolution without reject arrives (for a pop, that comes before its response
is taken), so a waiting stream does not take a crossbar lane every cycle from
streams that can make progress. This only holds back issue; order
and outcomes are those of the replay rule.

Two epoch bits are enough. An op reaches the loop three cycles after it is
issued, and an epoch can end no earlier than five cycles after its first op
was issued, so at most two epochs of a stream are in flight at a time.

The protocol is model-checked before its RTL. A message model covers two
streams, the crossbar with its losses, two slices and two queues of two
lines, and a cycle model covers the pointer loop with both lanes, the cancel,
the write buffers and the bypass. Both check FIFO order per queue, order per
stream, exactly-once pushes and pops, and freedom from deadlock. The protocol
models note says what they leave out.

Register port and resets
------------------------

clk_core (1.25 ns) and clk_cfg (10 ns) are asynchronous. rst_core_n and
rst_cfg_n are active low and asynchronous at the pins. Each is synchronized by
two flops of its own clock in ``reset_sync``, and the logic then resets
synchronously, because ASAP7 has no scan flop with an asynchronous reset. The
slices receive the synchronized core reset. While a domain is in reset none of
its ports accepts a transfer.

The register port's request crosses to clk_core with a toggle. The address,
data and write flag are held in clk_cfg flops and are sampled by clk_core
only after the synchronized toggle has changed, so they are stable when used.
The acknowledge and read data return the same way. In the constraints these
crossing paths carry a maximum delay of one clk_core period (1.25 ns) and no
hold check, because the data settles long before the toggle that qualifies it
is seen.

The crossing is reset as one unit (design review, R4). Each half's handshake
flops are held in reset while either reset pin is asserted, through a copy of
the other domain's reset synchronized into the half's own clock. cfg_ack
stays low until the core half is out of reset. A reset of one domain alone
therefore drops a pending access cleanly, and the host's held request starts
again once both halves are out of reset.

The request toggle is cleared one clk_cfg cycle after the crossing reset is
launched towards the core half, and the rest of the cfg half is held until
the toggle is out of reset. The core half is therefore in reset before the
toggle can change. Had both changed on the same clk_cfg edge, their two
synchronizers would have passed them on the same clk_core edge, and one that
resolved a cycle late would have let the core half take the cleared toggle
for a new request and repeat the last access (design review, S4). A reset pin
that is low at one clk_cfg edge resets the whole crossing, and one that no
clk_cfg edge sees resets the core domain alone, leaving the crossing as it
was.

The csr bus is registered at the slice input at edge n, with csr_valid a
one-cycle pulse to the slice that owns the queue. A write takes effect at edge
n + 1, so the loop in cycle n to n + 1 rejects ops to that queue. The read
data is registered at edge n + 1 and holds until the next read, and the top
samples it at edge n + 2 or later.

A slice returns only the 20 bits of a register word that hold state, on
csr_rdata_high (word bits 25:16) and csr_rdata_low (word bits 9:0). The
other 12 bits read 0 by definition, and the top fills them in beside its
read multiplexer. A constant output would otherwise be carried across the
top by the slice's tie cell, which no sign-off level times, because the
slice's timing view has no arc for it. Timed flat, such a net reached 131.7 ps
of transition at SS (own_checks_2), against the grade's 90 ps on data nets.

Scan
----

Every flop becomes a scan flop after the floorplan, and chains are stitched
by location after global placement. A chain holds flops of one clock domain
only, and at most about 1,000 of them. Clock gates pass the clock while
scan_en is high, and shift runs both clocks at 10 ns.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Flops (estimate)
     - Flops a chain
   * - lsu_slice
     - 4 on clk_core
     - about 3,300
     - about 830
   * - alnair_lsu
     - 12 on clk_core, 1 on clk_cfg
     - about 8,000 and about 100
     - about 670 and 100

The slice estimate counts the queue state (32 x 47 flops, 56 with the last
line), both lane registers (292), the bank command registers and write
buffers (about 550), the bypass delay and response registers (about 800) and
the resolution, epoch, tag and csr flops (about 160). The slice's scan ports
are tied low in its RTL and the chains are stitched in its layout. At the top,
scan_in and scan_out bits 15 to 0 go to the slices (slice k on bits 4k to
4k + 3).

Floorplan
---------

Slice. The requirements ask for a rectangle of about 1.2:1 at 54%
utilization, counted as cell and macro area over the core area. The four
fakeram_256x64 are 16.72 x 42.0 um each, 2,809 um2 together. The cell area is
set from the first synthesis. Until then we take 22,000 cells at 0.10 to 0.13
um2 on average.

.. list-table:: Slice outline
   :header-rows: 1

   * - Cell area (um2)
     - Cells and macros (um2)
     - Core at 54% (um2)
     - Width x height at 1.2:1 (um)
   * - 2,200 (0.10 um2 a cell)
     - 5,009
     - 9,276
     - 105.5 x 87.9
   * - 2,860 (0.13 um2 a cell)
     - 5,669
     - 10,498
     - 112.2 x 93.5

We planned with about 110 x 92 um. The first synthesis with clock gating gave
14,982 cells in 2,610 um2 of cells with scan flops counted (run record
synthesis), so cells and macros come to about 5,310 um2 and the core at 54%
to about 9,830 um2. With the synthesis of the frozen RTL (5,243 um2 of
cells and macros planned) the flow snaps the core to 108.000 x 90.720 um (the
0.054 um site and the 0.27 um row) inside a die of 110.160 x 92.880 um, which
is 1.19:1. After routing the core holds 60.4%.

All slice ports are on the north edge, on M3 and M5. The four SRAMs sit along
the south edge as two mirrored pairs, bank 0 west and bank 1 east. Their pins
are on one side edge (M4), so each pair faces its pins into a datapath
channel between its two macros. Queue state and the pointer loop sit between
the banks and the north port registers.

Top. The four slices stand in a row along the south edge, slice 0 west, with
channels of at most 12 um. Slice k sits roughly under slot k's pins, so a
slot's own slice is near it. The strip above the slices holds the crossbar,
the slot ports and the response registers. The register port takes the west
end, and the stream engines with the four fakeregfile_128x64 take the east
end under the fabric pins. Wide interfaces are on the north edge in the DSP
core's pin order (slots 0 to 3 west to east, then fab_in and fab_out, bits
ascending, about 1,350 pins). Clocks, resets, the register port and scan are
on the west edge.

Strip height. The strip's height is set by the horizontal wires that cross the
middle of the die, not by its cells. A request bus of about 140 bits crosses
the middle once for each requester that has slices on the far half (slots 0
and 1 going east, slots 2 and 3 and the stream arbiter going west), about 700
wires in all. The split response select sends one bus of about 135 bits for
each requester on the far half, about 675 wires (design review, R13).
Resolutions, cancels and the csr bus add about 150. We count about 1,550
wires.

Over the slices the top routes only on M7, which is vertical, so these wires
stay in the strip on its horizontal layers. The technology LEF and the
platform's track settings give these horizontal pitches:

.. list-table:: Horizontal tracks in the strip
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
     - Use for the buses
   * - M2
     - 36 nm, 7 tracks in each 270 nm row
     - 25.9
     - none, the strip's cells and rails use it
   * - M4
     - 48 nm
     - 20.8
     - yes
   * - M6
     - 64 nm
     - 15.6
     - yes

M4 and M6 give 36.5 tracks per um of height. We let the crossing buses take
at most 60% of them and leave the rest for the crossbar's own wiring, the
clock spine on M6 and the supply vias. The strip then needs 1,550 / (0.6 x
36.5) = 71 um, and we take 72 um (267 rows). At 60 um, the same wires with a
whole response select near each requester (about 1,930 wires) would fill 88%
of the tracks.

The first layout had a strip of 75.6 um and overflowed in global routing,
by 240 tracks in two columns about 25 um wide over slice 1 and over the gap
between slices 2 and 3 (run record top_route_1). The top synthesized to
about 44,000 cells against the 24,000 planned, and its repair buffers on
long wires took about two thirds of the horizontal tracks in those columns,
where M4 carried 24 wires on 21 tracks. At 86.4 um, and with the slices'
data pins spread along their edges, a few gcells still overflowed by a track
each, most of them where the top's M5 straps take M4 tracks with their via
stacks (run record top_route_2). At 97.2 um (360 rows) the first global
route still ended one track over in one or two gcells, beside the top's M5
straps or along the slices' north edges, wherever the other fixes moved it,
and the repair on global routes added thousands of buffers that made it
overflow again (run record top_route_3). The strip is now 102.6 um (380
rows), the strip's rails are fed from M3 straps, whose vias take no M4
tracks, and sizing and buffering after the tree wait for the routed
database. The global route then has no overflow.

Die. The die is the slice height plus the strip and a margin of about 8 um at
each edge, 92 + 72 + 16 = 180 um high. The layout uses a margin of 1.08 um
and the taller strip, which gives a die 198.720 um high. Its width follows the
required 3.5:1, 695.520 um. The width needed is the four slices and three
channels (4 x 110 + 3 x 12 = 476 um), about 50 um for the register port,
about 75 um for the engines and the fabric buffers, and the edge margins,
about 620 um in all. That is 3.44:1, against the required 3.5:1. The strip's
cells (about 24,000, some 3,000 um2) fill only a small part of its area, and
are placed near their pins and slices.

Clocking
--------

clk_core enters on the west edge. The plan gives the top's tree a spine on
M6 along the strip with M7 drops, one to each slice's clock pin in the middle
of its north edge. Inside the slice the trunk is on M5 and M6.

The top's tree in the layout is the tree builder's, from a BUFx24 root at
the pin with buffers at most 120 um apart, and its upper levels run on M6
and M7. Two hand-built spines were tried and reached the far registers later
and with more skew (run record top_clock_tree_2): the slices' own insertion
delay of about 180 ps has to sit ahead of the top's registers, and a spine
whose taps are balanced by hand did not place it there. The buffer that
drives each slice's clock pin stands straight above the pin. Nets above the final stage
stay on those layers (M5 and M6 in the slice, M6 and M7 at the top), and a
script of the project measures their share against the 90% target.

Skew is held within 80 ps inside a slice and 100 ps through the hierarchy,
and insertion delay is at most 600 ps from the clk_core pin, at every sink of
clk_core: the registers' clock pins and the SRAMs' and register files' clock
pins alike. The top's tree is balanced to the slice latency that the slice's
timing views give. The SRAM clock pins hang on the register tree of their
slice. Each register file is reached from the top's tree by a chain of
repeaters, fed one tree level higher than the chain's delay alone would ask,
because the register files' pins have timing to spare and the chains
otherwise put them past the insertion limit (run record
register_file_clocks).

Power grid and IR drop
----------------------

The slice has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every
5.4 um, with its supply pins on M6. At 5.4 um the datapath channel between
the two SRAMs of a bank got a single M5 strap, and the short rails there
dropped 0.59% (run record slice_signoff_whole_1); at 2.7 um each channel has
four. The SRAMs' supply pins are M4 straps, which the M5 straps cross. The top
has an M8 and M9 mesh that drops through M7 onto the slice straps. Its
straps are 2 um wide and 1 um apart on both layers, the widest the kit
allows, since M8 and M9 carry no signals. In the strip and at both ends,
the top's rails are fed from thin vertical M3 straps, which climb to M6
straps every 5.4 um, and vertical M7 pairs join the M6 straps to the mesh.
An M3 strap reaches each rail with one via and takes no M4 track from the
buses.

The top is fed from bumps on a 50 um pitch, which stand for the SoC grid
above. Each bump is modelled as the points where the M9 straps pass under its
16 um pad, not as one point, because M9 is thin and a single feed point
overstates the drop. One bump pair sits over the fabric buffers at the east
end.

The static drop limit of 2% per rail is shared out between the levels,
because the drop of a slice adds to the top's drop at its pins. We give the
slice 0.5% and the top 1.5% (3.5 mV and 10.5 mV at 0.7 V). The split follows
the path the current takes. Inside a slice it reaches an M6 strap within a
few microns, and the top feeds every strap from M7 along its length. The top
carries the current of all four slices and its own across the mesh from bumps
50 um apart.

.. list-table:: Macro power used for IR drop
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
     - Density
   * - fakeram_256x64
     - 3.5 mW
     - 4 a slice
     - 14 mW a slice
     - 1.38 W/mm2 over the slice (about 10,100 um2)
   * - fakeregfile_128x64
     - 2.5 mW
     - 4
     - 10 mW
     - about 8.9 W/mm2 over the macros (1,124 um2)

At about 1.4 to 1.6 W/mm2 and bumps 50 um apart, a single feed point a bump
gives an estimated 2.3 to 2.7% at the top, which the 1.5% share cannot take,
and the modelled pad points about halve it (design review, R6). The logic's
power comes from the workload's activity and is added to these figures once
the first layout exists.

Long-life grade
---------------

A script applies the grade at build time and writes it into the constraints,
so it can only tighten the kit.

.. list-table:: Long-life grade
   :header-rows: 1

   * - Item
     - Value
   * - Late derate at SS, cells and clock cells
     - 1.05 x 1.07 = 1.1235
   * - Late derate at SS, SRAM macros (typical view only)
     - 1.10 x 1.07 = 1.177
   * - Late derate at FF, capture clock cells (hold)
     - 1.05 x 1.05 = 1.1025
   * - Early derate
     - 0.95 on cells and nets, 0.90 on the SRAM macros
   * - Maximum transition at SS
     - 90 ps on data, 60 ps on clocks
   * - Maximum fanout
     - 24
   * - Clock nets above the final stage
     - M5 and M6 in the slice, M6 and M7 at the top, at least 90%

The 1.05 factors are the 5% on-chip variation of sign-off, and the 1.07 is the
end-of-life aging of the requirements. The grade report gives derated slack
at both corners, the worst transitions and the clock layer share.

Budgets
-------

Op window. An entry of a slot that pops every cycle is busy for the 7 cycles
of latency, one cycle for the response handshake and one for the registered
ready, 9 cycles in all. Nine entries would just sustain one pop a cycle, and
any re-offer after a crossbar loss would lower slotN_req_ready. We add one
entry for that and use 10 (design review, R3). With 8 entries four slots would
reach only 3.56 accesses a cycle against the required 4.0.

Pointer loop. The loop must close in one cycle with its result at flop D pins
(design review, R7).

.. list-table:: Pointer-loop budget
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - -40
   * - Clock skew in the slice
     - -80
   * - Derate on the unshared clock path
     - -17
   * - Extra setup of the scan flop
     - -20
   * - Left, derated
     - 1,093
   * - Left, underated (divided by 1.1235)
     - 973

We budget about 960 ps of underated delay for clock-to-Q, the loop and setup,
keeping about 1% against the difference between placed and routed timing. A
loop that ended at clock gate enables would lose another 90 ps or so to the
gate's insertion, which is why the enables come from the lane registers. SLVT
is limited to 28% of the cells.

Cross-slice cancel. The cancel path starts at a resolution flop in one slice,
leaves through its north edge, crosses the strip to the other slices and ends
at the D pins of the state, bank command, response and resolution flops there,
all in one cycle. With the hierarchy's 100 ps of skew in place of 80 ps, the
cycle leaves 1,073 ps derated, or 955 ps underated. The path is estimated as
follows.

.. list-table:: Cancel path estimate (underated)
   :header-rows: 1

   * - Segment
     - ps
   * - Resolution flop clock-to-Q and drive to the north pin
     - 110
   * - Strip wires to the farthest slice (366 um of repeated wire at about
       1.18 ps/um)
     - 430
   * - Pin to the squash match and the gating into the flops
     - 120
   * - Total
     - about 660

That leaves about 295 ps of margin. Both levels budget the path by name, and
the integration notes give the port figures of each side.

Cells and queues per slice. The requirements estimate a slice at about 22,000
cells and the top at about 16,000, 104,000 in all. Counting the top's units
gives about 24,000, of which about 8,000 are flops, most of them in the op
windows and lane registers (design review, R12). QUEUES_PER_SLICE is 32 in
the plan, and 16 to 48 are accepted. It is set after the first synthesis to
bring the total nearest 104,000 cells, and the slice outline follows. We
estimate a queue at about 200 cells (47 flops, their write multiplexers, two
clock gates and a share of the read multiplexers), so four queues more or
fewer a slice move the total by about 3,200 cells. Throughput does not depend on the choice.

The first synthesis at 32 queues gave 16,291 cells a slice and 55,512 for
the top. Most of the top's excess over the estimate is enable multiplexers,
because ASAP7 has no flop with an enable, so synthesis now infers clock gates
on enables of eight bits or more, and the counts became 14,982 and 43,721.
Trial synthesis over 16 to 48 queues (run record qps_trial) gives a slice
about 300 cells larger for each queue and a top that barely moves. By
synthesized cells, 32 queues give 103,655 in all, the nearest to 104,000, so
QUEUES_PER_SLICE stays 32. The top is far above the estimate of 16,000 and
the 24,000 of our first budget; its cells are the op windows, the crossbar
and the response select, and nothing is cut to reach a size.

The planned size of the top is therefore corrected to about 44,000
synthesized cells (43,691 in the synthesis of the frozen RTL), because the
op windows and response select need that many at 32 queues a slice, and a
slice stays at about 15,000 (14,883). The sign-off limits plan 32,000 cells
for the top and 44,000 for a slice, twice the requirements' estimates,
because synthesis settings alone move a count by half, and the size check
holds the synthesized cells to 1.5 times the plan (48,000 for the top).

At a size where 4 x QUEUES_PER_SLICE is not a power of two (48, for example),
some queue numbers name no queue. The slot ports and the engine
configuration check the number, and a slice never sees a missing queue
(design review, R9). At 32 every number exists.
