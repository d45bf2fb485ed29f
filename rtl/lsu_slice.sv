// One slice of the queue load/store unit, holding its queues in two SRAM banks.
module lsu_slice
  import lsu_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,

  input  logic                                 req_a_valid,
  input  logic [1:0]                           req_a_op,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]         req_a_queue,
  input  logic [STREAM_WIDTH-1:0]              req_a_stream,
  input  logic [EPOCH_WIDTH-1:0]               req_a_epoch,
  input  logic [TAG_WIDTH-1:0]                 req_a_tag,
  input  logic [DATA_WIDTH-1:0]                req_a_data,
  input  logic                                 req_b_valid,
  input  logic [1:0]                           req_b_op,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]         req_b_queue,
  input  logic [STREAM_WIDTH-1:0]              req_b_stream,
  input  logic [EPOCH_WIDTH-1:0]               req_b_epoch,
  input  logic [TAG_WIDTH-1:0]                 req_b_tag,
  input  logic [DATA_WIDTH-1:0]                req_b_data,

  output logic                                 res_a_valid,
  output logic                                 res_a_reject,
  output logic [STREAM_WIDTH-1:0]              res_a_stream,
  output logic [EPOCH_WIDTH-1:0]               res_a_epoch,
  output logic [TAG_WIDTH-1:0]                 res_a_tag,
  output logic                                 res_b_valid,
  output logic                                 res_b_reject,
  output logic [STREAM_WIDTH-1:0]              res_b_stream,
  output logic [EPOCH_WIDTH-1:0]               res_b_epoch,
  output logic [TAG_WIDTH-1:0]                 res_b_tag,

  output logic                                 rsp_a_valid,
  output logic [STREAM_WIDTH-1:0]              rsp_a_stream,
  output logic [TAG_WIDTH-1:0]                 rsp_a_tag,
  output logic                                 rsp_a_hit,
  output logic [DATA_WIDTH-1:0]                rsp_a_data,
  output logic                                 rsp_b_valid,
  output logic [STREAM_WIDTH-1:0]              rsp_b_stream,
  output logic [TAG_WIDTH-1:0]                 rsp_b_tag,
  output logic                                 rsp_b_hit,
  output logic [DATA_WIDTH-1:0]                rsp_b_data,

  input  logic [SQUASH_LANES-1:0]              squash_valid,
  input  logic [SQUASH_LANES*STREAM_WIDTH-1:0] squash_stream,
  input  logic [SQUASH_LANES*EPOCH_WIDTH-1:0]  squash_epoch,

  input  logic                                 csr_valid,
  input  logic                                 csr_write,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]         csr_queue,
  input  logic [1:0]                           csr_register,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                          csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]                           csr_rdata_high,  // register word bits 25:16
  output logic [9:0]                           csr_rdata_low,   // register word bits 9:0

  input  logic                                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_SCAN_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0]         scan_out
);

  // LANE REGISTERS
  logic                         lane_a_valid;
  logic [1:0]                   lane_a_op;
  logic [LOCAL_QUEUE_WIDTH-1:0] lane_a_queue;
  logic [STREAM_WIDTH-1:0]      lane_a_stream;
  logic [EPOCH_WIDTH-1:0]       lane_a_epoch;
  logic [TAG_WIDTH-1:0]         lane_a_tag;
  logic [DATA_WIDTH-1:0]        lane_a_data;
  logic                         lane_b_valid;
  logic [1:0]                   lane_b_op;
  logic [LOCAL_QUEUE_WIDTH-1:0] lane_b_queue;
  logic [STREAM_WIDTH-1:0]      lane_b_stream;
  logic [EPOCH_WIDTH-1:0]       lane_b_epoch;
  logic [TAG_WIDTH-1:0]         lane_b_tag;
  logic [DATA_WIDTH-1:0]        lane_b_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_a_valid <= 1'b0;
      lane_b_valid <= 1'b0;
    end else begin
      lane_a_valid <= req_a_valid;
      lane_b_valid <= req_b_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    lane_a_op <= req_a_op;
    lane_a_queue <= req_a_queue;
    lane_a_stream <= req_a_stream;
    lane_a_epoch <= req_a_epoch;
    lane_a_tag <= req_a_tag;
    lane_a_data <= req_a_data;
    lane_b_op <= req_b_op;
    lane_b_queue <= req_b_queue;
    lane_b_stream <= req_b_stream;
    lane_b_epoch <= req_b_epoch;
    lane_b_tag <= req_b_tag;
    lane_b_data <= req_b_data;
  end

  // SQUASH
  // This slice's own rejections count like those of the other slices.
  logic drop_a;
  logic drop_b;
  logic cancel_a;
  logic cancel_b;

  squash_tracker u_squash_tracker (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .reject_valid  ({res_b_reject, res_a_reject, squash_valid}),
    .reject_stream ({res_b_stream, res_a_stream, squash_stream}),
    .reject_epoch  ({res_b_epoch, res_a_epoch, squash_epoch}),
    .lane_a_stream (lane_a_stream),
    .lane_a_epoch  (lane_a_epoch),
    .lane_b_stream (lane_b_stream),
    .lane_b_epoch  (lane_b_epoch),
    .drop_a        (drop_a),
    .drop_b        (drop_b),
    .cancel_a      (cancel_a),
    .cancel_b      (cancel_b)
  );

  // REGISTER PORT
  logic                         config_write;
  logic [LOCAL_QUEUE_WIDTH-1:0] config_queue;
  logic [LINE_WIDTH-1:0]        config_base;
  logic [COUNT_WIDTH-1:0]       config_size;

  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_base;
  logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_size;
  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_last;
  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_head;
  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_tail;
  logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_count;

  csr_target u_csr_target (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_queue     (csr_queue),
    .csr_register  (csr_register),
    .csr_base      (csr_wdata[LINE_WIDTH-1:0]),
    .csr_size      (csr_wdata[16 +: COUNT_WIDTH]),
    .csr_rdata_high(csr_rdata_high),
    .csr_rdata_low (csr_rdata_low),
    .queue_base    (queue_base),
    .queue_size    (queue_size),
    .queue_head    (queue_head),
    .queue_tail    (queue_tail),
    .queue_count   (queue_count),
    .config_write  (config_write),
    .config_queue  (config_queue),
    .config_base   (config_base),
    .config_size   (config_size)
  );

  // POINTER LOOP
  logic                             write_a;
  logic [LINE_WIDTH-1:0]            write_a_head;
  logic [LINE_WIDTH-1:0]            write_a_tail;
  logic [COUNT_WIDTH-1:0]           write_a_count;
  logic                             write_b;
  logic [LINE_WIDTH-1:0]            write_b_head;
  logic [LINE_WIDTH-1:0]            write_b_tail;
  logic [COUNT_WIDTH-1:0]           write_b_count;
  logic [1:0]                       command_valid;
  logic [1:0]                       command_write;
  logic [1:0][LINE_WIDTH-2:0]       command_row;
  logic [1:0]                       command_from_a;
  logic [1:0]                       command_from_b;
  logic [1:0]                       buffer_load;
  logic [1:0]                       buffer_clear;
  logic [LINE_WIDTH-2:0]            buffer_load_row;
  logic [1:0]                       buffer_valid;
  logic [1:0][LINE_WIDTH-2:0]       buffer_row;
  logic [1:0][DATA_WIDTH-1:0]       buffer_data;
  logic [1:0][DATA_WIDTH-1:0]       read_data;
  logic                             respond_a;
  logic                             respond_a_hit;
  logic                             respond_a_bank;
  logic                             respond_a_from_buffer;
  logic                             respond_b;
  logic                             respond_b_hit;
  logic                             respond_b_bank;
  logic                             respond_b_from_buffer;
  logic                             respond_b_from_lane_a;

  pointer_loop u_pointer_loop (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .lane_a_valid          (lane_a_valid),
    .lane_a_op             (lane_a_op),
    .lane_a_queue          (lane_a_queue),
    .lane_a_stream         (lane_a_stream),
    .lane_a_epoch          (lane_a_epoch),
    .lane_a_tag            (lane_a_tag),
    .lane_b_valid          (lane_b_valid),
    .lane_b_op             (lane_b_op),
    .lane_b_queue          (lane_b_queue),
    .lane_b_stream         (lane_b_stream),
    .lane_b_epoch          (lane_b_epoch),
    .lane_b_tag            (lane_b_tag),
    .drop_a                (drop_a),
    .drop_b                (drop_b),
    .cancel_a              (cancel_a),
    .cancel_b              (cancel_b),
    .config_write          (config_write),
    .config_queue          (config_queue),
    .queue_base            (queue_base),
    .queue_size            (queue_size),
    .queue_last            (queue_last),
    .queue_head            (queue_head),
    .queue_tail            (queue_tail),
    .queue_count           (queue_count),
    .buffer_valid          (buffer_valid),
    .buffer_row            (buffer_row),
    .write_a               (write_a),
    .write_a_head          (write_a_head),
    .write_a_tail          (write_a_tail),
    .write_a_count         (write_a_count),
    .write_b               (write_b),
    .write_b_head          (write_b_head),
    .write_b_tail          (write_b_tail),
    .write_b_count         (write_b_count),
    .command_valid         (command_valid),
    .command_write         (command_write),
    .command_row           (command_row),
    .command_from_a        (command_from_a),
    .command_from_b        (command_from_b),
    .buffer_load           (buffer_load),
    .buffer_clear          (buffer_clear),
    .buffer_load_row       (buffer_load_row),
    .respond_a             (respond_a),
    .respond_a_hit         (respond_a_hit),
    .respond_a_bank        (respond_a_bank),
    .respond_a_from_buffer (respond_a_from_buffer),
    .respond_b             (respond_b),
    .respond_b_hit         (respond_b_hit),
    .respond_b_bank        (respond_b_bank),
    .respond_b_from_buffer (respond_b_from_buffer),
    .respond_b_from_lane_a (respond_b_from_lane_a),
    .res_a_valid           (res_a_valid),
    .res_a_reject          (res_a_reject),
    .res_a_stream          (res_a_stream),
    .res_a_epoch           (res_a_epoch),
    .res_a_tag             (res_a_tag),
    .res_b_valid           (res_b_valid),
    .res_b_reject          (res_b_reject),
    .res_b_stream          (res_b_stream),
    .res_b_epoch           (res_b_epoch),
    .res_b_tag             (res_b_tag)
  );

  // QUEUE STATE
  queue_state u_queue_state (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .lane_a_valid  (lane_a_valid),
    .lane_a_push   (lane_a_op == OP_PUSH),
    .lane_a_queue  (lane_a_queue),
    .lane_b_valid  (lane_b_valid),
    .lane_b_push   (lane_b_op == OP_PUSH),
    .lane_b_queue  (lane_b_queue),
    .write_a       (write_a),
    .write_a_head  (write_a_head),
    .write_a_tail  (write_a_tail),
    .write_a_count (write_a_count),
    .write_b       (write_b),
    .write_b_head  (write_b_head),
    .write_b_tail  (write_b_tail),
    .write_b_count (write_b_count),
    .config_write  (config_write),
    .config_queue  (config_queue),
    .config_base   (config_base),
    .config_size   (config_size),
    .queue_base    (queue_base),
    .queue_size    (queue_size),
    .queue_last    (queue_last),
    .queue_head    (queue_head),
    .queue_tail    (queue_tail),
    .queue_count   (queue_count)
  );

  // BANKS
  // Line l of the slice is in bank l[0] at row l[8:1].
  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank
    bank u_bank (
      .clk_core        (clk_core),
      .rst_core_n      (rst_core_n),
      .command_valid   (command_valid[bank_index]),
      .command_write   (command_write[bank_index]),
      .command_row     (command_row[bank_index]),
      .command_from_a  (command_from_a[bank_index]),
      .command_from_b  (command_from_b[bank_index]),
      .lane_a_data     (lane_a_data),
      .lane_b_data     (lane_b_data),
      .buffer_load     (buffer_load[bank_index]),
      .buffer_clear    (buffer_clear[bank_index]),
      .buffer_load_row (buffer_load_row),
      .buffer_valid    (buffer_valid[bank_index]),
      .buffer_row      (buffer_row[bank_index]),
      .buffer_data     (buffer_data[bank_index]),
      .read_data       (read_data[bank_index])
    );
  end

  // RESPONSES
  response_stage u_response_stage (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .respond_a             (respond_a),
    .respond_a_hit         (respond_a_hit),
    .respond_a_bank        (respond_a_bank),
    .respond_a_from_buffer (respond_a_from_buffer),
    .lane_a_data           (lane_a_data),
    .respond_b             (respond_b),
    .respond_b_hit         (respond_b_hit),
    .respond_b_bank        (respond_b_bank),
    .respond_b_from_buffer (respond_b_from_buffer),
    .respond_b_from_lane_a (respond_b_from_lane_a),
    .command_a_stream      (res_a_stream),
    .command_a_tag         (res_a_tag),
    .command_b_stream      (res_b_stream),
    .command_b_tag         (res_b_tag),
    .buffer_data           (buffer_data),
    .read_data             (read_data),
    .rsp_a_valid           (rsp_a_valid),
    .rsp_a_stream          (rsp_a_stream),
    .rsp_a_tag             (rsp_a_tag),
    .rsp_a_hit             (rsp_a_hit),
    .rsp_a_data            (rsp_a_data),
    .rsp_b_valid           (rsp_b_valid),
    .rsp_b_stream          (rsp_b_stream),
    .rsp_b_tag             (rsp_b_tag),
    .rsp_b_hit             (rsp_b_hit),
    .rsp_b_data            (rsp_b_data)
  );

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
