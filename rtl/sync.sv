// Two-flop synchronizer for a level or toggle from another clock domain.
module sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] synchronized
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= source;
    synchronized <= first_stage;
  end

endmodule
