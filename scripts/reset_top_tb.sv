// Reset test of the top's netlist from unknown state.
module reset_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;        // of clk_cfg, both resets asserted
  localparam int IDLE_CYCLES = 500;       // of clk_core, checked after release

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  always #0.625 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #5 clk_cfg = ~clk_cfg;
  end

  // CONTROL OUTPUTS
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire       fab_in_tready;
  wire       fab_out_tvalid;
  wire       cfg_ack;

  // Slots and the fabric offer nothing and accept everything. The register
  // port is quiet and scan is off.
  alnair_lsu dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .slot0_req_valid (1'b0),
    .slot0_req_ready (req_ready[0]),
    .slot0_req_op    ('0),
    .slot0_req_queue ('0),
    .slot0_req_data  ('0),
    .slot0_rsp_valid (rsp_valid[0]),
    .slot0_rsp_ready (1'b1),
    .slot0_rsp_hit   (),
    .slot0_rsp_data  (),
    .slot1_req_valid (1'b0),
    .slot1_req_ready (req_ready[1]),
    .slot1_req_op    ('0),
    .slot1_req_queue ('0),
    .slot1_req_data  ('0),
    .slot1_rsp_valid (rsp_valid[1]),
    .slot1_rsp_ready (1'b1),
    .slot1_rsp_hit   (),
    .slot1_rsp_data  (),
    .slot2_req_valid (1'b0),
    .slot2_req_ready (req_ready[2]),
    .slot2_req_op    ('0),
    .slot2_req_queue ('0),
    .slot2_req_data  ('0),
    .slot2_rsp_valid (rsp_valid[2]),
    .slot2_rsp_ready (1'b1),
    .slot2_rsp_hit   (),
    .slot2_rsp_data  (),
    .slot3_req_valid (1'b0),
    .slot3_req_ready (req_ready[3]),
    .slot3_req_op    ('0),
    .slot3_req_queue ('0),
    .slot3_req_data  ('0),
    .slot3_rsp_valid (rsp_valid[3]),
    .slot3_rsp_ready (1'b1),
    .slot3_rsp_hit   (),
    .slot3_rsp_data  (),
    .fab_in_tvalid   (1'b0),
    .fab_in_tready   (fab_in_tready),
    .fab_in_tdata    ('0),
    .fab_in_tdest    ('0),
    .fab_in_tlast    (1'b0),
    .fab_out_tvalid  (fab_out_tvalid),
    .fab_out_tready  (1'b1),
    .fab_out_tdata   (),
    .fab_out_tdest   (),
    .fab_out_tlast   (),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        ('0),
    .cfg_wdata       ('0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"slot0_req_ready", "slot1_req_ready", "slot2_req_ready", "slot3_req_ready",
                             "slot0_rsp_valid", "slot1_rsp_valid", "slot2_rsp_valid", "slot3_rsp_valid",
                             "fab_in_tready", "fab_out_tvalid", "cfg_ack"};
  wire [OUTPUTS-1:0] outputs = {cfg_ack, fab_out_tvalid, fab_in_tready, rsp_valid, req_ready};

  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  initial begin
    int failed;

    repeat (RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_cfg_n = 1;

    // Sampled half a cycle after every clk_core edge.
    repeat (IDLE_CYCLES) begin
      @(negedge clk_core);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(outputs[index])) begin
          if (unknown[index] == 0)
            first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0)
        $display("ok   %s: known in all %0d cycles after reset, last %b", names[index], IDLE_CYCLES, outputs[index]);
      else begin
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, the first at %0.3f ns",
                 names[index], unknown[index], IDLE_CYCLES, first_unknown[index]);
        failed++;
      end
    end
    if (failed)
      $error("reset: %0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
