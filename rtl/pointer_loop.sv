// One-cycle pointer loop of the two slice lanes, with bank grant, cancel and resolution.
module pointer_loop
  import lsu_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          rst_core_n,

  input  logic                                          lane_a_valid,
  input  logic [1:0]                                    lane_a_op,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]                  lane_a_queue,
  input  logic [STREAM_WIDTH-1:0]                       lane_a_stream,
  input  logic [EPOCH_WIDTH-1:0]                        lane_a_epoch,
  input  logic [TAG_WIDTH-1:0]                          lane_a_tag,
  input  logic                                          lane_b_valid,
  input  logic [1:0]                                    lane_b_op,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]                  lane_b_queue,
  input  logic [STREAM_WIDTH-1:0]                       lane_b_stream,
  input  logic [EPOCH_WIDTH-1:0]                        lane_b_epoch,
  input  logic [TAG_WIDTH-1:0]                          lane_b_tag,

  input  logic                                          drop_a,
  input  logic                                          drop_b,
  input  logic                                          cancel_a,
  input  logic                                          cancel_b,

  input  logic                                          config_write,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]                  config_queue,

  input  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_base,
  input  logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_size,
  input  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_last,
  input  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_head,
  input  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_tail,
  input  logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_count,

  input  logic [1:0]                                    buffer_valid,
  input  logic [1:0][LINE_WIDTH-2:0]                    buffer_row,

  output logic                                          write_a,
  output logic [LINE_WIDTH-1:0]                         write_a_head,
  output logic [LINE_WIDTH-1:0]                         write_a_tail,
  output logic [COUNT_WIDTH-1:0]                        write_a_count,
  output logic                                          write_b,
  output logic [LINE_WIDTH-1:0]                         write_b_head,
  output logic [LINE_WIDTH-1:0]                         write_b_tail,
  output logic [COUNT_WIDTH-1:0]                        write_b_count,

  output logic [1:0]                                    command_valid,
  output logic [1:0]                                    command_write,
  output logic [1:0][LINE_WIDTH-2:0]                    command_row,
  output logic [1:0]                                    command_from_a,
  output logic [1:0]                                    command_from_b,
  output logic [1:0]                                    buffer_load,
  output logic [1:0]                                    buffer_clear,
  output logic [LINE_WIDTH-2:0]                         buffer_load_row,

  output logic                                          respond_a,
  output logic                                          respond_a_hit,
  output logic                                          respond_a_bank,
  output logic                                          respond_a_from_buffer,
  output logic                                          respond_b,
  output logic                                          respond_b_hit,
  output logic                                          respond_b_bank,
  output logic                                          respond_b_from_buffer,
  output logic                                          respond_b_from_lane_a,

  output logic                                          res_a_valid,
  output logic                                          res_a_reject,
  output logic [STREAM_WIDTH-1:0]                       res_a_stream,
  output logic [EPOCH_WIDTH-1:0]                        res_a_epoch,
  output logic [TAG_WIDTH-1:0]                          res_a_tag,
  output logic                                          res_b_valid,
  output logic                                          res_b_reject,
  output logic [STREAM_WIDTH-1:0]                       res_b_stream,
  output logic [EPOCH_WIDTH-1:0]                        res_b_epoch,
  output logic [TAG_WIDTH-1:0]                          res_b_tag
);

  localparam int ROW_WIDTH = LINE_WIDTH - 1;

  function automatic logic [LINE_WIDTH-1:0] advance(
    input logic [LINE_WIDTH-1:0] line,
    input logic [LINE_WIDTH-1:0] base,
    input logic [LINE_WIDTH-1:0] last
  );
    return (line == last) ? base : line + LINE_WIDTH'(1);
  endfunction

  // Both compares look at the line before it moves, which keeps two steps as shallow as one.
  function automatic logic [LINE_WIDTH-1:0] advance_twice(
    input logic [LINE_WIDTH-1:0] line,
    input logic [LINE_WIDTH-1:0] base,
    input logic [LINE_WIDTH-1:0] last
  );
    if (line == last)
      return base + LINE_WIDTH'(1);
    else if (line + LINE_WIDTH'(1) == last)
      return base;
    else
      return line + LINE_WIDTH'(2);
  endfunction

  function automatic logic buffered(
    input logic [LINE_WIDTH-1:0]      line,
    input logic [1:0]                 valid,
    input logic [1:0][LINE_WIDTH-1:0] lines
  );
    return (valid[0] & (line == lines[0])) | (valid[1] & (line == lines[1]));
  endfunction

  // LANE DECODE
  logic a_live;
  logic a_push;
  logic a_predicated;
  logic a_configured;
  logic b_live;
  logic b_push;
  logic b_predicated;
  logic b_configured;
  logic same_queue;

  assign a_live = lane_a_valid & ~drop_a;
  assign a_push = lane_a_op == OP_PUSH;
  assign a_predicated = lane_a_op[1];
  assign a_configured = config_write & (config_queue == lane_a_queue);
  assign b_live = lane_b_valid & ~drop_b;
  assign b_push = lane_b_op == OP_PUSH;
  assign b_predicated = lane_b_op[1];
  assign b_configured = config_write & (config_queue == lane_b_queue);
  assign same_queue = lane_a_queue == lane_b_queue;

  // WRITE BUFFER LINES
  // A line that advances into a buffered line is found by comparing it with the line before.
  logic [1:0][LINE_WIDTH-1:0] buffer_line;
  logic [1:0][LINE_WIDTH-1:0] buffer_line_before;

  assign buffer_line[0] = {buffer_row[0], 1'b0};
  assign buffer_line[1] = {buffer_row[1], 1'b1};
  assign buffer_line_before[0] = buffer_line[0] - LINE_WIDTH'(1);
  assign buffer_line_before[1] = buffer_line[1] - LINE_WIDTH'(1);

  // QUEUE SELECT
  logic [LINE_WIDTH-1:0]  a_base;
  logic [COUNT_WIDTH-1:0] a_size;
  logic [LINE_WIDTH-1:0]  a_last;
  logic [LINE_WIDTH-1:0]  a_head;
  logic [LINE_WIDTH-1:0]  a_tail;
  logic [COUNT_WIDTH-1:0] a_count;
  logic [LINE_WIDTH-1:0]  b_base;
  logic [COUNT_WIDTH-1:0] b_size;
  logic [LINE_WIDTH-1:0]  b_last;
  logic [LINE_WIDTH-1:0]  b_head;
  logic [LINE_WIDTH-1:0]  b_tail;
  logic [COUNT_WIDTH-1:0] b_count;

  assign a_base = queue_base[lane_a_queue];
  assign a_size = queue_size[lane_a_queue];
  assign a_last = queue_last[lane_a_queue];
  assign a_head = queue_head[lane_a_queue];
  assign a_tail = queue_tail[lane_a_queue];
  assign a_count = queue_count[lane_a_queue];
  assign b_base = queue_base[lane_b_queue];
  assign b_size = queue_size[lane_b_queue];
  assign b_last = queue_last[lane_b_queue];
  assign b_head = queue_head[lane_b_queue];
  assign b_tail = queue_tail[lane_b_queue];
  assign b_count = queue_count[lane_b_queue];

  // LANE A
  logic                   a_ready;
  logic                   a_access;
  logic                   a_reject;
  logic [LINE_WIDTH-1:0]  a_line;
  logic                   a_hit;
  logic                   a_takes_port;
  logic [LINE_WIDTH-1:0]  a_head_next;
  logic [LINE_WIDTH-1:0]  a_tail_next;
  logic [COUNT_WIDTH-1:0] a_count_up;

  assign a_ready = a_push ? (a_count != a_size) : (a_count != '0);
  assign a_access = a_live & ~a_configured & a_ready;
  assign a_reject = a_live & (a_configured | (~a_ready & ~a_predicated));
  assign a_line = a_push ? a_tail : a_head;
  assign a_hit = buffered(a_line, buffer_valid, buffer_line);

  // A pop of a buffered line is served by bypass and leaves the port free.
  assign a_takes_port = a_push | ~a_hit;

  assign a_head_next = advance(a_head, a_base, a_last);
  assign a_tail_next = advance(a_tail, a_base, a_last);
  assign a_count_up = a_count + COUNT_WIDTH'(1);

  assign write_a_head = a_push ? a_head : a_head_next;
  assign write_a_tail = a_push ? a_tail_next : a_tail;
  assign write_a_count = a_push ? a_count_up : a_count - COUNT_WIDTH'(1);

  // LANE B CANDIDATES
  // Lane B is worked out three times side by side: on its own queue, after a push by lane A
  // to the same queue, and after a pop by lane A. Lane A's outcome picks one at the end.
  typedef struct packed {
    logic                   ready;
    logic [LINE_WIDTH-1:0]  line;
    logic                   hit;
    logic                   from_lane_a;
    logic [LINE_WIDTH-1:0]  head;
    logic [LINE_WIDTH-1:0]  tail;
    logic [COUNT_WIDTH-1:0] count;
  } candidate_t;

  candidate_t own;
  candidate_t after_push;
  candidate_t after_pop;

  always_comb begin
    own.ready = b_push ? (b_count != b_size) : (b_count != '0);
    own.line = b_push ? b_tail : b_head;
    own.hit = buffered(own.line, buffer_valid, buffer_line);
    own.from_lane_a = 1'b0;
    own.head = b_push ? b_head : advance(b_head, b_base, b_last);
    own.tail = b_push ? advance(b_tail, b_base, b_last) : b_tail;
    own.count = b_push ? b_count + COUNT_WIDTH'(1) : b_count - COUNT_WIDTH'(1);

    after_push.ready = b_push ? (a_count_up != a_size) : 1'b1;
    after_push.line = b_push ? a_tail_next : a_head;
    if (!b_push)
      after_push.hit = buffered(a_head, buffer_valid, buffer_line);
    else if (a_tail == a_last)
      after_push.hit = buffered(a_base, buffer_valid, buffer_line);
    else
      after_push.hit = buffered(a_tail, buffer_valid, buffer_line_before);
    after_push.from_lane_a = ~b_push & (a_count == '0);
    after_push.head = b_push ? a_head : a_head_next;
    after_push.tail = b_push ? advance_twice(a_tail, a_base, a_last) : a_tail_next;
    after_push.count = b_push ? a_count + COUNT_WIDTH'(2) : a_count;

    after_pop.ready = b_push ? 1'b1 : (a_count != COUNT_WIDTH'(1));
    after_pop.line = b_push ? a_tail : a_head_next;
    if (b_push)
      after_pop.hit = buffered(a_tail, buffer_valid, buffer_line);
    else if (a_head == a_last)
      after_pop.hit = buffered(a_base, buffer_valid, buffer_line);
    else
      after_pop.hit = buffered(a_head, buffer_valid, buffer_line_before);
    after_pop.from_lane_a = 1'b0;
    after_pop.head = b_push ? a_head_next : advance_twice(a_head, a_base, a_last);
    after_pop.tail = b_push ? a_tail_next : a_tail;
    after_pop.count = b_push ? a_count : a_count - COUNT_WIDTH'(2);
  end

  // A candidate is blocked when lane A takes the port of its bank and the write buffer
  // can neither take its push nor serve its pop.
  function automatic logic blocked(
    input logic       bank,
    input logic       hit,
    input logic       from_lane_a,
    input logic       push,
    input logic       port_taken,
    input logic       port_bank,
    input logic [1:0] valid
  );
    logic absorbed;
    absorbed = push ? (~valid[bank] | hit) : hit;
    return port_taken & (port_bank == bank) & ~absorbed & ~from_lane_a;
  endfunction

  logic own_blocked;
  logic after_push_blocked;
  logic after_pop_blocked;

  assign own_blocked = blocked(own.line[0], own.hit, own.from_lane_a, b_push, a_takes_port, a_line[0], buffer_valid);
  assign after_push_blocked = blocked(after_push.line[0], after_push.hit, after_push.from_lane_a, b_push, a_takes_port, a_line[0], buffer_valid);
  assign after_pop_blocked = blocked(after_pop.line[0], after_pop.hit, after_pop.from_lane_a, b_push, a_takes_port, a_line[0], buffer_valid);

  // LANE B
  logic       forward;
  candidate_t chosen;
  logic       chosen_blocked;
  logic       b_ready;
  logic       b_proceeds;
  logic       b_reject;
  logic       b_bank;

  assign forward = same_queue & a_access;

  always_comb begin
    if (!forward) begin
      chosen = own;
      chosen_blocked = a_access & own_blocked;
    end else if (a_push) begin
      chosen = after_push;
      chosen_blocked = after_push_blocked;
    end else begin
      chosen = after_pop;
      chosen_blocked = after_pop_blocked;
    end
  end

  assign b_ready = chosen.ready;
  assign b_proceeds = b_live & ~b_configured & b_ready & ~chosen_blocked;
  assign b_reject = b_live & ~b_proceeds & ~(~b_configured & ~b_ready & b_predicated);
  assign b_bank = chosen.line[0];

  assign write_b_head = chosen.head;
  assign write_b_tail = chosen.tail;
  assign write_b_count = chosen.count;

  // CANCEL
  // The cancels arrive late, so they only gate enables and valids from here on.
  // Lane B is lost with lane A when it used lane A's update.
  logic a_commit;
  logic b_kept;
  logic b_commit;

  assign a_commit = a_access & ~cancel_a;
  assign b_kept = ~cancel_b & ~(forward & cancel_a);
  assign b_commit = b_proceeds & b_kept;

  // STATE WRITE
  assign write_a = a_commit;
  assign write_b = b_commit;

  // BANK COMMANDS
  // Lane A first, then lane B, then the write buffer's drain.
  logic [ROW_WIDTH-1:0] a_row;
  logic [ROW_WIDTH-1:0] b_row;

  assign a_row = a_line[LINE_WIDTH-1:1];
  assign b_row = chosen.line[LINE_WIDTH-1:1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_command
    logic a_port;
    logic b_port;
    logic b_to_buffer;
    logic drain;

    assign a_port = a_access & (a_line[0] == 1'(bank)) & a_takes_port;
    assign b_port = b_proceeds & ~chosen.from_lane_a & (b_bank == 1'(bank)) & (b_push | ~chosen.hit) & ~a_port;
    assign b_to_buffer = b_proceeds & b_push & (b_bank == 1'(bank)) & a_port;
    assign drain = buffer_valid[bank] & ~a_port & ~b_port;

    assign command_valid[bank] = (a_port & a_commit) | (b_port & b_commit) | drain;
    assign command_write[bank] = a_port ? a_push : (b_port ? b_push : 1'b1);
    assign command_row[bank] = a_port ? a_row : (b_port ? b_row : buffer_row[bank]);
    assign command_from_a[bank] = a_port;
    assign command_from_b[bank] = b_port;

    // A push that takes the port to a buffered line leaves the buffer stale.
    assign buffer_load[bank] = b_to_buffer & b_commit;
    assign buffer_clear[bank] = drain | (a_port & a_push & a_hit & a_commit) | (b_port & b_push & chosen.hit & b_commit);
  end

  assign buffer_load_row = b_row;

  // RESPONSES
  assign respond_a = a_live & ~a_push & ~a_reject & ~cancel_a;
  assign respond_a_hit = a_access;
  assign respond_a_bank = a_line[0];
  assign respond_a_from_buffer = a_hit;
  assign respond_b = b_live & ~b_push & ~b_reject & b_kept;
  assign respond_b_hit = b_proceeds;
  assign respond_b_bank = b_bank;
  assign respond_b_from_buffer = chosen.hit;
  assign respond_b_from_lane_a = chosen.from_lane_a;

  // RESOLUTION REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      res_a_valid <= 1'b0;
      res_a_reject <= 1'b0;
      res_b_valid <= 1'b0;
      res_b_reject <= 1'b0;
    end else begin
      res_a_valid <= a_live & ~cancel_a;
      res_a_reject <= a_reject & ~cancel_a;
      res_b_valid <= b_live & ~cancel_b;
      res_b_reject <= (b_reject | (b_live & forward & cancel_a)) & ~cancel_b;
    end
  end

  always_ff @(posedge clk_core) begin
    res_a_stream <= lane_a_stream;
    res_a_epoch <= lane_a_epoch;
    res_a_tag <= lane_a_tag;
    res_b_stream <= lane_b_stream;
    res_b_epoch <= lane_b_epoch;
    res_b_tag <= lane_b_tag;
  end

endmodule
