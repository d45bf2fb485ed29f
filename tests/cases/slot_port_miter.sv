// Two copies of the slot port on the same inputs, whose outputs must agree in every cycle.
module slot_port_miter
  import lsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [QUEUE_WIDTH-1:0] req_queue,
  input  logic [DATA_WIDTH-1:0]  req_data,
  input  logic                   rsp_ready,
  input  logic                   issue_grant,
  input  logic                   resolution_valid,
  input  logic                   resolution_reject,
  input  logic [EPOCH_WIDTH-1:0] resolution_epoch,
  input  logic [TAG_WIDTH-1:0]   resolution_tag,
  input  logic                   response_valid,
  input  logic                   response_hit,
  input  logic [DATA_WIDTH-1:0]  response_data
);

  typedef struct packed {
    logic                         req_ready;
    logic                         rsp_valid;
    logic                         rsp_hit;
    logic [DATA_WIDTH-1:0]        rsp_data;
    logic                         issue_valid;
    logic [NUM_SLICES-1:0]        issue_slice;
    logic [1:0]                   issue_op;
    logic [LOCAL_QUEUE_WIDTH-1:0] issue_queue;
    logic [EPOCH_WIDTH-1:0]       issue_epoch;
    logic [TAG_WIDTH-1:0]         issue_tag;
    logic [DATA_WIDTH-1:0]        issue_data;
    logic                         dropped_push;
  } outputs_t;

  outputs_t reference;
  outputs_t mutant;

  slot_port u_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (reference.req_ready),
    .req_op            (req_op),
    .req_queue         (req_queue),
    .req_data          (req_data),
    .rsp_valid         (reference.rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_hit           (reference.rsp_hit),
    .rsp_data          (reference.rsp_data),
    .issue_valid       (reference.issue_valid),
    .issue_slice       (reference.issue_slice),
    .issue_op          (reference.issue_op),
    .issue_queue       (reference.issue_queue),
    .issue_epoch       (reference.issue_epoch),
    .issue_tag         (reference.issue_tag),
    .issue_data        (reference.issue_data),
    .issue_grant       (issue_grant),
    .resolution_valid  (resolution_valid),
    .resolution_reject (resolution_reject),
    .resolution_epoch  (resolution_epoch),
    .resolution_tag    (resolution_tag),
    .response_valid    (response_valid),
    .response_hit      (response_hit),
    .response_data     (response_data),
    .dropped_push      (reference.dropped_push)
  );

  // The proof script gives this instance the module of the faulty copy.
  slot_port u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (mutant.req_ready),
    .req_op            (req_op),
    .req_queue         (req_queue),
    .req_data          (req_data),
    .rsp_valid         (mutant.rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_hit           (mutant.rsp_hit),
    .rsp_data          (mutant.rsp_data),
    .issue_valid       (mutant.issue_valid),
    .issue_slice       (mutant.issue_slice),
    .issue_op          (mutant.issue_op),
    .issue_queue       (mutant.issue_queue),
    .issue_epoch       (mutant.issue_epoch),
    .issue_tag         (mutant.issue_tag),
    .issue_data        (mutant.issue_data),
    .issue_grant       (issue_grant),
    .resolution_valid  (resolution_valid),
    .resolution_reject (resolution_reject),
    .resolution_epoch  (resolution_epoch),
    .resolution_tag    (resolution_tag),
    .response_valid    (response_valid),
    .response_hit      (response_hit),
    .response_data     (response_data),
    .dropped_push      (mutant.dropped_push)
  );

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // OUTPUTS
  always_comb begin
    if (started)
      assert (reference == mutant);
  end

endmodule
