Alnair-LSU integration notes
============================

Alnair-LSU is delivered as one hard block, ``alnair_lsu``, for one DSP core.
It contains four copies of the hardened partition ``lsu_slice`` (u_slice0 to
u_slice3), the top logic around them and 20 SRAM macros. The function of
every port and register is given in the interface specification, and the
design and its budgets in the specification. These notes describe the routed
block as the chip sees it.

Every figure names the run that made it, and runs/ keeps the record of each
run. The layout described is the one signed off now, built by ``make
signoff`` in a clean clone of commit 0840a0c (run record
register_file_clocks). Its figures come from that run: the top's whole
sign-off run top_signoff_whole_7, the slice's slice_signoff_whole_10, the
project's own checks on both (own_checks_5), and ``make handoff-check`` in
the same clone. A figure that only an earlier run measured names that run.

Block outline
-------------

The die is 695.520 x 198.720 um (138,214 um2, 3.50:1), with the core 1.08 um
inside each edge. The four slices, 110.160 x 92.880 um each, stand in a row
along the south edge at x = 44.352, 165.312, 286.272 and 407.232 um, with
channels of 10.8 um between them. The strip above them holds the crossbar and
the slot ports. The register port takes the west end, and the stream engines
with the four fakeregfile_128x64 take the east end, in one column against the
east edge (x = 686.070 um).

Pins
----

The wide interfaces are on the north edge in the DSP core's order: slot0 to
slot3 west to east, then fab_in and fab_out, bits ascending. Each slot's pins
are spread over its own slice, and the fabric's pins over the east end. The
clocks, resets, register port and scan are on the west edge. The supplies
have no edge pins, because their pins are the M9 straps of the mesh
(Supplies and IR drop below).

The tables below are generated from the routed DEF and the func constraints
(``make integration-pins`` fails when they are out of date). Order counts
from 1 along each side, west to east on the north edge and south to north on
the west edge, and a position is the pin's centre along its side. Bits of a
bus that stand next to each other share a row.

Budgets count from the mean clock arrival at the block's registers, except
where a row says that it counts from the clock edge at the pin. An input
budget is the part of the cycle that the logic outside may use before the
pin, and an output budget the part that it may use after the pin. Every port
is timed with a BUFx2_ASAP7_75t_R driver and a 10 fF load, and every minimum
delay is 0, so the block holds its own hold margin at each port. In scan
shift, every port has 4,000 ps (40% of the 10 ns shift period) against its
own clock.

.. include:: integration_pins.rst

Clocks
------

clk_core and clk_cfg are asynchronous to each other. The block has no
divided or generated clocks. The chip must deliver them as follows.

.. list-table:: Clocks at the pins
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
     - Transition at the pin, SS and FF
   * - clk_core
     - 1,250 ps
     - 10,000 ps
     - 40 ps, 10 ps
     - 30.5 ps, 14.9 ps
   * - clk_cfg
     - 10,000 ps
     - 10,000 ps
     - 40 ps, 10 ps
     - 34.5 ps, 16.8 ps

The constraints set no clock transition. They drive each clock pin from a
BUFx2_ASAP7_75t_R, and the transitions in the table are what that driver gave
at the pin on the launch edge in the timing reports of top_signoff_whole_7.
The capture edge reads less in the same reports (26.3 and 13.1 ps for
clk_core, 30.2 and 14.9 ps for clk_cfg), because the early analysis takes a
smaller load on the pin's net. A slower edge at the pin adds to the
insertion delay below, which no run has covered.

Because the port budgets count from the mean arrival at the block's
registers, the chip keeps them when it balances its own registers to that
arrival. At SS it must therefore deliver clk_core about 521 ps ahead of the
edge that its own registers at the slot and fabric ports see. The Liberty
views carry the latency for this balancing.

.. list-table:: Insertion delay and skew inside the block
   :header-rows: 1

   * - Figure
     - clk_core
     - clk_cfg
     - Run
   * - Mean arrival at the top's registers, at SS, TT and FF
     - 520.7, 386.4, 324.3 ps
     - 137.0, 95.3, 76.3 ps
     - top_signoff_whole_7
   * - Port registers off the mean arrival, at SS (worst)
     - 15.3 ps over 7,236 registers
     - 2.7 ps over 83 registers
     - top_signoff_whole_7
   * - Skew among the top's registers and register files
     - 52.2 ps
     -
     - own_checks_5
   * - Insertion delay and skew over every sink (registers, SRAMs and
       register files), flat through the slices, at SS
     - 595.2 ps, 88.8 ps over 25,352 registers and 24 macro clock pins
     -
     - own_checks_5
   * - Insertion delay and skew inside a slice, from its clock pin, over
       its registers and SRAMs
     - 219.8 ps, 43.1 ps
     -
     - own_checks_5

The specification's limits are 600 ps of insertion delay from the clk_core
pin and 100 ps of skew through the hierarchy.

Resets
------

rst_core_n and rst_cfg_n are active low and asynchronous at the pins. Each is
synchronized by two flops of its own clock inside the block, and the logic
then resets synchronously, so both clocks must run while a reset is low.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum width
     - Effect when asserted alone
   * - rst_core_n
     - Three clk_cfg cycles (30 ns), with both clocks running
     - All core state returns to its reset value. Every queue takes its reset
       configuration and is empty, engines are disabled, op windows and
       fabric buffers are empty, and DROPPED_PUSHES is 0. Ops and lines in
       flight are lost. The register port is held in reset too, and cfg_ack
       stays low until the core half is out of reset.
   * - rst_cfg_n
     - Three clk_cfg cycles (30 ns), with both clocks running
     - Only the register port is reset, both halves of its crossing. Queues,
       engines and the traffic on the slot and fabric ports are not affected.

Each reset must be this long because it also reaches the register port's
half in the other clock domain. While a domain is in reset, none of its
ports accepts a transfer, and ready rises within three cycles of the pin's
release. A register access pending at either reset is dropped, although a
write may already have taken effect. If cfg_req is still high once both
halves are out of reset, the access starts again and is acknowledged once.
The interface specification gives the full effect of each reset in its
section Resets of one domain.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS, at 0.7 V. Their pins are the M9
straps of an M8 and M9 mesh that covers the whole die. M8 and M9 carry no
signals.

.. list-table:: M8 and M9 mesh
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - VDD
     - VSS
   * - M9
     - vertical
     - 2 um wide, 1 um apart, a VDD and VSS pair every 6 um
     - 115, x = 6.08 to 690.08 um
     - 116, x = 3.08 to 693.08 um
   * - M8
     - horizontal
     - 2 um wide, 1 um apart, a VDD and VSS pair every 6 um
     - 32, y = 6.08 to 192.08 um
     - 33, y = 3.08 to 195.08 um

The M9 straps run from y = 1.071 to 197.649 um. Below the mesh, two sets of
M7 pairs every 10.8 um drop onto the M6 straps of the strip and onto the
slices' M6 supply pins.

The IR figures assume bumps on a 50 um pitch over the block, which stand for
the chip's grid above. The bumps stand in 14 columns 50 um apart, from
x = 687.52 um (8 um inside the east edge, so that a pair sits over the
register files) to x = 37.52 um. In each column VDD and VSS bumps alternate
25 um apart, centred on the die's height, so each net has a 50 x 50 um grid
of 56 bumps. A bump's pad is 16 um square, and it feeds its net at points
every 2 um along each M9 strap of that net under the pad.

.. list-table:: Bumps assumed by the IR figures
   :header-rows: 1

   * - Net
     - Rows, y (um)
     - Columns, x (um)
     - Bumps
     - Feed points
   * - VDD
     - 11.86, 61.86, 111.86, 161.86
     - 37.52 to 687.52, every 50
     - 56
     - 1,152
   * - VSS
     - 36.86, 86.86, 136.86, 186.86
     - 37.52 to 687.52, every 50
     - 56
     - 1,188

These feed points are those of the top's sign-off configuration in
top_signoff_whole_7, and ``make bump-sources`` holds them to the final DEF.
The chip's bumps must sit at these points or closer together, or the IR
check must be run again on the chip's own feed points.

.. list-table:: Static IR drop per rail (2% of 0.7 V in all)
   :header-rows: 1

   * - Level
     - Drop
     - Run
   * - Top, on the bump model
     - 1.258% (8.81 mV) on VDD and 1.217% (8.52 mV) on VSS, both in u_slice3
     - top_signoff_whole_7
   * - Slice, on its M6 pins
     - 0.201% (1.40 mV), the worse rail
     - slice_signoff_whole_10
   * - Block, summed
     - 1.46%
     - own_checks_5
   * - Left to the chip's grid above the bumps
     - 0.54% (3.8 mV)
     - 2% less own_checks_5

The share left to the chip holds on both rails, since VSS drops less than
VDD at the top. The drops rest on the specification's estimated macro powers
(3.5 mW for each fakeram_256x64 and 2.5 mW for each fakeregfile_128x64) and
on the activity of the testbench's workload, 180.8 mW in all
(top_signoff_whole_7), so they are estimates.

Keep-outs over the block
------------------------

The block occupies every layer from M1 to M9 over its whole outline. Signals
use M1 to M7 (top_signoff_whole_7 found no net above M7), the block's own
grid uses M1 to M7, and the supply mesh fills M8 and M9. The chip must
therefore place and route nothing over the outline on M1 to M9. Above M9
only the bumps and their connection to the M9 straps may be placed.

The signal pins sit on the die's edge, with the shapes below, and the chip
reaches them from outside the outline on the pin's own layer. On the north
edge the slot pins stand 0.384 and 0.432 um apart in turn, and the fabric
pins about 0.66 um apart.

.. list-table:: Pin shapes
   :header-rows: 1

   * - Edge
     - Layer
     - Shape (um)
   * - North
     - M5
     - 0.024 wide, 0.084 deep
   * - West
     - M4
     - 0.084 deep, 0.024 high
   * - West
     - M6
     - 0.069 deep, 0.032 high

Scan
----

Full scan is inserted in the layout, and the clock gates pass the clock
while scan_en is high. Every one of the 25,444 flops is a scan flop on
exactly one chain, and every scan enable comes from scan_en (own_checks_5).
scan_en must be held low in functional mode, where the constraints hold it
at 0, and scan_in may then take any value. In shift mode scan_en is high,
both clocks run at 10 ns and both reset pins stay released. A scan output
shows the last flop of its chain in every mode, and only a tester in shift
mode may sample it. On an inverting chain a bit leaves scan_out inverted.

.. list-table:: Scan chains (own_checks_5)
   :header-rows: 1

   * - scan_in and scan_out bits
     - Chains
     - Clock
     - Flops
     - Inverting
   * - 0 to 14, even
     - slice k on bits 4k to 4k + 3
     - clk_core
     - 885
     - yes
   * - 1 to 15, odd
     - slice k on bits 4k to 4k + 3
     - clk_core
     - 886
     - no
   * - 16 to 27
     - top logic
     - clk_core
     - 932
     - no
   * - 28
     - register port
     - clk_cfg
     - 92
     - no

The chains are stitched by location after placement, so their order and
polarity follow the layout. The routed netlist is the reference for them.
The own checks shifted data through all 29 chains of the routed top with
both clocks at 10 ns (own_checks_5).

Fabric input and lines never read
---------------------------------

One fab_in_tready serves the four ingress regions of 32 lines each. A line
whose region is full waits in the skid register with fab_in_tready low and
holds back every line behind it, for every engine. The fabric must keep this
rule at all times, for every engine k:

- It sends a line for engine k only while fewer than 32 of its earlier lines
  for engine k wait in the region, not yet pushed into engine k's queue.
- Where engine k is the only producer of its queue, it is enough that the
  lines sent for engine k exceed the lines popped from that queue by at most
  32. The count is of unread lines, not of one engine's lead over another.

Lines that are never read therefore stall the port for good. A queue that
nobody pops fills (16 lines at its reset size), then its region fills, and
fab_in_tready stays low for every engine. Lines for an engine that is not
enabled do the same. Alternating lines between two engines does not keep
the rule either. The interface specification states the rule in its section
Fabric ports, and the design review's rows R10 and S3 give the failing cases.

What was not checked
--------------------

- Current density of the supply and signal wires. Sign-off lists the
  currents of its IR check without judging them, and the project does not
  check them (top_signoff_whole_7).
- DRC outside the windows that the deck drew. It ran on 280 of the top's
  1,400 windows (top_signoff_whole_7) and on 36 of the slice's 120
  (slice_signoff_whole_10). The slice's layout is the one of release 1.0,
  on which two further draws found no judged marker, and the three runs
  together covered 57 of its windows (drc_seeds_1). On the top, two
  further draws found no judged marker either, and the three runs together
  covered 485 of its windows (drc_seeds_2). Markers of rules that stock blocks break too (445,297 at the
  top in 14 rules, top_signoff_whole_7; 25,627 in the slice in 10 rules,
  slice_signoff_whole_10) were not judged.
- The inside of the SRAM macros. The GDS holds no layout for
  fakeram_256x64 and fakeregfile_128x64, and DRC and LVS took them as their
  LEF pins. The kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins and extracted no device.
- Antennas, for which the kit has no rules.
- Timing through the SRAM macros rests on their typical-only views, derated
  by 1.177 at SS, so those paths are estimates. The worst setup and hold
  slacks of top_signoff_whole_7 (+14.4 and +12.3 ps) end at registers. One
  set of RC rules served both the slow and the fast corner.
- Power and IR drop rest on estimated macro powers and leave out glitch
  power, so they are estimates.

Views delivered
---------------

The hand-off views are written from the routed databases and the sign-off
runs' parasitics (``make handoff``, after ``make signoff``). Figures that
rest on the SRAMs' typical-only timing views are estimates. ``make
handoff-check`` times the top in two readings, each in both modes with
setup at SS and hold at FF, and holds the worst slack of the views within
2 ps of the flat one. The readings take these files:

- The views reading takes what the integrator gets, which is the top's
  netlist and SPEF, the slice's Liberty view and the written SDC file of the
  mode and corner.
- The flat reading takes the top's and the four slices' netlists from the
  sign-off runs, the SPEF that ``make flat-timing`` stitches from their
  parasitics, and the same written SDC file.

Both readings take the written SDC because each port budget in it counts
from one named register of the top. The project's constraints, read on a
flat design, pick that register among the slices' flops as well, so ``make
flat-timing`` times the ports against other budgets than the integrator
gets. The slice's view holds no path that stays inside a slice. The flat
reading therefore leaves those paths out of its figure and reports their
worst beside it, and the slice's sign-off and ``make flat-timing`` hold
them.

On the signed-off database all four figures agreed to 0.0 ps: setup at SS
+14.9 ps (func) and +1,076.3 ps (shift), hold at FF +12.3 ps (func) and
+14.9 ps (shift). The func setup is 0.5 ps above sign-off's +14.4 ps on the
same path (slot2_req_valid into slot 2's entries), because the written SDC
counts that port's budget from u_stream_arbiter.offered[15] and sign-off
from g_engine[1].u_engine.count[11], a register of its own choosing.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Routed layout with the slices merged. The SRAM macros are placed as
       cells with no layout inside.
   * - LEF
     - Abstract with the signal pins, the M9 supply pins and obstructions
       over the layers that the layout occupies
   * - Liberty
     - Timing views at the slow, typical and fast corners
   * - Netlist
     - Routed gate-level Verilog, scan chains included, with and without
       supply pins
   * - SPEF
     - Parasitics of the routed block at each corner, the sign-off run's own
       extraction (one set of RC rules serves every corner)
   * - SDC
     - Constraints of the functional and scan shift modes at each corner

Instantiation
-------------

The block has no parameters. Its sizes come from ``rtl/lsu_pkg.sv``, which is
compiled first. For simulation, the RTL needs the project's SRAM models in
``macros/`` and the kit's Verilog model of the ICG cells
(asap7sc7p5t_SEQ_RVT_TT_220101.v in the ASAP7 platform's verilog/stdcell
folder). The kit's own SRAM models must not be used, because they differ in
function and pins.

.. code-block:: systemverilog

   alnair_lsu u_lsu (
     .clk_core        (core_clk),
     .clk_cfg         (cfg_clk),
     .rst_core_n      (core_rst_n),
     .rst_cfg_n       (cfg_rst_n),

     .slot0_req_valid (slot_req_valid[0]),
     .slot0_req_ready (slot_req_ready[0]),
     .slot0_req_op    (slot_req_op[0]),
     .slot0_req_queue (slot_req_queue[0]),
     .slot0_req_data  (slot_req_data[0]),
     .slot0_rsp_valid (slot_rsp_valid[0]),
     .slot0_rsp_ready (slot_rsp_ready[0]),
     .slot0_rsp_hit   (slot_rsp_hit[0]),
     .slot0_rsp_data  (slot_rsp_data[0]),
     // slot1 to slot3 alike

     .fab_in_tvalid   (fabric_in_tvalid),
     .fab_in_tready   (fabric_in_tready),
     .fab_in_tdata    (fabric_in_tdata),
     .fab_in_tdest    (fabric_in_tdest),
     .fab_in_tlast    (fabric_in_tlast),
     .fab_out_tvalid  (fabric_out_tvalid),
     .fab_out_tready  (fabric_out_tready),
     .fab_out_tdata   (fabric_out_tdata),
     .fab_out_tdest   (fabric_out_tdest),
     .fab_out_tlast   (fabric_out_tlast),

     .cfg_req         (cfg_req),
     .cfg_write       (cfg_write),
     .cfg_addr        (cfg_addr),
     .cfg_wdata       (cfg_wdata),
     .cfg_ack         (cfg_ack),
     .cfg_rdata       (cfg_rdata),

     .scan_en         (test_scan_en),
     .scan_in         (test_scan_in),
     .scan_out        (test_scan_out)
   );

Slice partition
---------------

``lsu_slice`` is hardened once and placed four times inside the block. Its
die is 110.160 x 92.880 um. All its signal pins are on the north edge, on M3
and M5, with clk_core in the middle of that edge. Signals use M1 to M6, and
its VDD and VSS pins are its M6 straps, which the top feeds from M7. The
slice is delivered to the top as GDS, LEF, Liberty at its corners, netlist
and SPEF, like the block itself.

LQW below is LOCAL_QUEUE_WIDTH, 5 bits at 32 queues a slice. Budgets are the
part of the 1.25 ns cycle left to the top outside the slice pin, counted from
the mean clock arrival.

.. list-table:: Slice ports
   :header-rows: 1

   * - Ports
     - Dir
     - Width
     - Top budget
   * - clk_core
     - in
     - 1
     - clock
   * - rst_core_n (already synchronized, acts synchronously)
     - in
     - 1
     - 625 ps
   * - req_a_valid, req_a_op[1:0], req_a_queue[LQW-1:0], req_a_stream[2:0],
       req_a_epoch[1:0], req_a_tag[4:0], req_a_data[127:0], and req_b alike
     - in
     - 2 x 146
     - 500 ps
   * - res_a_valid, res_a_reject, res_a_stream[2:0], res_a_epoch[1:0],
       res_a_tag[4:0], and res_b alike
     - out
     - 2 x 12
     - 1,000 ps
   * - rsp_a_valid, rsp_a_stream[2:0], rsp_a_tag[4:0], rsp_a_hit,
       rsp_a_data[127:0], and rsp_b alike
     - out
     - 2 x 138
     - 750 ps
   * - squash_valid[5:0], squash_stream[17:0], squash_epoch[11:0]
     - in
     - 36
     - 750 ps
   * - csr_valid, csr_write, csr_queue[LQW-1:0], csr_register[1:0],
       csr_wdata[31:0]
     - in
     - 41
     - 625 ps
   * - csr_rdata_high[9:0], csr_rdata_low[9:0]
     - out
     - 20
     - 625 ps
   * - scan_en, scan_in[3:0]
     - in
     - 5
     - 625 ps
   * - scan_out[3:0]
     - out
     - 4
     - 625 ps

The slice has 700 signal pins. The request inputs and the response and
resolution outputs are straight from and into flops, so the slice needs
little of its share on those paths.

The cancel path is the one budget that spans both levels. It starts at a
resolution flop of one slice and ends at the state, bank command, response
and resolution flops of another, in the same cycle. The top bounds it at
1,110 ps, the 1,250 ps cycle less 40 ps of setup uncertainty and 100 ps of
skew through the hierarchy. After the same 40 ps, the res output budget of
1,000 ps in the table leaves the source slice 210 ps from the clock to its
res pin, and the squash input budget of 750 ps leaves the other slice 460 ps
from its squash pin to the flops. The top's wiring between the pins therefore
has 440 ps. Timed flat through the slices, the path has +187.6 ps at SS
(own_checks_5).

The top wires each slice's res_a and res_b reject, stream and epoch to the
squash inputs of the other three slices without logic. Squash lane 2j + 0 is
lane a and 2j + 1 is lane b of the j-th other slice, in increasing slice
order. Lane i uses squash_stream[3i+2:3i] and squash_epoch[2i+1:2i], and
squash_valid[i] is that lane's res reject.

.. list-table:: Squash lanes of each slice
   :header-rows: 1

   * - Slice
     - Lanes 0 and 1
     - Lanes 2 and 3
     - Lanes 4 and 5
   * - 0
     - slice 1 a, b
     - slice 2 a, b
     - slice 3 a, b
   * - 1
     - slice 0 a, b
     - slice 2 a, b
     - slice 3 a, b
   * - 2
     - slice 0 a, b
     - slice 1 a, b
     - slice 3 a, b
   * - 3
     - slice 0 a, b
     - slice 1 a, b
     - slice 2 a, b

csr_valid is a one-cycle pulse, sent only to the slice that owns the queue
(queue q goes to slice q[1:0] as local queue q >> 2). The read data is
registered one edge after the request and holds until the next read, so the
top samples it two edges after the request or later. csr_rdata_high and
csr_rdata_low carry bits 25:16 and 9:0 of the register word, and the top
fills the other bits with 0. The slice's scan outputs are tied
low in its RTL and its four chains are stitched in its layout.
