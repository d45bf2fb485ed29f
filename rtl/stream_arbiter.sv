// Stream arbiter that offers one engine op a cycle to the crossbar as its fifth requester.
module stream_arbiter
  import lsu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // ENGINES
  input  logic [NUM_ENGINES-1:0]                        engine_want,
  input  logic [NUM_ENGINES-1:0]                        engine_push,
  input  logic [NUM_ENGINES-1:0][QUEUE_WIDTH-1:0]       engine_queue,
  input  logic [NUM_ENGINES-1:0][EPOCH_WIDTH-1:0]       engine_epoch,
  input  logic [NUM_ENGINES-1:0][TAG_WIDTH-1:0]         engine_tag,
  input  logic [NUM_ENGINES-1:0]                        engine_replay,
  output logic [NUM_ENGINES-1:0]                        engine_taken,

  // INGRESS BUFFER READ PORT
  output logic                                          ingress_read_enable,
  output logic [6:0]                                    ingress_read_address,
  input  logic [DATA_WIDTH-1:0]                         ingress_read_data,

  // CROSSBAR REQUEST
  output logic                                          issue_valid,
  output logic [NUM_SLICES-1:0]                         issue_slice,
  output logic [1:0]                                    issue_op,
  output logic [LOCAL_QUEUE_WIDTH-1:0]                  issue_queue,
  output logic [STREAM_WIDTH-1:0]                       issue_stream,
  output logic [EPOCH_WIDTH-1:0]                        issue_epoch,
  output logic [TAG_WIDTH-1:0]                          issue_tag,
  output logic [DATA_WIDTH-1:0]                         issue_data,
  input  logic                                          issue_grant
);

  localparam int ENGINE_WIDTH = $clog2(NUM_ENGINES);

  typedef struct packed {
    logic                         valid;
    logic [ENGINE_WIDTH-1:0]      engine;
    logic                         push;
    logic [NUM_SLICES-1:0]        slice;
    logic [LOCAL_QUEUE_WIDTH-1:0] local_queue;
    logic [EPOCH_WIDTH-1:0]       epoch;
    logic [TAG_WIDTH-1:0]         tag;
  } op_t;

  // Ops move from the pick register to the output register, or to the hold
  // register while the output register waits on a crossbar loss. The pick
  // register therefore advances on registered state alone, and the late
  // crossbar grant only selects the output register's next value.
  op_t                   picked;            // line being read from the ingress buffer
  op_t                   held;
  logic [DATA_WIDTH-1:0] held_data;
  op_t                   offered;           // edge-0 register

  // ENGINE PICK
  logic [NUM_ENGINES-1:0]  priority_mask;
  logic [NUM_ENGINES-1:0]  above;
  logic [NUM_ENGINES-1:0]  pick;
  logic [ENGINE_WIDTH-1:0] pick_engine;
  logic                    picked_moves;
  logic                    pick_ready;

  assign picked_moves = picked.valid & ~held.valid;
  assign pick_ready = ~picked.valid | picked_moves;
  assign above = engine_want & priority_mask;

  always_comb begin
    if (above != '0) begin
      pick = above & (~above + 1'b1);
    end else begin
      pick = engine_want & (~engine_want + 1'b1);
    end
    pick_engine = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (pick[engine]) begin
        pick_engine = ENGINE_WIDTH'(engine);
      end
    end
  end

  assign engine_taken = pick_ready ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (pick_ready && pick != '0) begin
      priority_mask <= ~(pick | (pick - 1'b1));
    end
  end

  // INGRESS READ
  // A pick that cannot advance reads its line again, so the line is on the
  // buffer's output in the cycle in which it moves on.
  always_comb begin
    if (pick_ready) begin
      ingress_read_enable = (pick != '0) & engine_push[pick_engine];
      ingress_read_address = {pick_engine, engine_tag[pick_engine]};
    end else begin
      ingress_read_enable = picked.push;
      ingress_read_address = {picked.engine, picked.tag};
    end
  end

  // PICK REGISTER
  op_t next_pick;

  always_comb begin
    next_pick.valid = (pick != '0) & ~engine_replay[pick_engine];
    next_pick.engine = pick_engine;
    next_pick.push = engine_push[pick_engine];
    next_pick.slice = NUM_SLICES'(1) << engine_queue[pick_engine][1:0];
    next_pick.local_queue = engine_queue[pick_engine][QUEUE_WIDTH-1:2];
    next_pick.epoch = engine_epoch[pick_engine];
    next_pick.tag = engine_tag[pick_engine];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= '0;
    end else if (pick_ready) begin
      picked <= next_pick;
    end else begin
      picked.valid <= picked.valid & ~engine_replay[picked.engine];
    end
  end

  // HOLD AND OUTPUT REGISTERS
  logic offer_free;

  assign offer_free = ~offered.valid | issue_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= '0;
      held <= '0;
    end else if (offer_free) begin
      if (held.valid) begin
        offered <= held;
        offered.valid <= ~engine_replay[held.engine];
      end else begin
        offered <= picked;
        offered.valid <= picked_moves & ~engine_replay[picked.engine];
      end
      held.valid <= 1'b0;
    end else begin
      offered.valid <= ~engine_replay[offered.engine];
      if (picked_moves) begin
        held <= picked;
        held.valid <= ~engine_replay[picked.engine];
      end else begin
        held.valid <= held.valid & ~engine_replay[held.engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_free) begin
      issue_data <= held.valid ? held_data : ingress_read_data;
    end
    if (!offer_free && picked_moves) begin
      held_data <= ingress_read_data;
    end
  end

  assign issue_valid = offered.valid;
  assign issue_slice = offered.slice;
  assign issue_op = offered.push ? OP_PUSH : OP_POP;
  assign issue_queue = offered.local_queue;
  assign issue_stream = STREAM_WIDTH'(NUM_SLOTS) + STREAM_WIDTH'(offered.engine);
  assign issue_epoch = offered.epoch;
  assign issue_tag = offered.tag;

endmodule
