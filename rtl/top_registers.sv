// Register decode for the core side of the register port, with DROPPED_PUSHES and the csr bus.
module top_registers
  import lsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ACCESS
  input  logic                                  access_valid,
  input  logic                                  access_write,
  input  logic [15:2]                           access_address,
  input  logic [31:0]                           access_wdata,
  output logic [31:0]                           access_rdata,     // valid four cycles after access_valid

  // SLICE REGISTERS
  output logic [NUM_SLICES-1:0]                 csr_valid,
  output logic                                  csr_write,
  output logic [LOCAL_QUEUE_WIDTH-1:0]          csr_queue,
  output logic [1:0]                            csr_register,
  output logic [31:0]                           csr_wdata,
  input  logic [NUM_SLICES-1:0][31:0]           csr_rdata,

  // ENGINE REGISTERS
  output logic [NUM_ENGINES-1:0]                engine_write_control,
  output logic [NUM_ENGINES-1:0]                engine_write_queue,
  output logic [NUM_ENGINES-1:0]                engine_write_count,
  output logic [31:0]                           engine_write_data,
  input  logic [NUM_ENGINES-1:0][31:0]          engine_control,
  input  logic [NUM_ENGINES-1:0][31:0]          engine_queue,
  input  logic [NUM_ENGINES-1:0][31:0]          engine_count,
  input  logic [NUM_ENGINES-1:0][31:0]          engine_status,

  // DROPPED PUSHES
  input  logic [NUM_SLOTS-1:0]                  dropped_push
);

  localparam int ENGINE_WIDTH = $clog2(NUM_ENGINES);
  localparam int SLICE_WIDTH = $clog2(NUM_SLICES);

  // ADDRESS DECODE
  logic                    select_dropped;
  logic                    select_engine;
  logic [ENGINE_WIDTH-1:0] engine;
  logic [2:0]              engine_register;
  logic                    select_queue;
  logic [7:0]              queue_number;
  logic [1:0]              queue_register;

  assign select_dropped = access_address[15:2] == '0;
  assign select_engine = (access_address[15:8] == 8'h01) & ~access_address[7];
  assign engine = access_address[6:5];
  assign engine_register = access_address[4:2];
  assign queue_number = access_address[11:4];
  assign queue_register = access_address[3:2];

  // Register 3 of a queue and queue numbers without a queue read 0. Writes
  // reach a slice only for QUEUE_CONFIG, the one queue register it can write.
  assign select_queue = (access_address[15:12] == 4'h1) & (32'(queue_number) < NUM_QUEUES)
                      & (queue_register != 2'd3) & (~access_write | (queue_register == 2'd0));

  // SLICE CSR BUS
  // The slice registers csr_* at its input, so rdata is valid three edges
  // after csr_valid leaves here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_valid <= '0;
    end else begin
      csr_valid <= '0;
      csr_valid[queue_number[SLICE_WIDTH-1:0]] <= access_valid & select_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      csr_write <= access_write;
      csr_queue <= queue_number[QUEUE_WIDTH-1:SLICE_WIDTH];
      csr_register <= queue_register;
      csr_wdata <= access_wdata;
    end
  end

  // ENGINE WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_write_control <= '0;
      engine_write_queue <= '0;
      engine_write_count <= '0;
    end else begin
      engine_write_control <= '0;
      engine_write_queue <= '0;
      engine_write_count <= '0;
      if (access_valid && access_write && select_engine) begin
        engine_write_control[engine] <= engine_register == 3'd0;
        engine_write_queue[engine] <= engine_register == 3'd1;
        engine_write_count[engine] <= engine_register == 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      engine_write_data <= access_wdata;
    end
  end

  // DROPPED PUSHES
  logic [31:0] dropped_pushes;
  logic [2:0]  dropped_now;
  logic [32:0] dropped_sum;

  always_comb begin
    dropped_now = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      dropped_now = dropped_now + 3'(dropped_push[slot]);
    end
  end

  assign dropped_sum = {1'b0, dropped_pushes} + 33'(dropped_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_pushes <= '0;
    end else if (access_valid && access_write && select_dropped) begin
      dropped_pushes <= 32'(dropped_now);
    end else if (dropped_sum[32]) begin
      dropped_pushes <= '1;
    end else begin
      dropped_pushes <= dropped_sum[31:0];
    end
  end

  // READ DATA
  logic                   read_slice;
  logic [SLICE_WIDTH-1:0] read_slice_number;
  logic [31:0]            read_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slice <= 1'b0;
      read_slice_number <= '0;
      read_local <= '0;
    end else if (access_valid) begin
      read_slice <= select_queue & ~access_write;
      read_slice_number <= queue_number[SLICE_WIDTH-1:0];
      read_local <= '0;
      if (!access_write && select_dropped) begin
        read_local <= dropped_pushes;
      end
      if (!access_write && select_engine) begin
        case (engine_register)
          3'd0: read_local <= engine_control[engine];
          3'd1: read_local <= engine_queue[engine];
          3'd2: read_local <= engine_count[engine];
          3'd3: read_local <= engine_status[engine];
          default: read_local <= '0;
        endcase
      end
    end
  end

  assign access_rdata = read_slice ? csr_rdata[read_slice_number] : read_local;

endmodule
