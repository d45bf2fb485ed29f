// Configuration, pointers and occupancy of the slice's queues.
module queue_state
  import lsu_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          rst_core_n,
  input  logic                                          scan_en,

  input  logic                                          lane_a_valid,
  input  logic                                          lane_a_push,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]                  lane_a_queue,
  input  logic                                          lane_b_valid,
  input  logic                                          lane_b_push,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]                  lane_b_queue,

  input  logic                                          write_a,
  input  logic [LINE_WIDTH-1:0]                         write_a_head,
  input  logic [LINE_WIDTH-1:0]                         write_a_tail,
  input  logic [COUNT_WIDTH-1:0]                        write_a_count,
  input  logic                                          write_b,
  input  logic [LINE_WIDTH-1:0]                         write_b_head,
  input  logic [LINE_WIDTH-1:0]                         write_b_tail,
  input  logic [COUNT_WIDTH-1:0]                        write_b_count,

  input  logic                                          config_write,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]                  config_queue,
  input  logic [LINE_WIDTH-1:0]                         config_base,
  input  logic [COUNT_WIDTH-1:0]                        config_size,

  output logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_base,
  output logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_size,
  output logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_last,
  output logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_head,
  output logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_tail,
  output logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_count
);

  // LAST LINE OF A NEW REGION
  logic [LINE_WIDTH-1:0] config_last;

  assign config_last = config_base + config_size[LINE_WIDTH-1:0] - LINE_WIDTH'(1);

  for (genvar queue = 0; queue < QUEUES_PER_SLICE; queue++) begin : g_queue
    localparam logic [LINE_WIDTH-1:0] RESET_BASE = LINE_WIDTH'(queue * QUEUE_LINES);
    localparam logic [LINE_WIDTH-1:0] RESET_LAST = LINE_WIDTH'(queue * QUEUE_LINES + QUEUE_LINES - 1);

    logic                   selected_a;
    logic                   selected_b;
    logic                   configured;
    logic                   written_a;
    logic                   written_b;
    logic                   enable_pointer;
    logic                   enable_tail;
    logic                   enable_config;
    logic                   clk_pointer;
    logic                   clk_tail;
    logic                   clk_config;
    logic                   clk_last;
    logic [LINE_WIDTH-1:0]  base;
    logic [COUNT_WIDTH-1:0] size;
    logic [LINE_WIDTH-1:0]  last;
    logic [LINE_WIDTH-1:0]  head;
    logic [LINE_WIDTH-1:0]  tail;
    logic [COUNT_WIDTH-1:0] count;

    assign selected_a = lane_a_queue == LOCAL_QUEUE_WIDTH'(queue);
    assign selected_b = lane_b_queue == LOCAL_QUEUE_WIDTH'(queue);
    assign configured = config_write & (config_queue == LOCAL_QUEUE_WIDTH'(queue));
    assign written_a = write_a & selected_a;
    assign written_b = write_b & selected_b;

    // GATE ENABLES
    // Decoded from the lane registers alone, so that the loop ends at flop D pins.
    // Every gate opens during reset, which acts through the gated clocks.
    assign enable_pointer = ~rst_core_n | configured | (lane_a_valid & selected_a) | (lane_b_valid & selected_b);
    assign enable_tail = ~rst_core_n | configured | (lane_a_valid & lane_a_push & selected_a) | (lane_b_valid & lane_b_push & selected_b);
    assign enable_config = ~rst_core_n | configured;

    clock_gate u_gate_pointer (
      .clk       (clk_core),
      .enable    (enable_pointer),
      .scan_en   (scan_en),
      .clk_gated (clk_pointer)
    );

    clock_gate u_gate_tail (
      .clk       (clk_core),
      .enable    (enable_tail),
      .scan_en   (scan_en),
      .clk_gated (clk_tail)
    );

    // The 28 configuration flops take two gates to stay within a fanout of 24.
    clock_gate u_gate_config (
      .clk       (clk_core),
      .enable    (enable_config),
      .scan_en   (scan_en),
      .clk_gated (clk_config)
    );

    clock_gate u_gate_last (
      .clk       (clk_core),
      .enable    (enable_config),
      .scan_en   (scan_en),
      .clk_gated (clk_last)
    );

    // HEAD AND COUNT
    // Lane B's result already holds lane A's update of a shared queue and takes priority.
    always_ff @(posedge clk_pointer) begin
      if (!rst_core_n) begin
        head <= RESET_BASE;
        count <= '0;
      end else if (written_b) begin
        head <= write_b_head;
        count <= write_b_count;
      end else if (written_a) begin
        head <= write_a_head;
        count <= write_a_count;
      end else if (configured) begin
        head <= config_base;
        count <= '0;
      end
    end

    // TAIL
    always_ff @(posedge clk_tail) begin
      if (!rst_core_n)
        tail <= RESET_BASE;
      else if (written_b)
        tail <= write_b_tail;
      else if (written_a)
        tail <= write_a_tail;
      else if (configured)
        tail <= config_base;
    end

    // CONFIGURATION
    // The flops load on every edge that these gates pass, which comes only with reset or a configuration write.
    always_ff @(posedge clk_config) begin
      if (!rst_core_n) begin
        base <= RESET_BASE;
        size <= COUNT_WIDTH'(QUEUE_LINES);
      end else begin
        base <= config_base;
        size <= config_size;
      end
    end

    always_ff @(posedge clk_last) begin
      if (!rst_core_n)
        last <= RESET_LAST;
      else
        last <= config_last;
    end

    assign queue_base[queue] = base;
    assign queue_size[queue] = size;
    assign queue_last[queue] = last;
    assign queue_head[queue] = head;
    assign queue_tail[queue] = tail;
    assign queue_count[queue] = count;
  end

endmodule
