// Reset test of a slice's netlist from unknown state.
module reset_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUES = 32;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 16;
  localparam logic [1:0] POP_PREDICATED = 2'd2;

  logic clk_core = 0;
  logic rst_core_n = 0;

  always #0.625 clk_core = ~clk_core;

  // LANE INPUTS
  logic       req_a_valid = 0;
  logic [4:0] req_a_queue = '0;
  logic [4:0] req_a_tag = '0;
  logic       req_b_valid = 0;
  logic [4:0] req_b_queue = '0;
  logic [4:0] req_b_tag = '0;

  // CONTROL OUTPUTS
  wire res_a_valid;
  wire res_a_reject;
  wire res_b_valid;
  wire res_b_reject;
  wire rsp_a_valid;
  wire rsp_a_hit;
  wire rsp_b_valid;
  wire rsp_b_hit;

  // Lane A carries stream 0 and lane B stream 1, both in epoch 0, which no
  // rejection has ended since reset. Cancels and the register bus are quiet.
  lsu_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .req_a_valid   (req_a_valid),
    .req_a_op      (POP_PREDICATED),
    .req_a_queue   (req_a_queue),
    .req_a_stream  (3'd0),
    .req_a_epoch   (2'd0),
    .req_a_tag     (req_a_tag),
    .req_a_data    ('0),
    .req_b_valid   (req_b_valid),
    .req_b_op      (POP_PREDICATED),
    .req_b_queue   (req_b_queue),
    .req_b_stream  (3'd1),
    .req_b_epoch   (2'd0),
    .req_b_tag     (req_b_tag),
    .req_b_data    ('0),
    .res_a_valid   (res_a_valid),
    .res_a_reject  (res_a_reject),
    .res_a_stream  (),
    .res_a_epoch   (),
    .res_a_tag     (),
    .res_b_valid   (res_b_valid),
    .res_b_reject  (res_b_reject),
    .res_b_stream  (),
    .res_b_epoch   (),
    .res_b_tag     (),
    .rsp_a_valid   (rsp_a_valid),
    .rsp_a_stream  (),
    .rsp_a_tag     (),
    .rsp_a_hit     (rsp_a_hit),
    .rsp_a_data    (),
    .rsp_b_valid   (rsp_b_valid),
    .rsp_b_stream  (),
    .rsp_b_tag     (),
    .rsp_b_hit     (rsp_b_hit),
    .rsp_b_data    (),
    .squash_valid  ('0),
    .squash_stream ('0),
    .squash_epoch  ('0),
    .csr_valid     (1'b0),
    .csr_write     (1'b0),
    .csr_queue     ('0),
    .csr_register  ('0),
    .csr_wdata     ('0),
    .csr_rdata_high(),
    .csr_rdata_low (),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // CHECKS
  // Valid bits must be known in every cycle, and reject and hit in every
  // cycle in which their valid is set.
  localparam int OUTPUTS = 4;
  string names [OUTPUTS] = '{"res_a_valid", "res_b_valid", "rsp_a_valid", "rsp_b_valid"};
  wire [OUTPUTS-1:0] valids = {rsp_b_valid, rsp_a_valid, res_b_valid, res_a_valid};
  wire [OUTPUTS-1:0] qualifiers = {rsp_b_hit, rsp_a_hit, res_b_reject, res_a_reject};
  string qualifier_names [OUTPUTS] = '{"res_a_reject", "res_b_reject", "rsp_a_hit", "rsp_b_hit"};

  bit checking = 0;
  int cycles;
  int unknown [OUTPUTS];
  int unknown_qualifier [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int responses;
  int hits;
  int rejects;

  always @(negedge clk_core) begin
    if (checking) begin
      cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(valids[index])) begin
          if (unknown[index] == 0)
            first_unknown[index] = $realtime;
          unknown[index]++;
        end else if (valids[index] && $isunknown(qualifiers[index])) begin
          if (unknown_qualifier[index] == 0)
            first_unknown[index] = $realtime;
          unknown_qualifier[index]++;
        end
      end
      responses += (rsp_a_valid === 1'b1) + (rsp_b_valid === 1'b1);
      hits += (rsp_a_valid === 1'b1 && rsp_a_hit !== 1'b0) + (rsp_b_valid === 1'b1 && rsp_b_hit !== 1'b0);
      rejects += (res_a_valid === 1'b1 && res_a_reject !== 1'b0) + (res_b_valid === 1'b1 && res_b_reject !== 1'b0);
    end
  end

  // SEQUENCE
  // Reset, idle, then one predicated pop of every queue on each lane. Every
  // queue is empty after reset, so each pop must come back with hit clear.
  initial begin
    int failed;

    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    checking = 1;
    repeat (IDLE_CYCLES) @(negedge clk_core);

    for (int queue = 0; queue < QUEUES; queue++) begin
      req_a_valid = 1;
      req_a_queue = 5'(queue);
      req_a_tag = 5'(queue);
      req_b_valid = 1;
      req_b_queue = 5'((queue + QUEUES / 2) % QUEUES);
      req_b_tag = 5'(queue);
      @(negedge clk_core);
    end
    req_a_valid = 0;
    req_b_valid = 0;
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    checking = 0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, the first at %0.3f ns",
                 names[index], unknown[index], cycles, first_unknown[index]);
        failed++;
      end else if (unknown_qualifier[index] != 0) begin
        $display("FAIL %s: unknown in %0d cycles with %s set, the first at %0.3f ns",
                 qualifier_names[index], unknown_qualifier[index], names[index], first_unknown[index]);
        failed++;
      end else
        $display("ok   %s: known in all %0d cycles after reset, %s known whenever it is set",
                 names[index], cycles, qualifier_names[index]);
    end
    if (responses != 2 * QUEUES || hits != 0 || rejects != 0) begin
      $display("FAIL predicated pops of all %0d queues on both lanes: %0d responses, %0d not clear of hit, %0d rejections",
               QUEUES, responses, hits, rejects);
      failed++;
    end else
      $display("ok   predicated pops of all %0d queues on both lanes: %0d responses, all with hit clear",
               QUEUES, responses);
    if (failed)
      $error("reset: %0d checks failed", failed);
    $finish;
  end

endmodule
