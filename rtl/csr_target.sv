// Queue configuration writes and status reads from the register port.
module csr_target
  import lsu_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          rst_core_n,

  input  logic                                          csr_valid,
  input  logic                                          csr_write,
  input  logic [LOCAL_QUEUE_WIDTH-1:0]                  csr_queue,
  input  logic [1:0]                                    csr_register,
  input  logic [LINE_WIDTH-1:0]                         csr_base,
  input  logic [COUNT_WIDTH-1:0]                        csr_size,
  output logic [9:0]                                    csr_rdata_high,
  output logic [9:0]                                    csr_rdata_low,

  input  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_base,
  input  logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_size,
  input  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_head,
  input  logic [QUEUES_PER_SLICE-1:0][LINE_WIDTH-1:0]  queue_tail,
  input  logic [QUEUES_PER_SLICE-1:0][COUNT_WIDTH-1:0] queue_count,

  output logic                                          config_write,
  output logic [LOCAL_QUEUE_WIDTH-1:0]                  config_queue,
  output logic [LINE_WIDTH-1:0]                         config_base,
  output logic [COUNT_WIDTH-1:0]                        config_size
);

  localparam logic [1:0] QUEUE_CONFIG = 2'd0;
  localparam logic [1:0] QUEUE_POINTERS = 2'd1;
  localparam logic [1:0] QUEUE_COUNT = 2'd2;

  // INPUT REGISTER
  logic                         request_valid;
  logic                         request_write;
  logic [1:0]                   request_register;
  logic [LOCAL_QUEUE_WIDTH-1:0] request_queue;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      request_valid <= 1'b0;
    else
      request_valid <= csr_valid;
  end

  always_ff @(posedge clk_core) begin
    request_write <= csr_write;
    request_register <= csr_register;
    request_queue <= csr_queue;
    config_base <= csr_base;
    config_size <= csr_size;
  end

  // CONFIGURATION WRITE
  assign config_write = request_valid & request_write & (request_register == QUEUE_CONFIG);
  assign config_queue = request_queue;

  // STATUS READ
  // Only bits [25:16] and [9:0] of a queue register can be set.
  logic [9:0] read_high;
  logic [9:0] read_low;
  logic [9:0] held_high;
  logic [9:0] held_low;

  always_comb begin
    case (request_register)
      QUEUE_CONFIG: begin
        read_high = queue_size[request_queue];
        read_low = {1'b0, queue_base[request_queue]};
      end
      QUEUE_POINTERS: begin
        read_high = {1'b0, queue_tail[request_queue]};
        read_low = {1'b0, queue_head[request_queue]};
      end
      QUEUE_COUNT: begin
        read_high = '0;
        read_low = queue_count[request_queue];
      end
      default: begin
        read_high = '0;
        read_low = '0;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (request_valid && !request_write) begin
      held_high <= read_high;
      held_low <= read_low;
    end
  end

  // Only the bits that hold state leave the slice: the register word's other
  // bits are 0 by definition, and the top fills them in, so that no constant
  // crosses the slice's edge.
  assign csr_rdata_high = held_high;
  assign csr_rdata_low = held_low;

endmodule
