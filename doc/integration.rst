Alnair-LSU integration notes
============================

Alnair-LSU is delivered as one hard block, ``alnair_lsu``, for one DSP core.
It contains four copies of the hardened partition ``lsu_slice`` (u_slice0 to
u_slice3) and the top logic around them. The function of every port and
register is given in the interface specification, and the design and its
budgets in the specification.

Block outline
-------------

The block is a landscape rectangle of about 620 x 180 um (3.4:1). Wide
interfaces are on the north edge in the DSP core's pin order, and narrow
signals on the west edge. Signals use M1 to M7, and M8 and M9 carry the
supplies. The outline becomes final with the first routed layout, and the LEF
view is the reference for it.

.. list-table:: Pin sides
   :header-rows: 1

   * - Side
     - Pins, west to east or south to north
   * - North
     - slot0 to slot3 (request, then response, bits ascending), then fab_in
       and fab_out, about 1,350 pins
   * - West
     - clk_core, clk_cfg, rst_core_n, rst_cfg_n, cfg_*, scan_en, scan_in,
       scan_out

Top ports and budgets
---------------------

Budgets count from the mean clock arrival at the block's registers. An input
budget is the part of the cycle that the logic outside may use before the
pin, and an output budget the part it may use after the pin. Every port is
timed with a BUFx2_ASAP7_75t_R driver and a 10 fF load. Minimum delays are 0,
so the block holds its own hold margin at every port.

.. list-table:: Top ports
   :header-rows: 1

   * - Group
     - Ports
     - Width
     - Clock
     - Outside budget
   * - Slot N request (N = 0 to 3)
     - slotN_req_valid, _ready, _op[1:0], _queue[6:0], _data[127:0]
     - 139
     - clk_core
     - 500 ps in and out
   * - Slot N response
     - slotN_rsp_valid, _ready, _hit, _data[127:0]
     - 131
     - clk_core
     - 500 ps in and out
   * - Fabric in
     - fab_in_tvalid, _tready, _tdata[127:0], _tdest[1:0], _tlast
     - 133
     - clk_core
     - 625 ps in and out
   * - Fabric out
     - fab_out_tvalid, _tready, _tdata[127:0], _tdest[1:0], _tlast
     - 133
     - clk_core
     - 625 ps in and out
   * - Register port
     - cfg_req, cfg_write, cfg_addr[15:0], cfg_wdata[31:0], cfg_ack,
       cfg_rdata[31:0]
     - 83
     - clk_cfg
     - 5 ns in and out
   * - Clocks and resets
     - clk_core, clk_cfg, rst_core_n, rst_cfg_n
     - 4
     - own
     - resets are synchronized inside
   * - Scan
     - scan_en, scan_in[28:0], scan_out[28:0]
     - 59
     - both
     - 40% of the 10 ns shift period

The queue number is 7 bits at the planned 32 queues a slice. It follows
QUEUES_PER_SLICE, which is fixed after the first synthesis, and the LEF and
netlist views carry the final width.

Clocks
------

clk_core runs at 1.25 ns and clk_cfg at 10 ns, and the two are asynchronous.
Both enter on the west edge. Insertion delay inside the block is at most
600 ps, and the Liberty views carry the actual latency for the SoC's clock
balancing. In scan shift both clocks run at 10 ns. The block has no divided
or generated clocks.

Resets
------

rst_core_n and rst_cfg_n are active low and may change at any time. Each is
synchronized by two flops of its own clock inside the block, and the logic
then resets synchronously. The clocks must therefore run while a reset is
asserted. A reset pulse must span at least three rising edges of each clock
(30 ns covers both), because each reset also reaches the register port's half
in the other domain.

The two resets may be applied alone. rst_core_n alone also holds the
register port in reset, and rst_cfg_n alone leaves queues, engines and
traffic untouched. The interface specification gives the full effect of
each, and what the ports do during and after it.

Scan
----

Full scan is inserted in the layout, with every flop on a chain and the
clock gates opened by scan_en. Each chain holds one clock domain and at most
about 1,000 flops. scan_en must be held low in functional mode, and scan_in
may then take any value.

.. list-table:: Scan chains
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
   * - 15 to 0
     - slice k on bits 4k to 4k + 3
     - clk_core
   * - 25 to 16
     - top logic
     - clk_core
   * - 26
     - register port
     - clk_cfg

The chain order is set by location in the layout, and the routed netlist is
the reference for it.

Supplies
--------

The block has one supply pair, VDD and VSS, with its pins on the M9 straps of
its M8 and M9 mesh. The mesh is designed for bumps on a 50 um pitch over the
block, standing for the SoC grid above, with one bump pair over the fabric
buffers at the east end. The block's own static drop stays within 2% of the
supply on each rail (1.5% in the top's grid and 0.5% inside a slice), with the
SRAM powers below as estimates. Any drop in the SoC grid above the bumps comes
on top.

.. list-table:: Macro power estimates
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - Total
   * - fakeram_256x64
     - 16
     - 3.5 mW
     - 56 mW
   * - fakeregfile_128x64
     - 4
     - 2.5 mW
     - 10 mW

Views delivered
---------------

The Makefile builds every view from a clean checkout. Figures that rest on
the SRAMs' typical-only timing views, or on an abstract of a partition, are
estimates.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Routed layout with the slices and SRAM macros merged
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and supply pins on M9
   * - Liberty
     - Timing view at the slow corner (SS, 0.63 V, 100 C, with the grade) and
       at the fast corner, each written in a session of its own
   * - Netlist
     - Routed gate-level Verilog, scan chains included
   * - SPEF
     - Parasitics of the routed block at each corner
   * - SDC
     - Constraints of the functional and scan shift modes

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

``lsu_slice`` is hardened once and placed four times in a row along the
top's south edge. Its outline is about 110 x 92 um until the
first synthesis sets it. All its pins are on the north edge, on M3 and M5,
with clk_core in the middle of that edge. Signals use M1 to M6, and its VDD
and VSS pins are its M6 straps, which the top feeds from M7. The slice is
delivered to the top as GDS, LEF, Liberty at both corners, netlist and SPEF,
like the block itself.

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
   * - csr_rdata[31:0]
     - out
     - 32
     - 625 ps
   * - scan_en, scan_in[3:0]
     - in
     - 5
     - 625 ps
   * - scan_out[3:0]
     - out
     - 4
     - 625 ps

The slice has 712 pins in all. The request inputs and the response and
resolution outputs are straight from and into flops, so the slice needs
little of its share on those paths.

The cancel path is the one budget that spans both levels. It starts at a
resolution flop of one slice and ends at the state, bank command, response
and resolution flops of another, in the same cycle. Its 1.25 ns are split as
250 ps from the clock to the source slice's res pin, 500 ps across the top to
the other slices' squash pins, and 500 ps from the squash pin to the flops,
setup uncertainty included. These are the res output budget of 1,000 ps and
the squash input budget of 750 ps in the table. The squash share was 450 ps
at first, and routed slices missed it by up to 4 ps on the paths into the
bank clock gates, while the top's wires met their share with about 200 ps to
spare, so 50 ps moved to the slice. The specification derives
the path's estimate (about 660 ps underated).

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
(queue q goes to slice q[1:0] as local queue q >> 2). csr_rdata is registered
one edge after the request and holds until the next read, so the top samples
it two edges after the request or later. The slice's scan outputs are tied
low in its RTL and its four chains are stitched in its layout.
