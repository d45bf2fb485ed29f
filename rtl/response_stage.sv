// Pop responses of the two lanes, from the SRAM read or the bypass.
module response_stage
  import lsu_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_core_n,

  input  logic                            respond_a,
  input  logic                            respond_a_hit,
  input  logic                            respond_a_bank,
  input  logic                            respond_a_from_buffer,
  input  logic [DATA_WIDTH-1:0]           lane_a_data,
  input  logic                            respond_b,
  input  logic                            respond_b_hit,
  input  logic                            respond_b_bank,
  input  logic                            respond_b_from_buffer,
  input  logic                            respond_b_from_lane_a,

  // the resolution registers, which hold the same ops in this stage
  input  logic [STREAM_WIDTH-1:0]         command_a_stream,
  input  logic [TAG_WIDTH-1:0]            command_a_tag,
  input  logic [STREAM_WIDTH-1:0]         command_b_stream,
  input  logic [TAG_WIDTH-1:0]            command_b_tag,

  input  logic [1:0][DATA_WIDTH-1:0]      buffer_data,
  input  logic [1:0][DATA_WIDTH-1:0]      read_data,

  output logic                            rsp_a_valid,
  output logic [STREAM_WIDTH-1:0]         rsp_a_stream,
  output logic [TAG_WIDTH-1:0]            rsp_a_tag,
  output logic                            rsp_a_hit,
  output logic [DATA_WIDTH-1:0]           rsp_a_data,
  output logic                            rsp_b_valid,
  output logic [STREAM_WIDTH-1:0]         rsp_b_stream,
  output logic [TAG_WIDTH-1:0]            rsp_b_tag,
  output logic                            rsp_b_hit,
  output logic [DATA_WIDTH-1:0]           rsp_b_data
);

  // COMMAND STAGE
  logic                    command_a_valid;
  logic                    command_a_hit;
  logic                    command_a_bank;
  logic                    command_a_bypass;
  logic [DATA_WIDTH-1:0]   command_a_data;
  logic                    command_b_valid;
  logic                    command_b_hit;
  logic                    command_b_bank;
  logic                    command_b_bypass;
  logic [DATA_WIDTH-1:0]   command_b_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      command_a_valid <= 1'b0;
      command_b_valid <= 1'b0;
    end else begin
      command_a_valid <= respond_a;
      command_b_valid <= respond_b;
    end
  end

  always_ff @(posedge clk_core) begin
    command_a_hit <= respond_a_hit;
    command_a_bank <= respond_a_bank;
    command_a_bypass <= respond_a_from_buffer;
    command_a_data <= buffer_data[respond_a_bank];
    command_b_hit <= respond_b_hit;
    command_b_bank <= respond_b_bank;
    command_b_bypass <= respond_b_from_buffer | respond_b_from_lane_a;
    command_b_data <= respond_b_from_lane_a ? lane_a_data : buffer_data[respond_b_bank];
  end

  // READ STAGE
  // Bypass data waits here one more cycle, so that it meets the SRAM read at the response register.
  logic                    read_a_valid;
  logic [STREAM_WIDTH-1:0] read_a_stream;
  logic [TAG_WIDTH-1:0]    read_a_tag;
  logic                    read_a_hit;
  logic                    read_a_bank;
  logic                    read_a_bypass;
  logic [DATA_WIDTH-1:0]   read_a_data;
  logic                    read_b_valid;
  logic [STREAM_WIDTH-1:0] read_b_stream;
  logic [TAG_WIDTH-1:0]    read_b_tag;
  logic                    read_b_hit;
  logic                    read_b_bank;
  logic                    read_b_bypass;
  logic [DATA_WIDTH-1:0]   read_b_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_a_valid <= 1'b0;
      read_b_valid <= 1'b0;
    end else begin
      read_a_valid <= command_a_valid;
      read_b_valid <= command_b_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    read_a_stream <= command_a_stream;
    read_a_tag <= command_a_tag;
    read_a_hit <= command_a_hit;
    read_a_bank <= command_a_bank;
    read_a_bypass <= command_a_bypass;
    read_a_data <= command_a_data;
    read_b_stream <= command_b_stream;
    read_b_tag <= command_b_tag;
    read_b_hit <= command_b_hit;
    read_b_bank <= command_b_bank;
    read_b_bypass <= command_b_bypass;
    read_b_data <= command_b_data;
  end

  // RESPONSE REGISTER
  // A pop that found its queue empty returns zero data.
  logic [DATA_WIDTH-1:0] line_a;
  logic [DATA_WIDTH-1:0] line_b;

  assign line_a = read_a_bypass ? read_a_data : read_data[read_a_bank];
  assign line_b = read_b_bypass ? read_b_data : read_data[read_b_bank];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rsp_a_valid <= 1'b0;
      rsp_b_valid <= 1'b0;
    end else begin
      rsp_a_valid <= read_a_valid;
      rsp_b_valid <= read_b_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rsp_a_stream <= read_a_stream;
    rsp_a_tag <= read_a_tag;
    rsp_a_hit <= read_a_hit;
    rsp_a_data <= read_a_hit ? line_a : '0;
    rsp_b_stream <= read_b_stream;
    rsp_b_tag <= read_b_tag;
    rsp_b_hit <= read_b_hit;
    rsp_b_data <= read_b_hit ? line_b : '0;
  end

endmodule
