// Last rejected epoch of each stream, with the drop and cancel of the two lane ops.
module squash_tracker
  import lsu_pkg::*;
#(
  parameter int SOURCES = SQUASH_LANES + 2
) (
  input  logic                                    clk_core,
  input  logic                                    rst_core_n,

  input  logic [SOURCES-1:0]                      reject_valid,
  input  logic [SOURCES-1:0][STREAM_WIDTH-1:0]    reject_stream,
  input  logic [SOURCES-1:0][EPOCH_WIDTH-1:0]     reject_epoch,

  input  logic [STREAM_WIDTH-1:0]                 lane_a_stream,
  input  logic [EPOCH_WIDTH-1:0]                  lane_a_epoch,
  input  logic [STREAM_WIDTH-1:0]                 lane_b_stream,
  input  logic [EPOCH_WIDTH-1:0]                  lane_b_epoch,

  output logic                                    drop_a,
  output logic                                    drop_b,
  output logic                                    cancel_a,
  output logic                                    cancel_b
);

  logic [NUM_STREAMS-1:0][EPOCH_WIDTH-1:0] last_rejected;

  // DROP
  assign drop_a = lane_a_epoch == last_rejected[lane_a_stream];
  assign drop_b = lane_b_epoch == last_rejected[lane_b_stream];

  // CANCEL
  // The rejections arrive late in the cycle, so only a compare and an OR sit behind them.
  always_comb begin
    cancel_a = 1'b0;
    cancel_b = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      cancel_a |= reject_valid[source] & (reject_stream[source] == lane_a_stream) & (reject_epoch[source] == lane_a_epoch);
      cancel_b |= reject_valid[source] & (reject_stream[source] == lane_b_stream) & (reject_epoch[source] == lane_b_epoch);
    end
  end

  // LAST REJECTED EPOCH
  // At most one source names a stream in a cycle, because a stream issues one op a cycle at most.
  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    logic                   rejected;
    logic [EPOCH_WIDTH-1:0] epoch;
    logic [EPOCH_WIDTH-1:0] last;

    always_comb begin
      rejected = 1'b0;
      epoch = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (reject_valid[source] && reject_stream[source] == STREAM_WIDTH'(stream)) begin
          rejected = 1'b1;
          epoch |= reject_epoch[source];
        end
      end
    end

    // Reset to 3 because the requesters start at epoch 0.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        last <= '1;
      else if (rejected)
        last <= epoch;
    end

    assign last_rejected[stream] = last;
  end

endmodule
