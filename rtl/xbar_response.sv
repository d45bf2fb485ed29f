// Response crossbar that routes slice resolutions by stream and slice responses to their requesters.
module xbar_response
  import lsu_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,

  // SLICE RESOLUTIONS
  input  logic [NUM_SLICES-1:0]                            res_a_valid,
  input  logic [NUM_SLICES-1:0]                            res_a_reject,
  input  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]          res_a_stream,
  input  logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]           res_a_epoch,
  input  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]             res_a_tag,
  input  logic [NUM_SLICES-1:0]                            res_b_valid,
  input  logic [NUM_SLICES-1:0]                            res_b_reject,
  input  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]          res_b_stream,
  input  logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]           res_b_epoch,
  input  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]             res_b_tag,

  // SLICE RESPONSES
  input  logic [NUM_SLICES-1:0]                            rsp_a_valid,
  input  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]          rsp_a_stream,
  input  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]             rsp_a_tag,
  input  logic [NUM_SLICES-1:0]                            rsp_a_hit,
  input  logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]            rsp_a_data,
  input  logic [NUM_SLICES-1:0]                            rsp_b_valid,
  input  logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]          rsp_b_stream,
  input  logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]             rsp_b_tag,
  input  logic [NUM_SLICES-1:0]                            rsp_b_hit,
  input  logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]            rsp_b_data,

  // RESOLUTIONS BY STREAM
  output logic [NUM_STREAMS-1:0]                           resolution_valid,
  output logic [NUM_STREAMS-1:0]                           resolution_reject,
  output logic [NUM_STREAMS-1:0][EPOCH_WIDTH-1:0]          resolution_epoch,
  output logic [NUM_STREAMS-1:0][TAG_WIDTH-1:0]            resolution_tag,

  // RESPONSES BY REQUESTER
  output logic [NUM_REQUESTERS-1:0]                        response_valid,
  output logic [NUM_REQUESTERS-1:0]                        response_hit,
  output logic [NUM_REQUESTERS-1:0][DATA_WIDTH-1:0]        response_data,
  output logic [$clog2(NUM_ENGINES)-1:0]                   response_engine,
  output logic [TAG_WIDTH-1:0]                             response_tag
);

  localparam int LANES = 2 * NUM_SLICES;
  localparam int HALF_LANES = LANES / 2;

  // LANES IN SLICE ORDER
  logic [LANES-1:0]                    res_valid;
  logic [LANES-1:0]                    res_reject;
  logic [LANES-1:0][STREAM_WIDTH-1:0]  res_stream;
  logic [LANES-1:0][EPOCH_WIDTH-1:0]   res_epoch;
  logic [LANES-1:0][TAG_WIDTH-1:0]     res_tag;
  logic [LANES-1:0]                    rsp_valid;
  logic [LANES-1:0][STREAM_WIDTH-1:0]  rsp_stream;
  logic [LANES-1:0][TAG_WIDTH-1:0]     rsp_tag;
  logic [LANES-1:0]                    rsp_hit;
  logic [LANES-1:0][DATA_WIDTH-1:0]    rsp_data;

  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      res_valid[2 * slice] = res_a_valid[slice];
      res_reject[2 * slice] = res_a_reject[slice];
      res_stream[2 * slice] = res_a_stream[slice];
      res_epoch[2 * slice] = res_a_epoch[slice];
      res_tag[2 * slice] = res_a_tag[slice];
      res_valid[2 * slice + 1] = res_b_valid[slice];
      res_reject[2 * slice + 1] = res_b_reject[slice];
      res_stream[2 * slice + 1] = res_b_stream[slice];
      res_epoch[2 * slice + 1] = res_b_epoch[slice];
      res_tag[2 * slice + 1] = res_b_tag[slice];
      rsp_valid[2 * slice] = rsp_a_valid[slice];
      rsp_stream[2 * slice] = rsp_a_stream[slice];
      rsp_tag[2 * slice] = rsp_a_tag[slice];
      rsp_hit[2 * slice] = rsp_a_hit[slice];
      rsp_data[2 * slice] = rsp_a_data[slice];
      rsp_valid[2 * slice + 1] = rsp_b_valid[slice];
      rsp_stream[2 * slice + 1] = rsp_b_stream[slice];
      rsp_tag[2 * slice + 1] = rsp_b_tag[slice];
      rsp_hit[2 * slice + 1] = rsp_b_hit[slice];
      rsp_data[2 * slice + 1] = rsp_b_data[slice];
    end
  end

  // RESOLUTION ROUTING
  // A stream has at most one op in the loops per cycle, so one lane matches at most.
  logic [NUM_STREAMS-1:0][LANES-1:0] res_match;

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        res_match[stream][lane] = res_valid[lane] & (res_stream[lane] == STREAM_WIDTH'(stream));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (!rst_n) begin
        resolution_valid[stream] <= 1'b0;
      end else begin
        resolution_valid[stream] <= res_match[stream] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      resolution_reject[stream] <= 1'b0;
      resolution_epoch[stream] <= '0;
      resolution_tag[stream] <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_match[stream][lane]) begin
          resolution_reject[stream] <= res_reject[lane];
          resolution_epoch[stream] <= res_epoch[lane];
          resolution_tag[stream] <= res_tag[lane];
        end
      end
    end
  end

  // FIRST STAGE, ONE PER HALF OF THE STRIP
  logic [1:0][NUM_REQUESTERS-1:0]                  bus_valid;
  logic [1:0][NUM_REQUESTERS-1:0]                  bus_hit;
  logic [1:0][NUM_REQUESTERS-1:0][DATA_WIDTH-1:0]  bus_data;
  logic [1:0][$clog2(NUM_ENGINES)-1:0]             bus_engine;
  logic [1:0][TAG_WIDTH-1:0]                       bus_tag;

  for (genvar half = 0; half < 2; half++) begin : g_half
    xbar_response_half #(
      .LANES (HALF_LANES)
    ) u_half (
      .clk         (clk),
      .rst_n       (rst_n),
      .lane_valid  (rsp_valid[half * HALF_LANES +: HALF_LANES]),
      .lane_stream (rsp_stream[half * HALF_LANES +: HALF_LANES]),
      .lane_tag    (rsp_tag[half * HALF_LANES +: HALF_LANES]),
      .lane_hit    (rsp_hit[half * HALF_LANES +: HALF_LANES]),
      .lane_data   (rsp_data[half * HALF_LANES +: HALF_LANES]),
      .bus_valid   (bus_valid[half]),
      .bus_hit     (bus_hit[half]),
      .bus_data    (bus_data[half]),
      .bus_engine  (bus_engine[half]),
      .bus_tag     (bus_tag[half])
    );
  end

  // LAST STAGE, NEAR EACH REQUESTER
  // A bus without a response carries zeros, so the two halves are merged by OR.
  assign response_valid = bus_valid[0] | bus_valid[1];
  assign response_hit = bus_hit[0] | bus_hit[1];
  assign response_data = bus_data[0] | bus_data[1];
  assign response_engine = bus_engine[0] | bus_engine[1];
  assign response_tag = bus_tag[0] | bus_tag[1];

endmodule
