// Stream engine that moves lines between its fabric regions and one queue.
module stream_engine
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // REGISTERS
  input  logic                         write_control,
  input  logic                         write_queue,
  input  logic                         write_count,
  input  logic [31:0]                  write_data,
  output logic [31:0]                  control_value,
  output logic [31:0]                  queue_value,
  output logic [31:0]                  count_value,
  output logic [31:0]                  status_value,

  // ISSUE
  output logic                         issue_want,
  output logic                         issue_push,
  output logic [QUEUE_WIDTH-1:0]       issue_queue,
  output logic [EPOCH_WIDTH-1:0]       issue_epoch,
  output logic [TAG_WIDTH-1:0]         issue_tag,
  input  logic                         issue_taken,
  output logic                         replay,

  // RESOLUTION
  input  logic                         resolution_valid,
  input  logic                         resolution_reject,
  input  logic [EPOCH_WIDTH-1:0]       resolution_epoch,
  input  logic [TAG_WIDTH-1:0]         resolution_tag,

  // INGRESS REGION
  output logic                         ingress_room,
  output logic                         ingress_room_next,  // room in the next cycle
  output logic [TAG_WIDTH-1:0]         ingress_fill,
  input  logic                         ingress_written,

  // EGRESS REGION
  input  logic                         response_valid,
  output logic                         egress_ready,
  output logic [TAG_WIDTH-1:0]         egress_slot,
  output logic                         egress_last,
  input  logic                         egress_sent,
  input  logic                         egress_held        // a line of this engine not yet taken by fab_out
);

  localparam int SLOT_WIDTH = $clog2(REGION_LINES);
  localparam int POINTER_WIDTH = SLOT_WIDTH + 1;     // lap bit on top
  localparam int LINE_COUNT_WIDTH = 16;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [LINE_COUNT_WIDTH-1:0] line_count_t;

  function automatic logic ring_full(input pointer_t head, input pointer_t tail);
    return (head[SLOT_WIDTH-1:0] == tail[SLOT_WIDTH-1:0]) & (head[SLOT_WIDTH] != tail[SLOT_WIDTH]);
  endfunction

  function automatic logic missing_queue(input logic [QUEUE_WIDTH-1:0] queue);
    return 32'(queue) >= NUM_QUEUES;
  endfunction

  // CONFIGURATION
  logic                   enable;
  logic                   direction;          // 0 fabric to queue, 1 queue to fabric
  logic                   running_direction;  // direction latched at the start
  logic [QUEUE_WIDTH-1:0] queue;
  line_count_t            count;              // 0 runs until disabled
  logic                   bad_queue;
  logic                   done;
  line_count_t            moved;
  line_count_t            issued;
  logic                   busy;

  // REGION RINGS
  pointer_t ingress_fill_pointer;
  pointer_t ingress_issue_pointer;
  pointer_t ingress_retire_pointer;
  pointer_t egress_issue_pointer;
  pointer_t egress_resolve_pointer;
  pointer_t egress_arrive_pointer;
  pointer_t egress_send_pointer;

  // STREAM STATE
  logic                   probe;              // one op in flight after a repeated rejection
  logic                   replay_tag_valid;
  logic [TAG_WIDTH-1:0]   replay_tag;
  logic                   last_valid;
  logic [TAG_WIDTH-1:0]   last_tag;

  // ACTIVE RING
  pointer_t issue_pointer;
  pointer_t resolve_pointer;

  assign issue_pointer = running_direction ? egress_issue_pointer : ingress_issue_pointer;
  assign resolve_pointer = running_direction ? egress_resolve_pointer : ingress_retire_pointer;

  // RESOLUTION DECODE
  logic resolution_current;
  logic resolved;
  logic repeated_reject;
  logic last_line;

  assign resolution_current = resolution_valid & (resolution_epoch == issue_epoch);
  assign replay = resolution_current & resolution_reject;
  assign resolved = resolution_current & ~resolution_reject;
  assign repeated_reject = replay & replay_tag_valid & (resolution_tag == replay_tag);
  assign last_line = (count != '0) & (moved + 1'b1 == count);

  // ISSUE
  logic budget;
  logic probe_clear;
  logic line_available;
  logic issue;

  assign budget = (count == '0) | (issued != count);
  assign probe_clear = ~probe | (issue_pointer == resolve_pointer);
  assign line_available = running_direction ? ~ring_full(egress_issue_pointer, egress_send_pointer)
                                            : ingress_issue_pointer != ingress_fill_pointer;
  assign issue_want = enable & budget & probe_clear & line_available;
  assign issue_push = ~running_direction;
  assign issue_queue = queue;
  assign issue_tag = issue_pointer[SLOT_WIDTH-1:0];
  assign issue = issue_taken & ~replay;

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      direction <= 1'b0;
      queue <= '0;
      count <= '0;
      bad_queue <= 1'b0;
    end else begin
      if (write_control) begin
        if (!enable) begin
          direction <= write_data[1];
          if (write_data[0]) begin
            enable <= ~missing_queue(queue);
            bad_queue <= missing_queue(queue);
          end
        end else if (!write_data[0]) begin
          enable <= 1'b0;
        end
      end
      if (write_queue && !enable) begin
        queue <= write_data[QUEUE_WIDTH-1:0];
      end
      if (write_count && !enable) begin
        count <= write_data[LINE_COUNT_WIDTH-1:0];
      end
    end
  end

  logic start;

  assign start = write_control & ~enable & write_data[0] & ~missing_queue(queue);

  // PROGRESS
  // Issue and resolutions follow the direction of the start, so a direction
  // written while ops of the last start are still in flight does not mix up
  // the two rings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_direction <= 1'b0;
    end else if (start) begin
      running_direction <= write_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      moved <= '0;
      issued <= '0;
    end else if (start) begin
      done <= 1'b0;
      moved <= '0;
      issued <= '0;
    end else begin
      if (resolved) begin
        moved <= moved + 1'b1;
        if (last_line) begin
          done <= 1'b1;
        end
      end
      if (replay) begin
        issued <= moved;
      end else if (issue) begin
        issued <= issued + 1'b1;
      end
    end
  end

  // EPOCH AND PROBE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_epoch <= '0;
      probe <= 1'b0;
      replay_tag_valid <= 1'b0;
      replay_tag <= '0;
    end else begin
      if (replay) begin
        issue_epoch <= issue_epoch + 1'b1;
        replay_tag_valid <= 1'b1;
        replay_tag <= resolution_tag;
      end else if (resolved && resolution_tag == replay_tag) begin
        replay_tag_valid <= 1'b0;
      end
      if (repeated_reject) begin
        probe <= 1'b1;
      end else if (resolved) begin
        probe <= 1'b0;
      end
    end
  end

  // INGRESS RING
  // A rejection is always for the oldest unresolved op, so the replay
  // starts again at the resolve pointer.
  logic     ingress_retired;
  pointer_t ingress_fill_next;
  pointer_t ingress_retire_next;
  pointer_t ingress_retire_after;

  assign ingress_retired = resolved & ~running_direction;
  assign ingress_fill_next = ingress_fill_pointer + pointer_t'(ingress_written);
  assign ingress_retire_after = ingress_retire_pointer + 1'b1;
  assign ingress_retire_next = ingress_retired ? ingress_retire_after : ingress_retire_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_fill_pointer <= '0;
      ingress_issue_pointer <= '0;
      ingress_retire_pointer <= '0;
    end else begin
      ingress_fill_pointer <= ingress_fill_next;
      ingress_retire_pointer <= ingress_retire_next;
      if (!running_direction) begin
        if (replay) begin
          ingress_issue_pointer <= ingress_retire_pointer;
        end else if (issue) begin
          ingress_issue_pointer <= ingress_issue_pointer + 1'b1;
        end
      end
    end
  end

  assign ingress_room = ~ring_full(ingress_fill_pointer, ingress_retire_pointer);
  // The resolution comes late, so it only selects the next cycle's room.
  assign ingress_room_next = ingress_retired ? ~ring_full(ingress_fill_next, ingress_retire_after)
                                             : ~ring_full(ingress_fill_next, ingress_retire_pointer);
  assign ingress_fill = ingress_fill_pointer[SLOT_WIDTH-1:0];

  // EGRESS RING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_issue_pointer <= '0;
      egress_resolve_pointer <= '0;
      egress_arrive_pointer <= '0;
      egress_send_pointer <= '0;
    end else begin
      if (running_direction) begin
        if (replay) begin
          egress_issue_pointer <= egress_resolve_pointer;
        end else if (issue) begin
          egress_issue_pointer <= egress_issue_pointer + 1'b1;
        end
        if (resolved) begin
          egress_resolve_pointer <= egress_resolve_pointer + 1'b1;
        end
      end
      if (response_valid) begin
        egress_arrive_pointer <= egress_arrive_pointer + 1'b1;
      end
      if (egress_sent) begin
        egress_send_pointer <= egress_send_pointer + 1'b1;
      end
    end
  end

  assign egress_ready = egress_arrive_pointer != egress_send_pointer;
  assign egress_slot = egress_send_pointer[SLOT_WIDTH-1:0];

  // LAST LINE OF A COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_tag <= '0;
    end else if (resolved && last_line && running_direction) begin
      last_valid <= 1'b1;
      last_tag <= resolution_tag;
    end else if (egress_sent && egress_last) begin
      last_valid <= 1'b0;
    end
  end

  assign egress_last = last_valid & (egress_slot == last_tag);

  // STATUS
  assign busy = (enable & ~done)
              | (egress_issue_pointer != egress_send_pointer)
              | egress_held
              | (ingress_issue_pointer != ingress_retire_pointer);
  assign control_value = {30'd0, direction, enable};
  assign queue_value = 32'(queue);
  assign count_value = 32'(count);
  assign status_value = {13'd0, bad_queue, done, busy, moved};

endmodule
