// Register port that carries req/ack accesses from clk_cfg to the core registers by a toggle handshake.
module register_port (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        rst_cfg_n,          // raw pin
  input  logic        rst_core_n,         // raw pin
  input  logic        core_reset_n,       // core domain, synchronized

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // CROSSING RESET
  // The crossing is reset while either pin is low. The core half takes the
  // crossing reset through a synchronizer. The request toggle takes it one
  // clk_cfg cycle later, so the core half is in reset before the toggle can
  // change. With the toggle cleared on the edge that launched the crossing
  // reset, a reset synchronizer that resolved a cycle late let the core half
  // see the cleared toggle as a new request and repeat the last access.
  logic cfg_reset_n;
  logic core_reset_in_cfg_n;
  logic cfg_half_reset_n;
  logic crossing_reset_n;
  logic core_half_reset_n;

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .reset_pin_n (rst_cfg_n),
    .reset_n     (cfg_reset_n)
  );

  reset_sync u_core_reset_in_cfg (
    .clk         (clk_cfg),
    .reset_pin_n (rst_core_n),
    .reset_n     (core_reset_in_cfg_n)
  );

  assign cfg_half_reset_n = cfg_reset_n & core_reset_in_cfg_n;

  always_ff @(posedge clk_cfg) begin
    crossing_reset_n <= cfg_half_reset_n;
  end

  reset_sync u_crossing_reset_in_core (
    .clk         (clk_core),
    .reset_pin_n (crossing_reset_n),
    .reset_n     (core_half_reset_n)
  );

  // CFG HALF
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK,
    QUIET
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        request_seen;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_synchronized;
  logic        ack_last;
  logic [31:0] rdata_hold;

  sync u_ack_sync (
    .clk          (clk_cfg),
    .source       (ack_toggle),
    .synchronized (ack_synchronized)
  );

  // The host holds a request until the edge after cfg_ack, so the two
  // samples that follow the ack belong to the old access and are skipped.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_half_reset_n) begin
      cfg_state <= IDLE;
      request_seen <= 1'b0;
      ack_last <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request_seen <= cfg_req;
      case (cfg_state)
        IDLE: begin
          if (request_seen) begin
            request_toggle <= ~request_toggle;
            cfg_state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_synchronized != ack_last) begin
            ack_last <= ack_synchronized;
            cfg_ack <= 1'b1;
            cfg_rdata <= rdata_hold;
            cfg_state <= ACK;
          end
        end
        ACK: begin
          cfg_ack <= 1'b0;
          cfg_rdata <= '0;
          cfg_state <= QUIET;
        end
        default: begin
          cfg_state <= IDLE;
        end
      endcase
    end

    // The toggle enters and leaves reset a cycle after the rest of the cfg
    // half, behind the crossing reset. request_seen is still clear in the
    // cycle after a release, so no request is lost.
    if (!crossing_reset_n) begin
      request_toggle <= 1'b0;
    end
  end

  // Held from the start of an access until its ack, for the core half to sample.
  always_ff @(posedge clk_cfg) begin
    if (cfg_state != WAIT) begin
      request_write <= cfg_write;
      request_address <= cfg_addr[15:2];
      request_wdata <= cfg_wdata;
    end
  end

  // CORE HALF
  logic       request_synchronized;
  logic       request_last;
  logic       core_busy;
  logic [1:0] core_step;

  sync u_request_sync (
    .clk          (clk_core),
    .source       (request_toggle),
    .synchronized (request_synchronized)
  );

  // While the core domain is in reset the core half holds its state and
  // starts nothing, and the reset of the whole crossing follows.
  always_ff @(posedge clk_core) begin
    if (!core_half_reset_n) begin
      request_last <= 1'b0;
      ack_toggle <= 1'b0;
      core_busy <= 1'b0;
      core_step <= '0;
      access_valid <= 1'b0;
      rdata_hold <= '0;
    end else if (!core_reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (!core_busy && request_synchronized != request_last) begin
        request_last <= request_synchronized;
        core_busy <= 1'b1;
        core_step <= '0;
        access_valid <= 1'b1;
      end else if (core_busy) begin
        core_step <= core_step + 1'b1;
        if (core_step == 2'd3) begin
          rdata_hold <= access_write ? '0 : access_rdata;
          ack_toggle <= ~ack_toggle;
          core_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_half_reset_n && core_reset_n && !core_busy && request_synchronized != request_last) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

endmodule
