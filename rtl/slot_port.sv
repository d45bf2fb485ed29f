// Vector slot port with its input register, op window, replay and in-order responses.
module slot_port
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // SLOT REQUEST
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [1:0]                   req_op,
  input  logic [QUEUE_WIDTH-1:0]       req_queue,
  input  logic [DATA_WIDTH-1:0]        req_data,

  // SLOT RESPONSE
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic                         rsp_hit,
  output logic [DATA_WIDTH-1:0]        rsp_data,

  // CROSSBAR REQUEST
  output logic                         issue_valid,
  output logic [NUM_SLICES-1:0]        issue_slice,
  output logic [1:0]                   issue_op,
  output logic [LOCAL_QUEUE_WIDTH-1:0] issue_queue,
  output logic [EPOCH_WIDTH-1:0]       issue_epoch,
  output logic [TAG_WIDTH-1:0]         issue_tag,
  output logic [DATA_WIDTH-1:0]        issue_data,
  input  logic                         issue_grant,

  // RESOLUTION
  input  logic                         resolution_valid,
  input  logic                         resolution_reject,
  input  logic [EPOCH_WIDTH-1:0]       resolution_epoch,
  input  logic [TAG_WIDTH-1:0]         resolution_tag,

  // RESPONSE
  input  logic                         response_valid,
  input  logic                         response_hit,
  input  logic [DATA_WIDTH-1:0]        response_data,

  output logic                         dropped_push
);

  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);
  localparam int OCCUPANCY_WIDTH = $clog2(WINDOW_DEPTH + 1);

  typedef logic [WINDOW_DEPTH-1:0] entry_set_t;
  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic logic missing_queue(input logic [QUEUE_WIDTH-1:0] queue);
    return 32'(queue) >= NUM_QUEUES;
  endfunction

  // WINDOW STORAGE
  // Entries are freed out of order, a push at its resolution and a pop when
  // its response is taken, so the order of the live entries is kept apart
  // in an age matrix.
  logic [1:0]             entry_op    [WINDOW_DEPTH];
  logic [QUEUE_WIDTH-1:0] entry_queue [WINDOW_DEPTH];
  logic [DATA_WIDTH-1:0]  entry_data  [WINDOW_DEPTH];   // push line, then pop response
  entry_set_t             entry_live;                    // accepted and not yet done
  entry_set_t             entry_loaded;                  // taken into the input register
  entry_set_t             entry_answered;                // response held in entry_data
  entry_set_t             entry_offered;                 // response in the output register
  entry_set_t             entry_hit;
  entry_set_t             entry_pop;

  // Only i < j is stored: older_than[i][j] is set when entry i is older than j.
  typedef logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] age_t;

  logic older_than [WINDOW_DEPTH][WINDOW_DEPTH];
  age_t age;                                             // age[i][j]: entry i is older than j

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      entry_pop[i] = entry_op[i] != OP_PUSH;
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (i < j) begin
          age[i][j] = older_than[i][j];
        end else if (i > j) begin
          age[i][j] = ~older_than[j][i];
        end else begin
          age[i][j] = 1'b0;
        end
      end
    end
  end

  function automatic entry_set_t oldest(input entry_set_t candidates, input age_t order);
    entry_set_t selected;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        blocked = blocked | (candidates[j] & order[j][i]);
      end
      selected[i] = candidates[i] & ~blocked;
    end
    return selected;
  endfunction

  function automatic index_t index_of(input entry_set_t one_hot);
    index_t index;
    index = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (one_hot[i]) begin
        index = index | index_t'(i);
      end
    end
    return index;
  endfunction

  // STREAM STATE
  logic [EPOCH_WIDTH-1:0]     epoch;
  logic                       probe;            // one op in flight after a repeated rejection
  logic                       probe_waiting;
  logic                       replay_tag_valid;
  index_t                     replay_tag;
  logic [OCCUPANCY_WIDTH-1:0] window_count;

  // ACCEPT
  // A push to a missing queue is dropped and takes no entry.
  entry_set_t allocate_entry;
  index_t     allocate_index;
  logic       accept;
  logic       accept_push;
  logic       accept_missing;
  logic       allocate;

  always_comb begin
    allocate_entry = '0;
    for (int i = WINDOW_DEPTH - 1; i >= 0; i--) begin
      if (!entry_live[i]) begin
        allocate_entry = entry_set_t'(1) << i;
      end
    end
  end

  assign allocate_index = index_of(allocate_entry);
  assign accept = req_valid & req_ready;
  assign accept_push = req_op == OP_PUSH;
  assign accept_missing = missing_queue(req_queue);
  assign allocate = accept & ~(accept_push & accept_missing);

  // RESOLUTION DECODE
  logic       resolution_current;
  logic       replay;
  logic       resolved;
  index_t     resolution_index;
  entry_set_t resolution_entry;
  entry_set_t replay_entries;       // the rejected op and every younger one
  logic       repeated_reject;

  assign resolution_current = resolution_valid & (resolution_epoch == epoch);
  assign replay = resolution_current & resolution_reject;
  assign resolved = resolution_current & ~resolution_reject;
  assign resolution_index = resolution_tag[INDEX_WIDTH-1:0];
  assign resolution_entry = entry_set_t'(1) << resolution_index;
  assign repeated_reject = replay & replay_tag_valid & (resolution_index == replay_tag);

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      replay_entries[i] = resolution_entry[i];
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        replay_entries[i] = replay_entries[i] | (resolution_entry[j] & age[j][i]);
      end
    end
  end

  // INPUT REGISTER SOURCE
  entry_set_t             load_candidates;
  entry_set_t             load_entry;
  logic                   backlog;
  logic [1:0]             source_op;
  logic [QUEUE_WIDTH-1:0] source_queue;
  logic [DATA_WIDTH-1:0]  source_data;
  index_t                 source_index;
  logic                   may_load;
  logic                   load_ready;
  logic                   input_free;
  logic                   load;

  assign load_candidates = entry_live & ~entry_loaded;
  assign load_entry = oldest(load_candidates, age);
  assign backlog = load_candidates != '0;

  always_comb begin
    source_op = '0;
    source_queue = '0;
    source_data = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (load_entry[i]) begin
        source_op = source_op | entry_op[i];
        source_queue = source_queue | entry_queue[i];
        source_data = source_data | entry_data[i];
      end
    end
    if (!backlog) begin
      source_op = req_op;
      source_queue = req_queue;
      source_data = req_data;
    end
  end

  assign source_index = backlog ? index_of(load_entry) : allocate_index;
  assign may_load = ~probe | (~probe_waiting & ~issue_valid);
  assign load_ready = may_load & (backlog | allocate);

  // The crossbar grant comes back late in the cycle across the strip, so it
  // only selects between holding the input register and loading it.
  assign input_free = ~issue_valid | issue_grant;
  assign load = input_free & load_ready & ~replay;

  // INPUT REGISTER
  // An op that loses the crossbar stays here and is offered again with the
  // same epoch, so nothing younger of this stream is issued before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (replay) begin
      issue_valid <= 1'b0;
    end else if (input_free) begin
      issue_valid <= load_ready & ~missing_queue(source_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (input_free) begin
      issue_op <= source_op;
      issue_queue <= source_queue[QUEUE_WIDTH-1:2];
      issue_slice <= NUM_SLICES'(1) << source_queue[1:0];
      issue_tag <= TAG_WIDTH'(source_index);
      issue_data <= source_data;
    end
  end

  assign issue_epoch = epoch;

  // EPOCH AND PROBE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      probe <= 1'b0;
      probe_waiting <= 1'b0;
      replay_tag_valid <= 1'b0;
      replay_tag <= '0;
    end else begin
      if (replay) begin
        epoch <= epoch + 1'b1;
        replay_tag_valid <= 1'b1;
        replay_tag <= resolution_index;
      end else if (resolved && resolution_index == replay_tag) begin
        replay_tag_valid <= 1'b0;
      end

      if (repeated_reject) begin
        probe <= 1'b1;
      end else if (resolved) begin
        probe <= 1'b0;
      end

      if (resolution_current) begin
        probe_waiting <= 1'b0;
      end else if (probe && issue_valid && issue_grant) begin
        probe_waiting <= 1'b1;
      end
    end
  end

  // RESPONSE ORDER
  // Pops are answered in the order in which they took effect, so the
  // response on the late bus always belongs to the oldest unanswered pop and
  // is written without a tag compare. The oldest pop not yet offered is
  // either answered or is that same pop.
  entry_set_t answer_entry;
  entry_set_t output_candidates;
  entry_set_t output_entry;
  logic       output_from_entry;
  logic       output_direct;
  logic       candidate_valid;
  logic       candidate_hit;
  logic       output_load;
  logic       output_taken;

  assign answer_entry = oldest(entry_live & entry_pop & ~entry_answered, age);
  assign output_candidates = entry_live & entry_pop & ~entry_offered;
  assign output_entry = oldest(output_candidates, age);
  assign output_from_entry = (output_entry & entry_answered) != '0;
  assign output_direct = (output_candidates != '0) & ~output_from_entry & response_valid;
  assign candidate_valid = output_from_entry | output_direct;
  assign candidate_hit = output_from_entry ? ((output_entry & entry_hit) != '0) : response_hit;

  // The output register takes rsp_ready only as its load select.
  assign output_load = ~rsp_valid | rsp_ready;
  assign output_taken = rsp_valid & rsp_ready;

  // OUTPUT REGISTER
  logic [DATA_WIDTH-1:0] entry_response;
  entry_set_t            offered_entry;     // entry whose response is offered
  entry_set_t            taken_entry;       // freed at this edge

  assign taken_entry = output_taken ? offered_entry : '0;

  always_comb begin
    entry_response = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (output_entry[i]) begin
        entry_response = entry_response | entry_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_data <= '0;
      offered_entry <= '0;
    end else begin
      if (output_load) begin
        rsp_valid <= candidate_valid;
        rsp_hit <= candidate_valid & candidate_hit;
        offered_entry <= candidate_valid ? output_entry : '0;
        if (candidate_valid && candidate_hit) begin
          rsp_data <= output_from_entry ? entry_response : response_data;
        end else begin
          rsp_data <= '0;
        end
      end
    end
  end

  // OCCUPANCY AND READY
  // The accept, the resolution and the response take arrive late in the
  // cycle, so each only selects between counts worked out from registers.
  // Any entry freed at this edge leaves room, since an accept needs
  // req_ready and so a window that is not full.
  entry_set_t                 push_freed;
  logic                       push_free;
  logic [1:0]                 freed_count;
  logic [OCCUPANCY_WIDTH-1:0] count_less_one;
  logic [OCCUPANCY_WIDTH-1:0] count_less_two;
  logic [OCCUPANCY_WIDTH-1:0] count_grown;
  logic [OCCUPANCY_WIDTH-1:0] count_after_free;

  assign push_freed = resolved ? (resolution_entry & ~entry_pop) : '0;
  assign push_free = push_freed != '0;
  assign freed_count = 2'(push_free) + 2'(output_taken);
  assign count_less_one = window_count - 1'b1;
  assign count_less_two = window_count - OCCUPANCY_WIDTH'(2);
  assign count_grown = window_count + 1'b1;

  always_comb begin
    case (freed_count)
      2'd0:    count_after_free = allocate ? count_grown : window_count;
      2'd1:    count_after_free = allocate ? window_count : count_less_one;
      default: count_after_free = allocate ? count_less_one : count_less_two;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      req_ready <= 1'b0;
      dropped_push <= 1'b0;
    end else begin
      window_count <= count_after_free;
      if (allocate) begin
        req_ready <= push_free | output_taken | (count_grown < OCCUPANCY_WIDTH'(WINDOW_DEPTH));
      end else begin
        req_ready <= push_free | output_taken | (window_count < OCCUPANCY_WIDTH'(WINDOW_DEPTH));
      end
      dropped_push <= accept & accept_push & accept_missing;
    end
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live <= '0;
    end else begin
      entry_live <= (entry_live & ~push_freed & ~taken_entry) | (allocate ? allocate_entry : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (allocate && allocate_entry[i]) begin
        entry_loaded[i] <= load & ~backlog;
        entry_answered[i] <= accept_missing;
        entry_offered[i] <= 1'b0;
        entry_hit[i] <= 1'b0;
      end else begin
        if (replay && replay_entries[i]) begin
          entry_loaded[i] <= 1'b0;
        end else if (load && load_entry[i]) begin
          entry_loaded[i] <= 1'b1;
        end
        if (response_valid && answer_entry[i]) begin
          entry_answered[i] <= 1'b1;
          entry_hit[i] <= response_hit;
        end
        if (output_load && candidate_valid && output_entry[i]) begin
          entry_offered[i] <= 1'b1;
        end
      end
    end
  end

  // ENTRY CONTENTS
  // Contents need no reset: every field is written when the entry is allocated.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (allocate && allocate_entry[i]) begin
        entry_op[i] <= req_op;
        entry_queue[i] <= req_queue;
        entry_data[i] <= req_data;
      end else if (response_valid && answer_entry[i]) begin
        entry_data[i] <= response_data;
      end
    end
  end

  // AGE MATRIX
  // A new entry is younger than every live one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = i + 1; j < WINDOW_DEPTH; j++) begin
        if (allocate && allocate_entry[j]) begin
          older_than[i][j] <= entry_live[i];
        end else if (allocate && allocate_entry[i]) begin
          older_than[i][j] <= 1'b0;
        end
      end
    end
  end

endmodule
