// Request crossbar that gives each slice two lanes from the five requesters by round robin.
module xbar_request
  import lsu_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // REQUESTERS
  input  logic [NUM_REQUESTERS-1:0]                         request_valid,
  input  logic [NUM_REQUESTERS-1:0][NUM_SLICES-1:0]         request_slice,   // one-hot
  input  logic [NUM_REQUESTERS-1:0][1:0]                    request_op,
  input  logic [NUM_REQUESTERS-1:0][LOCAL_QUEUE_WIDTH-1:0]  request_queue,
  input  logic [NUM_REQUESTERS-1:0][STREAM_WIDTH-1:0]       request_stream,
  input  logic [NUM_REQUESTERS-1:0][EPOCH_WIDTH-1:0]        request_epoch,
  input  logic [NUM_REQUESTERS-1:0][TAG_WIDTH-1:0]          request_tag,
  input  logic [NUM_REQUESTERS-1:0][DATA_WIDTH-1:0]         request_data,
  output logic [NUM_REQUESTERS-1:0]                         request_grant,

  // LANE A
  output logic [NUM_SLICES-1:0]                             lane_a_valid,
  output logic [NUM_SLICES-1:0][1:0]                        lane_a_op,
  output logic [NUM_SLICES-1:0][LOCAL_QUEUE_WIDTH-1:0]      lane_a_queue,
  output logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]           lane_a_stream,
  output logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]            lane_a_epoch,
  output logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]              lane_a_tag,
  output logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]             lane_a_data,

  // LANE B
  output logic [NUM_SLICES-1:0]                             lane_b_valid,
  output logic [NUM_SLICES-1:0][1:0]                        lane_b_op,
  output logic [NUM_SLICES-1:0][LOCAL_QUEUE_WIDTH-1:0]      lane_b_queue,
  output logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]           lane_b_stream,
  output logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]            lane_b_epoch,
  output logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]              lane_b_tag,
  output logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]             lane_b_data
);

  typedef logic [NUM_REQUESTERS-1:0] requester_set_t;

  // ARBITRATION
  // Requesters are ranked from the round-robin pointer upward, with
  // wrap-around. The first two requesting ones win lanes A and B, found in
  // parallel from the requests ranked ahead of each requester.
  requester_set_t [NUM_SLICES-1:0] priority_mask;   // requesters at or after the pointer
  requester_set_t [NUM_SLICES-1:0] slice_requests;
  requester_set_t [NUM_SLICES-1:0] first_winner;
  requester_set_t [NUM_SLICES-1:0] second_winner;
  requester_set_t [NUM_SLICES-1:0] last_winner;

  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int requester = 0; requester < NUM_REQUESTERS; requester++) begin
        slice_requests[slice][requester] = request_valid[requester] & request_slice[requester][slice];
      end
      for (int requester = 0; requester < NUM_REQUESTERS; requester++) begin
        requester_set_t below;
        requester_set_t ahead;
        below = (requester_set_t'(1) << requester) - 1'b1;
        if (priority_mask[slice][requester]) begin
          ahead = slice_requests[slice] & priority_mask[slice] & below;
        end else begin
          ahead = slice_requests[slice] & (priority_mask[slice] | below);
        end
        first_winner[slice][requester] = slice_requests[slice][requester] & (ahead == '0);
        second_winner[slice][requester] = slice_requests[slice][requester] & (ahead != '0)
                                           & ((ahead & (ahead - 1'b1)) == '0);
      end
      last_winner[slice] = (second_winner[slice] != '0) ? second_winner[slice] : first_winner[slice];
    end
  end

  // GRANTS
  // Losers are told in the same cycle and offer the same op again.
  always_comb begin
    request_grant = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      request_grant = request_grant | first_winner[slice] | second_winner[slice];
    end
  end

  // The next pointer is the requester after the last one granted.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (!rst_n) begin
        priority_mask[slice] <= '1;
      end else if (last_winner[slice] != '0) begin
        priority_mask[slice] <= ~(last_winner[slice] | (last_winner[slice] - 1'b1));
      end
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (!rst_n) begin
        lane_a_valid[slice] <= 1'b0;
        lane_b_valid[slice] <= 1'b0;
      end else begin
        lane_a_valid[slice] <= first_winner[slice] != '0;
        lane_b_valid[slice] <= second_winner[slice] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      lane_a_op[slice] <= '0;
      lane_a_queue[slice] <= '0;
      lane_a_stream[slice] <= '0;
      lane_a_epoch[slice] <= '0;
      lane_a_tag[slice] <= '0;
      lane_a_data[slice] <= '0;
      lane_b_op[slice] <= '0;
      lane_b_queue[slice] <= '0;
      lane_b_stream[slice] <= '0;
      lane_b_epoch[slice] <= '0;
      lane_b_tag[slice] <= '0;
      lane_b_data[slice] <= '0;
      for (int requester = 0; requester < NUM_REQUESTERS; requester++) begin
        if (first_winner[slice][requester]) begin
          lane_a_op[slice] <= request_op[requester];
          lane_a_queue[slice] <= request_queue[requester];
          lane_a_stream[slice] <= request_stream[requester];
          lane_a_epoch[slice] <= request_epoch[requester];
          lane_a_tag[slice] <= request_tag[requester];
          lane_a_data[slice] <= request_data[requester];
        end
        if (second_winner[slice][requester]) begin
          lane_b_op[slice] <= request_op[requester];
          lane_b_queue[slice] <= request_queue[requester];
          lane_b_stream[slice] <= request_stream[requester];
          lane_b_epoch[slice] <= request_epoch[requester];
          lane_b_tag[slice] <= request_tag[requester];
          lane_b_data[slice] <= request_data[requester];
        end
      end
    end
  end

endmodule
