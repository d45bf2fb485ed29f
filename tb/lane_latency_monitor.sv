// PIPELINE MONITORS
// The binds reach inside the RTL, which the sign-off's bench must not do,
// so this file is compiled only by the project's own bench runs.

// LANE LATENCY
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

// ONE OP OF A STREAM IN EACH STAGE
// Every monitor posts the valid ops of its registers at a clk_core edge, and
// each op is compared with the ops posted earlier for the same stage and edge.
package stream_rule;
  import lsu_pkg::*;
  import lsu_reference::*;

  localparam int CROSSBAR_LANE = 0;
  localparam int SLICE_LANE = 1;
  localparam int RESOLUTION = 2;
  localparam int RESPONSE_COMMAND = 3;
  localparam int RESPONSE_READ = 4;
  localparam int SLICE_RESPONSE = 5;
  localparam int STRIP_RESPONSE = 6;
  localparam int STAGES = 7;
  localparam int PLACES = 2 * NUM_SLICES;

  class stage_ops;
    static int crossbars = 0;         // monitors bound
    static int loops = 0;
    static int responses = 0;
    static int strips = 0;
    static realtime posted_at[STAGES];
    static int count[STAGES];
    static int streams[STAGES][PLACES];
    static int places[STAGES][PLACES];

    static function string stage_name(int stage);
      case (stage)
        CROSSBAR_LANE: return "crossbar lane register (edge 1)";
        SLICE_LANE: return "slice lane register (edge 2)";
        RESOLUTION: return "resolution register (edge 3)";
        RESPONSE_COMMAND: return "response command register (edge 3)";
        RESPONSE_READ: return "response read register (edge 4)";
        SLICE_RESPONSE: return "slice response register (edge 5)";
        default: return "strip response register (edge 6)";
      endcase
    endfunction

    // A place is slice * 2 + lane, or the half of the strip at edge 6.
    static function string place_name(int stage, int place);
      if (stage == STRIP_RESPONSE)
        return $sformatf("strip half %0d (slices %0d and %0d)", place, 2 * place, 2 * place + 1);
      return $sformatf("slice %0d lane %s", place / 2, place % 2 == 0 ? "A" : "B");
    endfunction

    static function void post(int stage, int place, logic valid, logic [STREAM_WIDTH-1:0] stream);
      int other;
      if (valid !== 1'b1)
        return;
      if ($isunknown(stream)) begin
        fail($sformatf("stream rule: %s holds a valid op of unknown stream in %s", stage_name(stage),
                       place_name(stage, place)));
        return;
      end
      if (posted_at[stage] != $realtime) begin
        posted_at[stage] = $realtime;
        count[stage] = 0;
      end

      // The engines share the stream arbiter, which also offers one op a cycle.
      for (int index = 0; index < count[stage]; index++) begin
        other = streams[stage][index];
        if (other == int'(stream))
          fail($sformatf("stream rule: %s holds two ops of stream %0d (%s), in %s and %s", stage_name(stage),
                         stream, stream_name(stream), place_name(stage, places[stage][index]),
                         place_name(stage, place)));
        else if (other >= NUM_SLOTS && stream >= NUM_SLOTS)
          fail($sformatf("stream rule: %s holds two ops of the stream arbiter, stream %0d (%s) in %s and stream %0d (%s) in %s",
                         stage_name(stage), other, stream_name(other), place_name(stage, places[stage][index]),
                         stream, stream_name(stream), place_name(stage, place)));
      end

      streams[stage][count[stage]] = int'(stream);
      places[stage][count[stage]] = place;
      count[stage]++;
    endfunction

    // Checked once, at the first edge after reset.
    static function void check_monitors();
      $display("stream rule: monitors bound in %0d crossbar, %0d pointer loops, %0d response stages and %0d response crossbar",
               crossbars, loops, responses, strips);
      if (crossbars != 1 || loops != NUM_SLICES || responses != NUM_SLICES || strips != 1)
        fail($sformatf("stream rule: monitors bound in %0d crossbar, %0d pointer loops, %0d response stages and %0d response crossbar, expected 1, %0d, %0d and 1",
                       crossbars, loops, responses, strips, NUM_SLICES, NUM_SLICES));
    endfunction
  endclass

  // The slice's number is the digit after u_slice in the instance path.
  function automatic int slice_of(string path);
    for (int index = 0; index + 7 < path.len(); index++)
      if (path.substr(index, index + 6) == "u_slice")
        return int'(path.getc(index + 7)) - 48;
    return -1;
  endfunction
endpackage

module crossbar_stream_monitor
  import lsu_pkg::*;
  import stream_rule::*;
(
  input logic                                    clk,
  input logic                                    rst_n,
  input logic [NUM_SLICES-1:0]                   lane_a_valid,
  input logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0] lane_a_stream,
  input logic [NUM_SLICES-1:0]                   lane_b_valid,
  input logic [NUM_SLICES-1:0][STREAM_WIDTH-1:0] lane_b_stream
);
  bit reset_seen = 0;
  bit checked_monitors = 0;

  initial
    stage_ops::crossbars++;

  // Registers hold random values until the first reset.
  always @(posedge clk) begin
    if (reset_seen) begin
      if (!checked_monitors)
        stage_ops::check_monitors();
      checked_monitors = 1;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        stage_ops::post(CROSSBAR_LANE, 2 * slice, lane_a_valid[slice], lane_a_stream[slice]);
        stage_ops::post(CROSSBAR_LANE, 2 * slice + 1, lane_b_valid[slice], lane_b_stream[slice]);
      end
    end
    reset_seen |= rst_n === 1'b0;
  end
endmodule

module loop_stream_monitor
  import lsu_pkg::*;
  import stream_rule::*;
(
  input logic                    clk_core,
  input logic                    rst_core_n,
  input logic                    lane_a_valid,
  input logic [STREAM_WIDTH-1:0] lane_a_stream,
  input logic                    lane_b_valid,
  input logic [STREAM_WIDTH-1:0] lane_b_stream,
  input logic                    res_a_valid,
  input logic [STREAM_WIDTH-1:0] res_a_stream,
  input logic                    res_b_valid,
  input logic [STREAM_WIDTH-1:0] res_b_stream
);
  int slice = -1;
  bit reset_seen = 0;

  initial begin
    slice = slice_of($sformatf("%m"));
    if (slice >= 0 && slice < NUM_SLICES)
      stage_ops::loops++;
    else
      slice = -1;
  end

  always @(posedge clk_core) begin
    if (reset_seen && slice >= 0) begin
      stage_ops::post(SLICE_LANE, 2 * slice, lane_a_valid, lane_a_stream);
      stage_ops::post(SLICE_LANE, 2 * slice + 1, lane_b_valid, lane_b_stream);
      stage_ops::post(RESOLUTION, 2 * slice, res_a_valid, res_a_stream);
      stage_ops::post(RESOLUTION, 2 * slice + 1, res_b_valid, res_b_stream);
    end
    reset_seen |= rst_core_n === 1'b0;
  end
endmodule

module response_stream_monitor
  import lsu_pkg::*;
  import stream_rule::*;
(
  input logic                    clk_core,
  input logic                    rst_core_n,
  input logic                    command_a_valid,
  input logic [STREAM_WIDTH-1:0] command_a_stream,
  input logic                    command_b_valid,
  input logic [STREAM_WIDTH-1:0] command_b_stream,
  input logic                    read_a_valid,
  input logic [STREAM_WIDTH-1:0] read_a_stream,
  input logic                    read_b_valid,
  input logic [STREAM_WIDTH-1:0] read_b_stream,
  input logic                    rsp_a_valid,
  input logic [STREAM_WIDTH-1:0] rsp_a_stream,
  input logic                    rsp_b_valid,
  input logic [STREAM_WIDTH-1:0] rsp_b_stream
);
  int slice = -1;
  bit reset_seen = 0;

  initial begin
    slice = slice_of($sformatf("%m"));
    if (slice >= 0 && slice < NUM_SLICES)
      stage_ops::responses++;
    else
      slice = -1;
  end

  always @(posedge clk_core) begin
    if (reset_seen && slice >= 0) begin
      stage_ops::post(RESPONSE_COMMAND, 2 * slice, command_a_valid, command_a_stream);
      stage_ops::post(RESPONSE_COMMAND, 2 * slice + 1, command_b_valid, command_b_stream);
      stage_ops::post(RESPONSE_READ, 2 * slice, read_a_valid, read_a_stream);
      stage_ops::post(RESPONSE_READ, 2 * slice + 1, read_b_valid, read_b_stream);
      stage_ops::post(SLICE_RESPONSE, 2 * slice, rsp_a_valid, rsp_a_stream);
      stage_ops::post(SLICE_RESPONSE, 2 * slice + 1, rsp_b_valid, rsp_b_stream);
    end
    reset_seen |= rst_core_n === 1'b0;
  end
endmodule

// A slot's bus carries its own stream, and the stream arbiter's bus the
// engine of its response.
module strip_stream_monitor
  import lsu_pkg::*;
  import stream_rule::*;
(
  input logic                                       clk,
  input logic                                       rst_n,
  input logic [1:0][NUM_REQUESTERS-1:0]             bus_valid,
  input logic [1:0][$clog2(NUM_ENGINES)-1:0]        bus_engine
);
  bit reset_seen = 0;

  initial
    stage_ops::strips++;

  always @(posedge clk) begin
    if (reset_seen)
      for (int half = 0; half < 2; half++) begin
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          stage_ops::post(STRIP_RESPONSE, half, bus_valid[half][slot], STREAM_WIDTH'(slot));
        stage_ops::post(STRIP_RESPONSE, half, bus_valid[half][NUM_SLOTS],
                        STREAM_WIDTH'(NUM_SLOTS) + STREAM_WIDTH'(bus_engine[half]));
      end
    reset_seen |= rst_n === 1'b0;
  end
endmodule

bind xbar_request crossbar_stream_monitor u_stream_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .lane_a_valid  (lane_a_valid),
  .lane_a_stream (lane_a_stream),
  .lane_b_valid  (lane_b_valid),
  .lane_b_stream (lane_b_stream)
);

bind pointer_loop loop_stream_monitor u_stream_monitor (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .lane_a_valid  (lane_a_valid),
  .lane_a_stream (lane_a_stream),
  .lane_b_valid  (lane_b_valid),
  .lane_b_stream (lane_b_stream),
  .res_a_valid   (res_a_valid),
  .res_a_stream  (res_a_stream),
  .res_b_valid   (res_b_valid),
  .res_b_stream  (res_b_stream)
);

bind response_stage response_stream_monitor u_stream_monitor (
  .clk_core         (clk_core),
  .rst_core_n       (rst_core_n),
  .command_a_valid  (command_a_valid),
  .command_a_stream (command_a_stream),
  .command_b_valid  (command_b_valid),
  .command_b_stream (command_b_stream),
  .read_a_valid     (read_a_valid),
  .read_a_stream    (read_a_stream),
  .read_b_valid     (read_b_valid),
  .read_b_stream    (read_b_stream),
  .rsp_a_valid      (rsp_a_valid),
  .rsp_a_stream     (rsp_a_stream),
  .rsp_b_valid      (rsp_b_valid),
  .rsp_b_stream     (rsp_b_stream)
);

bind xbar_response strip_stream_monitor u_stream_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .bus_valid  (bus_valid),
  .bus_engine (bus_engine)
);
