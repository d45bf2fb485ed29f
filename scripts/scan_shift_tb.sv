// Scan shift test of a routed netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA_BITS = 256;        // checked beyond the longest chain

  // Both clocks shift at 10 ns on one edge. The functional inputs are left
  // open, because no flop may depend on them in shift mode.
  logic clock = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

`ifdef SCAN_TOP
  alnair_lsu dut (
    .clk_core   (clock),
    .clk_cfg    (clock),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lsu_slice dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAIN TABLE
  // Bit 16 of a chain's line is set where the chain inverts, and bits 15 to
  // 0 hold its length in flops.
  logic [16:0] chain_table [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    string table_file;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan shift: no +chains=FILE");
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]))
        $fatal(1, "scan shift: no entry for chain %0d in %s", chain, table_file);
      length[chain] = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      first_wrong[chain] = -1;
    end

    // SHIFT
    // A bit driven before edge n reaches the output after edge n + length - 1,
    // and is sampled before edge n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clock);
      @(negedge clock);
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0)
        $display("ok   chain %0d: %0d bits out after %0d edges", chain, checked[chain], length[chain]);
      else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d edges, the first at cycle %0d",
                 chain, wrong[chain], checked[chain], length[chain], first_wrong[chain]);
        failed++;
      end
    end
    if (failed)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
