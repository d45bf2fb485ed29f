// LANE LATENCY MONITORS
// The binds reach inside the RTL, which the sign-off's bench must not do,
// so this file is compiled only by the project's own bench runs.
module crossbar_lane_monitor
  import lsu_pkg::*;
  import lsu_reference::*;
(
  input logic                                          clk,
  input logic [NUM_SLICES-1:0]                         lane_a_valid,
  input logic [NUM_SLICES-1:0][1:0]                    lane_a_op,
  input logic [NUM_SLICES-1:0][LOCAL_QUEUE_WIDTH-1:0]  lane_a_queue,
  input logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]       lane_a_stream,
  input logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]        lane_a_epoch,
  input logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]          lane_a_tag,
  input logic [NUM_SLICES-1:0]                         lane_b_valid,
  input logic [NUM_SLICES-1:0][1:0]                    lane_b_op,
  input logic [NUM_SLICES-1:0][LOCAL_QUEUE_WIDTH-1:0]  lane_b_queue,
  input logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0]       lane_b_stream,
  input logic [NUM_SLICES-1:0][EPOCH_WIDTH-1:0]        lane_b_epoch,
  input logic [NUM_SLICES-1:0][TAG_WIDTH-1:0]          lane_b_tag
);
  lane_word lanes[NUM_SLICES][2];

  initial
    lane_latency::crossbars++;

  always @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      lanes[slice][0] = {lane_a_valid[slice], lane_a_op[slice], lane_a_queue[slice], lane_a_stream[slice],
                         lane_a_epoch[slice], lane_a_tag[slice]};
      lanes[slice][1] = {lane_b_valid[slice], lane_b_op[slice], lane_b_queue[slice], lane_b_stream[slice],
                         lane_b_epoch[slice], lane_b_tag[slice]};
    end
    lane_latency::crossbar_edge($realtime, lanes);
  end
endmodule

module loop_lane_monitor
  import lsu_pkg::*;
  import lsu_reference::*;
(
  input logic                         clk_core,
  input logic                         rst_core_n,
  input logic                         lane_a_valid,
  input logic [1:0]                   lane_a_op,
  input logic [LOCAL_QUEUE_WIDTH-1:0] lane_a_queue,
  input logic [STREAM_WIDTH-1:0]      lane_a_stream,
  input logic [EPOCH_WIDTH-1:0]       lane_a_epoch,
  input logic [TAG_WIDTH-1:0]         lane_a_tag,
  input logic                         lane_b_valid,
  input logic [1:0]                   lane_b_op,
  input logic [LOCAL_QUEUE_WIDTH-1:0] lane_b_queue,
  input logic [STREAM_WIDTH-1:0]      lane_b_stream,
  input logic [EPOCH_WIDTH-1:0]       lane_b_epoch,
  input logic [TAG_WIDTH-1:0]         lane_b_tag
);
  int slice = -1;
  realtime previous = -1.0;
  bit reset_before = 1;
  lane_word lanes[2];

  // The slice's number is the digit after u_slice in the instance path.
  // A monitor without one checks nothing, and the count of loops shows it.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 7 < path.len() && slice < 0; index++)
      if (path.substr(index, index + 6) == "u_slice")
        slice = int'(path.getc(index + 7)) - 48;
    if (slice >= 0 && slice < NUM_SLICES)
      lane_latency::loops++;
    else
      slice = -1;
  end

  always @(posedge clk_core) begin
    lanes[0] = {lane_a_valid, lane_a_op, lane_a_queue, lane_a_stream, lane_a_epoch, lane_a_tag};
    lanes[1] = {lane_b_valid, lane_b_op, lane_b_queue, lane_b_stream, lane_b_epoch, lane_b_tag};
    if (slice >= 0)
      lane_latency::loop_edge(slice, previous, reset_before, lanes);
    previous = $realtime;
    reset_before = rst_core_n !== 1'b1;
  end
endmodule

bind xbar_request crossbar_lane_monitor u_lane_monitor (
  .clk           (clk),
  .lane_a_valid  (lane_a_valid),
  .lane_a_op     (lane_a_op),
  .lane_a_queue  (lane_a_queue),
  .lane_a_stream (lane_a_stream),
  .lane_a_epoch  (lane_a_epoch),
  .lane_a_tag    (lane_a_tag),
  .lane_b_valid  (lane_b_valid),
  .lane_b_op     (lane_b_op),
  .lane_b_queue  (lane_b_queue),
  .lane_b_stream (lane_b_stream),
  .lane_b_epoch  (lane_b_epoch),
  .lane_b_tag    (lane_b_tag)
);

bind pointer_loop loop_lane_monitor u_lane_monitor (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .lane_a_valid  (lane_a_valid),
  .lane_a_op     (lane_a_op),
  .lane_a_queue  (lane_a_queue),
  .lane_a_stream (lane_a_stream),
  .lane_a_epoch  (lane_a_epoch),
  .lane_a_tag    (lane_a_tag),
  .lane_b_valid  (lane_b_valid),
  .lane_b_op     (lane_b_op),
  .lane_b_queue  (lane_b_queue),
  .lane_b_stream (lane_b_stream),
  .lane_b_epoch  (lane_b_epoch),
  .lane_b_tag    (lane_b_tag)
);
