// First response stage, which reduces the rsp lanes of two slices to one registered bus per requester.
module xbar_response_half
  import lsu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // SLICE RESPONSE LANES
  input  logic [LANES-1:0]                            lane_valid,
  input  logic [LANES-1:0][STREAM_WIDTH-1:0]          lane_stream,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]             lane_tag,
  input  logic [LANES-1:0]                            lane_hit,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]            lane_data,

  // REQUESTER BUSES
  output logic [NUM_REQUESTERS-1:0]                   bus_valid,
  output logic [NUM_REQUESTERS-1:0]                   bus_hit,
  output logic [NUM_REQUESTERS-1:0][DATA_WIDTH-1:0]   bus_data,
  output logic [$clog2(NUM_ENGINES)-1:0]              bus_engine,      // stream arbiter's bus only
  output logic [TAG_WIDTH-1:0]                        bus_tag          // stream arbiter's bus only
);

  // LANE MATCH
  // Slots own streams 0 to 3 and the stream arbiter takes every engine stream.
  // Each requester gets at most one response a cycle.
  logic [NUM_REQUESTERS-1:0][LANES-1:0] match;

  always_comb begin
    for (int requester = 0; requester < NUM_REQUESTERS; requester++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (requester < NUM_SLOTS) begin
          match[requester][lane] = lane_valid[lane] & (lane_stream[lane] == STREAM_WIDTH'(requester));
        end else begin
          match[requester][lane] = lane_valid[lane] & (32'(lane_stream[lane]) >= NUM_SLOTS);
        end
      end
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    for (int requester = 0; requester < NUM_REQUESTERS; requester++) begin
      if (!rst_n) begin
        bus_valid[requester] <= 1'b0;
      end else begin
        bus_valid[requester] <= match[requester] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int requester = 0; requester < NUM_REQUESTERS; requester++) begin
      bus_hit[requester] <= 1'b0;
      bus_data[requester] <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (match[requester][lane]) begin
          bus_hit[requester] <= lane_hit[lane];
          bus_data[requester] <= lane_data[lane];
        end
      end
    end
  end

  // Slots find the entry of a response by its order, so only the stream
  // arbiter's bus carries the engine and the tag, its egress region slot.
  always_ff @(posedge clk) begin
    bus_engine <= '0;
    bus_tag <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (match[NUM_REQUESTERS-1][lane]) begin
        bus_engine <= lane_stream[lane][$clog2(NUM_ENGINES)-1:0];
        bus_tag <= lane_tag[lane];
      end
    end
  end

endmodule
