// AXI4-Stream fabric port with the ingress and egress line buffers of the stream engines.
module fabric_port
  import lsu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // FABRIC IN
  input  logic                                    fab_in_tvalid,
  output logic                                    fab_in_tready,
  input  logic [DATA_WIDTH-1:0]                   fab_in_tdata,
  input  logic [1:0]                              fab_in_tdest,

  // FABRIC OUT
  output logic                                    fab_out_tvalid,
  input  logic                                    fab_out_tready,
  output logic [DATA_WIDTH-1:0]                   fab_out_tdata,
  output logic [1:0]                              fab_out_tdest,
  output logic                                    fab_out_tlast,

  // INGRESS REGIONS
  input  logic [NUM_ENGINES-1:0]                  ingress_room,
  input  logic [NUM_ENGINES-1:0]                  ingress_room_next,
  input  logic [NUM_ENGINES-1:0][TAG_WIDTH-1:0]   ingress_fill,
  output logic [NUM_ENGINES-1:0]                  ingress_written,
  input  logic                                    ingress_read_enable,
  input  logic [6:0]                              ingress_read_address,
  output logic [DATA_WIDTH-1:0]                   ingress_read_data,

  // EGRESS REGIONS
  input  logic                                    response_valid,
  input  logic [1:0]                              response_engine,
  input  logic [TAG_WIDTH-1:0]                    response_tag,
  input  logic [DATA_WIDTH-1:0]                   response_data,
  input  logic [NUM_ENGINES-1:0]                  egress_ready,
  input  logic [NUM_ENGINES-1:0][TAG_WIDTH-1:0]   egress_slot,
  input  logic [NUM_ENGINES-1:0]                  egress_last,
  output logic [NUM_ENGINES-1:0]                  egress_sent,
  output logic [NUM_ENGINES-1:0]                  egress_held       // picked, not yet taken by fab_out
);

  localparam int HALF = DATA_WIDTH / 2;

  // INGRESS SKID REGISTER
  // tready is registered, so it is set when the skid register will be empty
  // or written into its region in the next cycle. A line for a full region
  // then waits here with tready low, and holds back every line behind it
  // because AXI4-Stream has one ready.
  logic                  skid_valid;
  logic [1:0]            skid_dest;
  logic [DATA_WIDTH-1:0] skid_data;
  logic                  accept;
  logic                  skid_write;
  logic                  skid_hold;

  assign accept = fab_in_tvalid & fab_in_tready;
  assign skid_write = skid_valid & ingress_room[skid_dest];
  assign skid_hold = skid_valid & ~skid_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      fab_in_tready <= 1'b0;
    end else begin
      skid_valid <= accept | skid_hold;
      fab_in_tready <= ~(accept | skid_hold) | ingress_room_next[accept ? fab_in_tdest : skid_dest];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_dest <= fab_in_tdest;
      skid_data <= fab_in_tdata;
    end
  end

  always_comb begin
    ingress_written = '0;
    ingress_written[skid_dest] = skid_write;
  end

  // INGRESS BUFFER
  logic [6:0] ingress_write_address;

  assign ingress_write_address = {skid_dest, ingress_fill[skid_dest]};

  for (genvar part = 0; part < 2; part++) begin : g_ingress
    regfile_128x64 u_ingress (
      .clk           (clk),
      .read_enable   (ingress_read_enable),
      .read_address  (ingress_read_address),
      .read_data     (ingress_read_data[part * HALF +: HALF]),
      .write_enable  (skid_write),
      .write_address (ingress_write_address),
      .write_data    (skid_data[part * HALF +: HALF])
    );
  end

  // EGRESS PICK
  // Lines go out through the output register behind two waiting lines.
  // A read starts only when the lines held and in flight leave room, so
  // fab_out_tready only selects the output register's next value.
  localparam int WAITING_DEPTH = 2;

  logic [NUM_ENGINES-1:0] priority_mask;
  logic [NUM_ENGINES-1:0] above;
  logic [NUM_ENGINES-1:0] pick;
  logic [1:0]             pick_engine;
  logic                   read_allowed;
  logic                   read_valid;            // line on the buffer's output
  logic [1:0]             read_engine;
  logic                   read_last;
  logic [1:0]             waiting_count;

  assign read_allowed = (3'(fab_out_tvalid) + 3'(waiting_count) + 3'(read_valid)) <= 3'(WAITING_DEPTH);
  assign above = egress_ready & priority_mask;

  always_comb begin
    if (above != '0) begin
      pick = above & (~above + 1'b1);
    end else begin
      pick = egress_ready & (~egress_ready + 1'b1);
    end
    if (!read_allowed) begin
      pick = '0;
    end
    pick_engine = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (pick[engine]) begin
        pick_engine = 2'(engine);
      end
    end
  end

  assign egress_sent = pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
      read_valid <= 1'b0;
      read_engine <= '0;
      read_last <= 1'b0;
    end else begin
      if (pick != '0) begin
        priority_mask <= ~(pick | (pick - 1'b1));
      end
      read_valid <= pick != '0;
      read_engine <= pick_engine;
      read_last <= egress_last[pick_engine];
    end
  end

  // EGRESS BUFFER
  logic [DATA_WIDTH-1:0] egress_read_data;
  logic [6:0]            egress_read_address;
  logic [6:0]            egress_write_address;

  assign egress_read_address = {pick_engine, egress_slot[pick_engine]};
  assign egress_write_address = {response_engine, response_tag};

  for (genvar part = 0; part < 2; part++) begin : g_egress
    regfile_128x64 u_egress (
      .clk           (clk),
      .read_enable   (pick != '0),
      .read_address  (egress_read_address),
      .read_data     (egress_read_data[part * HALF +: HALF]),
      .write_enable  (response_valid),
      .write_address (egress_write_address),
      .write_data    (response_data[part * HALF +: HALF])
    );
  end

  // EGRESS WAITING LINES
  // fab_out_tready only enables the loads below. The waiting lines form a
  // two-entry FIFO, so a line is written once and never shifted.
  logic [WAITING_DEPTH-1:0][DATA_WIDTH-1:0] waiting_data;
  logic [WAITING_DEPTH-1:0][1:0]            waiting_engine;
  logic [WAITING_DEPTH-1:0]                 waiting_last;
  logic                                     waiting_write;     // entry written next
  logic                                     waiting_read;      // oldest entry
  logic                                     waiting_empty;
  logic                                     output_load;
  logic                                     read_to_output;
  logic                                     read_to_waiting;
  logic                                     waiting_to_output;

  assign waiting_empty = waiting_count == '0;
  assign output_load = ~fab_out_tvalid | fab_out_tready;
  assign read_to_output = read_valid & output_load & waiting_empty;
  assign read_to_waiting = read_valid & ~read_to_output;
  assign waiting_to_output = output_load & ~waiting_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= '0;
      waiting_write <= 1'b0;
      waiting_read <= 1'b0;
    end else begin
      waiting_count <= waiting_count + 2'(read_to_waiting) - 2'(waiting_to_output);
      if (read_to_waiting) begin
        waiting_write <= ~waiting_write;
      end
      if (waiting_to_output) begin
        waiting_read <= ~waiting_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WAITING_DEPTH; entry++) begin
      if (read_to_waiting && waiting_write == 1'(entry)) begin
        waiting_data[entry] <= egress_read_data;
        waiting_engine[entry] <= read_engine;
        waiting_last[entry] <= read_last;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_out_tvalid <= 1'b0;
      fab_out_tdest <= '0;
      fab_out_tlast <= 1'b0;
    end else if (output_load) begin
      fab_out_tvalid <= ~waiting_empty | read_valid;
      fab_out_tdest <= waiting_empty ? read_engine : waiting_engine[waiting_read];
      fab_out_tlast <= waiting_empty ? read_last : waiting_last[waiting_read];
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      fab_out_tdata <= waiting_empty ? egress_read_data : waiting_data[waiting_read];
    end
  end

  // LINES IN THE OUTPUT PATH
  // A picked line has left its region, so the engine counts as busy through
  // the fabric port until fab_out has taken it.
  always_comb begin
    egress_held = '0;
    if (read_valid) begin
      egress_held[read_engine] = 1'b1;
    end
    if (waiting_count != '0) begin
      egress_held[waiting_engine[waiting_read]] = 1'b1;
    end
    if (waiting_count == 2'(WAITING_DEPTH)) begin
      egress_held[waiting_engine[~waiting_read]] = 1'b1;
    end
    if (fab_out_tvalid) begin
      egress_held[fab_out_tdest] = 1'b1;
    end
  end

endmodule
