module alnair_lsu_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lsu_pkg::*;
  import lsu_reference::*;

  localparam int QW = QUEUE_WIDTH;
  localparam int CFG_LATENCY_MIN = 6;
  localparam int CFG_LATENCY_MAX = 8;
  localparam int SCAN_WIDTH = TOP_SCAN_CHAINS;
  localparam int HANG_CYCLES = 3000;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock is offset from clk_core, so edges of the two never meet.
  initial begin
    #3.7;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  longint cfg_cycle = 0;

  always @(posedge clk_cfg)
    cfg_cycle <= cfg_cycle + 1;

  // PORTS
  logic slot_req_valid[NUM_SLOTS] = '{default: 0};
  wire slot_req_ready[NUM_SLOTS];
  logic [1:0] slot_req_op[NUM_SLOTS] = '{default: 0};
  logic [QW-1:0] slot_req_queue[NUM_SLOTS] = '{default: 0};
  logic [127:0] slot_req_data[NUM_SLOTS] = '{default: 0};
  wire slot_rsp_valid[NUM_SLOTS];
  logic slot_rsp_ready[NUM_SLOTS] = '{default: 0};
  wire slot_rsp_hit[NUM_SLOTS];
  wire [127:0] slot_rsp_data[NUM_SLOTS];

  logic fab_in_tvalid = 0;
  wire fab_in_tready;
  logic [127:0] fab_in_tdata = '0;
  logic [1:0] fab_in_tdest = '0;
  logic fab_in_tlast = 0;
  wire fab_out_tvalid;
  logic fab_out_tready = 0;
  wire [127:0] fab_out_tdata;
  wire [1:0] fab_out_tdest;
  wire fab_out_tlast;

  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  logic scan_en = 0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  alnair_lsu dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .slot0_req_valid(slot_req_valid[0]),
    .slot0_req_ready(slot_req_ready[0]),
    .slot0_req_op(slot_req_op[0]),
    .slot0_req_queue(slot_req_queue[0]),
    .slot0_req_data(slot_req_data[0]),
    .slot0_rsp_valid(slot_rsp_valid[0]),
    .slot0_rsp_ready(slot_rsp_ready[0]),
    .slot0_rsp_hit(slot_rsp_hit[0]),
    .slot0_rsp_data(slot_rsp_data[0]),
    .slot1_req_valid(slot_req_valid[1]),
    .slot1_req_ready(slot_req_ready[1]),
    .slot1_req_op(slot_req_op[1]),
    .slot1_req_queue(slot_req_queue[1]),
    .slot1_req_data(slot_req_data[1]),
    .slot1_rsp_valid(slot_rsp_valid[1]),
    .slot1_rsp_ready(slot_rsp_ready[1]),
    .slot1_rsp_hit(slot_rsp_hit[1]),
    .slot1_rsp_data(slot_rsp_data[1]),
    .slot2_req_valid(slot_req_valid[2]),
    .slot2_req_ready(slot_req_ready[2]),
    .slot2_req_op(slot_req_op[2]),
    .slot2_req_queue(slot_req_queue[2]),
    .slot2_req_data(slot_req_data[2]),
    .slot2_rsp_valid(slot_rsp_valid[2]),
    .slot2_rsp_ready(slot_rsp_ready[2]),
    .slot2_rsp_hit(slot_rsp_hit[2]),
    .slot2_rsp_data(slot_rsp_data[2]),
    .slot3_req_valid(slot_req_valid[3]),
    .slot3_req_ready(slot_req_ready[3]),
    .slot3_req_op(slot_req_op[3]),
    .slot3_req_queue(slot_req_queue[3]),
    .slot3_req_data(slot_req_data[3]),
    .slot3_rsp_valid(slot_rsp_valid[3]),
    .slot3_rsp_ready(slot_rsp_ready[3]),
    .slot3_rsp_hit(slot_rsp_hit[3]),
    .slot3_rsp_data(slot_rsp_data[3]),
    .fab_in_tvalid(fab_in_tvalid),
    .fab_in_tready(fab_in_tready),
    .fab_in_tdata(fab_in_tdata),
    .fab_in_tdest(fab_in_tdest),
    .fab_in_tlast(fab_in_tlast),
    .fab_out_tvalid(fab_out_tvalid),
    .fab_out_tready(fab_out_tready),
    .fab_out_tdata(fab_out_tdata),
    .fab_out_tdest(fab_out_tdest),
    .fab_out_tlast(fab_out_tlast),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  bench_traffic tr;
  string test_name = "";
  int seed = 1;
  longint cycle_limit = 200000;
  bit bench_active = 0;                 // drivers and monitors run
  int trace_slot = -1;                  // +trace_slot=N prints that slot's ports every cycle
  string only_case = "";                // +case=NAME runs that case alone, where a test offers it

  slot_op current[NUM_SLOTS];
  bit offering[NUM_SLOTS] = '{default: 0};
  bit ready_before[NUM_SLOTS] = '{default: 0};
  bit rsp_taking[NUM_SLOTS] = '{default: 0};
  bit rsp_waiting[NUM_SLOTS] = '{default: 0};   // offered and not taken at the last edge
  logic [128:0] rsp_held[NUM_SLOTS];

  fabric_line fabric_current;
  bit fabric_offering = 0;
  bit fabric_ready_before = 0;
  longint fabric_tready_low_since = 0;
  bit fabric_out_waiting = 0;
  logic [130:0] fabric_out_offered = '0;
  bit fabric_out_taking = 0;
  int fabric_out_quota = -1;            // lines fab_out may still take, -1 for no limit

  // Reset windows in clk_core edges
  bit core_reset_watch = 0;
  longint core_reset_from = 0;
  longint core_reset_until = 0;
  longint core_ready_by = 0;
  bit cfg_port_blocked = 0;

  function automatic int queue_of(int slice, int local_queue);
    return local_queue * NUM_SLICES + slice;
  endfunction

  // SLOT DRIVER
  // Inputs change at the falling edge and outputs are read there, so the
  // bench never races the design's rising edge, in RTL or in a netlist.
  function automatic void drive_slot(int slot);
    bit take;
    if (slot == trace_slot)
      $display("SLOT cycle %0d slot %0d: req %b%b rsp %b%b hit %b %h", bench_log::now, slot, slot_req_valid[slot],
               slot_req_ready[slot], slot_rsp_valid[slot], slot_rsp_ready[slot], slot_rsp_hit[slot],
               slot_rsp_data[slot][127:96]);
    if (offering[slot] && ready_before[slot]) begin
      tr.slot_accepted(slot, current[slot]);
      offering[slot] = 0;
    end
    if ($isunknown(slot_req_ready[slot]))
      fail($sformatf("slot %0d: slotN_req_ready is unknown", slot));
    ready_before[slot] = slot_req_ready[slot] === 1'b1;
    if (!offering[slot] && tr.pending[slot].size() > 0) begin
      current[slot] = tr.pending[slot].pop_front();
      offering[slot] = 1;
    end
    slot_req_valid[slot] = offering[slot];
    if (offering[slot]) begin
      slot_req_op[slot] = current[slot].op;
      slot_req_queue[slot] = QW'(current[slot].queue);
      slot_req_data[slot] = current[slot].op == OP_PUSH ? current[slot].data : {4{tr.rng.next()}};
    end else begin
      slot_req_op[slot] = 2'(tr.rng.next());
      slot_req_queue[slot] = QW'(tr.rng.next());
      slot_req_data[slot] = {4{tr.rng.next()}};
    end

    if (rsp_taking[slot]) begin
      tr.edge_slot++;
      rsp_taking[slot] = 0;
    end
    take = !tr.rsp_hold[slot] && tr.rng.chance(tr.rsp_ready_percent[slot]);
    if (rsp_waiting[slot]) begin
      if (slot_rsp_valid[slot] !== 1'b1)
        fail($sformatf("slot %0d: slotN_rsp_valid fell before the response was taken", slot));
      else if ({slot_rsp_hit[slot], slot_rsp_data[slot]} !== rsp_held[slot])
        fail($sformatf("slot %0d: slotN_rsp_hit or slotN_rsp_data changed before the response was taken", slot));
    end
    rsp_waiting[slot] = slot_rsp_valid[slot] === 1'b1 && !take;
    rsp_held[slot] = {slot_rsp_hit[slot], slot_rsp_data[slot]};
    if (slot_rsp_valid[slot] === 1'b1) begin
      tr.response_seen(slot);
      if (take)
        tr.response_taken(slot, slot_rsp_hit[slot], slot_rsp_data[slot]);
      rsp_taking[slot] = take;
    end else if (slot_rsp_valid[slot] !== 1'b0) begin
      fail($sformatf("slot %0d: slotN_rsp_valid is unknown", slot));
    end
    slot_rsp_ready[slot] = take;
  endfunction

  // FABRIC DRIVER AND MONITOR
  // With source_lines set, the fabric offers lines for engines 0 and 1 in
  // turn and picks each line when it offers it. Under the interface's rule
  // it holds back a line for engine k while engine k already has
  // REGION_LINES lines out that slot pops have not returned. Under the
  // plan's weaker rule (source_weak) it only keeps the two engines within
  // one line of each other.
  int source_lines[2] = '{0, 0};
  int source_sent[2] = '{0, 0};
  int source_turn = 0;
  bit source_weak = 0;

  function automatic void fabric_source();
    int engine;
    for (int step = 0; step < 2; step++) begin
      engine = (source_turn + step) % 2;
      if (source_sent[engine] < source_lines[engine] &&
          (source_weak ? source_sent[engine] <= source_sent[1 - engine]
                       : source_sent[engine] - tr.engine_lines_taken[engine] < REGION_LINES)) begin
        tr.fabric_send(engine);
        source_sent[engine]++;
        source_turn = 1 - engine;
        return;
      end
    end
  endfunction

  function automatic void drive_fabric_in();
    if (fabric_offering && fabric_ready_before) begin
      tr.fabric_accepted(fabric_current);
      fabric_offering = 0;
    end
    if ($isunknown(fab_in_tready))
      fail("fab_in_tready is unknown");
    fabric_ready_before = fab_in_tready === 1'b1;
    if (fabric_ready_before || !fabric_offering)
      fabric_tready_low_since = bench_log::now;
    if (!fabric_offering && tr.fabric_pending.size() == 0)
      fabric_source();
    if (!fabric_offering && tr.fabric_pending.size() > 0 && !tr.rng.chance(tr.fabric_gap_percent)) begin
      fabric_current = tr.fabric_pending.pop_front();
      fabric_offering = 1;
    end
    fab_in_tvalid = fabric_offering;
    fab_in_tdata = fabric_offering ? fabric_current.data : {4{tr.rng.next()}};
    fab_in_tdest = fabric_offering ? 2'(fabric_current.engine) : 2'(tr.rng.next());
    fab_in_tlast = tr.rng.chance(50);
  endfunction

  // Egress turns. The bench fills the first engine's region before the
  // others, so a few of its lines can leave before the others have a line
  // ready. From then on every line must come from the next engine, in
  // engine order, that still has lines.
  localparam int TURN_LEAD_LIMIT = 4;

  bit turn_check = 0;
  int turn_first = 0;
  int turn_left[NUM_ENGINES];
  int turn_last = -1;
  int turn_lead = 0;

  function automatic void egress_turn(int engine);
    int expected;
    if (!turn_check)
      return;
    expected = -1;
    if (turn_last < 0) begin
      expected = turn_first;
    end else if (turn_lead > 0 && turn_lead < TURN_LEAD_LIMIT && engine == turn_first && turn_left[engine] > 0) begin
      expected = engine;
    end else begin
      for (int step = 1; step <= NUM_ENGINES && expected < 0; step++)
        if (turn_left[(turn_last + step) % NUM_ENGINES] > 0)
          expected = (turn_last + step) % NUM_ENGINES;
    end
    if (engine != expected)
      fail($sformatf("fab_out sent a line of engine %0d after engine %0d, expected engine %0d", engine, turn_last,
                     expected));
    turn_lead = (turn_lead > 0 && engine == turn_first) ? turn_lead + 1 : 0;
    if (turn_last < 0)
      turn_lead = 1;
    turn_left[engine]--;
    turn_last = engine;
  endfunction

  function automatic void watch_fabric_out();
    bit take;
    logic [130:0] offered;
    if (fabric_out_taking) begin
      tr.edge_out++;
      fabric_out_taking = 0;
    end
    take = !tr.fabric_out_hold && tr.rng.chance(tr.fabric_out_ready_percent) && fabric_out_quota != 0;
    offered = {fab_out_tlast, fab_out_tdest, fab_out_tdata};
    if ($isunknown(fab_out_tvalid)) begin
      fail("fab_out_tvalid is unknown");
    end else if (fab_out_tvalid) begin
      if (fabric_out_waiting && offered !== fabric_out_offered)
        fail("fab_out changed its line while tvalid was high and tready low");
      if ($isunknown(fab_out_tdest) || $isunknown(fab_out_tlast))
        fail("fab_out_tdest or fab_out_tlast is unknown with tvalid high");
      else if (take) begin
        egress_turn(int'(fab_out_tdest));
        tr.egress_line(int'(fab_out_tdest), fab_out_tdata, fab_out_tlast);
        if (fabric_out_quota > 0)
          fabric_out_quota--;
      end
      fabric_out_taking = take;
      fabric_out_waiting = !take;
    end else begin
      if (fabric_out_waiting)
        fail("fab_out_tvalid fell before the line was taken");
      fabric_out_waiting = 0;
    end
    fabric_out_offered = offered;
    fab_out_tready = take;
  endfunction

  function automatic bit idle();
    return tr.slots_idle() && tr.fabric_pending.size() == 0 && !fabric_offering && !tr.traffic_on &&
           !offering[0] && !offering[1] && !offering[2] && !offering[3];
  endfunction

  // CLOCK EDGE WORK
  always @(posedge clk_core)
    bench_log::now++;

  always @(negedge clk_core) begin
    if (bench_active) begin
      if (tr.traffic_on)
        tr.generate_traffic();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        drive_slot(slot);
      drive_fabric_in();
      watch_fabric_out();
      tr.edge_done();
      // Hang timer runs only while ops are outstanding
      if (idle())
        tr.last_progress = bench_log::now;
      if (bench_log::now - tr.last_progress > HANG_CYCLES) begin
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          $display("slot %0d: %0d ops waiting, offering %b, %0d pops outstanding%s", slot, tr.pending[slot].size(),
                   offering[slot], tr.outstanding[slot].size(),
                   offering[slot] ? $sformatf(", offered op %0d to queue %0d", current[slot].op, current[slot].queue) : "");
        $display("fabric: %0d lines waiting, offering %b", tr.fabric_pending.size(), fabric_offering);
        fail($sformatf("no port made progress for %0d cycles", HANG_CYCLES));
        finish_bench();
      end
    end
    if (core_reset_watch)
      watch_core_reset();
    if (bench_log::now > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_bench();
    end
  end

  // Core outputs during and after rst_core_n
  function automatic void watch_core_reset();
    if (bench_log::now >= core_reset_from && bench_log::now <= core_reset_until) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (slot_req_ready[slot] !== 1'b0 || slot_rsp_valid[slot] !== 1'b0)
          fail($sformatf("slot %0d: req_ready or rsp_valid is not low while rst_core_n acts", slot));
      if (fab_in_tready !== 1'b0 || fab_out_tvalid !== 1'b0)
        fail("fab_in_tready or fab_out_tvalid is not low while rst_core_n acts");
    end
    if (bench_log::now == core_ready_by) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (slot_req_ready[slot] !== 1'b1)
          fail($sformatf("slot %0d: req_ready is not high three cycles after rst_core_n rose", slot));
      if (fab_in_tready !== 1'b1)
        fail("fab_in_tready is not high three cycles after rst_core_n rose");
      core_reset_watch = 0;
    end
  endfunction

  // OP WINDOW MONITOR
  // After every clk_core edge slotN_req_ready must show whether the window
  // has room. A pop holds its entry until its response is taken, which the
  // ports show. A push frees its entry when it takes effect, which they do
  // not show, so the monitor counts it as held until a later pop of the same
  // slot offers its response (ops of a slot take effect in order). With no
  // such push the count is exact. Otherwise it is an upper bound, and only
  // proven room (ready high) and a window full of pops (ready low) are checked.
  localparam int WINDOW_RESET_EDGES = 4;  // ready rises within three cycles of the pin

  longint window_order[NUM_SLOTS] = '{default: 0};
  longint window_pushes[NUM_SLOTS][$];  // acceptance order of held pushes
  longint window_pops[NUM_SLOTS][$];    // acceptance order of held pops
  bit window_ready_seen[NUM_SLOTS] = '{default: 0};
  bit window_response_seen[NUM_SLOTS] = '{default: 0};
  int window_settling[NUM_SLOTS] = '{default: WINDOW_RESET_EDGES};
  longint window_edges = 0;
  longint window_exact_edges = 0;
  longint window_held_edges = 0;
  longint window_full_edges = 0;
  longint window_mismatches = 0;
  string window_reported_case = "";

  // Transfers at the edge, from inputs that change only between edges and
  // outputs read at the falling edge before
  always @(posedge clk_core) begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (rst_core_n !== 1'b1) begin
        window_pushes[slot].delete();
        window_pops[slot].delete();
        continue;
      end
      if (window_response_seen[slot]) begin
        while (window_pushes[slot].size() > 0 && window_pops[slot].size() > 0 &&
               window_pushes[slot][0] < window_pops[slot][0])
          void'(window_pushes[slot].pop_front());
        if (slot_rsp_ready[slot] === 1'b1 && window_pops[slot].size() > 0)
          void'(window_pops[slot].pop_front());
      end
      if (window_ready_seen[slot] && slot_req_valid[slot] === 1'b1) begin
        window_order[slot]++;
        if (slot_req_op[slot] == OP_PUSH)
          window_pushes[slot].push_back(window_order[slot]);
        else
          window_pops[slot].push_back(window_order[slot]);
      end
    end
  end

  always @(negedge clk_core) begin
    int held;
    int pops;
    logic expected;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      held = window_pushes[slot].size() + window_pops[slot].size();
      pops = window_pops[slot].size();
      if (rst_core_n !== 1'b1) begin
        window_settling[slot] = WINDOW_RESET_EDGES;
      end else if (window_settling[slot] > 0) begin
        window_settling[slot]--;
      end else if (held < WINDOW_DEPTH || pops >= WINDOW_DEPTH) begin
        expected = held < WINDOW_DEPTH;
        window_edges++;
        if (held == pops)
          window_exact_edges++;
        if (held > 0)
          window_held_edges++;
        if (!expected)
          window_full_edges++;
        if (slot_req_ready[slot] !== expected) begin
          window_mismatches++;
          // The first mismatch of each case is enough to find the cause.
          if (window_reported_case != bench_log::case_name) begin
            window_reported_case = bench_log::case_name;
            if (held == pops)
              fail($sformatf("slot %0d: slotN_req_ready is %b after an edge that left %0d of %0d window entries in use",
                             slot, slot_req_ready[slot], held, WINDOW_DEPTH));
            else
              fail($sformatf("slot %0d: slotN_req_ready is %b after an edge that left at most %0d of %0d window entries in use (%0d pops)",
                             slot, slot_req_ready[slot], held, WINDOW_DEPTH, pops));
          end
        end
      end
      window_ready_seen[slot] = slot_req_ready[slot] === 1'b1;
      window_response_seen[slot] = slot_rsp_valid[slot] === 1'b1;
    end
  end

  function automatic void window_report();
    $display("op window: %0d slot edges checked, %0d exact, %0d with ops held, %0d with a full window, %0d mismatches",
             window_edges, window_exact_edges, window_held_edges, window_full_edges, window_mismatches);
    if (window_mismatches > 0)
      fail($sformatf("op window: slotN_req_ready disagreed with the window's occupancy at %0d slot edges",
                     window_mismatches));
    else if (window_edges == 0 || (tr.total_slot > 0 && window_held_edges == 0))
      fail($sformatf("op window: %0d slot edges checked, %0d with ops held", window_edges, window_held_edges));
  endfunction

  // REGISTER HOST
  // One process drives the register port, from a queue of requests, so the
  // host can start an access in the cycle after the previous ack.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    bit at_release;                     // sent as a reset pin rises
  } cfg_request;

  cfg_request cfg_requests[$];
  cfg_request cfg_on_release[$];
  event cfg_release;
  logic [31:0] cfg_results[int];
  longint cfg_ack_cycles[int];
  int cfg_latencies[int];
  int cfg_submitted = 0;
  int cfg_completed = 0;
  int cfg_restarts = 0;
  int cfg_acks = 0;
  int cfg_latency_low = 0;
  int cfg_latency_high = 0;
  bit cfg_busy = 0;
  bit cfg_ack_before = 0;
  bit cfg_checking = 0;
  bit cfg_bus_hold = 0;                 // the idle host keeps the last access on cfg_write, cfg_addr and cfg_wdata

  always @(negedge clk_cfg) begin
    if (cfg_checking) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_ack) begin
        cfg_acks++;
        if (cfg_ack_before)
          fail("cfg_ack stayed high for two cycles");
        if (!cfg_busy)
          fail("cfg_ack with no access outstanding");
        if (cfg_port_blocked)
          fail("cfg_ack while a reset holds the register port");
      end
      cfg_ack_before = cfg_ack === 1'b1;
    end
  end

  initial begin : register_host
    cfg_request request;
    longint first_edge;
    int restart_mark;
    bit restarted;
    int waited;
    int latency;
    logic [31:0] rdata;
    longint ack_cycle;
    forever begin
      @(negedge clk_cfg or cfg_release);
      while (cfg_requests.size() > 0) begin
        request = cfg_requests.pop_front();
        cfg_req = 1;
        cfg_write = request.write;
        cfg_addr = request.address;
        cfg_wdata = request.wdata;
        cfg_busy = 1;
        first_edge = cfg_cycle + 1;
        latency = -1;
        restart_mark = cfg_restarts;
        restarted = rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1 || request.at_release;
        rdata = 'x;
        ack_cycle = bench_log::now;
        waited = 0;
        forever begin
          @(negedge clk_cfg);
          waited++;
          restarted |= restart_mark != cfg_restarts || rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1;
          if (cfg_ack === 1'b1 && !cfg_port_blocked) begin
            rdata = cfg_rdata;
            ack_cycle = bench_log::now;
            if (bench_log::trace_queue >= 0 && request.address[15:4] == 12'(32'h100 + bench_log::trace_queue))
              bench_log::trace(bench_log::trace_queue, $sformatf("cfg_ack of the %s at %h", request.write ? "write" : "read",
                                                                 request.address));
            // Cycles with cfg_req high, through the ack edge
            latency = int'(cfg_cycle + 2 - first_edge);
            if (!restarted && (latency < CFG_LATENCY_MIN || latency > CFG_LATENCY_MAX))
              fail($sformatf("register access at %h held cfg_req for %0d clk_cfg cycles up to its ack",
                             request.address, latency));
            if (!restarted) begin
              cfg_latency_low = (cfg_latency_low == 0 || latency < cfg_latency_low) ? latency : cfg_latency_low;
              cfg_latency_high = latency > cfg_latency_high ? latency : cfg_latency_high;
            end
            if (request.write && rdata !== '0)
              fail($sformatf("cfg_rdata is %h with the ack of a write", rdata));
            if (!request.write && $isunknown(rdata))
              fail($sformatf("cfg_rdata is unknown for a read of %h", request.address));
            @(negedge clk_cfg);
            break;
          end
          if (waited > 400) begin
            fail($sformatf("no cfg_ack for the access at %h", request.address));
            break;
          end
        end
        cfg_busy = 0;
        cfg_completed++;
        cfg_results[cfg_completed] = rdata;
        cfg_ack_cycles[cfg_completed] = ack_cycle;
        cfg_latencies[cfg_completed] = latency;
      end
      cfg_req = 0;
      if (!cfg_bus_hold) begin
        cfg_write = tr == null ? 1'b0 : tr.rng.chance(50);
        cfg_addr = tr == null ? '0 : 16'(tr.rng.next());
        cfg_wdata = tr == null ? '0 : tr.rng.next();
      end
    end
  end

  function automatic int cfg_submit(bit write, logic [15:0] address, logic [31:0] wdata);
    cfg_request request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.at_release = 0;
    cfg_requests.push_back(request);
    cfg_submitted++;
    return cfg_submitted;
  endfunction

  // An access held back until pin_pulse raises the pin. The host must be
  // idle, so that the ticket follows every access already sent.
  function automatic int cfg_submit_on_release(bit write, logic [15:0] address, logic [31:0] wdata);
    cfg_request request;
    if (cfg_requests.size() > 0 || cfg_busy)
      fail("an access for the end of a reset was staged while the host was busy");
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.at_release = 1;
    cfg_on_release.push_back(request);
    cfg_submitted++;
    return cfg_submitted;
  endfunction

  task automatic cfg_wait(int ticket);
    while (cfg_completed < ticket)
      @(negedge clk_cfg);
  endtask

  task automatic cfg_write_register(logic [15:0] address, logic [31:0] value);
    cfg_wait(cfg_submit(1, address, value));
  endtask

  task automatic cfg_read_register(logic [15:0] address, output logic [31:0] value);
    int ticket;
    ticket = cfg_submit(0, address, '0);
    cfg_wait(ticket);
    value = cfg_results[ticket];
  endtask

  task automatic cfg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %h at %h, expected %h", what, value, address, expected));
  endtask

  // Reads sent back to back, each with its expected value
  task automatic cfg_expect_all(logic [15:0] addresses[$], logic [31:0] expected[$], string what);
    int tickets[$];
    foreach (addresses[index])
      tickets.push_back(cfg_submit(0, addresses[index], '0));
    cfg_wait(tickets[$]);
    foreach (tickets[index])
      if (cfg_results[tickets[index]] !== expected[index])
        fail($sformatf("%s: read %h at %h, expected %h", what, cfg_results[tickets[index]], addresses[index],
                       expected[index]));
  endtask

  // REGISTER MAP
  localparam logic [15:0] DROPPED_PUSHES = 16'h0000;

  function automatic logic [15:0] engine_address(int engine, int offset);
    return 16'(32'h0100 + 32'h0020 * engine + offset);
  endfunction

  function automatic logic [15:0] queue_address(int queue, int offset);
    return 16'(32'h1000 + 32'h0010 * queue + offset);
  endfunction

  function automatic logic [31:0] config_value(int base, int size);
    logic [31:0] value;
    value = '0;
    value[8:0] = 9'(base);
    value[25:16] = 10'(size);
    return value;
  endfunction

  function automatic logic [31:0] status_value(int moved, bit busy, bit done);
    logic [31:0] value;
    value = '0;
    value[15:0] = 16'(moved);
    value[16] = busy;
    value[17] = done;
    return value;
  endfunction

  function automatic logic [31:0] control_value(int engine);
    return {30'b0, tr.engine_direction[engine], tr.engine_enable[engine]};
  endfunction

  task automatic configure_queue(int queue, int base, int size, bit quiet);
    int ticket;
    tr.sb.configuring_queue(queue);
    ticket = cfg_submit(1, queue_address(queue, 0), config_value(base, size));
    cfg_wait(ticket);
    tr.configured(queue, base, size, quiet, cfg_ack_cycles[ticket]);
  endtask

  task automatic expect_queue_registers(int queue, string what);
    logic [31:0] value;
    cfg_expect(queue_address(queue, 0), config_value(tr.sb.base[queue], tr.sb.size[queue]), {what, " QUEUE_CONFIG"});
    if (tr.sb.exact[queue]) begin
      cfg_expect(queue_address(queue, 4), tr.sb.pointers_value(queue), {what, " QUEUE_POINTERS"});
      cfg_expect(queue_address(queue, 8), tr.sb.count_value(queue), {what, " QUEUE_COUNT"});
    end else begin
      cfg_read_register(queue_address(queue, 4), value);
      if (value[8:0] !== value[24:16] || value[31:25] !== '0 || value[15:9] !== '0)
        fail($sformatf("%s: QUEUE_POINTERS of drained queue %0d reads %h", what, queue, value));
      cfg_expect(queue_address(queue, 8), 32'(tr.sb.held(queue)), {what, " QUEUE_COUNT"});
    end
  endtask

  // The model follows the write when it is sent: an engine may start moving
  // lines before the ack comes back.
  task automatic engine_write(int engine, int offset, logic [31:0] value);
    tr.engine_written(engine, offset, value);
    cfg_write_register(engine_address(engine, offset), value);
  endtask

  task automatic engine_start(int engine, bit direction, int queue, int count);
    engine_write(engine, 0, 32'(direction) << 1);
    engine_write(engine, 4, 32'(queue));
    engine_write(engine, 8, 32'(count));
    engine_write(engine, 0, (32'(direction) << 1) | 32'd1);
    tr.sb.engine_consumer[queue] = direction;
  endtask

  task automatic engine_stop(int engine);
    engine_write(engine, 0, 32'(tr.engine_direction[engine]) << 1);
  endtask

  task automatic expect_engine_registers(int engine, string what);
    cfg_expect(engine_address(engine, 0), control_value(engine), {what, " ENGINE_CTRL"});
    cfg_expect(engine_address(engine, 4), 32'(tr.engine_queue[engine]), {what, " ENGINE_QUEUE"});
    cfg_expect(engine_address(engine, 8), 32'(tr.engine_count[engine]), {what, " ENGINE_COUNT"});
  endtask

  // WAITING
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_slots_idle(int limit = 4000);
    int waited;
    waited = 0;
    while (!tr.slots_idle() || tr.fabric_pending.size() > 0 || fabric_offering || offering[0] || offering[1] ||
           offering[2] || offering[3]) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("slot or fabric traffic did not finish");
        finish_bench();
      end
    end
  endtask

  // Pushes land a few cycles after acceptance
  task automatic settle();
    wait_slots_idle();
    wait_cycles(16);
  endtask

  task automatic wait_others_idle(int busy_slot, int limit = 2000);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done) begin
      done = 1;
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (slot != busy_slot && (tr.pending[slot].size() > 0 || offering[slot] || tr.outstanding[slot].size() > 0))
          done = 0;
      if (!done)
        @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("traffic of the other slots did not finish while one slot waited");
        done = 1;
      end
    end
  endtask

  task automatic wait_responses(int slot, longint count, int limit = 2000);
    int waited;
    waited = 0;
    while (tr.responses[slot] < count && waited <= limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited > limit)
      fail($sformatf("slot %0d: pop responses did not arrive", slot));
  endtask

  task automatic wait_engine_lines(int engine, int count, int limit = 4000);
    int waited;
    waited = 0;
    while (tr.engine_lines_out[engine] < count && waited <= limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited > limit)
      fail($sformatf("engine %0d sent %0d of %0d lines on fab_out", engine, tr.engine_lines_out[engine], count));
  endtask

  // Drain and account for every line
  task automatic drain(int queues[$], int slot = -1);
    tr.drain_ops(queues, slot);
    settle();
    tr.drained(queues);
  endtask

  task automatic drain_all();
    int queues[$];
    tr.held_queues(queues);
    if (queues.size() > 0)
      drain(queues);
  endtask

  // CASES
  int case_count = 0;
  int cases_failed = 0;

  function automatic bit case_selected(string name);
    return only_case == "" || only_case == name;
  endfunction

  task automatic case_begin(string name);
    bench_log::case_name = name;
    bench_log::case_errors = 0;
    bench_log::case_first_error = "";
    case_count++;
    $display("CASE %s start at cycle %0d", name, bench_log::now);
  endtask

  task automatic case_end();
    if (bench_log::case_errors == 0)
      $display("CASE %s PASS at cycle %0d", bench_log::case_name, bench_log::now);
    else
      $display("CASE %s FAIL at cycle %0d, %0d errors, the first: %s", bench_log::case_name, bench_log::now,
               bench_log::case_errors, bench_log::case_first_error);
    if (bench_log::case_errors != 0)
      cases_failed++;
  endtask

  // SWEEP POINTS
  // A sweep states the number of points it plans. Each point counts as
  // reached when it starts and as checked when its expected outcome was
  // seen, and the counts must agree when the sweep ends or the run stops.
  string sweep_name = "";
  int sweep_planned = 0;
  int sweep_reached = 0;
  int sweep_checked = 0;
  bit sweep_open = 0;
  bit sweep_points[string];
  string sweep_unchecked[$];

  function automatic void sweep_begin(string name, int planned);
    sweep_name = name;
    sweep_planned = planned;
    sweep_reached = 0;
    sweep_checked = 0;
    sweep_points.delete();
    sweep_unchecked.delete();
    sweep_open = 1;
  endfunction

  function automatic void sweep_reach(string point);
    if (sweep_points.exists(point))
      fail($sformatf("sweep %s: point %s ran twice", sweep_name, point));
    sweep_points[point] = 0;
    sweep_reached++;
  endfunction

  function automatic void sweep_check(string point, bit passed);
    if (passed) begin
      sweep_points[point] = 1;
      sweep_checked++;
    end else begin
      sweep_unchecked.push_back(point);
    end
  endfunction

  function automatic void sweep_end();
    sweep_open = 0;
    $display("sweep %s: %0d points planned, %0d reached, %0d checked", sweep_name, sweep_planned, sweep_reached,
             sweep_checked);
    if (sweep_reached != sweep_planned || sweep_checked != sweep_planned)
      fail($sformatf("sweep %s: %0d points planned, %0d reached, %0d checked%s", sweep_name, sweep_planned,
                     sweep_reached, sweep_checked,
                     sweep_unchecked.size() > 0 ? {", first unchecked ", sweep_unchecked[0]} : ""));
  endfunction

  function automatic void finish_bench();
    // A run that stops inside an out-of-spec round would otherwise pass.
    if (bench_log::observing) begin
      bench_log::observing = 0;
      fail("the run stopped in a round of out-of-spec pulses");
    end
    if (sweep_open) begin
      sweep_open = 0;
      fail($sformatf("sweep %s stopped after %0d of %0d planned points", sweep_name, sweep_reached, sweep_planned));
    end
    if (cfg_latency_high > 0)
      $display("register accesses held cfg_req for %0d to %0d clk_cfg cycles up to the ack", cfg_latency_low,
               cfg_latency_high);
    lane_latency::report(tr.total_slot + tr.total_in > 0);
    window_report();
    $display("cases run %0d, failed %0d, errors %0d", case_count, cases_failed, bench_log::errors);
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", bench_log::first_error);
    $finish;
  endfunction

  // RESETS
  function automatic void clear_ports();
    tr.clear_traffic();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      offering[slot] = 0;
      ready_before[slot] = 0;
      rsp_taking[slot] = 0;
      rsp_waiting[slot] = 0;
      slot_req_valid[slot] = 0;
    end
    fabric_offering = 0;
    fabric_ready_before = 0;
    fabric_out_waiting = 0;
    fabric_out_taking = 0;
    fab_in_tvalid = 0;
  endfunction

  // The pin falls between edges, as an asynchronous reset may. Ops in flight
  // are lost, so the reference starts again from the reset state.
  task automatic core_reset_pulse(int low_cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    bench_active = 0;
    clear_ports();
    rst_core_n = 0;
    cfg_restarts++;
    fork
      begin
        repeat (3) @(posedge clk_cfg);
        if (!rst_core_n)
          cfg_port_blocked = 1;
      end
    join_none
    tr.core_state_reset();
    core_reset_from = bench_log::now + 3;
    core_reset_until = bench_log::now + low_cycles;
    core_ready_by = 0;
    core_reset_watch = 1;
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_core_n = 1;
    core_reset_until = bench_log::now + 1;
    core_ready_by = bench_log::now + 3;
    tr.last_progress = bench_log::now;
    bench_active = 1;
    fork
      begin
        wait_cycles(3);
        cfg_port_blocked = 0;
      end
    join_none
  endtask

  task automatic cfg_reset_pulse(int low_cycles);
    @(posedge clk_cfg);
    #2.0;
    rst_cfg_n = 0;
    cfg_restarts++;
    repeat (3) @(posedge clk_cfg);
    cfg_port_blocked = 1;
    repeat (low_cycles - 3) @(posedge clk_cfg);
    #2.0;
    rst_cfg_n = 1;
    cfg_port_blocked = 0;
  endtask

  // A pin held low for a width in ns, falling at an offset in ns after a
  // rising edge of clk_cfg. For rst_core_n the bench stops its core ports
  // just after the last clk_core edge before the fall.
  task automatic pin_pulse(bit core, real offset, real width);
    realtime fall;
    @(posedge clk_cfg);
    fall = $realtime + offset;
    if (core) begin
      while ($realtime + period_ns < fall)
        @(posedge clk_core);
      #((fall - $realtime) / 2.0);
      bench_active = 0;
      clear_ports();
      tr.core_state_reset();
      core_reset_from = bench_log::now + 3;
      core_reset_until = bench_log::now + int'(width / period_ns);
      core_ready_by = 0;
      core_reset_watch = 1;
    end
    #(fall - $realtime);
    if (core)
      rst_core_n = 0;
    else
      rst_cfg_n = 0;
    cfg_restarts++;
    fork
      begin
        repeat (3) @(posedge clk_cfg);
        if (!rst_core_n || !rst_cfg_n)
          cfg_port_blocked = 1;
      end
    join_none
    #(width);
    if (cfg_on_release.size() > 0) begin
      while (cfg_on_release.size() > 0)
        cfg_requests.push_back(cfg_on_release.pop_front());
      -> cfg_release;
    end
    rst_core_n = 1;
    rst_cfg_n = 1;
    if (core) begin
      core_reset_until = bench_log::now + 1;
      core_ready_by = bench_log::now + 3;
      tr.last_progress = bench_log::now;
      bench_active = 1;
    end
    fork
      begin
        wait_cycles(3);
        cfg_port_blocked = 0;
      end
    join_none
  endtask

  // WORKLOAD
  real rate_pops = 0.0;
  real rate_mix = 0.0;

  task automatic measure(string phase, int cycles, bit peak, output real rate);
    longint slot_start;
    longint out_start;
    longint in_start;
    realtime start_ns;
    wait_cycles(20);
    slot_start = tr.total_slot;
    out_start = tr.total_out;
    in_start = tr.total_in;
    start_ns = $realtime;
    tr.measuring = peak;
    wait_cycles(cycles);
    tr.measuring = 0;
    // Window bounds, for the power check's activity window
    if (!peak) begin
      $display("FIGURE mix_window_start_ns %0.3f", start_ns);
      $display("FIGURE mix_window_end_ns %0.3f", $realtime);
    end
    rate = real'(tr.total_slot - slot_start + tr.total_out - out_start) / real'(cycles);
    $display("workload %s: %0.3f accesses per cycle over %0d cycles (slots %0.3f, fab_out %0.3f; fab_in %0.3f not counted)",
             phase, rate, cycles, real'(tr.total_slot - slot_start) / real'(cycles),
             real'(tr.total_out - out_start) / real'(cycles), real'(tr.total_in - in_start) / real'(cycles));
  endtask

  // Enable writes go out back to back, so every engine runs in the window.
  task automatic engines_enable(int first, int last);
    int ticket;
    for (int engine = first; engine <= last; engine++) begin
      tr.engine_written(engine, 0, (32'(tr.engine_direction[engine]) << 1) | 32'd1);
      tr.sb.engine_consumer[tr.engine_queue[engine]] = tr.engine_direction[engine];
      ticket = cfg_submit(1, engine_address(engine, 0), (32'(tr.engine_direction[engine]) << 1) | 32'd1);
    end
    cfg_wait(ticket);
  endtask

  task automatic engine_setup(int engine, bit direction, int queue, int count);
    engine_write(engine, 0, 32'(direction) << 1);
    engine_write(engine, 4, 32'(queue));
    engine_write(engine, 8, 32'(count));
  endtask

  task automatic test_workload();
    int queue_a[NUM_SLOTS];
    int queue_b[NUM_SLOTS];
    int queue_e[NUM_ENGINES];
    int lines;
    int engine_lines;
    int window;
    real rate_low;

    // Each slice holds a 192-line queue popped by its own slot, a 192-line
    // queue of the slot to its west and a 128-line engine queue.
    case_begin("workload_setup");
    lines = 192;
    engine_lines = SLICE_LINES - 2 * lines;
    window = 300;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      queue_a[slot] = queue_of(slot, 1);
      queue_b[slot] = queue_of((slot + 1) % NUM_SLICES, 2);
      queue_e[slot] = queue_of(slot, 3);
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      configure_queue(queue_a[slot], 0, lines, 1);
      configure_queue(queue_b[slot], lines, lines, 1);
      configure_queue(queue_e[slot], 2 * lines, engine_lines, 1);
    end
    for (int line = 0; line < lines; line++)
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        tr.push(slot, queue_a[slot]);
        tr.push(slot, queue_b[slot]);
      end
    for (int line = 0; line < engine_lines; line++)
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.push(slot, queue_e[slot]);
    settle();
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      expect_queue_registers(queue_a[slot], "filled queue");
    case_end();

    // Slice-alternating pops
    case_begin("workload_pop_latency");
    for (int index = 0; index < 16; index++)
      tr.pop(0, index % 2 == 0 ? queue_a[0] : queue_b[0], OP_POP, 1, 1);
    settle();
    for (int index = 0; index < 8; index++) begin
      tr.push(0, queue_b[0]);
      tr.pop(0, queue_a[0], OP_POP, 1, 1);
    end
    settle();
    if (tr.latency_samples == 0)
      fail("no uncontended pop was measured");
    case_end();

    // Slot pops and four egress engines
    case_begin("workload_pops_only");
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      engine_setup(engine, 1, queue_e[engine], engine_lines);
    engines_enable(0, NUM_ENGINES - 1);
    for (int index = 0; index < 2 * lines; index++)
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (index % 2 == 0 && tr.sure_lines(queue_a[slot]) > 0)
          tr.pop(slot, queue_a[slot]);
        else if (index % 2 == 1 && tr.sure_lines(queue_b[slot]) > 0)
          tr.pop(slot, queue_b[slot]);
      end
    measure("pops only", window, 1, rate_pops);
    settle();
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      wait_engine_lines(engine, engine_lines);
    wait_cycles(20);
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      cfg_expect(engine_address(engine, 12), status_value(engine_lines, 0, 1), "egress engine after its count");
      engine_stop(engine);
      tr.sb.engine_consumer[queue_e[engine]] = 0;
    end
    case_end();

    // Filter loop, two ingress and two egress engines
    case_begin("workload_mix");
    for (int line = 0; line < lines; line++)
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.push(slot, queue_a[slot]);
    for (int line = 0; line < engine_lines; line++)
      for (int slot = 2; slot < NUM_SLOTS; slot++)
        tr.push(slot, queue_e[slot]);
    settle();
    engine_setup(0, 0, queue_e[0], engine_lines);
    engine_setup(1, 0, queue_e[1], engine_lines);
    engine_setup(2, 1, queue_e[2], engine_lines);
    engine_setup(3, 1, queue_e[3], engine_lines);
    engines_enable(0, NUM_ENGINES - 1);
    for (int line = 0; line < engine_lines; line++) begin
      tr.fabric_send(0);
      tr.fabric_send(1);
    end
    for (int index = 0; index < lines; index++)
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        tr.pop(slot, queue_a[slot]);
        tr.push(slot, queue_b[slot]);
      end
    measure("mix", window, 0, rate_mix);
    settle();
    for (int engine = 2; engine < NUM_ENGINES; engine++)
      wait_engine_lines(engine, engine_lines);
    wait_cycles(20);
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      cfg_expect(engine_address(engine, 12), status_value(engine_lines, 0, 1), "engine after its count");
      engine_stop(engine);
      tr.sb.engine_consumer[queue_e[engine]] = 0;
    end
    drain_all();
    case_end();

    rate_low = rate_pops < rate_mix ? rate_pops : rate_mix;
    $display("FIGURE sustained_accesses_per_cycle %0.3f", rate_low);
    $display("FIGURE peak_accesses_per_cycle %0d", tr.peak_edge);
    $display("FIGURE pop_latency_cycles %0d", tr.latency_max);
  endtask

  // RANDOM TRAFFIC
  // Queues of three kinds: a slot's own loop, a pair handed from one slot to
  // the next, and queues shared by two producers and two consumers. Engines
  // feed some queues from the fabric and empty others onto it.
  task automatic test_random(int cycles);
    int loop_queue;
    int pair_queue;
    int shared_queue[2];
    int ingress_queue[2];
    int egress_queue[2];
    int wide_queue;
    int queues[$];
    int moved;

    case_begin("random_traffic");
    shared_queue[0] = queue_of(0, 7);
    shared_queue[1] = queue_of(1, 7);
    ingress_queue[0] = queue_of(0, 9);
    ingress_queue[1] = queue_of(2, 9);
    egress_queue[0] = queue_of(1, 9);
    egress_queue[1] = queue_of(3, 9);
    engine_start(0, 0, ingress_queue[0], 0);
    engine_start(2, 0, ingress_queue[1], 0);
    engine_start(1, 1, egress_queue[0], 0);
    engine_start(3, 1, egress_queue[1], 0);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      loop_queue = queue_of(slot, 5);
      pair_queue = queue_of(slot, 6);
      tr.produce[slot].push_back(loop_queue);
      tr.consume[slot].push_back(loop_queue);
      tr.produce[slot].push_back(pair_queue);
      tr.consume[(slot + 1) % NUM_SLOTS].push_back(pair_queue);
      tr.produce[slot].push_back(shared_queue[slot % 2]);
      tr.consume[slot].push_back(shared_queue[(slot + 1) % 2]);
      for (int index = 0; index < 3; index++) begin
        wide_queue = queue_of((slot + index) % NUM_SLICES, 12 + 4 * slot + index);
        tr.produce[slot].push_back(wide_queue);
        tr.consume[slot].push_back(wide_queue);
      end
      tr.traffic_percent[slot] = 60 + tr.rng.below(40);
      tr.push_percent[slot] = 45 + tr.rng.below(15);
      tr.rsp_ready_percent[slot] = slot == 3 ? 40 : 70 + tr.rng.below(31);
    end
    tr.consume[1].push_back(ingress_queue[0]);
    tr.consume[3].push_back(ingress_queue[1]);
    tr.consume[0].push_back(ingress_queue[1]);
    tr.produce[2].push_back(egress_queue[0]);
    tr.produce[3].push_back(egress_queue[0]);
    tr.produce[0].push_back(egress_queue[1]);
    tr.fabric_feed.push_back(0);
    tr.fabric_feed.push_back(2);
    tr.fabric_feed_percent = 60;
    tr.fabric_gap_percent = 20;
    tr.fabric_out_ready_percent = 60;
    tr.traffic_on = 1;
    for (int step = 0; step < cycles / 200; step++) begin
      wait_cycles(200);
      tr.rsp_hold[2] = tr.rng.chance(30);
      tr.fabric_out_hold = tr.rng.chance(20);
    end
    tr.rsp_hold[2] = 0;
    tr.fabric_out_hold = 0;
    tr.stop_traffic();
    settle();
    for (int index = 0; index < 2; index++) begin
      wait_engine_lines(1 + 2 * index, tr.sb.held(egress_queue[index]) + tr.engine_lines_out[1 + 2 * index]);
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      engine_stop(engine);
    wait_cycles(30);
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      moved = tr.engine_direction[engine] ? tr.engine_lines_out[engine] : tr.fabric_in_accepted[engine];
      cfg_expect(engine_address(engine, 12), status_value(moved, 0, 0), "engine stopped after random traffic");
      tr.sb.engine_consumer[tr.engine_queue[engine]] = 0;
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      tr.rsp_ready_percent[slot] = 100;
    tr.fabric_out_ready_percent = 100;
    tr.fabric_gap_percent = 0;
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      if (tr.sb.held(queue) > 0)
        queues.push_back(queue);
    drain_all();
    for (int index = 0; index < 4 && index < queues.size(); index++)
      expect_queue_registers(queues[index], "queue after random traffic");
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      $display("slot %0d: %0d ops, %0d pops, %0d hits", slot, tr.accepted_ops[slot], tr.accepted_pops[slot],
               tr.response_hits[slot]);
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      $display("engine %0d: %0d lines in, %0d lines out", engine, tr.fabric_in_accepted[engine],
               tr.engine_lines_out[engine]);
    case_end();
  endtask

  // ROOM AFTER A TAKEN RESPONSE
  // Slot 0 offers predicated pops of an empty queue in every cycle with
  // rsp_ready low, so pops 0 to 9 fill the window at edges 0 to 9 (counted
  // from the first accept). One response is taken at edge 25, which leaves
  // room after that edge, so pop 10 must be accepted at edge 26. Two more
  // are taken at edges 30 and 31. Pop 11 then goes in at edge 31, beside the
  // second take with 9 ops in use, and pop 12 at edge 32.
  task automatic window_ready_after_take();
    int queue;
    int waited;
    longint mark;
    longint first;
    longint take_first;
    longint take_last;
    longint accepted[$];

    queue = queue_of(0, 0);
    tr.rsp_hold[0] = 1;
    mark = tr.accepted_pops[0];
    for (int index = 0; index < 16; index++)
      tr.pop(0, queue, OP_POP_PREDICATED, 0);
    waited = 0;
    while (tr.accepted_pops[0] == mark && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (tr.accepted_pops[0] == mark) begin
      fail("slot 0 accepted no pop");
      return;
    end
    first = tr.outstanding[0][0].accept_cycle;
    wait_cycles(12);
    for (int index = 0; index < tr.outstanding[0].size(); index++)
      accepted.push_back(tr.outstanding[0][index].accept_cycle - first);
    for (int index = 0; index < WINDOW_DEPTH; index++)
      if (index >= accepted.size() || accepted[index] != index)
        fail($sformatf("slot 0: pop %0d of a pop in every cycle was accepted at edge %0d, expected %0d", index,
                       index < accepted.size() ? accepted[index] : -1, index));

    // One take at edge 25, then two at edges 30 and 31
    wait_cycles(11);
    tr.rsp_hold[0] = 0;
    wait_cycles(1);
    tr.rsp_hold[0] = 1;
    take_first = tr.last_response_edge[0] - first;
    wait_cycles(4);
    tr.rsp_hold[0] = 0;
    wait_cycles(2);
    tr.rsp_hold[0] = 1;
    take_last = tr.last_response_edge[0] - first;
    wait_cycles(12);
    if (take_first != 25 || take_last != 31 || tr.responses[0] != mark + 3)
      fail($sformatf("slot 0: the bench took %0d responses, the first at edge %0d and the last at edge %0d, expected 3 at 25, 30 and 31",
                     tr.responses[0] - mark, take_first, take_last));

    // Pops 3 onwards are still outstanding
    accepted.delete();
    for (int index = 0; index < tr.outstanding[0].size(); index++)
      accepted.push_back(tr.outstanding[0][index].accept_cycle - first);
    if (accepted.size() < 10) begin
      fail($sformatf("slot 0: %0d pops held in the window after three takes, expected 10", accepted.size()));
    end else begin
      if (accepted[7] != 26)
        fail($sformatf("slot 0: with the window full, the response taken at edge 25 let pop 10 in at edge %0d, expected 26",
                       accepted[7]));
      if (accepted[8] != 31 || accepted[9] != 32)
        fail($sformatf("slot 0: after the responses taken at edges 30 and 31, pops 11 and 12 were accepted at edges %0d and %0d, expected 31 and 32",
                       accepted[8], accepted[9]));
    end
    tr.rsp_hold[0] = 0;
    settle();
  endtask

  // STALLS, PREDICATED POPS, FULL PUSHES, WRAP AND THE OP WINDOW
  task automatic test_stalls();
    int empty_queue;
    int later_queue;
    int full_queue;
    int other_queue;
    int queues[$];
    longint mark;
    longint released;

    // Empty pop stalls its own slot
    case_begin("stall_empty_pop");
    empty_queue = queue_of(0, 2);
    later_queue = queue_of(3, 2);
    other_queue = queue_of(1, 2);
    for (int line = 0; line < 6; line++)
      tr.push(1, other_queue);
    settle();
    mark = tr.responses[0];
    tr.pop(0, empty_queue);
    tr.push(0, later_queue);
    wait_cycles(30);
    for (int index = 0; index < 6; index++)
      tr.pop(1, other_queue, OP_POP, 1, 1);
    for (int index = 0; index < 5; index++)
      tr.pop(3, later_queue, OP_POP_PREDICATED, 0);
    wait_others_idle(0);
    if (tr.responses[0] != mark)
      fail("slot 0 returned a pop of an empty queue");
    tr.push(2, empty_queue);
    settle();
    tr.pop(3, later_queue, OP_POP_PREDICATED, 1);
    settle();
    case_end();

    // Full push stalls its own slot
    case_begin("stall_full_push");
    full_queue = queue_of(2, 3);
    other_queue = queue_of(3, 3);
    for (int line = 0; line < QUEUE_LINES; line++)
      tr.push(0, full_queue);
    tr.push(1, other_queue);
    settle();
    tr.push(0, full_queue);
    tr.pop(0, other_queue);
    mark = tr.responses[0];
    wait_cycles(40);
    if (tr.responses[0] != mark)
      fail("slot 0 returned a pop that follows a push to a full queue");
    released = bench_log::now;
    tr.pop(1, full_queue);
    wait_responses(0, mark + 1);
    if (tr.last_response_edge[0] < released + POP_LATENCY)
      fail("the pop behind a full push returned before the push could take effect");
    settle();
    queues.delete();
    queues.push_back(full_queue);
    drain(queues);
    case_end();

    // Predicated pops and op 3
    case_begin("predicated_pops");
    empty_queue = queue_of(1, 4);
    for (int index = 0; index < 4; index++) begin
      tr.pop(index, empty_queue, OP_POP_PREDICATED, 0);
      tr.pop(index, empty_queue, 2'd3, 0);
    end
    settle();
    tr.push(2, empty_queue);
    tr.push(2, empty_queue);
    tr.pop(2, empty_queue, OP_POP_PREDICATED, 1);
    tr.pop(2, empty_queue, 2'd3, 1);
    tr.pop(2, empty_queue, 2'd3, 0);
    tr.push(2, empty_queue);
    tr.pop(2, empty_queue, OP_POP_PREDICATED, 1);
    tr.pop(2, empty_queue, OP_POP_PREDICATED, 0);
    settle();
    case_end();

    // Three laps of each queue
    case_begin("queue_wrap");
    queues.delete();
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      queues.push_back(queue_of(slot, slot % 2 == 0 ? 7 : QUEUES_PER_SLICE - 1));
    for (int lap = 0; lap < 3; lap++) begin
      for (int line = 0; line < QUEUE_LINES; line++)
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          tr.push(slot, queues[slot]);
      settle();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (lap == 0)
          expect_queue_registers(queues[slot], "full queue");
      for (int line = 0; line < QUEUE_LINES; line++)
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          tr.pop((slot + 1) % NUM_SLOTS, queues[slot], OP_POP, 1);
      settle();
    end
    for (int line = 0; line < 5; line++)
      tr.push(0, queues[0]);
    for (int line = 0; line < 3; line++)
      tr.pop(0, queues[0]);
    settle();
    expect_queue_registers(queues[0], "queue after wrap");
    case_end();

    // Window with rsp_ready low
    case_begin("window_fill");
    full_queue = queue_of(0, 8);
    for (int line = 0; line < QUEUE_LINES; line++)
      tr.push(1, full_queue);
    settle();
    tr.rsp_hold[0] = 1;
    mark = tr.accepted_pops[0];
    for (int index = 0; index < 14; index++)
      tr.pop(0, full_queue);
    wait_cycles(60);
    if (tr.accepted_pops[0] - mark != WINDOW_DEPTH)
      fail($sformatf("slot 0 accepted %0d pops with rsp_ready low, expected exactly %0d", tr.accepted_pops[0] - mark,
                     WINDOW_DEPTH));
    if (slot_req_ready[0] !== 1'b0)
      fail("slot 0 req_ready is high with a full window");
    tr.rsp_hold[0] = 0;
    settle();
    tr.rsp_hold[0] = 1;
    other_queue = queue_of(1, 8);
    tr.pop(0, full_queue);
    tr.pop(0, full_queue);
    wait_cycles(20);
    mark = tr.accepted_ops[0];
    for (int index = 0; index < QUEUE_LINES; index++)
      tr.push(0, other_queue);
    wait_cycles(60);
    if (tr.accepted_ops[0] - mark != QUEUE_LINES)
      fail($sformatf("with two pops waiting on rsp_ready, slot 0 accepted %0d of %0d pushes",
                     tr.accepted_ops[0] - mark, QUEUE_LINES));
    tr.rsp_hold[0] = 0;
    settle();
    queues.delete();
    queues.push_back(other_queue);
    queues.push_back(full_queue);
    drain(queues);
    case_end();

    case_begin("response_backpressure");
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      tr.rsp_ready_percent[slot] = 30 + 20 * slot;
      for (int line = 0; line < QUEUE_LINES; line++)
        tr.push(slot, queue_of(slot, 10));
    end
    for (int line = 0; line < QUEUE_LINES; line++)
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.pop(slot, queue_of(slot, 10));
    settle();
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      tr.rsp_ready_percent[slot] = 100;
    case_end();

    case_begin("window_ready_after_take");
    window_ready_after_take();
    case_end();
  endtask

  // COLLISIONS
  // Each case runs in every slice in turn.
  task automatic test_collisions();
    int queue;
    int queue_a;
    int queue_b;
    int engine_queue;
    int queues[$];
    longint hits_before;

    // Push and pop in one cycle
    case_begin("same_queue_push_pop");
    queues.delete();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queue = queue_of(slice, 1);
      queues.push_back(queue);
      for (int index = 0; index < 12; index++) begin
        tr.push(slice, queue);
        tr.pop((slice + 1) % NUM_SLOTS, queue, OP_POP_PREDICATED);
        if (index % 4 == 3)
          settle();
      end
    end
    settle();
    drain(queues);
    case_end();

    // A push and a predicated pop of an empty queue meet in one cycle. In
    // either lane order the pop takes effect in that cycle, with the pushed
    // line or with rsp_hit clear, so it returns after exactly 7 cycles. The
    // prime gives each order in each slice.
    case_begin("same_queue_push_pop_meet");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queue = queue_of(slice, 17);
      queues.delete();
      queues.push_back(queue);
      for (int order = 0; order < 2; order++) begin
        prime_slice(slice, order == 0 ? slice : (slice + 1) % NUM_SLOTS);
        tr.push(slice, queue);
        tr.pop((slice + 1) % NUM_SLOTS, queue, OP_POP_PREDICATED, -1, 1);
        settle();
        drain(queues);
      end
    end
    case_end();

    // Every queue of every slice gets a push and a pop in lane B, beside an
    // op to the next queue in lane A. The prime fixes which of slots 0 and 1
    // takes lane A, and the two slots swap queues, so each queue sees lane B
    // in one of the two orders. Queue 28 serves the prime and is left out.
    case_begin("lane_b_every_queue");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queues.delete();
      for (int local_queue = 0; local_queue < QUEUES_PER_SLICE; local_queue++) begin
        if (local_queue == 28)
          continue;
        queue_b = queue_of(slice, local_queue);
        queue_a = queue_of(slice, (local_queue + 1) % QUEUES_PER_SLICE == 28 ? 29 : (local_queue + 1) % QUEUES_PER_SLICE);
        queues.push_back(queue_b);
        for (int order = 0; order < 2; order++) begin
          prime_slice(slice, 0);
          tr.push(order, queue_a);
          tr.push(1 - order, queue_b);
          settle();
        end
        for (int order = 0; order < 2; order++) begin
          prime_slice(slice, 0);
          tr.pop(order, queue_a);
          tr.pop(1 - order, queue_b);
          settle();
        end
      end
      drain(queues);
    end
    case_end();

    // Two pops in one cycle
    case_begin("same_queue_two_pops");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queue = queue_of(slice, 2);
      for (int line = 0; line < QUEUE_LINES; line++)
        tr.push(2, queue);
      settle();
      // Both lanes succeed, so neither pop is contended
      for (int index = 0; index < QUEUE_LINES / 2; index++) begin
        tr.pop(slice, queue, OP_POP, 1, 1);
        tr.pop((slice + 1) % NUM_SLOTS, queue, OP_POP, 1, 1);
      end
      settle();
      for (int index = 0; index < 3; index++) begin
        tr.push(2, queue);
        settle();
        hits_before = tr.response_hits[0] + tr.response_hits[1];
        tr.pop(0, queue, OP_POP_PREDICATED);
        tr.pop(1, queue, OP_POP_PREDICATED);
        settle();
        if (tr.response_hits[0] + tr.response_hits[1] - hits_before != 1)
          fail($sformatf("two predicated pops of a queue holding one line returned %0d lines",
                         tr.response_hits[0] + tr.response_hits[1] - hits_before));
      end
    end
    case_end();

    case_begin("same_queue_two_pushes");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queue = queue_of(slice, 9);
      for (int index = 0; index < QUEUE_LINES / 2; index++) begin
        tr.push(slice, queue);
        tr.push((slice + 2) % NUM_SLOTS, queue);
      end
      settle();
      expect_queue_registers(queue, "queue after paired pushes");
      for (int line = 0; line < QUEUE_LINES; line++)
        tr.pop((slice + 3) % NUM_SLOTS, queue, OP_POP, 1);
      settle();
      expect_queue_registers(queue, "queue after paired pushes and pops");
    end
    case_end();

    // Same-bank pops
    case_begin("same_bank_pops");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queue_a = queue_of(slice, 3);
      queue_b = queue_of(slice, 4);
      for (int line = 0; line < QUEUE_LINES; line++) begin
        tr.push(2, queue_a);
        tr.push(3, queue_b);
      end
      settle();
      for (int line = 0; line < QUEUE_LINES; line++) begin
        tr.pop(0, queue_a);
        tr.pop(1, queue_b);
      end
      settle();
    end
    case_end();

    case_begin("write_buffer");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queue_a = queue_of(slice, 5);
      queue_b = queue_of(slice, 6);
      for (int round = 0; round < 6; round++) begin
        tr.push(0, queue_a);
        tr.push(1, queue_b);
        tr.pop(0, queue_a, OP_POP, 1);
        tr.pop(1, queue_b, OP_POP, 1);
      end
      settle();
      for (int round = 0; round < 6; round++) begin
        tr.push(0, queue_a);
        tr.push(1, queue_b);
        tr.push(0, queue_a);
        tr.push(1, queue_b);
        tr.pop(2, queue_a);
        tr.pop(3, queue_b);
        tr.pop(2, queue_a);
        tr.pop(3, queue_b);
        if (round % 2 == 1)
          settle();
      end
      settle();
      for (int round = 0; round < 8; round++) begin
        tr.push(slice, queue_a);
        tr.pop(slice, queue_a, OP_POP_PREDICATED, 1);
      end
      settle();
    end
    case_end();

    // Four slots and an engine on one slice
    case_begin("slice_overload");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      queues.delete();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        queues.push_back(queue_of(slice, 12 + slot));
      engine_queue = queue_of(slice, 16);
      engine_start(slice, 1, engine_queue, 0);
      for (int line = 0; line < QUEUE_LINES; line++)
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          tr.push(slot, queues[slot]);
      settle();
      for (int line = 0; line < QUEUE_LINES; line++)
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          tr.pop(slot, queues[(slot + 1) % NUM_SLOTS]);
      settle();
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        tr.produce[slot].push_back(queues[slot]);
        tr.consume[slot].push_back(queues[(slot + 2) % NUM_SLOTS]);
        tr.produce[slot].push_back(engine_queue);
        tr.traffic_percent[slot] = 100;
        tr.push_percent[slot] = 50;
      end
      tr.traffic_on = 1;
      wait_cycles(600);
      tr.stop_traffic();
      settle();
      wait_engine_lines(slice, tr.sb.held(engine_queue) + tr.engine_lines_out[slice]);
      engine_stop(slice);
      wait_cycles(20);
      cfg_expect(engine_address(slice, 12), status_value(tr.engine_lines_out[slice], 0, 0),
                 "engine stopped after the overload");
      tr.sb.engine_consumer[engine_queue] = 0;
      drain_all();
    end
    case_end();
  endtask

  // REPLAY AND CANCEL
  // Every slot but the waiting one keeps the slice busy with its own queue.
  task automatic hammer(int slice, int waiting_slot);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (slot != waiting_slot) begin
        tr.produce[slot].push_back(queue_of(slice, 20 + slot));
        tr.consume[slot].push_back(queue_of(slice, 20 + slot));
        tr.traffic_percent[slot] = 100;
        tr.push_percent[slot] = 55;
      end
    tr.traffic_on = 1;
  endtask

  task automatic test_replay();
    int queues[$];
    int waiting_queue;
    int read_queue;
    int full_queue;
    int waiting;
    int feeder;
    int poller;
    int read_slice;
    longint mark;

    // Slots in step on distinct slices, so no pop meets another
    if (case_selected("alternating_slices_latency")) begin
      case_begin("alternating_slices_latency");
      for (int line = 0; line < QUEUE_LINES; line++)
        for (int slice = 0; slice < NUM_SLICES; slice++)
          tr.push(slice, queue_of(slice, 1));
      settle();
      for (int index = 0; index < QUEUE_LINES; index++)
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          tr.pop(slot, queue_of((slot + index) % NUM_SLICES, 1), OP_POP, 1, 1);
      settle();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        for (int index = 0; index < 4; index++) begin
          tr.push(slot, queue_of((slot + 1) % NUM_SLICES, 2));
          tr.push(slot, queue_of(slot, 2));
        end
      settle();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        for (int index = 0; index < 4; index++) begin
          tr.push(slot, queue_of((slot + 1) % NUM_SLICES, 3));
          tr.pop(slot, queue_of(slot, 2), OP_POP, 1, 1);
          tr.push(slot, queue_of(slot, 3));
          tr.pop(slot, queue_of((slot + 1) % NUM_SLICES, 2), OP_POP, 1, 1);
        end
      settle();
      queues.delete();
      for (int slice = 0; slice < NUM_SLICES; slice++)
        queues.push_back(queue_of(slice, 3));
      drain(queues);
      case_end();
    end

    // W waits in one slice while X, the next op of its slot, meets a crowded
    // crossbar in the same slice or in another one.
    for (int variant = 0; variant < 2; variant++) begin
      if (!case_selected(variant == 0 ? "r1_reject_and_loss_same_slice" : "r1_reject_and_loss_other_slice"))
        continue;
      case_begin(variant == 0 ? "r1_reject_and_loss_same_slice" : "r1_reject_and_loss_other_slice");
      for (int round = 0; round < 8; round++) begin
        waiting = round % NUM_SLOTS;
        feeder = (waiting + 3) % NUM_SLOTS;
        read_slice = (waiting + variant) % NUM_SLICES;
        waiting_queue = queue_of(waiting, 10);
        read_queue = queue_of(read_slice, 11);
        for (int line = 0; line < 2; line++)
          tr.push(feeder, read_queue);
        settle();
        hammer(read_slice, waiting);
        wait_cycles(tr.rng.below(6));
        mark = tr.responses[waiting];
        tr.pop(waiting, waiting_queue, OP_POP, 1);
        tr.pop(waiting, read_queue, OP_POP, 1);
        tr.pop(waiting, read_queue, OP_POP, 1);
        wait_cycles(40);
        if (tr.responses[waiting] != mark)
          fail($sformatf("slot %0d returned a pop queued behind a pop of an empty queue", waiting));
        tr.push(feeder, waiting_queue);
        wait_responses(waiting, mark + 3);
        tr.stop_traffic();
        settle();
      end
      drain_all();
      case_end();
    end

    // Full push as the waiting op
    if (case_selected("r1_full_push_and_loss")) begin
      case_begin("r1_full_push_and_loss");
      for (int round = 0; round < 4; round++) begin
        waiting = round;
        feeder = (waiting + 2) % NUM_SLOTS;
        full_queue = queue_of((waiting + 1) % NUM_SLICES, 10);
        read_queue = queue_of((waiting + 1) % NUM_SLICES, 11);
        for (int line = 0; line < QUEUE_LINES; line++)
          tr.push(feeder, full_queue);
        for (int line = 0; line < 2; line++)
          tr.push(feeder, read_queue);
        settle();
        hammer((waiting + 1) % NUM_SLICES, waiting);
        wait_cycles(tr.rng.below(6));
        mark = tr.responses[waiting];
        tr.push(waiting, full_queue);
        tr.pop(waiting, read_queue, OP_POP, 1);
        wait_cycles(40);
        if (tr.responses[waiting] != mark)
          fail($sformatf("slot %0d returned a pop queued behind a push to a full queue", waiting));
        tr.pop(feeder, full_queue, OP_POP, 1);
        wait_responses(waiting, mark + 1);
        tr.stop_traffic();
        settle();
        tr.pop(feeder, read_queue, OP_POP, 1);
        settle();
        queues.delete();
        queues.push_back(full_queue);
        drain(queues);
      end
      drain_all();
      case_end();
    end

    // The cancel path: while W waits, the push X behind it must never take
    // effect. Another slot polls X's queue, so its pop also meets X on lane B
    // after a forwarded update.
    for (int variant = 0; variant < 2; variant++) begin
      if (!case_selected(variant == 0 ? "cancel_push_other_slice" : "cancel_push_same_slice"))
        continue;
      case_begin(variant == 0 ? "cancel_push_other_slice" : "cancel_push_same_slice");
      for (int round = 0; round < 8; round++) begin
        waiting = round % NUM_SLOTS;
        poller = (waiting + 1) % NUM_SLOTS;
        feeder = (waiting + 3) % NUM_SLOTS;
        waiting_queue = queue_of(waiting, 12);
        read_queue = queue_of((waiting + 1 - variant) % NUM_SLICES, 13);
        mark = tr.responses[waiting];
        tr.pop(waiting, waiting_queue, OP_POP, 1);
        tr.push(waiting, read_queue);
        for (int index = 0; index < 30; index++)
          tr.pop(poller, read_queue, OP_POP_PREDICATED, 0);
        wait_others_idle(waiting);
        if (tr.responses[waiting] != mark)
          fail($sformatf("slot %0d returned a pop of an empty queue", waiting));
        tr.push(feeder, waiting_queue);
        settle();
        tr.pop(poller, read_queue, OP_POP, 1);
        settle();
      end
      case_end();
    end

    if (case_selected("waiting_stream_lanes")) begin
      case_begin("waiting_stream_lanes");
      test_waiting();
      case_end();
    end

    // The cancel path for a pop: X must not take the only line of its queue
    // while W waits, so another slot finds that line.
    if (case_selected("cancel_pop_other_slice")) begin
      case_begin("cancel_pop_other_slice");
      for (int round = 0; round < 8; round++) begin
        waiting = round % NUM_SLOTS;
        feeder = (waiting + 2) % NUM_SLOTS;
        waiting_queue = queue_of(waiting, 14);
        read_queue = queue_of((waiting + 1) % NUM_SLICES, 14);
        tr.push(feeder, read_queue);
        settle();
        mark = tr.responses[waiting];
        tr.pop(waiting, waiting_queue, OP_POP, 1);
        tr.pop(waiting, read_queue, OP_POP, 1);
        wait_cycles(30);
        tr.pop(feeder, read_queue, OP_POP_PREDICATED, 1);
        wait_others_idle(waiting);
        tr.push(feeder, read_queue);
        tr.push(feeder, waiting_queue);
        settle();
      end
      case_end();
    end

    if (case_selected("progress_four_slots")) begin
      case_begin("progress_four_slots");
      progress_pops(4, 0, "four slots");
      case_end();
    end

    if (case_selected("progress_three_slots")) begin
      case_begin("progress_three_slots");
      progress_pops(3, 0, "three slots");
      case_end();
    end

    if (case_selected("progress_same_bank")) begin
      case_begin("progress_same_bank");
      progress_pops(4, 1, "four slots on one bank");
      case_end();
    end

    if (case_selected("progress_one_bank")) begin
      case_begin("progress_one_bank");
      progress_one_bank("four slots on lines of one bank");
      case_end();
    end

    if (case_selected("progress_mix")) begin
      case_begin("progress_mix");
      progress_mix("pushes, pops and an engine");
      case_end();
    end
  endtask

  // ROUND ROBIN PROGRESS
  // Slots work on queues of slice 0 with rsp_ready high and no stalls of
  // their own, so only the crossbar and the bank ports hold them back. A
  // slot that offers in every cycle waits at most two cycles for a lane,
  // because each loss moves it up two places among the five requesters. A
  // pop that is not rejected therefore follows the slot's last response
  // within 3 cycles. A rejected op is offered again six cycles after its
  // last offer, so every rejection costs up to 8 cycles. The window allows
  // about seven rejections of one slot in a row, which the specification's
  // lane A in turn should never let happen.
  localparam int PROGRESS_WINDOW = 64;
  localparam int PROGRESS_CYCLES = 2000;

  longint progress_done[NUM_SLOTS];
  longint progress_ops[NUM_SLOTS];
  longint progress_gap[NUM_SLOTS];
  longint progress_cycles;

  task automatic progress_clear();
    progress_cycles = 0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      progress_done[slot] = 0;
      progress_ops[slot] = 0;
      progress_gap[slot] = 0;
    end
  endtask

  // Measure until cycles pass or a slot runs out of ops. A gap runs from a
  // response to the next one, and the first response of a slot must come
  // within the window too.
  task automatic progress_watch(int slots, longint cycles, string what);
    longint last[NUM_SLOTS];
    longint seen[NUM_SLOTS];
    longint ops[NUM_SLOTS];
    bit started[NUM_SLOTS];
    bit reported[NUM_SLOTS];
    bit busy;
    for (int slot = 0; slot < slots; slot++) begin
      last[slot] = bench_log::now;
      seen[slot] = tr.responses[slot];
      ops[slot] = tr.accepted_ops[slot];
      started[slot] = 0;
      reported[slot] = 0;
    end
    busy = 1;
    while (busy && progress_cycles < cycles) begin
      @(posedge clk_core);
      progress_cycles++;
      for (int slot = 0; slot < slots; slot++) begin
        if (tr.responses[slot] != seen[slot]) begin
          if (started[slot] && bench_log::now - last[slot] > progress_gap[slot])
            progress_gap[slot] = bench_log::now - last[slot];
          progress_done[slot] += tr.responses[slot] - seen[slot];
          seen[slot] = tr.responses[slot];
          last[slot] = bench_log::now;
          started[slot] = 1;
        end
        if (bench_log::now - last[slot] > PROGRESS_WINDOW && !reported[slot]) begin
          fail($sformatf("%s: slot %0d returned no pop for %0d cycles", what, slot, PROGRESS_WINDOW));
          reported[slot] = 1;
        end
        if (tr.pending[slot].size() == 0)
          busy = 0;
      end
    end
    for (int slot = 0; slot < slots; slot++)
      progress_ops[slot] += tr.accepted_ops[slot] - ops[slot];
  endtask

  function automatic void progress_report(int slots, string what);
    string text;
    text = "";
    for (int slot = 0; slot < slots; slot++)
      text = {text, $sformatf("\n  slot %0d: %0d pops and %0d ops, %0.3f and %0.3f a cycle, longest gap %0d cycles",
                              slot, progress_done[slot], progress_ops[slot],
                              real'(progress_done[slot]) / real'(progress_cycles),
                              real'(progress_ops[slot]) / real'(progress_cycles), progress_gap[slot])};
    $display("progress %s over %0d cycles:%s", what, progress_cycles, text);
  endfunction

  // Pops only. With same_bank clear, slots 1 and 3 start on the other bank,
  // so the pairs that round robin forms while all four slots offer (0 with 1,
  // 2 with 3) read different banks. With same_bank set every queue starts in
  // bank 0, so those pairs meet on one bank and lane B is rejected.
  task automatic progress_pops(int slots, bit same_bank, string what);
    int queues[NUM_SLOTS];
    int size;
    size = SLICE_LINES / NUM_SLOTS - 1;
    for (int slot = 0; slot < slots; slot++) begin
      queues[slot] = queue_of(0, slot);
      configure_queue(queues[slot], slot * SLICE_LINES / NUM_SLOTS + (same_bank ? 0 : slot % 2), size, 1);
    end
    progress_clear();
    while (progress_cycles < PROGRESS_CYCLES) begin
      for (int line = 0; line < size; line++)
        for (int slot = 0; slot < slots; slot++)
          tr.push(slot, queues[slot]);
      settle();
      for (int line = 0; line < size; line++)
        for (int slot = 0; slot < slots; slot++)
          tr.pop(slot, queues[slot], OP_POP, 1);
      progress_watch(slots, PROGRESS_CYCLES, what);
      settle();
    end
    progress_report(slots, what);
    for (int slot = 0; slot < slots; slot++)
      configure_queue(queues[slot], slot * QUEUE_LINES, QUEUE_LINES, 1);
  endtask

  // Each slot runs a loop of period ops on its own queue: pushes on even
  // steps and pops on odd ones, and a push to the engine queue as the last
  // step when engine_queue is set. Pushes and pops of a slot alternate, so
  // its own queue never runs empty or full.
  task automatic progress_loops(int queues[NUM_SLOTS], int engine_queue, int period, string what);
    int step[NUM_SLOTS];
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      step[slot] = 0;
    progress_clear();
    fork
      begin
        while (progress_cycles < PROGRESS_CYCLES) begin
          for (int slot = 0; slot < NUM_SLOTS; slot++)
            while (tr.pending[slot].size() < 4) begin
              if (engine_queue >= 0 && step[slot] == period - 1)
                tr.push(slot, engine_queue);
              else if (step[slot] % 2 == 0)
                tr.push(slot, queues[slot]);
              else
                tr.pop(slot, queues[slot], OP_POP, 1);
              step[slot] = (step[slot] + 1) % period;
            end
          @(negedge clk_core);
        end
      end
      progress_watch(NUM_SLOTS, PROGRESS_CYCLES, what);
    join
    progress_report(NUM_SLOTS, what);
    wait_slots_idle();
  endtask

  // Every slot pushes and pops a queue of one line, and all four lines are
  // in bank 0, so any two ops in one cycle meet on that bank.
  task automatic progress_one_bank(string what);
    int queues[NUM_SLOTS];
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      queues[slot] = queue_of(0, slot);
      configure_queue(queues[slot], 2 * slot, 1, 1);
    end
    progress_loops(queues, -1, 2, what);
    settle();
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      configure_queue(queues[slot], slot * QUEUE_LINES, QUEUE_LINES, 1);
  endtask

  // Every slot pushes and pops its own queue of slice 0 and sends every
  // seventh op to queue E, which egress engine 1 empties onto fab_out.
  task automatic progress_mix(string what);
    int queues[NUM_SLOTS];
    int engine_queue;
    longint lines_before;
    int size;
    size = (SLICE_LINES - 2 * REGION_LINES) / NUM_SLOTS;
    engine_queue = queue_of(0, NUM_SLOTS);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      queues[slot] = queue_of(0, slot);
      configure_queue(queues[slot], slot * size, size, 1);
    end
    configure_queue(engine_queue, NUM_SLOTS * size, 2 * REGION_LINES, 1);
    for (int line = 0; line < 8; line++)
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.push(slot, queues[slot]);
    settle();
    engine_start(1, 1, engine_queue, 0);
    lines_before = tr.engine_lines_out[1];
    progress_loops(queues, engine_queue, 7, what);
    $display("progress %s: engine 1 sent %0d lines, %0.3f a cycle", what, tr.engine_lines_out[1] - lines_before,
             real'(tr.engine_lines_out[1] - lines_before) / real'(progress_cycles));
    wait_engine_lines(1, tr.sb.held(engine_queue) + tr.engine_lines_out[1]);
    engine_stop(1);
    tr.sb.engine_consumer[engine_queue] = 0;
    drain_all();
    for (int slot = 0; slot <= NUM_SLOTS; slot++)
      configure_queue(queue_of(0, slot), slot * QUEUE_LINES, QUEUE_LINES, 1);
  endtask

  // WAITING STREAMS
  // Two slots push into two long queues of one slice in every cycle while a
  // third stream waits on an empty queue there, with younger ops of its own
  // behind the waiting one. A waiting stream keeps a single op in flight,
  // and its resolution comes back no sooner than five cycles after issue,
  // so it takes at most one lane in five and the two slots must keep at
  // least 1.7 accesses a cycle. Waiter 0 to 3 is a slot, 4 to 7 an engine.
  localparam real WAITING_MIN_RATE = 1.7;
  localparam int WAITING_WINDOW = 100;

  task automatic waiting_stream(int slice, int waiter, int release_lines);
    int busy[2];
    int wait_queue;
    int engine;
    longint start_ops;
    real rate;
    engine = waiter - NUM_SLOTS;
    wait_queue = queue_of(slice, 5);
    busy[0] = engine >= 0 ? slice : (waiter + 1) % NUM_SLOTS;
    busy[1] = engine >= 0 ? (slice + 1) % NUM_SLOTS : (waiter + 2) % NUM_SLOTS;

    if (engine >= 0) begin
      engine_start(engine, 1, wait_queue, 0);
      wait_cycles(20);
      cfg_expect(engine_address(engine, 12), status_value(0, 1, 0), "egress engine waiting on an empty queue");
    end else begin
      // Younger ops of the waiting slot sit behind its pop.
      tr.pop(waiter, wait_queue, OP_POP, 1);
      for (int index = 0; index < 6; index++)
        tr.pop(waiter, queue_of(slice, 6), OP_POP_PREDICATED, 0);
      wait_cycles(20);
    end

    for (int line = 0; line < WAITING_WINDOW + 24; line++)
      for (int index = 0; index < 2; index++)
        tr.push(busy[index], queue_of(slice, QUEUES_PER_SLICE - 2 + index));
    wait_cycles(20);
    start_ops = tr.accepted_ops[busy[0]] + tr.accepted_ops[busy[1]];
    wait_cycles(WAITING_WINDOW);
    rate = real'(tr.accepted_ops[busy[0]] + tr.accepted_ops[busy[1]] - start_ops) / real'(WAITING_WINDOW);
    $display("waiting %s in slice %0d: slots %0d and %0d kept %0.2f accesses a cycle", engine >= 0 ?
             $sformatf("engine %0d", engine) : $sformatf("slot %0d", waiter), slice, busy[0], busy[1], rate);
    if (rate < WAITING_MIN_RATE)
      fail($sformatf("with %s waiting in slice %0d, slots %0d and %0d kept only %0.2f accesses a cycle",
                     engine >= 0 ? $sformatf("engine %0d", engine) : $sformatf("slot %0d", waiter), slice, busy[0],
                     busy[1], rate));
    while (tr.pending[busy[0]].size() > 0 || tr.pending[busy[1]].size() > 0 || offering[busy[0]] || offering[busy[1]])
      @(posedge clk_core);

    for (int line = 0; line < release_lines; line++)
      tr.push(busy[0], wait_queue);
    if (engine >= 0) begin
      wait_engine_lines(engine, release_lines);
      wait_cycles(20);
      cfg_expect(engine_address(engine, 12), status_value(release_lines, 1, 0), "enabled egress engine with count 0");
      engine_stop(engine);
      wait_cycles(20);
      cfg_expect(engine_address(engine, 12), status_value(release_lines, 0, 0), "egress engine released");
      tr.sb.engine_consumer[wait_queue] = 0;
    end
    settle();
    for (int index = 0; index < 2; index++)
      configure_queue(queue_of(slice, QUEUES_PER_SLICE - 2 + index), SLICE_LINES / 2 + index * SLICE_LINES / 4,
                      SLICE_LINES / 4, 1);
  endtask

  task automatic test_waiting();
    int release_lines[NUM_SLICES] = '{3, 4, 8, 2};
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      // Two long queues over the second half of the slice, whose own
      // queues stay empty here
      for (int index = 0; index < 2; index++)
        configure_queue(queue_of(slice, QUEUES_PER_SLICE - 2 + index), SLICE_LINES / 2 + index * SLICE_LINES / 4,
                        SLICE_LINES / 4, 1);
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        waiting_stream(slice, NUM_SLOTS + engine, release_lines[slice]);
      waiting_stream(slice, (slice + 3) % NUM_SLOTS, 1);
      for (int index = 0; index < 2; index++)
        configure_queue(queue_of(slice, QUEUES_PER_SLICE - 2 + index), (QUEUES_PER_SLICE - 2 + index) * QUEUE_LINES,
                        QUEUE_LINES, 1);
    end
  endtask

  // PROTOCOL MODEL CASES
  // The round robin of a slice starts after the requester it served last, so
  // a lone predicated pop by slot p makes slot p + 1 first when four slots
  // meet there. A start at the stream arbiter orders the slots as a start at
  // slot 0 does, so four primes give every order.
  task automatic prime_slice(int slice, int slot);
    tr.pop(slot, queue_of(slice, 28), OP_POP_PREDICATED, 0);
    settle();
  endtask

  // Slot 0 pops empty queue 0 at t and pushes X to queue 1 at t + delay, in
  // the cycle in which slots 1 to 3 push queues 5, 9 and 13, all in slice 1.
  // X must take effect after the pop, which waits for slot 1's line at
  // t + 20, so slot 2's line Y at t + 10 comes out of queue 1 first.
  task automatic loss_after_rejection(int phase, int delay);
    logic [127:0] line_x;
    logic [127:0] line_y;
    prime_slice(1, phase);
    wait_cycles(phase);
    tr.pop(0, 0, OP_POP, 1);
    wait_cycles(delay);
    line_x = tr.push_line(0, 1);
    for (int slot = 1; slot < NUM_SLOTS; slot++)
      tr.push(slot, queue_of(1, slot));
    wait_cycles(10 - delay);
    line_y = tr.push_line(2, 1);
    wait_cycles(10);
    tr.push(1, 0);
    wait_responses(0, tr.accepted_pops[0]);
    tr.pop_line(3, 1, line_y);
    tr.pop_line(3, 1, line_x);
    for (int slot = 1; slot < NUM_SLOTS; slot++)
      tr.pop(slot, queue_of(1, slot), OP_POP, 1);
    settle();
  endtask

  // As above with X to queue 4, in the slice of the rejected pop, where only
  // the slice's own rejection can cancel it.
  task automatic same_slice_after_rejection(int phase);
    logic [127:0] line_x;
    logic [127:0] line_y;
    prime_slice(0, phase);
    wait_cycles(phase);
    tr.pop(0, 0, OP_POP, 1);
    wait_cycles(1);
    line_x = tr.push_line(0, 4);
    wait_cycles(9);
    line_y = tr.push_line(2, 4);
    wait_cycles(10);
    tr.push(1, 0);
    wait_responses(0, tr.accepted_pops[0]);
    tr.pop_line(3, 4, line_y);
    tr.pop_line(3, 4, line_x);
    settle();
  endtask

  // Slot 0's push X to queue 0 follows its pop of empty queue 1, and slot 1
  // pops queue 0 predicated in the same cycle as X. X cannot take effect
  // before the pop, so slot 1 must find queue 0 empty in whichever lane it
  // meets X.
  task automatic lane_b_after_cancel(int phase);
    logic [127:0] line_x;
    prime_slice(0, phase);
    wait_cycles(phase);
    tr.pop(0, 1, OP_POP, 1);
    wait_cycles(1);
    line_x = tr.push_line(0, 0);
    tr.pop(1, 0, OP_POP_PREDICATED, 0);
    wait_cycles(19);
    tr.push(2, 1);
    wait_responses(0, tr.accepted_pops[0]);
    tr.pop_line(3, 0, line_x);
    settle();
  endtask

  // Stale write buffer line. Queue A has two lines, one in each bank. Slot h
  // uses one bank in every cycle with a push or a pop of a one-line queue H,
  // so that bank's write buffer never drains. Slot c starts a cycle earlier
  // and so comes after slot h in the round robin: its push of A's line in
  // that bank goes to the buffer, and its pop of the line is served from
  // there, which leaves a popped line buffered. Slot h then pushes that line
  // while slot c pops it in the same cycle, and pushes it once more before
  // slot c pops it again. Both pops must return the new lines. Slot c fills
  // its other cycles with predicated pops of an empty queue E.
  task automatic stale_buffer_line(int slice, int bank);
    int hammer;
    int cycler;
    int queue_a;
    int queue_h;
    int queue_e;
    int base_a;
    int base_h;
    int queues[$];
    hammer = slice;
    cycler = (slice + 1) % NUM_SLOTS;
    queue_a = queue_of(slice, QUEUES_PER_SLICE - 2);
    queue_h = queue_of(slice, QUEUES_PER_SLICE - 1);
    queue_e = queue_of(slice, QUEUES_PER_SLICE - 3);
    base_a = (QUEUES_PER_SLICE - 2) * QUEUE_LINES + bank;
    base_h = (QUEUES_PER_SLICE - 1) * QUEUE_LINES + bank;
    configure_queue(queue_a, base_a, 2, 1);
    configure_queue(queue_h, base_h, 1, 1);
    settle();

    // Slot c's program, one op a cycle
    tr.pop(cycler, queue_e, OP_POP_PREDICATED, 0);
    tr.pop(cycler, queue_e, OP_POP_PREDICATED, 0);
    tr.push(cycler, queue_a);
    tr.pop(cycler, queue_a, OP_POP_PREDICATED, 1);
    tr.push(cycler, queue_a);
    tr.pop(cycler, queue_a, OP_POP_PREDICATED, 1);
    tr.pop(cycler, queue_e, OP_POP_PREDICATED, 0);
    tr.pop(cycler, queue_a, OP_POP_PREDICATED);
    tr.push(cycler, queue_a);
    tr.pop(cycler, queue_e, OP_POP_PREDICATED, 0);
    tr.pop(cycler, queue_a, OP_POP_PREDICATED);
    tr.pop(cycler, queue_a, OP_POP_PREDICATED);
    wait_cycles(1);

    // Slot h's program, a cycle behind
    for (int step = 0; step < 6; step++)
      if (step % 2 == 0)
        tr.push(hammer, queue_h);
      else
        tr.pop(hammer, queue_h, OP_POP, 1);
    tr.push(hammer, queue_a);
    tr.push(hammer, queue_h);
    tr.push(hammer, queue_a);
    for (int step = 0; step < 21; step++)
      if (step % 2 == 0)
        tr.pop(hammer, queue_h, OP_POP, 1);
      else
        tr.push(hammer, queue_h);
    settle();

    // Whatever the lanes were, queue A holds what the predicated pops missed.
    queues.push_back(queue_a);
    drain(queues);
    configure_queue(queue_a, (QUEUES_PER_SLICE - 2) * QUEUE_LINES, QUEUE_LINES, 1);
    configure_queue(queue_h, (QUEUES_PER_SLICE - 1) * QUEUE_LINES, QUEUE_LINES, 1);
  endtask

  // Slot 0 pops empty queue 0 (M) and then queue N, back to back in one
  // epoch. Slots 1 to 3, and engine 0 through the stream arbiter, crowd the
  // slice of queue N, so N loses the crossbar and is offered again while M
  // is rejected. Slot 1 pushes X to queue 0 at cycle delay, counted from M's
  // offer, so X lands before, with, between or after M and N. M must get X.
  // In variant 0 N pops queue 0 and must get the next line, X2. In variants
  // 1 and 2 N pops a queue of slice 0 or of slice 1 that holds Y1, and slot 1
  // pops that queue predicated before it pushes X. Stream order puts that
  // pop before X, X before M and M before N, so the pop must get Y1 and N
  // gets Y2.
  typedef struct {
    int crowd_slot;                     // the slots from this one to slot 3 crowd the slice
    int crowd_from;                     // their first cycle, -99 for none
    int crowd_cycles;
    int phase;                          // round-robin prime of N's slice, -1 for none
    int engine_at;                      // cycle of engine 0's fab_in line, -99 for none
  } crowd_shape;

  // meet_phase primes slice 0 where X and M are offered in one cycle, so
  // that either of them can take lane A.
  task automatic overtake_round(int variant, crowd_shape shape, int delay, int meet_phase);
    int queue_n;
    int slice_n;
    int idle_queue;
    int phase;
    logic [127:0] line_x;
    logic [127:0] line_next;
    logic [127:0] line_y1;
    longint mark;
    string point;
    longint matched;
    int errors;
    queue_n = variant == 0 ? 0 : (variant == 1 ? queue_of(0, 1) : queue_of(1, 0));
    slice_n = queue_n % NUM_SLICES;
    idle_queue = queue_of(slice_n, 27);
    point = $sformatf("crowd %0d from %0d+%0d phase %0d meet %0d engine %0d delay %0d", shape.crowd_slot,
                      shape.crowd_from, shape.crowd_cycles, shape.phase, meet_phase, shape.engine_at, delay);
    sweep_reach(point);
    matched = tr.lines_matched;
    errors = bench_log::errors;

    // Slot 1's pop of Y1 only shows N early when it comes after N would
    // have taken effect. At a short delay it would take a lane beside M or
    // N and move X, so it goes out before the round.
    if (variant != 0) begin
      line_y1 = tr.push_line(3, queue_n);
      if (delay < 4) begin
        settle();
        tr.pop_line(1, queue_n, line_y1, OP_POP_PREDICATED);
        settle();
      end
    end

    // In slice 1, N meets the crowd in its first cycle only when the round
    // robin starts after slot 0 there.
    phase = shape.phase;
    if (variant == 2) begin
      if (meet_phase >= 0)
        prime_slice(0, meet_phase);
      prime_slice(1, phase >= 0 ? phase : 0);
    end else if (meet_phase >= 0 || phase >= 0) begin
      prime_slice(0, meet_phase >= 0 ? meet_phase : phase);
    end else begin
      settle();
    end
    $display("ROUND variant %0d crowd %0d from %0d+%0d phase %0d meet %0d engine %0d delay %0d at cycle %0d", variant,
             shape.crowd_slot, shape.crowd_from, shape.crowd_cycles, phase, meet_phase, shape.engine_at, delay,
             bench_log::now);

    line_x = tr.sb.new_line(1, 0);
    line_next = variant == 0 ? tr.sb.new_line(1, 0) : tr.sb.new_line(2, queue_n);
    mark = tr.responses[0];
    for (int cycle = -2; cycle <= 8; cycle++) begin
      if (cycle == 0) begin
        tr.pop_line(0, 0, line_x);
        tr.pop_line(0, queue_n, line_next);
      end
      if (cycle >= shape.crowd_from && cycle < shape.crowd_from + shape.crowd_cycles)
        for (int slot = shape.crowd_slot; slot < NUM_SLOTS; slot++)
          tr.pop(slot, idle_queue, OP_POP_PREDICATED, 0);
      if (cycle == shape.engine_at)
        tr.fabric_send(0);
      if (variant != 0 && delay >= 4 && cycle == delay - 1)
        tr.pop_line(1, queue_n, line_y1, OP_POP_PREDICATED);
      if (cycle == delay)
        tr.push_data(1, 0, line_x);
      wait_cycles(1);
    end

    wait_cycles(12);
    tr.push_data(variant == 0 ? 1 : 2, queue_n, line_next);
    wait_responses(0, mark + 2, 400);
    settle();

    // M with X and N with the next line, and slot 1's pop with Y1
    sweep_check(point, tr.lines_matched - matched == (variant == 0 ? 2 : 3) && bench_log::errors == errors);
  endtask

  task automatic overtake_after_loss(int variant);
    crowd_shape shapes[$];
    int engine_queue;
    int queues[$];
    int planned;
    engine_queue = queue_of(variant == 2 ? 1 : 0, 26);
    engine_start(0, 0, engine_queue, 0);

    // Crowds that hold N back for none, one or two cycles. A fab_in line
    // reaches the crossbar as an op of the stream arbiter three cycles after
    // a slot op offered in the same cycle. N loses twice when slots 1 and 2
    // win in its first cycle and slot 3 and the arbiter in its second.
    shapes.push_back('{2, -99, 0, -1, -99});
    shapes.push_back('{2, 1, 1, -1, -99});
    shapes.push_back('{2, 1, 2, -1, -99});
    for (int phase = 0; phase < NUM_SLOTS; phase++)
      shapes.push_back('{2, 0, 2, phase, -99});
    for (int engine_at = -2; engine_at <= 0; engine_at++)
      shapes.push_back('{2, 1, 1, -1, engine_at});
    shapes.push_back('{1, 1, 1, -1, -99});
    shapes.push_back('{1, 1, 1, -1, -1});

    // Every shape runs each delay from -1 to 6 once. A shape without a
    // prime of N's slice runs delay 0 under each of the four primes of
    // slice 0 instead, so that X and M meet in every lane order.
    planned = 0;
    foreach (shapes[index])
      planned += shapes[index].phase < 0 ? 7 + NUM_SLOTS : 8;
    sweep_begin(bench_log::case_name, planned);

    queues.push_back(engine_queue);
    foreach (shapes[index])
      for (int delay = -1; delay <= 6; delay++)
        for (int meet_phase = -1; meet_phase < NUM_SLOTS; meet_phase++) begin
          if ((meet_phase >= 0) != (delay == 0 && shapes[index].phase < 0))
            continue;
          overtake_round(variant, shapes[index], delay, meet_phase);
          if (tr.sb.held(engine_queue) >= QUEUE_LINES - 4)
            drain(queues);
        end
    drain(queues);
    engine_stop(0);
    sweep_end();
  endtask

  // ENGINE OPS AFTER A REJECTION
  // The ingress engine pushes W, X and Y from fab_in back to back into a full
  // queue of four lines, so W is rejected and X meets the loop one cycle
  // behind it. Slot 0 pops the queue at cycle delay, counted from W's fab_in
  // line. A slot op reaches the crossbar three cycles before a fab_in line
  // sent in the same cycle, so at delay 4 the pop takes a lane beside X and
  // makes room that X must not use. The crowd is sent to make W, X or Y
  // lose the crossbar. Every line must leave the queue in fab_in order.
  localparam int INGRESS_ENGINE = 1;
  localparam int EGRESS_ENGINE = 3;
  localparam int INGRESS_SLICE = 2;
  localparam int EGRESS_SLICE = 3;
  localparam int ENGINE_ROUND_QUEUE = 25;
  localparam int ENGINE_IDLE_QUEUE = 27;
  localparam int INGRESS_QUEUE_LINES = 4;
  localparam int ENGINE_W_CYCLE = 3;                     // slot ops sent at this cycle meet W at the crossbar
  localparam int EGRESS_FILL_LINES = REGION_LINES + 3;   // the region, then fab_out's register and two waiting lines

  task automatic engine_push_round(crowd_shape shape, int delay);
    int slice;
    int queue;
    int idle_queue;
    logic [127:0] lines[$];
    slice = INGRESS_SLICE;
    queue = queue_of(slice, ENGINE_ROUND_QUEUE);
    idle_queue = queue_of(slice, ENGINE_IDLE_QUEUE);

    for (int line = 0; line < INGRESS_QUEUE_LINES; line++) begin
      tr.fabric_send(INGRESS_ENGINE);
      lines.push_back(tr.fabric_pending[$].data);
    end
    settle();
    if (shape.phase >= 0)
      prime_slice(slice, shape.phase);
    $display("ROUND ingress engine %0d crowd %0d from %0d+%0d phase %0d delay %0d at cycle %0d", INGRESS_ENGINE,
             shape.crowd_slot, shape.crowd_from, shape.crowd_cycles, shape.phase, delay, bench_log::now);

    for (int cycle = -2; cycle <= 8; cycle++) begin
      if (cycle >= 0 && cycle < 3) begin
        tr.fabric_send(INGRESS_ENGINE);
        lines.push_back(tr.fabric_pending[$].data);
      end
      if (cycle == delay) begin
        tr.pop_line(0, queue, lines[0]);
        tr.pop_line(0, queue, lines[1]);
      end
      if (cycle >= shape.crowd_from && cycle < shape.crowd_from + shape.crowd_cycles)
        for (int slot = shape.crowd_slot; slot < NUM_SLOTS; slot++)
          tr.pop(slot, idle_queue, OP_POP_PREDICATED, 0);
      wait_cycles(1);
    end

    for (int index = 2; index < lines.size(); index++)
      tr.pop_line(0, queue, lines[index]);
    settle();
  endtask

  // The egress engine pops into fab_out, which is held until its region and
  // the port's output are full. When fab_out opens, the engine pops its empty
  // queue once a cycle: W is rejected and X follows one cycle behind. Slot 0
  // pushes K1 and K2 at cycle delay, so that in one round K1 is pushed in a
  // lane beside X, which would take it by the bypass if it were not
  // cancelled. The engine must send every line once and K1 before K2.
  task automatic engine_pop_round(crowd_shape shape, int delay);
    int slice;
    int queue;
    int idle_queue;
    int sent;
    slice = EGRESS_SLICE;
    queue = queue_of(slice, ENGINE_ROUND_QUEUE);
    idle_queue = queue_of(slice, ENGINE_IDLE_QUEUE);

    tr.fabric_out_hold = 1;
    sent = tr.engine_lines_out[EGRESS_ENGINE];
    for (int line = 0; line < EGRESS_FILL_LINES; line++)
      tr.push(1, queue);
    settle();
    wait_cycles(20);
    if (shape.phase >= 0)
      prime_slice(slice, shape.phase);
    $display("ROUND egress engine %0d crowd %0d from %0d+%0d phase %0d delay %0d at cycle %0d", EGRESS_ENGINE,
             shape.crowd_slot, shape.crowd_from, shape.crowd_cycles, shape.phase, delay, bench_log::now);

    for (int cycle = -2; cycle <= 12; cycle++) begin
      if (cycle == 0)
        tr.fabric_out_hold = 0;
      if (cycle == delay) begin
        tr.push(0, queue);
        tr.push(0, queue);
      end
      if (cycle >= shape.crowd_from && cycle < shape.crowd_from + shape.crowd_cycles)
        for (int slot = shape.crowd_slot; slot < NUM_SLOTS; slot++)
          tr.pop(slot, idle_queue, OP_POP_PREDICATED, 0);
      wait_cycles(1);
    end

    wait_engine_lines(EGRESS_ENGINE, sent + EGRESS_FILL_LINES + 2);
    settle();
  endtask

  // Crowds that hold W, X or Y back for one or two cycles, and round-robin
  // primes that let the engine or the slot take lane A. Whether a round met
  // a crossbar loss, a rejection or a cancel cannot be seen at the ports, so
  // the case checks only that every line comes out once and in order.
  task automatic engine_after_rejection(bit egress);
    crowd_shape shapes[$];
    int queue;
    if (egress) begin
      queue = queue_of(EGRESS_SLICE, ENGINE_ROUND_QUEUE);
      engine_start(EGRESS_ENGINE, 1, queue, 0);
    end else begin
      queue = queue_of(INGRESS_SLICE, ENGINE_ROUND_QUEUE);
      configure_queue(queue, ENGINE_ROUND_QUEUE * QUEUE_LINES, INGRESS_QUEUE_LINES, 1);
      engine_start(INGRESS_ENGINE, 0, queue, 0);
    end
    settle();

    shapes.push_back('{2, -99, 0, -1, -99});
    for (int from = ENGINE_W_CYCLE; from <= ENGINE_W_CYCLE + 2; from++)
      shapes.push_back('{2, from, 1, -1, -99});
    shapes.push_back('{2, ENGINE_W_CYCLE, 2, -1, -99});
    shapes.push_back('{2, ENGINE_W_CYCLE + 1, 2, -1, -99});
    shapes.push_back('{3, ENGINE_W_CYCLE + 1, 1, -1, -99});
    for (int phase = 0; phase < NUM_SLOTS; phase++)
      shapes.push_back('{3, ENGINE_W_CYCLE, 1, phase, -99});
    foreach (shapes[index])
      for (int delay = ENGINE_W_CYCLE - 1; delay <= ENGINE_W_CYCLE + 3; delay++)
        if (egress)
          engine_pop_round(shapes[index], delay);
        else
          engine_push_round(shapes[index], delay);

    if (egress) begin
      engine_stop(EGRESS_ENGINE);
      tr.sb.engine_consumer[queue] = 0;
    end else begin
      engine_stop(INGRESS_ENGINE);
      configure_queue(queue, ENGINE_ROUND_QUEUE * QUEUE_LINES, QUEUE_LINES, 1);
    end
  endtask

  task automatic test_protocol();
    if (case_selected("protocol_loss_after_rejection")) begin
      case_begin("protocol_loss_after_rejection");
      for (int phase = 0; phase < NUM_SLOTS; phase++)
        loss_after_rejection(phase, 1);
      case_end();
    end

    if (case_selected("protocol_rejection_and_loss")) begin
      case_begin("protocol_rejection_and_loss");
      for (int delay = 2; delay <= 6; delay++)
        for (int phase = 0; phase < NUM_SLOTS; phase++)
          loss_after_rejection(phase, delay);
      case_end();
    end

    if (case_selected("protocol_same_slice")) begin
      case_begin("protocol_same_slice");
      for (int phase = 0; phase < NUM_SLOTS; phase++)
        same_slice_after_rejection(phase);
      case_end();
    end

    if (case_selected("protocol_lane_b_after_cancel")) begin
      case_begin("protocol_lane_b_after_cancel");
      for (int phase = 0; phase < NUM_SLOTS; phase++)
        lane_b_after_cancel(phase);
      case_end();
    end

    if (case_selected("protocol_stale_buffer_line")) begin
      case_begin("protocol_stale_buffer_line");
      for (int slice = 0; slice < NUM_SLICES; slice++)
        for (int bank = 0; bank < 2; bank++)
          stale_buffer_line(slice, bank);
      case_end();
    end

    if (case_selected("protocol_loss_overtake_same_queue")) begin
      case_begin("protocol_loss_overtake_same_queue");
      overtake_after_loss(0);
      case_end();
    end

    if (case_selected("protocol_loss_overtake_same_slice")) begin
      case_begin("protocol_loss_overtake_same_slice");
      overtake_after_loss(1);
      case_end();
    end

    if (case_selected("protocol_loss_overtake_other_slice")) begin
      case_begin("protocol_loss_overtake_other_slice");
      overtake_after_loss(2);
      case_end();
    end

    if (case_selected("protocol_engine_push_after_rejection")) begin
      case_begin("protocol_engine_push_after_rejection");
      engine_after_rejection(0);
      case_end();
    end

    if (case_selected("protocol_engine_pop_after_rejection")) begin
      case_begin("protocol_engine_pop_after_rejection");
      engine_after_rejection(1);
      case_end();
    end
  endtask

  // STREAM ENGINES
  localparam int LONG_COUNT = 127;
  localparam int SPARE_LINES = 9;

  task automatic engine_long_count();
    int queues[$];
    int queue;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      queue = queue_of((engine + 1) % NUM_SLICES, 20);
      queues.push_back(queue);
      configure_queue(queue, 20 * QUEUE_LINES, 10 * QUEUE_LINES, 1);
    end

    // Egress
    for (int line = 0; line < LONG_COUNT + SPARE_LINES; line++)
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        tr.push(engine, queues[engine]);
    settle();
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      engine_setup(engine, 1, queues[engine], LONG_COUNT);
    engines_enable(0, NUM_ENGINES - 1);
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      wait_engine_lines(engine, LONG_COUNT);
    wait_cycles(40);
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (tr.engine_lines_out[engine] != LONG_COUNT)
        fail($sformatf("egress engine %0d sent %0d lines for a count of %0d", engine, tr.engine_lines_out[engine],
                       LONG_COUNT));
      cfg_expect(engine_address(engine, 12), status_value(LONG_COUNT, 0, 1), "egress engine after a long count");
      expect_engine_registers(engine, "egress engine after a long count");
      cfg_expect(queue_address(queues[engine], 8), SPARE_LINES, "QUEUE_COUNT after an egress engine's count");
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_stop(engine);
      tr.sb.engine_consumer[queues[engine]] = 0;
    end
    drain(queues);

    // Ingress, whose spare lines wait in the region until the next start
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      engine_setup(engine, 0, queues[engine], LONG_COUNT);
    engines_enable(0, NUM_ENGINES - 1);
    for (int line = 0; line < LONG_COUNT + SPARE_LINES; line++)
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        tr.fabric_send(engine);
    wait_slots_idle();
    wait_cycles(40);
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      cfg_expect(engine_address(engine, 12), status_value(LONG_COUNT, 0, 1), "ingress engine after a long count");
      expect_engine_registers(engine, "ingress engine after a long count");
      cfg_expect(queue_address(queues[engine], 8), LONG_COUNT, "QUEUE_COUNT after an ingress engine's count");
    end
    for (int line = 0; line < LONG_COUNT; line++)
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        tr.pop((engine + 1) % NUM_SLOTS, queues[engine], OP_POP, 1);
    settle();
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      engine_start(engine, 0, queues[engine], 0);
    for (int line = 0; line < SPARE_LINES; line++)
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        tr.pop((engine + 1) % NUM_SLOTS, queues[engine], OP_POP, 1);
    settle();
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_stop(engine);
      cfg_expect(engine_address(engine, 12), status_value(SPARE_LINES, 0, 0), "ingress engine with the spare lines");
      configure_queue(queues[engine], 20 * QUEUE_LINES, QUEUE_LINES, 1);
    end
  endtask

  // The first engine's lines are in its region, and some on their way to the
  // port, before the other engines start. With fab_out held, every engine
  // then fills its region, and on release the lines must take turns.
  task automatic fabric_out_turns(int first);
    int lines[NUM_ENGINES];
    int queues[NUM_ENGINES];
    int engine;
    tr.fabric_out_hold = 1;
    for (int step = 0; step < NUM_ENGINES; step++) begin
      engine = (first + step) % NUM_ENGINES;
      lines[engine] = step == 0 ? 10 : 1 + 2 * ((step * 3) % 4);
      queues[engine] = queue_of(engine, 13);
    end
    for (int step = 0; step < NUM_ENGINES; step++) begin
      engine = (first + step) % NUM_ENGINES;
      for (int line = 0; line < lines[engine]; line++)
        tr.push(line % NUM_SLOTS, queues[engine]);
      settle();
      engine_start(engine, 1, queues[engine], 0);
      wait_cycles(60);
    end
    turn_first = first;
    turn_last = -1;
    turn_lead = 0;
    foreach (lines[index])
      turn_left[index] = lines[index];
    turn_check = 1;
    tr.fabric_out_ready_percent = 70;
    tr.fabric_out_hold = 0;
    for (int index = 0; index < NUM_ENGINES; index++)
      wait_engine_lines(index, lines[index]);
    turn_check = 0;
    tr.fabric_out_ready_percent = 100;
    for (int index = 0; index < NUM_ENGINES; index++) begin
      engine_stop(index);
      tr.sb.engine_consumer[queues[index]] = 0;
    end
  endtask

  // BUSY WITH LINES IN THE OUTPUT PATH
  // Up to three popped lines wait beyond an egress region, in the fabric
  // port's read stage, waiting entries and output register. With fab_out
  // stalled a round leaves the engine's last 1 to 3 lines there, after a
  // count of 1 to 3, after a count of 10 of which fab_out took the first
  // lines, or after a count of 0 and a disable. The engine must read busy
  // until fab_out has taken the last of them, which the round then lets it
  // do one line at a time.
  localparam int BUSY_WAIT = 110;

  task automatic busy_round(int engine, int queue, int count, int stalled);
    int lines;
    int taken;
    int moved;
    bit done;
    string what;
    what = count == 0 ? $sformatf("egress engine %0d disabled with %0d %s for fab_out", engine, stalled,
                                  stalled == 1 ? "line" : "lines")
                      : $sformatf("egress engine %0d after a count of %0d with %0d %s for fab_out", engine, count,
                                  stalled, stalled == 1 ? "line" : "lines");
    moved = count == 0 ? stalled : count;
    done = count != 0;
    taken = moved - stalled;

    // A count leaves one spare line in the queue
    lines = count == 0 ? stalled : count + 1;
    for (int line = 0; line < lines; line++)
      tr.push(line % NUM_SLOTS, queue);
    settle();
    fabric_out_quota = taken;
    engine_write(engine, 8, 32'(count));
    engine_write(engine, 0, 32'h3);
    wait_cycles(BUSY_WAIT);
    if (count == 0) begin
      engine_stop(engine);
      wait_cycles(BUSY_WAIT);
    end

    if (tr.engine_lines_out[engine] != taken)
      fail($sformatf("%s: fab_out took %0d lines, expected %0d", what, tr.engine_lines_out[engine], taken));
    if (fab_out_tvalid !== 1'b1 || fab_out_tdest !== 2'(engine))
      fail($sformatf("%s: fab_out offers valid %b dest %0d, expected a line of the engine", what, fab_out_tvalid,
                     fab_out_tdest));
    cfg_expect(engine_address(engine, 12), status_value(moved, 1, done), {what, " ENGINE_STATUS"});
    cfg_expect(queue_address(queue, 8), 32'(lines - moved), {what, " QUEUE_COUNT"});

    // Release one line at a time
    for (int line = 1; line <= stalled; line++) begin
      fabric_out_quota = 1;
      wait_engine_lines(engine, taken + line, 200);
      wait_cycles(20);
      cfg_expect(engine_address(engine, 12), status_value(moved, line < stalled, done),
                 $sformatf("%s, %0d taken, ENGINE_STATUS", what, line));
    end
    fabric_out_quota = -1;
    if (count != 0)
      engine_stop(engine);
    tr.sb.engine_consumer[queue] = 0;
    for (int line = 0; line < lines - moved; line++)
      tr.pop(engine, queue, OP_POP, 1);
    settle();
    tr.sb.engine_consumer[queue] = 1;
  endtask

  task automatic engine_busy_output_path();
    int queue;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      queue = queue_of((engine + 1) % NUM_SLICES, 12);
      engine_write(engine, 0, 32'h2);
      engine_write(engine, 4, 32'(queue));
      tr.sb.engine_consumer[queue] = 1;
      for (int stalled = 1; stalled <= 3; stalled++)
        busy_round(engine, queue, stalled, stalled);
      for (int stalled = 1; stalled <= 3; stalled++)
        busy_round(engine, queue, 10, stalled);
      for (int stalled = 1; stalled <= 3; stalled++)
        busy_round(engine, queue, 0, stalled);
      engine_write(engine, 0, 32'h0);
      tr.sb.engine_consumer[queue] = 0;
    end
  endtask

  task automatic test_engines();
    logic [31:0] value;
    int queue;
    int queue_in[2];
    longint mark;
    longint stalled;

    case_begin("engine_ingress");
    tr.fabric_gap_percent = 30;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      queue = queue_of((engine + 1) % NUM_SLICES, 4);
      engine_start(engine, 0, queue, 24);
      for (int line = 0; line < 24; line++) begin
        tr.fabric_send(engine);
        tr.pop(engine, queue, OP_POP, 1);
      end
      settle();
      wait_cycles(10);
      cfg_expect(engine_address(engine, 12), status_value(24, 0, 1), "ingress engine after its count");
      expect_engine_registers(engine, "ingress engine");
      engine_stop(engine);
    end
    tr.fabric_gap_percent = 0;
    case_end();

    case_begin("engine_egress");
    tr.fabric_out_ready_percent = 50;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      queue = queue_of((engine + 2) % NUM_SLICES, 5);
      engine_start(engine, 1, queue, 12);
      for (int line = 0; line < 6; line++) begin
        tr.push((engine + 1) % NUM_SLOTS, queue);
        tr.push((engine + 3) % NUM_SLOTS, queue);
      end
      settle();
      wait_engine_lines(engine, 12);
      wait_cycles(10);
      cfg_expect(engine_address(engine, 12), status_value(12, 0, 1), "egress engine after its count");
      expect_engine_registers(engine, "egress engine after its count");
      engine_stop(engine);
      tr.sb.engine_consumer[queue] = 0;
    end
    tr.fabric_out_ready_percent = 100;
    case_end();

    // A count above 64 with spare lines in every queue: each engine stops
    // at its count, stays enabled, and leaves the spare lines where they are.
    case_begin("engine_long_count");
    engine_long_count();
    case_end();

    // Egress turns among engines with lines ready
    case_begin("fabric_out_turns");
    for (int first = 0; first < NUM_ENGINES; first++)
      fabric_out_turns(first);
    case_end();

    // Writes while enabled
    case_begin("engine_register_writes");
    queue = queue_of(3, 4);
    engine_start(3, 1, queue, 5);
    engine_write(3, 4, 32'd99);
    engine_write(3, 8, 32'd77);
    engine_write(3, 0, 32'h1);
    expect_engine_registers(3, "engine written while enabled");
    for (int line = 0; line < 5; line++)
      tr.push(0, queue);
    settle();
    wait_engine_lines(3, 5);
    wait_cycles(10);
    cfg_expect(engine_address(3, 12), status_value(5, 0, 1), "egress engine after five lines");
    engine_write(3, 12, 32'hffff_ffff);
    cfg_expect(engine_address(3, 12), status_value(5, 0, 1), "ENGINE_STATUS after a write");
    engine_stop(3);
    tr.sb.engine_consumer[queue] = 0;
    expect_engine_registers(3, "engine after stop");
    case_end();

    // Direction write after disable, with lines still to send
    case_begin("engine_direction_while_busy");
    queue = queue_of(1, 8);
    tr.fabric_out_hold = 1;
    engine_start(1, 1, queue, 0);
    for (int line = 0; line < 6; line++)
      tr.push(2, queue);
    settle();
    engine_stop(1);
    cfg_read_register(engine_address(1, 12), value);
    if (value[16] !== 1'b1)
      fail($sformatf("ENGINE_STATUS %h shows the engine idle with lines waiting for fab_out", value));
    engine_write(1, 0, 32'd0);
    expect_engine_registers(1, "engine after a direction write while disabled");
    tr.fabric_out_hold = 0;
    wait_engine_lines(1, 6);
    wait_cycles(10);
    cfg_expect(engine_address(1, 12), status_value(6, 0, 0), "engine after its last line left");
    tr.sb.engine_consumer[queue] = 0;
    case_end();

    // Disabled ingress engine
    case_begin("engine_disabled_keeps_lines");
    queue = queue_of(2, 4);
    engine_write(2, 4, 32'(queue));
    engine_write(2, 8, 32'd0);
    engine_write(2, 0, 32'd0);
    for (int line = 0; line < 10; line++)
      tr.fabric_send(2);
    wait_slots_idle();
    wait_cycles(40);
    for (int index = 0; index < 4; index++)
      tr.pop(3, queue, OP_POP_PREDICATED, 0);
    settle();
    engine_write(2, 0, 32'd1);
    for (int line = 0; line < 10; line++)
      tr.pop(3, queue, OP_POP, 1);
    settle();
    engine_stop(2);
    wait_cycles(10);
    cfg_expect(engine_address(2, 12), status_value(10, 0, 0), "ingress engine stopped");
    case_end();

    // Slot and engine on one queue
    case_begin("engine_and_slot_share_queue");
    queue = queue_of(1, 5);
    engine_start(1, 0, queue, 0);
    engine_start(2, 1, queue_of(2, 5), 0);
    for (int line = 0; line < 45; line++)
      tr.pop(2, queue, OP_POP, 1);
    for (int line = 0; line < 30; line++) begin
      tr.fabric_send(1);
      if (line % 2 == 0)
        tr.push(0, queue);
      if (line % 3 == 0)
        tr.push(3, queue_of(2, 5));
    end
    settle();
    wait_engine_lines(2, 10);
    wait_cycles(10);
    engine_stop(1);
    engine_stop(2);
    tr.sb.engine_consumer[queue_of(2, 5)] = 0;
    case_end();

    // Each engine runs in both directions, on queues in every slice.
    case_begin("engines_all_directions");
    for (int turn = 0; turn < 2; turn++) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        queue = queue_of((engine + turn * 2 + 1) % NUM_SLICES, 6 + turn);
        engine_start(engine, (engine + turn) % 2 == 1, queue, 0);
        if ((engine + turn) % 2 == 0) begin
          tr.fabric_feed.push_back(engine);
          tr.consume[engine].push_back(queue);
          tr.consume[(engine + 2) % NUM_SLOTS].push_back(queue);
        end else begin
          tr.produce[(engine + 1) % NUM_SLOTS].push_back(queue);
          tr.produce[(engine + 2) % NUM_SLOTS].push_back(queue);
        end
      end
      tr.fabric_feed_percent = 80;
      tr.fabric_gap_percent = 10;
      tr.fabric_out_ready_percent = 70;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        tr.traffic_percent[slot] = 80;
        tr.push_percent[slot] = 50;
      end
      tr.traffic_on = 1;
      wait_cycles(1000);
      tr.stop_traffic();
      settle();
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        if (tr.engine_direction[engine])
          wait_engine_lines(engine, tr.sb.held(tr.engine_queue[engine]) + tr.engine_lines_out[engine]);
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        engine_stop(engine);
      wait_cycles(20);
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        cfg_expect(engine_address(engine, 12),
                   status_value(tr.engine_direction[engine] ? tr.engine_lines_out[engine] : tr.fabric_in_accepted[engine],
                                0, 0),
                   "engine stopped after mixed traffic");
        tr.sb.engine_consumer[tr.engine_queue[engine]] = 0;
      end
      tr.fabric_out_ready_percent = 100;
      tr.fabric_gap_percent = 0;
      drain_all();
    end
    case_end();

    // R10: lines for one engine, whose queue nobody pops, fill its queue, its
    // region and the skid register, and hold back a line for the next engine.
    // Under the fabric's rule no engine gets more than a region ahead of its
    // consumer, so the line for the next engine passes at once.
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      int next;
      next = (engine + 1) % NUM_ENGINES;
      queue_in[0] = queue_of((engine + 2) % NUM_SLICES, 8);
      queue_in[1] = queue_of((engine + 3) % NUM_SLICES, 8);
      engine_start(engine, 0, queue_in[0], 0);
      engine_start(next, 0, queue_in[1], 0);

      case_begin($sformatf("fabric_stall_and_release_engine%0d", engine));
      for (int line = 0; line < QUEUE_LINES + REGION_LINES + 8; line++)
        tr.fabric_send(engine);
      tr.fabric_send(next);
      tr.pop(1, queue_in[1], OP_POP, 1);
      wait_cycles(300);
      stalled = bench_log::now - fabric_tready_low_since;
      if (stalled < 200)
        fail($sformatf("fab_in_tready was low for only %0d cycles with engine %0d's region full", stalled, engine));
      if (tr.fabric_in_accepted[engine] != QUEUE_LINES + REGION_LINES + 1)
        fail($sformatf("fab_in accepted %0d lines for engine %0d before stalling, expected %0d (queue, region, skid)",
                       tr.fabric_in_accepted[engine], engine, QUEUE_LINES + REGION_LINES + 1));
      if (tr.responses[1] != tr.accepted_pops[1] - 1)
        fail($sformatf("slot 1's pop of engine %0d's queue returned while the fabric stalled", next));
      for (int line = 0; line < QUEUE_LINES + REGION_LINES + 8; line++)
        tr.pop(2, queue_in[0], OP_POP, 1);
      settle();
      case_end();

      case_begin($sformatf("fabric_rule_no_stall_engine%0d", engine));
      for (int line = 0; line < REGION_LINES; line++)
        tr.fabric_send(engine);
      tr.fabric_send(next);
      mark = tr.responses[1];
      tr.pop(1, queue_in[1], OP_POP, 1);
      wait_responses(1, mark + 1, 200);
      for (int line = 0; line < REGION_LINES; line++)
        tr.pop(2, queue_in[0], OP_POP, 1);
      settle();
      engine_stop(engine);
      engine_stop(next);
      case_end();
    end

    case_begin("fabric_rule_alternating");
    fabric_rule_run(0);
    case_end();

    case_begin("fabric_rule_full_region");
    fabric_rule_run(1);
    case_end();

    case_begin("fabric_weaker_rule_stalls");
    fabric_weak_rule_stall();
    case_end();

    case_begin("engine_busy_output_path");
    engine_busy_output_path();
    case_end();
  endtask

  // FABRIC RULE
  // Engines 0 and 1 push into queues 0 and 1, and slot 0 pops 64 lines of
  // queue 1 before it pops queue 0. With prefill set, slot 2 first fills
  // queue 0 with its own lines, so engine 0's lines wait in its region and
  // the rule lets it fill exactly.
  localparam int SOURCE_LINES = 64;

  task automatic source_start(bit weaker);
    for (int engine = 0; engine < 2; engine++)
      engine_start(engine, 0, engine, 0);
    source_weak = weaker;
    source_turn = 0;
    for (int engine = 0; engine < 2; engine++) begin
      source_sent[engine] = 0;
      tr.engine_lines_taken[engine] = 0;
      source_lines[engine] = SOURCE_LINES;
    end
  endtask

  task automatic source_stop();
    for (int engine = 0; engine < 2; engine++) begin
      source_lines[engine] = 0;
      engine_stop(engine);
    end
    source_weak = 0;
  endtask

  task automatic fabric_rule_run(bit prefill);
    int queues[$];
    int prefill_lines;
    prefill_lines = prefill ? QUEUE_LINES : 0;
    for (int line = 0; line < prefill_lines; line++)
      tr.push(2, 0);
    settle();
    source_start(0);
    for (int line = 0; line < SOURCE_LINES; line++)
      tr.pop(0, 1, OP_POP, 1);
    for (int line = 0; line < prefill_lines + SOURCE_LINES; line++)
      tr.pop(0, 0, OP_POP, 1);

    // Until slot 0 has taken queue 1's lines, engine 0 stays at the limit.
    for (int waited = 0; waited < 3000 && tr.engine_lines_taken[1] < SOURCE_LINES; waited++)
      @(posedge clk_core);
    if (tr.fabric_in_accepted[0] != REGION_LINES || tr.engine_lines_taken[1] != SOURCE_LINES)
      fail($sformatf("fab_in took %0d lines for engine 0 while slot 0 took %0d lines of queue 1, expected %0d and %0d",
                     tr.fabric_in_accepted[0], tr.engine_lines_taken[1], REGION_LINES, SOURCE_LINES));
    wait_slots_idle(3000);
    if (source_sent[0] != SOURCE_LINES || source_sent[1] != SOURCE_LINES)
      fail($sformatf("the fabric sent %0d and %0d of %0d lines", source_sent[0], source_sent[1], SOURCE_LINES));
    source_stop();
    queues.push_back(0);
    queues.push_back(1);
    drain(queues);
  endtask

  // Under the weaker rule engine 0 gets ahead by the lines that queue 0, its
  // region and the skid register hold (16 + 32 + 1), the port stalls, and
  // slot 0 waits for line 49 of engine 1. The case expects that stall and
  // then lets slot 2 take queue 0's lines.
  task automatic fabric_weak_rule_stall();
    int queues[$];
    longint stalled;
    longint mark;
    source_start(1);
    mark = tr.responses[0];
    for (int line = 0; line < SOURCE_LINES; line++)
      tr.pop(0, 1, OP_POP, 1);
    wait_cycles(400);
    stalled = bench_log::now - fabric_tready_low_since;
    $display("weaker fabric rule: fab_in_tready low for %0d cycles, %0d lines in for engine 0 and %0d for engine 1, %0d of %0d pops of queue 1 back",
             stalled, tr.fabric_in_accepted[0], tr.fabric_in_accepted[1], tr.responses[0] - mark, SOURCE_LINES);
    if (stalled < 200 || tr.fabric_in_accepted[0] != QUEUE_LINES + REGION_LINES + 1 ||
        tr.fabric_in_accepted[1] != QUEUE_LINES + REGION_LINES)
      fail("the fabric port did not stall as the weaker rule predicts");
    else
      $display("port stalled, as expected under the weaker rule");
    for (int line = 0; line < SOURCE_LINES; line++)
      tr.pop(2, 0, OP_POP, 1);
    wait_slots_idle(3000);
    source_stop();
    queues.push_back(0);
    queues.push_back(1);
    drain(queues);
  endtask

  // EVERY QUEUE
  // Each queue is filled, moved to a new region of its slice while it holds
  // lines, and then wrapped while every other queue is in traffic.
  function automatic int sweep_size(int queue);
    return QUEUE_LINES / 2 + 1 + (queue / NUM_SLICES + queue) % (QUEUE_LINES / 2 - 1);
  endfunction

  function automatic int sweep_base(int queue);
    int local_queue;
    local_queue = queue / NUM_SLICES;
    return (QUEUES_PER_SLICE - 1 - local_queue) * QUEUE_LINES + (queue * 5) % (QUEUE_LINES - sweep_size(queue) + 1);
  endfunction

  task automatic test_queues();
    int tickets[$];
    logic [15:0] addresses[$];
    logic [31:0] expected[$];

    case_begin("queue_sweep_fill");
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      for (int line = 0; line < 3; line++)
        tr.push(queue % NUM_SLOTS, queue);
    settle();
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      tr.pop((queue + 1) % NUM_SLOTS, queue, OP_POP, 1);
    settle();
    case_end();

    // Each queue still holds two lines, which the write drops.
    case_begin("queue_sweep_configure");
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      tr.sb.configuring_queue(queue);
      tickets.push_back(cfg_submit(1, queue_address(queue, 0), config_value(sweep_base(queue), sweep_size(queue))));
    end
    cfg_wait(tickets[$]);
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      tr.configured(queue, sweep_base(queue), sweep_size(queue), 1, cfg_ack_cycles[tickets[queue]]);
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      tr.pop((queue + 2) % NUM_SLOTS, queue, queue % 2 == 0 ? OP_POP_PREDICATED : 2'd3, 0);
    settle();
    case_end();

    case_begin("queue_sweep_wrap");
    for (int line = 0; line < QUEUE_LINES; line++)
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        if (line < sweep_size(queue))
          tr.push(queue % NUM_SLOTS, queue);
    settle();
    for (int line = 0; line < 3; line++)
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        tr.pop((queue + 1) % NUM_SLOTS, queue, OP_POP, 1);
        tr.push(queue % NUM_SLOTS, queue);
      end
    settle();
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      addresses.push_back(queue_address(queue, 4));
      expected.push_back(tr.sb.pointers_value(queue));
      addresses.push_back(queue_address(queue, 8));
      expected.push_back(tr.sb.count_value(queue));
    end
    cfg_expect_all(addresses, expected, "queue registers after a wrap");
    for (int line = 0; line < QUEUE_LINES; line++)
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        if (line < sweep_size(queue))
          tr.pop((queue + 3) % NUM_SLOTS, queue, OP_POP, 1);
    settle();
    for (int queue = 0; queue < NUM_QUEUES; queue += 9)
      expect_queue_registers(queue, "emptied queue");
    case_end();
  endtask

  // REGISTER PORT
  task automatic test_registers();
    int ticket;
    int tickets[$];
    int queue;
    int low_queue;
    int queues[$];
    logic [31:0] value;
    logic [15:0] unmapped[$];

    case_begin("register_reset_values");
    cfg_expect(DROPPED_PUSHES, '0, "DROPPED_PUSHES after reset");
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      expect_engine_registers(engine, "engine after reset");
      cfg_expect(engine_address(engine, 12), '0, "ENGINE_STATUS after reset");
    end
    for (queue = 0; queue < NUM_QUEUES; queue++)
      expect_queue_registers(queue, "queue after reset");
    case_end();

    case_begin("register_read_write");
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_write(engine, 4, 32'hffff_ffff);
      engine_write(engine, 8, 32'hffff_ffff);
      engine_write(engine, 0, 32'hffff_fffe);
      expect_engine_registers(engine, "engine written with ones");
      engine_write(engine, 4, 32'(engine * 37 + 5));
      engine_write(engine, 8, 32'(engine * 1000 + 3));
      engine_write(engine, 0, 32'h0);
      expect_engine_registers(engine, "engine written");
    end
    // Unaligned addresses
    cfg_write_register(engine_address(2, 4) + 16'd3, 32'd77);
    tr.engine_queue[2] = 77;
    cfg_expect(engine_address(2, 4) + 16'd1, 32'd77, "ENGINE_QUEUE through an unaligned address");
    cfg_expect(queue_address(5, 0) + 16'd2, config_value(tr.sb.base[5], tr.sb.size[5]), "QUEUE_CONFIG unaligned");
    cfg_write_register(queue_address(6, 4), 32'hffff_ffff);
    cfg_write_register(queue_address(6, 8), 32'hffff_ffff);
    expect_queue_registers(6, "read-only queue registers after writes");
    // Undefined bits read 0
    tr.sb.configuring_queue(7);
    ticket = cfg_submit(1, queue_address(7, 0), config_value(tr.sb.base[7], tr.sb.size[7]) | 32'hfc00_fe00);
    cfg_wait(ticket);
    tr.configured(7, tr.sb.base[7], tr.sb.size[7], 1, cfg_ack_cycles[ticket]);
    expect_queue_registers(7, "QUEUE_CONFIG written with its undefined bits set");
    case_end();

    case_begin("register_unmapped");
    unmapped = '{16'h0004, 16'h0080, 16'h00fc, 16'h0110, 16'h011c, 16'h0190, 16'h0200, 16'h0ffc,
                 16'h100c, 16'h17fc, 16'h2000, 16'h8000, 16'hfffc};
    if (NUM_QUEUES < 256)
      unmapped.push_back(queue_address(NUM_QUEUES, 0));
    foreach (unmapped[index]) begin
      cfg_write_register(unmapped[index], 32'hffff_ffff);
      cfg_expect(unmapped[index], '0, "unmapped address");
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      expect_engine_registers(engine, "engine after writes to unmapped addresses");
    expect_queue_registers(0, "queue 0 after writes to unmapped addresses");
    expect_queue_registers(NUM_QUEUES - 1, "last queue after writes to unmapped addresses");
    case_end();

    // Queue numbers without a queue
    case_begin("queue_numbers");
    if (NUM_QUEUES == (1 << QW)) begin
      $display("every queue number exists at QUEUES_PER_SLICE = %0d, so no op is dropped", QUEUES_PER_SLICE);
      for (int index = 0; index < 4; index++)
        tr.push(index, NUM_QUEUES - 1 - index);
      for (int index = 0; index < 4; index++)
        tr.pop(index, NUM_QUEUES - 1 - index, OP_POP, 1);
      settle();
      cfg_expect(DROPPED_PUSHES, '0, "DROPPED_PUSHES with every queue number in use");
    end else begin
      for (int index = 0; index < 3; index++)
        tr.push_missing(index, NUM_QUEUES + index);
      tr.pop_missing(0, NUM_QUEUES, OP_POP);
      tr.pop_missing(1, (1 << QW) - 1, OP_POP_PREDICATED);
      settle();
      cfg_expect(DROPPED_PUSHES, 32'd3, "DROPPED_PUSHES after three pushes to missing queues");
      cfg_expect(queue_address(NUM_QUEUES, 0), '0, "QUEUE_CONFIG of a missing queue");
      cfg_write_register(DROPPED_PUSHES, '0);
      cfg_expect(DROPPED_PUSHES, '0, "DROPPED_PUSHES after a write");
    end
    cfg_write_register(DROPPED_PUSHES, 32'h1234);
    cfg_expect(DROPPED_PUSHES, '0, "DROPPED_PUSHES after a write");
    case_end();

    // Region across line 511
    case_begin("queue_config_wrap");
    queue = queue_of(2, QUEUES_PER_SLICE - 1);
    low_queue = queue_of(2, 0);
    configure_queue(low_queue, 3, 13, 1);
    configure_queue(queue, 500, 15, 1);
    expect_queue_registers(queue, "reconfigured queue");
    expect_queue_registers(low_queue, "reconfigured low queue");
    for (int line = 0; line < 15; line++)
      tr.push(line % NUM_SLOTS, queue);
    for (int line = 0; line < 6; line++)
      tr.push(0, low_queue);
    settle();
    expect_queue_registers(queue, "full wrapped queue");
    for (int line = 0; line < 7; line++)
      tr.pop(1, queue, OP_POP, 1);
    settle();
    for (int line = 0; line < 5; line++)
      tr.push(2, queue);
    settle();
    expect_queue_registers(queue, "wrapped queue");
    for (int line = 0; line < 13; line++)
      tr.pop(3, queue, OP_POP, 1);
    for (int line = 0; line < 6; line++)
      tr.pop(3, low_queue, OP_POP, 1);
    settle();
    expect_queue_registers(queue, "emptied wrapped queue");
    expect_queue_registers(low_queue, "emptied low queue");
    case_end();

    // Queue of size 0
    case_begin("queue_size_zero");
    queue = queue_of(3, 5);
    configure_queue(queue, tr.sb.base[queue], 0, 1);
    expect_queue_registers(queue, "queue of size 0");
    tr.pop(1, queue, OP_POP_PREDICATED, 0);
    tr.pop(1, queue, 2'd3, 0);
    settle();
    for (int line = 0; line < 4; line++)
      tr.push(2, queue_of(0, 5));
    settle();
    tr.push(0, queue);
    tr.pop(0, queue_of(0, 5), OP_POP, 1);
    wait_cycles(50);
    if (tr.responses[0] != tr.accepted_pops[0] - 1)
      fail("a pop behind a push to a queue of size 0 returned");
    configure_queue(queue, (queue / NUM_SLICES) * QUEUE_LINES, QUEUE_LINES, 0);
    wait_slots_idle();
    tr.pop(1, queue, OP_POP_PREDICATED, 1);
    settle();
    queues.delete();
    queues.push_back(queue_of(0, 5));
    queues.push_back(queue);
    drain(queues);
    case_end();

    // QUEUE_CONFIG written while a slot pushes and another pops: lines held
    // may be lost, every line pushed after the ack comes out in order.
    case_begin("queue_config_busy");
    queue = queue_of(1, 9);
    tr.produce[0].push_back(queue);
    tr.consume[1].push_back(queue);
    tr.uncertain[queue] = 1;
    tr.traffic_percent[0] = 100;
    tr.traffic_percent[1] = 60;
    tr.push_percent[0] = 100;
    tr.traffic_on = 1;
    wait_cycles(100);
    for (int round = 0; round < 3; round++) begin
      cfg_read_register(queue_address(queue, 8), value);
      if (value > 32'(tr.sb.size[queue]))
        fail($sformatf("QUEUE_COUNT read %0d in traffic, above the size %0d", value, tr.sb.size[queue]));
      cfg_read_register(queue_address(queue, 4), value);
      if (!region_holds(queue, int'(value[8:0])) || !region_holds(queue, int'(value[24:16])))
        fail($sformatf("QUEUE_POINTERS read %h in traffic, outside the queue's lines", value));
      configure_queue(queue, tr.sb.base[queue], round == 1 ? 8 : QUEUE_LINES, 0);
      wait_cycles(60);
    end
    // Lines pushed before an ack may still fill the queue and hold back the
    // producer's last pushes, so the consumer drains it.
    tr.stop_traffic();
    queues.delete();
    queues.push_back(queue);
    drain(queues, 1);
    expect_queue_registers(queue, "queue after busy configuration writes");
    configure_queue(queue, tr.sb.base[queue], QUEUE_LINES, 1);
    for (int line = 0; line < 5; line++)
      tr.push(2, queue);
    settle();
    expect_queue_registers(queue, "queue reconfigured when quiet");
    drain(queues);
    case_end();

    case_begin("queue_config_lane_b");
    for (int round = 0; round < 8; round++)
      config_beside_lane_b(round < 4 ? queue_of(1, 6) : queue_of(3, 22), round);
    case_end();

    // Back-to-back accesses
    case_begin("register_back_to_back");
    for (int index = 0; index < 8; index++) begin
      tickets.push_back(cfg_submit(1, engine_address(index % NUM_ENGINES, 8), 32'(index * 111)));
      tickets.push_back(cfg_submit(0, engine_address(index % NUM_ENGINES, 8), '0));
    end
    cfg_wait(tickets[$]);
    for (int index = 0; index < 8; index++)
      if (cfg_results[tickets[2 * index + 1]] !== 32'(index * 111))
        fail($sformatf("back-to-back read of ENGINE_COUNT %0d returned %h", index % NUM_ENGINES,
                       cfg_results[tickets[2 * index + 1]]));
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      tr.engine_written(engine, 8, 32'((engine + 4) * 111));
    case_end();
  endtask

  // QUEUE_CONFIG written while lane B works on the queue in every cycle.
  // After the prime slot 0 takes lane A with a predicated pop of the queue
  // and slot 1 lane B with a push, so the write lands beside a push in lane
  // B in whatever cycle it takes effect. The queue moves half a slice away
  // in each round. Which ops fell before the write is not known, so once the
  // queue is drained its pointers must meet inside the new region.
  task automatic config_beside_lane_b(int queue, int round);
    int base;
    int queues[$];
    logic [31:0] value;
    base = (tr.sb.base[queue] + SLICE_LINES / 2) % SLICE_LINES;
    prime_slice(queue % NUM_SLICES, NUM_SLOTS - 1);
    for (int step = 0; step < 120; step++) begin
      tr.pop(0, queue, OP_POP_PREDICATED);
      tr.push(1, queue);
    end
    wait_cycles(8 + 3 * round);
    configure_queue(queue, base, QUEUE_LINES, 0);
    settle();
    queues.push_back(queue);
    drain(queues);
    cfg_expect(queue_address(queue, 0), config_value(base, QUEUE_LINES), "QUEUE_CONFIG written beside lane B");
    cfg_expect(queue_address(queue, 8), '0, "QUEUE_COUNT of the drained queue");
    cfg_read_register(queue_address(queue, 4), value);
    if (value[8:0] !== value[24:16] || !region_holds(queue, int'(value[8:0])))
      fail($sformatf("queue %0d written beside lane B to lines %0d to %0d: QUEUE_POINTERS reads head %0d tail %0d",
                     queue, base, base + QUEUE_LINES - 1, value[8:0], value[24:16]));
  endtask

  function automatic bit region_holds(int queue, int line);
    int offset;
    if (tr.sb.size[queue] == 0)
      return line == tr.sb.base[queue];
    offset = (line - tr.sb.base[queue] + SLICE_LINES) % SLICE_LINES;
    return offset < tr.sb.size[queue];
  endfunction

  // RESETS OF ONE DOMAIN
  task automatic background_traffic();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      tr.produce[slot].push_back(queue_of(slot, 3));
      tr.consume[slot].push_back(queue_of(slot, 3));
      tr.produce[slot].push_back(queue_of((slot + 1) % NUM_SLICES, 4));
      tr.consume[(slot + 1) % NUM_SLOTS].push_back(queue_of((slot + 1) % NUM_SLICES, 4));
      tr.traffic_percent[slot] = 80;
      tr.push_percent[slot] = 55;
      tr.rsp_ready_percent[slot] = 80;
    end
    tr.fabric_feed.push_back(0);
    tr.consume[2].push_back(queue_of(0, 11));
    tr.fabric_feed_percent = 50;
    tr.traffic_on = 1;
  endtask

  // SHORT PULSES AND THE REGISTER CROSSING
  // Each round starts from a known crossing: rst_cfg_n alone for five
  // clk_cfg cycles leaves both toggles at 0. An odd number of accesses then
  // leaves them at 1, and the last access is the one that a crossing reset
  // one half at a time would repeat: the write that enables egress engine 1
  // or, with config_last, a QUEUE_CONFIG write of a queue in traffic. The
  // idle host keeps that access on the bus. The pin then pulses in traffic.
  // With at_once a read goes out in the first clk_cfg cycle after the pin
  // rises, and its own values are then what a half that restarts alone
  // would run, so the rounds without at_once leave the bus alone for 20
  // cycles first. After a core reset the engine must stay disabled, and
  // lines pushed to queue 0, where a repeated enable would send that
  // engine, must stay there.
  localparam real PULSE_OFFSETS[6] = '{0.1, 2.1, 4.3, 6.6, 8.6, 9.7};

  task automatic pulse_round(bit core, real offset, real width, bit config_last, bit at_once);
    int traffic_queue;
    int engine_queue;
    int config_queue;
    int queues[$];
    int first_ticket;
    int accesses;
    longint rise_cycle;
    logic [31:0] expected;
    string what;
    if (core)
      what = $sformatf("rst_core_n low %0.1f ns from %0.1f ns after a clk_cfg edge", width, offset);
    else
      what = $sformatf("rst_cfg_n low %0.1f ns from %0.1f ns after a clk_cfg edge", width, offset);
    if (config_last)
      what = {what, ", QUEUE_CONFIG last"};
    if (at_once)
      what = {what, ", read at once"};
    else
      what = {what, ", host idle"};
    traffic_queue = queue_of(2, 20);
    engine_queue = queue_of(1, 22);
    config_queue = queue_of(3, 21);

    // Known crossing, then an odd number of accesses
    cfg_bus_hold = 1;
    cfg_reset_pulse(5);
    accesses = cfg_completed;
    engine_start(0, 0, queue_of(0, 11), 0);
    background_traffic();
    configure_queue(config_queue, 100, 7, 1);
    engine_write(2, 8, 32'(1000 + int'(offset * 10.0)));
    engine_setup(1, 1, engine_queue, 0);
    if (config_last) begin
      engine_write(1, 0, 32'h3);
      tr.sb.engine_consumer[engine_queue] = 1;
    end
    if ((cfg_completed - accesses) % 2 == 1)
      cfg_expect(DROPPED_PUSHES, '0, "DROPPED_PUSHES before the pulse");
    if (config_last) begin
      configure_queue(traffic_queue, tr.sb.base[traffic_queue], tr.sb.size[traffic_queue], 1);
      for (int line = 0; line < 6; line++)
        tr.push(3, traffic_queue);
    end else begin
      engine_write(1, 0, 32'h3);
      tr.sb.engine_consumer[engine_queue] = 1;
    end
    if ((cfg_completed - accesses) % 2 != 1)
      fail($sformatf("%s: %0d accesses since the crossing reset, the toggle is not at 1", what,
                     cfg_completed - accesses));
    wait_cycles(60 + tr.rng.below(20));

    pin_pulse(core, offset, width);
    rise_cycle = cfg_cycle;
    if (!at_once)
      repeat (20) @(posedge clk_cfg);
    expected = core ? config_value(tr.sb.base[config_queue], tr.sb.size[config_queue]) : 32'(tr.engine_count[2]);
    first_ticket = cfg_submit(0, core ? queue_address(config_queue, 0) : engine_address(2, 8), '0);
    if (core) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.push(slot, 0);
      tr.fabric_send(3, queue_of(3, 29));
    end
    cfg_wait(first_ticket);
    if (at_once)
      $display("%s: the first read ended %0d clk_cfg cycles after the pin rose", what, cfg_cycle - rise_cycle);
    if (cfg_results[first_ticket] !== expected)
      fail($sformatf("%s: first read after the reset returned %h, expected %h", what, cfg_results[first_ticket],
                     expected));

    // Nothing repeated, nothing started
    cfg_expect(engine_address(1, 0), control_value(1), {what, ": ENGINE_CTRL 1"});
    expect_engine_registers(2, {what, ": engine 2"});
    if (core) begin
      cfg_expect(engine_address(1, 12), '0, {what, ": ENGINE_STATUS 1"});
      expect_queue_registers(config_queue, {what, ": queue after the reset"});
      wait_cycles(60);
      queues.push_back(0);
      queues.push_back(queue_of(3, 29));
      engine_start(3, 0, queue_of(3, 29), 0);
      drain(queues);
      engine_stop(3);
    end else begin
      tr.stop_traffic();
      settle();
      engine_write(1, 0, 32'h2);
      tr.sb.engine_consumer[engine_queue] = 0;
      drain_all();
      engine_stop(0);
    end
    configure_queue(config_queue, (config_queue / NUM_SLICES) * QUEUE_LINES, QUEUE_LINES, 1);
    cfg_bus_hold = 0;
  endtask

  // The same round with the pin low for less than the minimum. Findings are
  // printed as OBSERVED lines, and a reset of both pins of legal width then
  // starts the next round from a known state.
  task automatic short_pulse_round(real offset, real width, bit at_once);
    int findings;
    string host;
    if (at_once)
      host = "read at once";
    else
      host = "host idle";
    findings = bench_log::observations;
    bench_log::observing = 1;
    pulse_round(1, offset, width, 0, at_once);
    tr.stop_traffic();
    core_reset_pulse(40);
    cfg_reset_pulse(5);
    settle();
    bench_log::observing = 0;
    $display("rst_core_n low %0.1f ns from %0.1f ns after a clk_cfg edge, %s: %0d findings", width, offset,
             host, bench_log::observations - findings);
  endtask

  // ACCESS AS RST_CFG_N RISES
  // rst_cfg_n alone is held low for the minimum of three clk_cfg cycles, and
  // the host raises cfg_req as the pin rises, so that the first clk_cfg edge
  // after the release samples it. The access is a read of ENGINE_COUNT 2, or
  // a write of it that a read then checks. One or two writes go before the
  // pulse, the last one setting the value read, so that the crossing's
  // toggle stands at 1 in half of the rounds and a half that the pulse
  // left out would answer with the write's empty read data. The access must
  // be acknowledged once, after the two edges of the reset synchronizer and
  // the six to eight cycles of an access.
  localparam int RELEASE_LATENCY_MIN = 2 + CFG_LATENCY_MIN;
  localparam int RELEASE_LATENCY_MAX = 2 + CFG_LATENCY_MAX;

  int crossing_mark = 0;                // accesses completed when the crossing was last reset
  int release_latency_low = 0;
  int release_latency_high = 0;

  task automatic release_access_round(real offset, bit write_first, bit toggle_set);
    logic [31:0] value;
    logic [31:0] written;
    int ticket;
    int acks;
    string access;
    string what;
    if (write_first)
      access = "write";
    else
      access = "read";
    what = $sformatf("rst_cfg_n low 30.0 ns from %0.1f ns after a clk_cfg edge, %s as it rises, toggle at %0d", offset,
                     access, toggle_set);
    value = 32'(3000 + int'(offset * 10.0) + 100 * write_first + 200 * toggle_set);
    written = value + 32'd50;

    // Accesses since the crossing reset set the toggle
    if (((cfg_completed + 1 - crossing_mark) % 2 == 1) != toggle_set)
      engine_write(2, 8, value - 32'd1);
    engine_write(2, 8, value);
    wait_cycles(10 + tr.rng.below(30));

    acks = cfg_acks;
    ticket = cfg_submit_on_release(write_first, engine_address(2, 8), write_first ? written : '0);
    pin_pulse(0, offset, 30.0);
    crossing_mark = ticket - 1;
    cfg_wait(ticket);
    if (release_latency_low == 0 || cfg_latencies[ticket] < release_latency_low)
      release_latency_low = cfg_latencies[ticket];
    if (cfg_latencies[ticket] > release_latency_high)
      release_latency_high = cfg_latencies[ticket];
    if (cfg_latencies[ticket] < RELEASE_LATENCY_MIN || cfg_latencies[ticket] > RELEASE_LATENCY_MAX)
      fail($sformatf("%s: the access held cfg_req for %0d clk_cfg cycles up to its ack, expected %0d to %0d", what,
                     cfg_latencies[ticket], RELEASE_LATENCY_MIN, RELEASE_LATENCY_MAX));
    if (write_first) begin
      tr.engine_count[2] = int'(written[15:0]);
      cfg_expect(engine_address(2, 8), written, {what, ": ENGINE_COUNT 2 read after the write"});
    end else if (cfg_results[ticket] !== value) begin
      fail($sformatf("%s: read %h, expected %h", what, cfg_results[ticket], value));
    end
    if (cfg_acks - acks != (write_first ? 2 : 1))
      fail($sformatf("%s: %0d acks for %0d accesses", what, cfg_acks - acks, write_first ? 2 : 1));
  endtask

  task automatic release_access(bit traffic);
    if (traffic) begin
      engine_start(0, 0, queue_of(0, 11), 0);
      background_traffic();
    end
    cfg_reset_pulse(5);
    crossing_mark = cfg_completed;
    release_latency_low = 0;
    release_latency_high = 0;
    foreach (PULSE_OFFSETS[index])
      for (int round = 0; round < 4; round++)
        release_access_round(PULSE_OFFSETS[index], round % 2, round / 2);
    $display("accesses sent as rst_cfg_n rose held cfg_req for %0d to %0d clk_cfg cycles up to the ack",
             release_latency_low, release_latency_high);
    if (traffic) begin
      tr.stop_traffic();
      settle();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.rsp_ready_percent[slot] = 100;
      engine_stop(0);
      drain_all();
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int queues[$];
    bit restarted_done;
    logic [31:0] restarted_value;
    int acks_before;

    // Core reset in traffic
    if (case_selected("core_reset_in_traffic")) begin
      case_begin("core_reset_in_traffic");
      configure_queue(queue_of(2, 20), 40, 9, 1);
      engine_start(0, 0, queue_of(0, 11), 0);
      for (int line = 0; line < 5; line++)
        for (int slot = 0; slot < NUM_SLOTS; slot++)
          tr.push(slot, queue_of(slot, 20 + slot));
      background_traffic();
      wait_cycles(300);
      // An odd number of register accesses leaves the toggle handshake set.
      engine_write(1, 8, 32'd17);
      engine_write(1, 8, 32'd18);
      engine_write(1, 8, 32'd19);
      wait_cycles(100 + tr.rng.below(20));
      fork
        begin
          // This write is pending when the reset comes, and must be done once
          // the register port is out of reset.
          cfg_write_register(engine_address(2, 8), 32'd321);
        end
        begin
          wait_cycles(2);
          core_reset_pulse(40);
        end
      join
      tr.engine_count[2] = 321;
      // The first cycle after the reset: every slot and the fabric offer at once.
      // Engine 3 is still disabled, so its region keeps the line until later.
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.push(slot, queue_of(slot, 26));
      tr.fabric_send(3, queue_of(3, 29));
      wait_slots_idle();
      cfg_expect(engine_address(2, 8), 32'd321, "write held across rst_core_n");
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.pop(slot, queue_of(slot, 26), OP_POP, 1);
      settle();
      case_end();
    end

    if (case_selected("core_reset_state")) begin
      case_begin("core_reset_state");
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        tr.pop(queue % NUM_SLOTS, queue, OP_POP_PREDICATED, 0);
      settle();
      cfg_expect(DROPPED_PUSHES, '0, "DROPPED_PUSHES after rst_core_n");
      expect_queue_registers(queue_of(2, 20), "reconfigured queue after rst_core_n");
      expect_queue_registers(queue_of(1, 21), "filled queue after rst_core_n");
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (engine != 2)
          expect_engine_registers(engine, "engine after rst_core_n");
        cfg_expect(engine_address(engine, 12), '0, "ENGINE_STATUS after rst_core_n");
      end
      engine_start(3, 0, queue_of(3, 29), 0);
      tr.pop(3, queue_of(3, 29), OP_POP, 1);
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        tr.push(slot, queue_of(slot, 27));
        tr.pop(slot, queue_of(slot, 27), OP_POP, 1);
      end
      settle();
      engine_stop(3);
      case_end();
    end

    // Register reset in traffic
    if (case_selected("cfg_reset_in_traffic")) begin
      case_begin("cfg_reset_in_traffic");
      engine_start(0, 0, queue_of(0, 11), 0);
      background_traffic();
      wait_cycles(200);
      engine_write(1, 8, 32'd41);
      engine_write(1, 8, 32'd42);
      engine_write(1, 8, 32'd43);
      acks_before = cfg_acks;
      fork
        begin
          cfg_read_register(engine_address(1, 8), restarted_value);
        end
        begin
          repeat (2) @(posedge clk_cfg);
          cfg_reset_pulse(6);
        end
      join
      if (restarted_value !== 32'd43)
        fail($sformatf("read pending across rst_cfg_n returned %h, expected 43", restarted_value));
      if (cfg_acks - acks_before != 1)
        fail($sformatf("the access pending across rst_cfg_n got %0d acks", cfg_acks - acks_before));
      wait_cycles(200);
      // Access right after rst_cfg_n
      cfg_reset_pulse(5);
      cfg_expect(engine_address(1, 8), 32'd43, "read in the first cycle after rst_cfg_n");
      engine_write(1, 8, 32'd44);
      cfg_expect(engine_address(1, 8), 32'd44, "write after rst_cfg_n");
      wait_cycles(200);
      tr.stop_traffic();
      settle();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        tr.rsp_ready_percent[slot] = 100;
      engine_stop(0);
      drain_all();
      case_end();
    end

    if (case_selected("core_reset_with_read_pending")) begin
      case_begin("core_reset_with_read_pending");
      fork
        begin
          cfg_read_register(queue_address(9, 0), value);
        end
        begin
          repeat (2) @(posedge clk_cfg);
          core_reset_pulse(30);
        end
      join
      if (value !== config_value(tr.sb.base[9], tr.sb.size[9]))
        fail($sformatf("read pending across rst_core_n returned %h", value));
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        tr.push(slot, queue_of(slot, 28));
        tr.pop(slot, queue_of(slot, 28), OP_POP, 1);
      end
      settle();
      case_end();
    end

    // Minimum width, three clk_cfg cycles
    if (case_selected("core_reset_minimum_width")) begin
      case_begin("core_reset_minimum_width");
      foreach (PULSE_OFFSETS[index])
        for (int at_once = 0; at_once < 2; at_once++)
          pulse_round(1, PULSE_OFFSETS[index], 30.0, 0, at_once);
      case_end();
    end

    if (case_selected("cfg_reset_minimum_width")) begin
      case_begin("cfg_reset_minimum_width");
      foreach (PULSE_OFFSETS[index])
        for (int at_once = 0; at_once < 2; at_once++)
          pulse_round(0, PULSE_OFFSETS[index], 30.0, !at_once, at_once);
      case_end();
    end

    if (case_selected("cfg_reset_release_access")) begin
      case_begin("cfg_reset_release_access");
      release_access(0);
      case_end();
    end

    if (case_selected("cfg_reset_release_access_traffic")) begin
      case_begin("cfg_reset_release_access_traffic");
      release_access(1);
      case_end();
    end

    // Below the minimum width, 5 ns between two clk_cfg edges and 12 ns
    // across one or two. What happens is printed, not judged.
    if (case_selected("core_reset_short_pulses")) begin
      case_begin("core_reset_short_pulses");
      for (int index = 0; index < 3; index++)
        for (int at_once = 0; at_once < 2; at_once++)
          short_pulse_round(PULSE_OFFSETS[index], 5.0, at_once);
      foreach (PULSE_OFFSETS[index])
        if (index % 2 == 0 || index == 5)
          for (int at_once = 0; at_once < 2; at_once++)
            short_pulse_round(PULSE_OFFSETS[index], 12.0, at_once);
      case_end();
    end
  endtask

  // MAIN
  initial begin
    bit known;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_queue=%d", bench_log::trace_queue))
      bench_log::trace_queue = -1;
    if (!$value$plusargs("trace_slot=%d", trace_slot))
      trace_slot = -1;
    if (!$value$plusargs("case=%s", only_case))
      only_case = "";
    tr = new(seed);
    if (test_name == "workload")
      cycle_limit = 40000;
    else if (test_name == "resets" || test_name == "protocol" || test_name == "engines")
      cycle_limit = 100000;
    else
      cycle_limit = 60000;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_reset_from = 4;
    core_reset_until = 40;
    core_ready_by = 0;
    core_reset_watch = 1;
    wait_cycles(40);
    #(period_ns * 0.3);
    rst_core_n = 1;
    rst_cfg_n = 1;
    core_reset_until = bench_log::now + 1;
    core_ready_by = bench_log::now + 3;
    wait_cycles(4);
    cfg_checking = 1;
    tr.last_progress = bench_log::now;
    bench_active = 1;
    wait_cycles(4);

    known = 1;
    case (test_name)
      "workload": test_workload();
      "random": test_random(6000);
      "stalls": test_stalls();
      "collisions": test_collisions();
      "replay": test_replay();
      "engines": test_engines();
      "registers": test_registers();
      "resets": test_resets();
      "queues": test_queues();
      "protocol": test_protocol();
      default: known = 0;
    endcase
    if (!known)
      fail($sformatf("no test named '%s'", test_name));
    else if (case_count == 0)
      fail($sformatf("test %s has no case named '%s'", test_name, only_case));

    bench_log::case_name = "final";
    wait_slots_idle();
    wait_cycles(20);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (tr.outstanding[slot].size() != 0)
        fail($sformatf("slot %0d still waits for %0d responses", slot, tr.outstanding[slot].size()));
    finish_bench();
  end

endmodule
