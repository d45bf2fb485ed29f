// One 256 x 128 bank of two SRAM macros, with its command register and write buffer.
module bank
  import lsu_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  input  logic                    command_valid,
  input  logic                    command_write,
  input  logic [LINE_WIDTH-2:0]   command_row,
  input  logic                    command_from_a,
  input  logic                    command_from_b,
  input  logic [DATA_WIDTH-1:0]   lane_a_data,
  input  logic [DATA_WIDTH-1:0]   lane_b_data,

  input  logic                    buffer_load,
  input  logic                    buffer_clear,
  input  logic [LINE_WIDTH-2:0]   buffer_load_row,

  output logic                    buffer_valid,
  output logic [LINE_WIDTH-2:0]   buffer_row,
  output logic [DATA_WIDTH-1:0]   buffer_data,
  output logic [DATA_WIDTH-1:0]   read_data
);

  localparam int HALF_WIDTH = DATA_WIDTH / 2;

  // COMMAND REGISTER
  logic                  macro_enable;
  logic                  macro_write;
  logic [LINE_WIDTH-2:0] macro_row;
  logic [DATA_WIDTH-1:0] macro_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      macro_enable <= 1'b0;
    else
      macro_enable <= command_valid;
  end

  always_ff @(posedge clk_core) begin
    macro_write <= command_write;
    macro_row <= command_row;
    if (command_from_a)
      macro_data <= lane_a_data;
    else if (command_from_b)
      macro_data <= lane_b_data;
    else
      macro_data <= buffer_data;
  end

  // WRITE BUFFER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      buffer_valid <= 1'b0;
    else if (buffer_load)
      buffer_valid <= 1'b1;
    else if (buffer_clear)
      buffer_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (buffer_load) begin
      buffer_row <= buffer_load_row;
      buffer_data <= lane_b_data;
    end
  end

  // MACROS
  sram_256x64 u_sram_low (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_row),
    .write_data (macro_data[HALF_WIDTH-1:0]),
    .read_data  (read_data[HALF_WIDTH-1:0])
  );

  sram_256x64 u_sram_high (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_row),
    .write_data (macro_data[DATA_WIDTH-1:HALF_WIDTH]),
    .read_data  (read_data[DATA_WIDTH-1:HALF_WIDTH])
  );

endmodule
