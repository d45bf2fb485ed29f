// Two-flop reset synchronizer whose flops sample the raw reset on their data input.
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,       // raw, asynchronous
  output logic reset_n            // synchronous, active low
);

  logic first_stage;

  // The flops have no reset pin because ASAP7 has no scan flop with one, so
  // assertion takes two edges and the clock must run while the pin is low.
  always_ff @(posedge clk) begin
    first_stage <= reset_pin_n;
    reset_n <= first_stage;
  end

endmodule
