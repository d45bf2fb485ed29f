// Top level of Alnair-LSU with four slices under the strip of slot ports, crossbars, stream engines and register port.
module alnair_lsu
  import lsu_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                            clk_core,
  input  logic                            clk_cfg,
  input  logic                            rst_core_n,
  input  logic                            rst_cfg_n,

  // SLOT 0
  input  logic                            slot0_req_valid,
  output logic                            slot0_req_ready,
  input  logic [1:0]                      slot0_req_op,
  input  logic [QUEUE_WIDTH-1:0]          slot0_req_queue,
  input  logic [DATA_WIDTH-1:0]           slot0_req_data,
  output logic                            slot0_rsp_valid,
  input  logic                            slot0_rsp_ready,
  output logic                            slot0_rsp_hit,
  output logic [DATA_WIDTH-1:0]           slot0_rsp_data,

  // SLOT 1
  input  logic                            slot1_req_valid,
  output logic                            slot1_req_ready,
  input  logic [1:0]                      slot1_req_op,
  input  logic [QUEUE_WIDTH-1:0]          slot1_req_queue,
  input  logic [DATA_WIDTH-1:0]           slot1_req_data,
  output logic                            slot1_rsp_valid,
  input  logic                            slot1_rsp_ready,
  output logic                            slot1_rsp_hit,
  output logic [DATA_WIDTH-1:0]           slot1_rsp_data,

  // SLOT 2
  input  logic                            slot2_req_valid,
  output logic                            slot2_req_ready,
  input  logic [1:0]                      slot2_req_op,
  input  logic [QUEUE_WIDTH-1:0]          slot2_req_queue,
  input  logic [DATA_WIDTH-1:0]           slot2_req_data,
  output logic                            slot2_rsp_valid,
  input  logic                            slot2_rsp_ready,
  output logic                            slot2_rsp_hit,
  output logic [DATA_WIDTH-1:0]           slot2_rsp_data,

  // SLOT 3
  input  logic                            slot3_req_valid,
  output logic                            slot3_req_ready,
  input  logic [1:0]                      slot3_req_op,
  input  logic [QUEUE_WIDTH-1:0]          slot3_req_queue,
  input  logic [DATA_WIDTH-1:0]           slot3_req_data,
  output logic                            slot3_rsp_valid,
  input  logic                            slot3_rsp_ready,
  output logic                            slot3_rsp_hit,
  output logic [DATA_WIDTH-1:0]           slot3_rsp_data,

  // FABRIC IN
  input  logic                            fab_in_tvalid,
  output logic                            fab_in_tready,
  input  logic [DATA_WIDTH-1:0]           fab_in_tdata,
  input  logic [1:0]                      fab_in_tdest,
  input  logic                            fab_in_tlast,       // accepted and ignored

  // FABRIC OUT
  output logic                            fab_out_tvalid,
  input  logic                            fab_out_tready,
  output logic [DATA_WIDTH-1:0]           fab_out_tdata,
  output logic [1:0]                      fab_out_tdest,
  output logic                            fab_out_tlast,

  // REGISTER PORT
  input  logic                            cfg_req,
  input  logic                            cfg_write,
  input  logic [15:0]                     cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic                            cfg_ack,
  output logic [31:0]                     cfg_rdata,

  // SCAN
  input  logic                            scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]      scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]      scan_out
);

  localparam int ENGINE_WIDTH = $clog2(NUM_ENGINES);
  localparam int STREAM_ARBITER = NUM_REQUESTERS - 1;

  // CORE RESET
  logic core_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .reset_n     (core_reset_n)
  );

  // REQUESTERS
  logic [NUM_REQUESTERS-1:0]                        request_valid;
  logic [NUM_REQUESTERS-1:0][NUM_SLICES-1:0]        request_slice;
  logic [NUM_REQUESTERS-1:0][1:0]                   request_op;
  logic [NUM_REQUESTERS-1:0][LOCAL_QUEUE_WIDTH-1:0] request_queue;
  logic [NUM_REQUESTERS-1:0][STREAM_WIDTH-1:0]      request_stream;
  logic [NUM_REQUESTERS-1:0][EPOCH_WIDTH-1:0]       request_epoch;
  logic [NUM_REQUESTERS-1:0][TAG_WIDTH-1:0]         request_tag;
  logic [NUM_REQUESTERS-1:0][DATA_WIDTH-1:0]        request_data;
  logic [NUM_REQUESTERS-1:0]                        request_grant;

  // RESOLUTIONS AND RESPONSES
  logic [NUM_STREAMS-1:0]                           resolution_valid;
  logic [NUM_STREAMS-1:0]                           resolution_reject;
  logic [NUM_STREAMS-1:0][EPOCH_WIDTH-1:0]          resolution_epoch;
  logic [NUM_STREAMS-1:0][TAG_WIDTH-1:0]            resolution_tag;
  logic [NUM_REQUESTERS-1:0]                        response_valid;
  logic [NUM_REQUESTERS-1:0]                        response_hit;
  logic [NUM_REQUESTERS-1:0][DATA_WIDTH-1:0]        response_data;
  logic [ENGINE_WIDTH-1:0]                          response_engine;
  logic [TAG_WIDTH-1:0]                             response_tag;

  logic [NUM_SLOTS-1:0]                             dropped_push;

  // SLOT PORTS
  slot_port u_slot0 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .req_valid         (slot0_req_valid),
    .req_ready         (slot0_req_ready),
    .req_op            (slot0_req_op),
    .req_queue         (slot0_req_queue),
    .req_data          (slot0_req_data),
    .rsp_valid         (slot0_rsp_valid),
    .rsp_ready         (slot0_rsp_ready),
    .rsp_hit           (slot0_rsp_hit),
    .rsp_data          (slot0_rsp_data),
    .issue_valid       (request_valid[0]),
    .issue_slice       (request_slice[0]),
    .issue_op          (request_op[0]),
    .issue_queue       (request_queue[0]),
    .issue_epoch       (request_epoch[0]),
    .issue_tag         (request_tag[0]),
    .issue_data        (request_data[0]),
    .issue_grant       (request_grant[0]),
    .resolution_valid  (resolution_valid[0]),
    .resolution_reject (resolution_reject[0]),
    .resolution_epoch  (resolution_epoch[0]),
    .resolution_tag    (resolution_tag[0]),
    .response_valid    (response_valid[0]),
    .response_hit      (response_hit[0]),
    .response_data     (response_data[0]),
    .dropped_push      (dropped_push[0])
  );

  slot_port u_slot1 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .req_valid         (slot1_req_valid),
    .req_ready         (slot1_req_ready),
    .req_op            (slot1_req_op),
    .req_queue         (slot1_req_queue),
    .req_data          (slot1_req_data),
    .rsp_valid         (slot1_rsp_valid),
    .rsp_ready         (slot1_rsp_ready),
    .rsp_hit           (slot1_rsp_hit),
    .rsp_data          (slot1_rsp_data),
    .issue_valid       (request_valid[1]),
    .issue_slice       (request_slice[1]),
    .issue_op          (request_op[1]),
    .issue_queue       (request_queue[1]),
    .issue_epoch       (request_epoch[1]),
    .issue_tag         (request_tag[1]),
    .issue_data        (request_data[1]),
    .issue_grant       (request_grant[1]),
    .resolution_valid  (resolution_valid[1]),
    .resolution_reject (resolution_reject[1]),
    .resolution_epoch  (resolution_epoch[1]),
    .resolution_tag    (resolution_tag[1]),
    .response_valid    (response_valid[1]),
    .response_hit      (response_hit[1]),
    .response_data     (response_data[1]),
    .dropped_push      (dropped_push[1])
  );

  slot_port u_slot2 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .req_valid         (slot2_req_valid),
    .req_ready         (slot2_req_ready),
    .req_op            (slot2_req_op),
    .req_queue         (slot2_req_queue),
    .req_data          (slot2_req_data),
    .rsp_valid         (slot2_rsp_valid),
    .rsp_ready         (slot2_rsp_ready),
    .rsp_hit           (slot2_rsp_hit),
    .rsp_data          (slot2_rsp_data),
    .issue_valid       (request_valid[2]),
    .issue_slice       (request_slice[2]),
    .issue_op          (request_op[2]),
    .issue_queue       (request_queue[2]),
    .issue_epoch       (request_epoch[2]),
    .issue_tag         (request_tag[2]),
    .issue_data        (request_data[2]),
    .issue_grant       (request_grant[2]),
    .resolution_valid  (resolution_valid[2]),
    .resolution_reject (resolution_reject[2]),
    .resolution_epoch  (resolution_epoch[2]),
    .resolution_tag    (resolution_tag[2]),
    .response_valid    (response_valid[2]),
    .response_hit      (response_hit[2]),
    .response_data     (response_data[2]),
    .dropped_push      (dropped_push[2])
  );

  slot_port u_slot3 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .req_valid         (slot3_req_valid),
    .req_ready         (slot3_req_ready),
    .req_op            (slot3_req_op),
    .req_queue         (slot3_req_queue),
    .req_data          (slot3_req_data),
    .rsp_valid         (slot3_rsp_valid),
    .rsp_ready         (slot3_rsp_ready),
    .rsp_hit           (slot3_rsp_hit),
    .rsp_data          (slot3_rsp_data),
    .issue_valid       (request_valid[3]),
    .issue_slice       (request_slice[3]),
    .issue_op          (request_op[3]),
    .issue_queue       (request_queue[3]),
    .issue_epoch       (request_epoch[3]),
    .issue_tag         (request_tag[3]),
    .issue_data        (request_data[3]),
    .issue_grant       (request_grant[3]),
    .resolution_valid  (resolution_valid[3]),
    .resolution_reject (resolution_reject[3]),
    .resolution_epoch  (resolution_epoch[3]),
    .resolution_tag    (resolution_tag[3]),
    .response_valid    (response_valid[3]),
    .response_hit      (response_hit[3]),
    .response_data     (response_data[3]),
    .dropped_push      (dropped_push[3])
  );

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot_stream
    assign request_stream[slot] = STREAM_WIDTH'(slot);
  end

  // STREAM ENGINES
  logic [NUM_ENGINES-1:0]                    engine_want;
  logic [NUM_ENGINES-1:0]                    engine_push;
  logic [NUM_ENGINES-1:0][QUEUE_WIDTH-1:0]   engine_queue;
  logic [NUM_ENGINES-1:0][EPOCH_WIDTH-1:0]   engine_epoch;
  logic [NUM_ENGINES-1:0][TAG_WIDTH-1:0]     engine_tag;
  logic [NUM_ENGINES-1:0]                    engine_taken;
  logic [NUM_ENGINES-1:0]                    engine_replay;
  logic [NUM_ENGINES-1:0]                    engine_write_control;
  logic [NUM_ENGINES-1:0]                    engine_write_queue;
  logic [NUM_ENGINES-1:0]                    engine_write_count;
  logic [31:0]                               engine_write_data;
  logic [NUM_ENGINES-1:0][31:0]              engine_control_value;
  logic [NUM_ENGINES-1:0][31:0]              engine_queue_value;
  logic [NUM_ENGINES-1:0][31:0]              engine_count_value;
  logic [NUM_ENGINES-1:0][31:0]              engine_status_value;
  logic [NUM_ENGINES-1:0]                    ingress_room;
  logic [NUM_ENGINES-1:0]                    ingress_room_next;
  logic [NUM_ENGINES-1:0][TAG_WIDTH-1:0]     ingress_fill;
  logic [NUM_ENGINES-1:0]                    ingress_written;
  logic [NUM_ENGINES-1:0]                    egress_ready;
  logic [NUM_ENGINES-1:0][TAG_WIDTH-1:0]     egress_slot;
  logic [NUM_ENGINES-1:0]                    egress_last;
  logic [NUM_ENGINES-1:0]                    egress_sent;
  logic [NUM_ENGINES-1:0]                    egress_held;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    stream_engine u_engine (
      .clk               (clk_core),
      .rst_n             (core_reset_n),
      .write_control     (engine_write_control[engine]),
      .write_queue       (engine_write_queue[engine]),
      .write_count       (engine_write_count[engine]),
      .write_data        (engine_write_data),
      .control_value     (engine_control_value[engine]),
      .queue_value       (engine_queue_value[engine]),
      .count_value       (engine_count_value[engine]),
      .status_value      (engine_status_value[engine]),
      .issue_want        (engine_want[engine]),
      .issue_push        (engine_push[engine]),
      .issue_queue       (engine_queue[engine]),
      .issue_epoch       (engine_epoch[engine]),
      .issue_tag         (engine_tag[engine]),
      .issue_taken       (engine_taken[engine]),
      .replay            (engine_replay[engine]),
      .resolution_valid  (resolution_valid[NUM_SLOTS + engine]),
      .resolution_reject (resolution_reject[NUM_SLOTS + engine]),
      .resolution_epoch  (resolution_epoch[NUM_SLOTS + engine]),
      .resolution_tag    (resolution_tag[NUM_SLOTS + engine]),
      .ingress_room      (ingress_room[engine]),
      .ingress_room_next (ingress_room_next[engine]),
      .ingress_fill      (ingress_fill[engine]),
      .ingress_written   (ingress_written[engine]),
      .response_valid    (response_valid[STREAM_ARBITER] & (response_engine == ENGINE_WIDTH'(engine))),
      .egress_ready      (egress_ready[engine]),
      .egress_slot       (egress_slot[engine]),
      .egress_last       (egress_last[engine]),
      .egress_sent       (egress_sent[engine]),
      .egress_held       (egress_held[engine])
    );
  end

  // STREAM ARBITER
  logic                  ingress_read_enable;
  logic [6:0]            ingress_read_address;
  logic [DATA_WIDTH-1:0] ingress_read_data;

  stream_arbiter u_stream_arbiter (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .engine_want          (engine_want),
    .engine_push          (engine_push),
    .engine_queue         (engine_queue),
    .engine_epoch         (engine_epoch),
    .engine_tag           (engine_tag),
    .engine_replay        (engine_replay),
    .engine_taken         (engine_taken),
    .ingress_read_enable  (ingress_read_enable),
    .ingress_read_address (ingress_read_address),
    .ingress_read_data    (ingress_read_data),
    .issue_valid          (request_valid[STREAM_ARBITER]),
    .issue_slice          (request_slice[STREAM_ARBITER]),
    .issue_op             (request_op[STREAM_ARBITER]),
    .issue_queue          (request_queue[STREAM_ARBITER]),
    .issue_stream         (request_stream[STREAM_ARBITER]),
    .issue_epoch          (request_epoch[STREAM_ARBITER]),
    .issue_tag            (request_tag[STREAM_ARBITER]),
    .issue_data           (request_data[STREAM_ARBITER]),
    .issue_grant          (request_grant[STREAM_ARBITER])
  );

  // FABRIC PORT
  fabric_port u_fabric_port (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .fab_in_tvalid        (fab_in_tvalid),
    .fab_in_tready        (fab_in_tready),
    .fab_in_tdata         (fab_in_tdata),
    .fab_in_tdest         (fab_in_tdest),
    .fab_out_tvalid       (fab_out_tvalid),
    .fab_out_tready       (fab_out_tready),
    .fab_out_tdata        (fab_out_tdata),
    .fab_out_tdest        (fab_out_tdest),
    .fab_out_tlast        (fab_out_tlast),
    .ingress_room         (ingress_room),
    .ingress_room_next    (ingress_room_next),
    .ingress_fill         (ingress_fill),
    .ingress_written      (ingress_written),
    .ingress_read_enable  (ingress_read_enable),
    .ingress_read_address (ingress_read_address),
    .ingress_read_data    (ingress_read_data),
    .response_valid       (response_valid[STREAM_ARBITER]),
    .response_engine      (response_engine),
    .response_tag         (response_tag),
    .response_data        (response_data[STREAM_ARBITER]),
    .egress_ready         (egress_ready),
    .egress_slot          (egress_slot),
    .egress_last          (egress_last),
    .egress_sent          (egress_sent),
    .egress_held          (egress_held)
  );

  // REQUEST CROSSBAR
  logic [NUM_SLICES-1:0]                        lane_a_valid;
  logic [NUM_SLICES-1:0][1:0]                   lane_a_op;
  logic [NUM_SLICES-1:0][LOCAL_QUEUE_WIDTH-1:0] lane_a_queue;
  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]      lane_a_stream;
  logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]       lane_a_epoch;
  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]         lane_a_tag;
  logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]        lane_a_data;
  logic [NUM_SLICES-1:0]                        lane_b_valid;
  logic [NUM_SLICES-1:0][1:0]                   lane_b_op;
  logic [NUM_SLICES-1:0][LOCAL_QUEUE_WIDTH-1:0] lane_b_queue;
  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]      lane_b_stream;
  logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]       lane_b_epoch;
  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]         lane_b_tag;
  logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]        lane_b_data;

  xbar_request u_xbar_request (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .request_valid  (request_valid),
    .request_slice  (request_slice),
    .request_op     (request_op),
    .request_queue  (request_queue),
    .request_stream (request_stream),
    .request_epoch  (request_epoch),
    .request_tag    (request_tag),
    .request_data   (request_data),
    .request_grant  (request_grant),
    .lane_a_valid   (lane_a_valid),
    .lane_a_op      (lane_a_op),
    .lane_a_queue   (lane_a_queue),
    .lane_a_stream  (lane_a_stream),
    .lane_a_epoch   (lane_a_epoch),
    .lane_a_tag     (lane_a_tag),
    .lane_a_data    (lane_a_data),
    .lane_b_valid   (lane_b_valid),
    .lane_b_op      (lane_b_op),
    .lane_b_queue   (lane_b_queue),
    .lane_b_stream  (lane_b_stream),
    .lane_b_epoch   (lane_b_epoch),
    .lane_b_tag     (lane_b_tag),
    .lane_b_data    (lane_b_data)
  );

  // SLICE OUTPUTS
  logic [NUM_SLICES-1:0]                   res_a_valid;
  logic [NUM_SLICES-1:0]                   res_a_reject;
  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0] res_a_stream;
  logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]  res_a_epoch;
  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]    res_a_tag;
  logic [NUM_SLICES-1:0]                   res_b_valid;
  logic [NUM_SLICES-1:0]                   res_b_reject;
  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0] res_b_stream;
  logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]  res_b_epoch;
  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]    res_b_tag;
  logic [NUM_SLICES-1:0]                   rsp_a_valid;
  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0] rsp_a_stream;
  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]    rsp_a_tag;
  logic [NUM_SLICES-1:0]                   rsp_a_hit;
  logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]   rsp_a_data;
  logic [NUM_SLICES-1:0]                   rsp_b_valid;
  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0] rsp_b_stream;
  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]    rsp_b_tag;
  logic [NUM_SLICES-1:0]                   rsp_b_hit;
  logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]   rsp_b_data;
  logic [NUM_SLICES-1:0][9:0]              csr_rdata_high;
  logic [NUM_SLICES-1:0][9:0]              csr_rdata_low;
  logic [NUM_SLICES-1:0][31:0]             csr_rdata;

  // A slice returns only bits 25:16 and 9:0 of a register word, the ones
  // that hold state; the other bits are 0 by definition and are filled in
  // here, so that no constant is carried across the top's wires.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_csr_rdata
    assign csr_rdata[slice] = {6'd0, csr_rdata_high[slice], 6'd0, csr_rdata_low[slice]};
  end

  // SQUASH WIRING
  // Lanes 2j and 2j+1 of a slice are lanes A and B of the j-th other slice
  // in increasing slice order.
  logic [NUM_SLICES-1:0][SQUASH_LANES-1:0]                squash_valid;
  logic [NUM_SLICES-1:0][SQUASH_LANES*STREAM_WIDTH-1:0]   squash_stream;
  logic [NUM_SLICES-1:0][SQUASH_LANES*EPOCH_WIDTH-1:0]    squash_epoch;

  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int other = 0; other < NUM_SLICES - 1; other++) begin
        automatic int source = (other < slice) ? other : other + 1;
        squash_valid[slice][2 * other] = res_a_reject[source];
        squash_valid[slice][2 * other + 1] = res_b_reject[source];
        squash_stream[slice][2 * other * STREAM_WIDTH +: STREAM_WIDTH] = res_a_stream[source];
        squash_stream[slice][(2 * other + 1) * STREAM_WIDTH +: STREAM_WIDTH] = res_b_stream[source];
        squash_epoch[slice][2 * other * EPOCH_WIDTH +: EPOCH_WIDTH] = res_a_epoch[source];
        squash_epoch[slice][(2 * other + 1) * EPOCH_WIDTH +: EPOCH_WIDTH] = res_b_epoch[source];
      end
    end
  end

  // CSR BUS
  logic [NUM_SLICES-1:0]                csr_valid;
  logic                                 csr_write;
  logic [LOCAL_QUEUE_WIDTH-1:0]         csr_queue;
  logic [1:0]                           csr_register;
  logic [31:0]                          csr_wdata;

  // SLICE 0
  lsu_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .req_a_valid   (lane_a_valid[0]),
    .req_a_op      (lane_a_op[0]),
    .req_a_queue   (lane_a_queue[0]),
    .req_a_stream  (lane_a_stream[0]),
    .req_a_epoch   (lane_a_epoch[0]),
    .req_a_tag     (lane_a_tag[0]),
    .req_a_data    (lane_a_data[0]),
    .req_b_valid   (lane_b_valid[0]),
    .req_b_op      (lane_b_op[0]),
    .req_b_queue   (lane_b_queue[0]),
    .req_b_stream  (lane_b_stream[0]),
    .req_b_epoch   (lane_b_epoch[0]),
    .req_b_tag     (lane_b_tag[0]),
    .req_b_data    (lane_b_data[0]),
    .res_a_valid   (res_a_valid[0]),
    .res_a_reject  (res_a_reject[0]),
    .res_a_stream  (res_a_stream[0]),
    .res_a_epoch   (res_a_epoch[0]),
    .res_a_tag     (res_a_tag[0]),
    .res_b_valid   (res_b_valid[0]),
    .res_b_reject  (res_b_reject[0]),
    .res_b_stream  (res_b_stream[0]),
    .res_b_epoch   (res_b_epoch[0]),
    .res_b_tag     (res_b_tag[0]),
    .rsp_a_valid   (rsp_a_valid[0]),
    .rsp_a_stream  (rsp_a_stream[0]),
    .rsp_a_tag     (rsp_a_tag[0]),
    .rsp_a_hit     (rsp_a_hit[0]),
    .rsp_a_data    (rsp_a_data[0]),
    .rsp_b_valid   (rsp_b_valid[0]),
    .rsp_b_stream  (rsp_b_stream[0]),
    .rsp_b_tag     (rsp_b_tag[0]),
    .rsp_b_hit     (rsp_b_hit[0]),
    .rsp_b_data    (rsp_b_data[0]),
    .squash_valid  (squash_valid[0]),
    .squash_stream (squash_stream[0]),
    .squash_epoch  (squash_epoch[0]),
    .csr_valid     (csr_valid[0]),
    .csr_write     (csr_write),
    .csr_queue     (csr_queue),
    .csr_register  (csr_register),
    .csr_wdata     (csr_wdata),
    .csr_rdata_high(csr_rdata_high[0]),
    .csr_rdata_low (csr_rdata_low[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // SLICE 1
  lsu_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .req_a_valid   (lane_a_valid[1]),
    .req_a_op      (lane_a_op[1]),
    .req_a_queue   (lane_a_queue[1]),
    .req_a_stream  (lane_a_stream[1]),
    .req_a_epoch   (lane_a_epoch[1]),
    .req_a_tag     (lane_a_tag[1]),
    .req_a_data    (lane_a_data[1]),
    .req_b_valid   (lane_b_valid[1]),
    .req_b_op      (lane_b_op[1]),
    .req_b_queue   (lane_b_queue[1]),
    .req_b_stream  (lane_b_stream[1]),
    .req_b_epoch   (lane_b_epoch[1]),
    .req_b_tag     (lane_b_tag[1]),
    .req_b_data    (lane_b_data[1]),
    .res_a_valid   (res_a_valid[1]),
    .res_a_reject  (res_a_reject[1]),
    .res_a_stream  (res_a_stream[1]),
    .res_a_epoch   (res_a_epoch[1]),
    .res_a_tag     (res_a_tag[1]),
    .res_b_valid   (res_b_valid[1]),
    .res_b_reject  (res_b_reject[1]),
    .res_b_stream  (res_b_stream[1]),
    .res_b_epoch   (res_b_epoch[1]),
    .res_b_tag     (res_b_tag[1]),
    .rsp_a_valid   (rsp_a_valid[1]),
    .rsp_a_stream  (rsp_a_stream[1]),
    .rsp_a_tag     (rsp_a_tag[1]),
    .rsp_a_hit     (rsp_a_hit[1]),
    .rsp_a_data    (rsp_a_data[1]),
    .rsp_b_valid   (rsp_b_valid[1]),
    .rsp_b_stream  (rsp_b_stream[1]),
    .rsp_b_tag     (rsp_b_tag[1]),
    .rsp_b_hit     (rsp_b_hit[1]),
    .rsp_b_data    (rsp_b_data[1]),
    .squash_valid  (squash_valid[1]),
    .squash_stream (squash_stream[1]),
    .squash_epoch  (squash_epoch[1]),
    .csr_valid     (csr_valid[1]),
    .csr_write     (csr_write),
    .csr_queue     (csr_queue),
    .csr_register  (csr_register),
    .csr_wdata     (csr_wdata),
    .csr_rdata_high(csr_rdata_high[1]),
    .csr_rdata_low (csr_rdata_low[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // SLICE 2
  lsu_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .req_a_valid   (lane_a_valid[2]),
    .req_a_op      (lane_a_op[2]),
    .req_a_queue   (lane_a_queue[2]),
    .req_a_stream  (lane_a_stream[2]),
    .req_a_epoch   (lane_a_epoch[2]),
    .req_a_tag     (lane_a_tag[2]),
    .req_a_data    (lane_a_data[2]),
    .req_b_valid   (lane_b_valid[2]),
    .req_b_op      (lane_b_op[2]),
    .req_b_queue   (lane_b_queue[2]),
    .req_b_stream  (lane_b_stream[2]),
    .req_b_epoch   (lane_b_epoch[2]),
    .req_b_tag     (lane_b_tag[2]),
    .req_b_data    (lane_b_data[2]),
    .res_a_valid   (res_a_valid[2]),
    .res_a_reject  (res_a_reject[2]),
    .res_a_stream  (res_a_stream[2]),
    .res_a_epoch   (res_a_epoch[2]),
    .res_a_tag     (res_a_tag[2]),
    .res_b_valid   (res_b_valid[2]),
    .res_b_reject  (res_b_reject[2]),
    .res_b_stream  (res_b_stream[2]),
    .res_b_epoch   (res_b_epoch[2]),
    .res_b_tag     (res_b_tag[2]),
    .rsp_a_valid   (rsp_a_valid[2]),
    .rsp_a_stream  (rsp_a_stream[2]),
    .rsp_a_tag     (rsp_a_tag[2]),
    .rsp_a_hit     (rsp_a_hit[2]),
    .rsp_a_data    (rsp_a_data[2]),
    .rsp_b_valid   (rsp_b_valid[2]),
    .rsp_b_stream  (rsp_b_stream[2]),
    .rsp_b_tag     (rsp_b_tag[2]),
    .rsp_b_hit     (rsp_b_hit[2]),
    .rsp_b_data    (rsp_b_data[2]),
    .squash_valid  (squash_valid[2]),
    .squash_stream (squash_stream[2]),
    .squash_epoch  (squash_epoch[2]),
    .csr_valid     (csr_valid[2]),
    .csr_write     (csr_write),
    .csr_queue     (csr_queue),
    .csr_register  (csr_register),
    .csr_wdata     (csr_wdata),
    .csr_rdata_high(csr_rdata_high[2]),
    .csr_rdata_low (csr_rdata_low[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // SLICE 3
  lsu_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .req_a_valid   (lane_a_valid[3]),
    .req_a_op      (lane_a_op[3]),
    .req_a_queue   (lane_a_queue[3]),
    .req_a_stream  (lane_a_stream[3]),
    .req_a_epoch   (lane_a_epoch[3]),
    .req_a_tag     (lane_a_tag[3]),
    .req_a_data    (lane_a_data[3]),
    .req_b_valid   (lane_b_valid[3]),
    .req_b_op      (lane_b_op[3]),
    .req_b_queue   (lane_b_queue[3]),
    .req_b_stream  (lane_b_stream[3]),
    .req_b_epoch   (lane_b_epoch[3]),
    .req_b_tag     (lane_b_tag[3]),
    .req_b_data    (lane_b_data[3]),
    .res_a_valid   (res_a_valid[3]),
    .res_a_reject  (res_a_reject[3]),
    .res_a_stream  (res_a_stream[3]),
    .res_a_epoch   (res_a_epoch[3]),
    .res_a_tag     (res_a_tag[3]),
    .res_b_valid   (res_b_valid[3]),
    .res_b_reject  (res_b_reject[3]),
    .res_b_stream  (res_b_stream[3]),
    .res_b_epoch   (res_b_epoch[3]),
    .res_b_tag     (res_b_tag[3]),
    .rsp_a_valid   (rsp_a_valid[3]),
    .rsp_a_stream  (rsp_a_stream[3]),
    .rsp_a_tag     (rsp_a_tag[3]),
    .rsp_a_hit     (rsp_a_hit[3]),
    .rsp_a_data    (rsp_a_data[3]),
    .rsp_b_valid   (rsp_b_valid[3]),
    .rsp_b_stream  (rsp_b_stream[3]),
    .rsp_b_tag     (rsp_b_tag[3]),
    .rsp_b_hit     (rsp_b_hit[3]),
    .rsp_b_data    (rsp_b_data[3]),
    .squash_valid  (squash_valid[3]),
    .squash_stream (squash_stream[3]),
    .squash_epoch  (squash_epoch[3]),
    .csr_valid     (csr_valid[3]),
    .csr_write     (csr_write),
    .csr_queue     (csr_queue),
    .csr_register  (csr_register),
    .csr_wdata     (csr_wdata),
    .csr_rdata_high(csr_rdata_high[3]),
    .csr_rdata_low (csr_rdata_low[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_SLICES*SLICE_SCAN_CHAINS] = '0;

  // RESPONSE CROSSBAR
  xbar_response u_xbar_response (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .res_a_valid       (res_a_valid),
    .res_a_reject      (res_a_reject),
    .res_a_stream      (res_a_stream),
    .res_a_epoch       (res_a_epoch),
    .res_a_tag         (res_a_tag),
    .res_b_valid       (res_b_valid),
    .res_b_reject      (res_b_reject),
    .res_b_stream      (res_b_stream),
    .res_b_epoch       (res_b_epoch),
    .res_b_tag         (res_b_tag),
    .rsp_a_valid       (rsp_a_valid),
    .rsp_a_stream      (rsp_a_stream),
    .rsp_a_tag         (rsp_a_tag),
    .rsp_a_hit         (rsp_a_hit),
    .rsp_a_data        (rsp_a_data),
    .rsp_b_valid       (rsp_b_valid),
    .rsp_b_stream      (rsp_b_stream),
    .rsp_b_tag         (rsp_b_tag),
    .rsp_b_hit         (rsp_b_hit),
    .rsp_b_data        (rsp_b_data),
    .resolution_valid  (resolution_valid),
    .resolution_reject (resolution_reject),
    .resolution_epoch  (resolution_epoch),
    .resolution_tag    (resolution_tag),
    .response_valid    (response_valid),
    .response_hit      (response_hit),
    .response_data     (response_data),
    .response_engine   (response_engine),
    .response_tag      (response_tag)
  );

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_port u_register_port (
    .clk_cfg        (clk_cfg),
    .clk_core       (clk_core),
    .rst_cfg_n      (rst_cfg_n),
    .rst_core_n     (rst_core_n),
    .core_reset_n   (core_reset_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  top_registers u_top_registers (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .csr_valid            (csr_valid),
    .csr_write            (csr_write),
    .csr_queue            (csr_queue),
    .csr_register         (csr_register),
    .csr_wdata            (csr_wdata),
    .csr_rdata            (csr_rdata),
    .engine_write_control (engine_write_control),
    .engine_write_queue   (engine_write_queue),
    .engine_write_count   (engine_write_count),
    .engine_write_data    (engine_write_data),
    .engine_control       (engine_control_value),
    .engine_queue         (engine_queue_value),
    .engine_count         (engine_count_value),
    .engine_status        (engine_status_value),
    .dropped_push         (dropped_push)
  );

endmodule
