package lsu_reference;
  import lsu_pkg::*;

  // REPORTING
  // Static class members, so that Verilator keeps one copy of the code and
  // does not inline it into every check.
  class bench_log;
    static longint now = 0;           // clk_core rising edges since time zero
    static string case_name = "setup";
    static int errors = 0;
    static int case_errors = 0;
    static string first_error = "";
    static string case_first_error = "";
    static int trace_queue = -1;      // +trace_queue=N prints every port event of queue N
    static bit observing = 0;         // findings on out-of-spec inputs are printed, not failed
    static int observations = 0;

    static function void trace(int queue, string text);
      if (queue == trace_queue)
        $display("TRACE cycle %0d queue %0d: %s", now, queue, text);
    endfunction

    static function void fail(string text);
      string line;
      if (observing) begin
        observations++;
        $display("OBSERVED cycle %0d case %s: %s", now, case_name, text);
        return;
      end
      line = $sformatf("ERROR cycle %0d case %s: %s", now, case_name, text);
      if (errors == 0)
        first_error = line;
      if (case_errors == 0)
        case_first_error = text;
      errors++;
      case_errors++;
      if (errors <= 25)
        $display("%s", line);
    endfunction
  endclass

  function automatic void fail(string text);
    bench_log::fail(text);
  endfunction

  // CROSSBAR TO LOOP LATENCY
  // The cross-slice cancel holds only while an op reaches every slice's
  // pointer loop exactly one edge after the crossbar's lane register took
  // it. A monitor bound into the crossbar keeps the lane registers of its
  // last two edges here, and a monitor bound into each pointer loop checks
  // its lane inputs against those of the edge before. Both are bound to RTL
  // modules, so a run on a netlist of either level has one side or neither
  // and checks nothing.
  typedef struct packed {
    logic                         valid;
    logic [1:0]                   op;
    logic [LOCAL_QUEUE_WIDTH-1:0] queue;
    logic [STREAM_WIDTH-1:0]      stream;
    logic [EPOCH_WIDTH-1:0]       epoch;
    logic [TAG_WIDTH-1:0]         tag;
  } lane_word;

  class lane_latency;
    static int crossbars = 0;         // monitors bound
    static int loops = 0;
    static realtime latest_time = -1.0;
    static realtime earlier_time = -1.0;
    static lane_word latest[NUM_SLICES][2];
    static lane_word earlier[NUM_SLICES][2];
    static longint edges = 0;         // loop edges compared
    static longint ops = 0;           // valid lane ops among them
    static int mismatches = 0;

    static function void crossbar_edge(realtime at, lane_word lanes[NUM_SLICES][2]);
      if (at == latest_time)
        return;
      earlier = latest;
      earlier_time = latest_time;
      latest = lanes;
      latest_time = at;
    endfunction

    static function string word_text(lane_word word);
      if (word.valid !== 1'b1)
        return $sformatf("valid %b", word.valid);
      return $sformatf("op %0d queue %0d stream %0d epoch %0d tag %0d", word.op, word.queue, word.stream,
                       word.epoch, word.tag);
    endfunction

    // Called at a loop edge with the lane inputs before the edge, the time
    // of the loop's previous edge and the reset seen there.
    static function void loop_edge(int slice, realtime previous, bit reset_before,
                                   lane_word lanes[2]);
      lane_word crossbar[2];
      bit same;
      if (crossbars == 0 || previous < 0.0 || reset_before)
        return;
      if (latest_time == previous)
        crossbar = latest[slice];
      else if (earlier_time == previous)
        crossbar = earlier[slice];
      else
        return;
      edges++;
      for (int lane = 0; lane < 2; lane++) begin
        same = lanes[lane].valid === crossbar[lane].valid;
        if (same && crossbar[lane].valid === 1'b1) begin
          same = lanes[lane] === crossbar[lane];
          ops++;
        end
        if (!same) begin
          mismatches++;
          fail($sformatf("slice %0d: the pointer loop's lane %s holds %s, one edge after the crossbar's lane register held %s",
                         slice, lane == 0 ? "A" : "B", word_text(lanes[lane]), word_text(crossbar[lane])));
        end
      end
    endfunction

    // A run on the RTL must have compared every loop with the crossbar, and
    // ops too where any went in.
    static function void report(bit traffic);
      if (crossbars == 0 || loops == 0) begin
        $display("crossbar to loop latency: not checked, monitors bound in %0d crossbar and %0d pointer loops",
                 crossbars, loops);
        return;
      end
      $display("crossbar to loop latency: %0d edges and %0d ops checked in %0d pointer loops, %0d mismatches",
               edges, ops, loops, mismatches);
      if (crossbars != 1 || loops != NUM_SLICES)
        fail($sformatf("crossbar to loop latency: %0d crossbar and %0d pointer loop monitors bound, expected 1 and %0d",
                       crossbars, loops, NUM_SLICES));
      else if (edges == 0 || (traffic && ops == 0))
        fail($sformatf("crossbar to loop latency: %0d edges and %0d ops checked", edges, ops));
    endfunction
  endclass

  // STREAMS
  localparam int FIRST_ENGINE_STREAM = NUM_SLOTS;

  function automatic string stream_name(int stream);
    if (stream < NUM_SLOTS)
      return $sformatf("slot %0d", stream);
    return $sformatf("engine %0d", stream - NUM_SLOTS);
  endfunction

  // LINE CONTENTS
  // A line carries its producer, queue and sequence number in a header that is
  // scrambled with the rest of the line, so every data bit toggles and a wrong,
  // merged or stale line never decodes.
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] line_header(int producer, int queue, int sequence_number);
    logic [31:0] header;
    header[31:29] = producer[2:0];
    header[28:21] = queue[7:0];
    header[20:0] = sequence_number[20:0];
    return header;
  endfunction

  function automatic logic [127:0] header_line(logic [31:0] header);
    logic [95:0] body;
    body = {mix32(header ^ 32'h5a5a_0001), mix32(header ^ 32'h5a5a_0002), mix32(header ^ 32'h5a5a_0003)};
    return {header ^ body[31:0], body};
  endfunction

  function automatic logic [127:0] line_data(int producer, int queue, int sequence_number);
    return header_line(line_header(producer, queue, sequence_number));
  endfunction

  function automatic bit line_fields(logic [127:0] data, output int producer, output int queue,
                                     output int sequence_number);
    logic [31:0] header;
    producer = -1;
    queue = -1;
    sequence_number = -1;
    if ($isunknown(data))
      return 0;
    header = data[127:96] ^ data[31:0];
    if (data !== header_line(header))
      return 0;
    producer = int'(header[31:29]);
    queue = int'(header[28:21]);
    sequence_number = int'(header[20:0]);
    return 1;
  endfunction

  function automatic string line_text(logic [127:0] data);
    int producer;
    int queue;
    int sequence_number;
    if (line_fields(data, producer, queue, sequence_number))
      return $sformatf("line %0d of %s for queue %0d", sequence_number, stream_name(producer), queue);
    return $sformatf("unknown data %h", data);
  endfunction

  // BENCH RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats exactly under any
  // simulator seed and from any start state.
  class bench_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // POP RECORD
  typedef struct {
    int stream;
    int queue;
    logic [1:0] op;
    longint accept_cycle;
    longint order;
    int expect_hit;                   // -1 either, 0 must miss, 1 must return a line
    bit expect_latency;               // uncontended, so exactly 7 cycles
    bit expect_line;                  // must return exactly expected_data
    logic [127:0] expected_data;
    int generation;
    int own_pushes;
    bit overlap;
    longint first_seen;
  } pop_record;

  // QUEUE REFERENCE AND SCOREBOARD
  // Lines are kept per queue and per producer in push order. Order between
  // producers is free, and so is the order between consumers that have pops of
  // one queue outstanding at once; then only exactly-once delivery and order
  // per consumer and producer are checked.
  class queue_scoreboard;
    typedef struct {
      int sequence_number;
      longint order;
      longint accepted;
      bit lossy;
    } entry_t;

    entry_t lines[NUM_QUEUES][NUM_STREAMS][$];
    int last_seen[NUM_QUEUES][NUM_STREAMS][NUM_STREAMS];
    int outstanding[NUM_QUEUES][NUM_STREAMS];
    bit overlap[NUM_QUEUES];
    bit engine_consumer[NUM_QUEUES];
    int generation[NUM_QUEUES];
    int pushes[NUM_QUEUES][NUM_STREAMS];  // since the last configuration
    int hits[NUM_QUEUES];
    bit exact[NUM_QUEUES];                 // pointers follow from pushes and hits
    bit configuring[NUM_QUEUES];           // a QUEUE_CONFIG write is on its way
    int next_sequence[NUM_STREAMS];
    int base[NUM_QUEUES];
    int size[NUM_QUEUES];

    function new();
      for (int stream = 0; stream < NUM_STREAMS; stream++)
        next_sequence[stream] = 0;
      reset_all();
    endfunction

    function void reset_queue(int queue);
      for (int producer = 0; producer < NUM_STREAMS; producer++) begin
        lines[queue][producer].delete();
        pushes[queue][producer] = 0;
        outstanding[queue][producer] = 0;
        for (int consumer = 0; consumer < NUM_STREAMS; consumer++)
          last_seen[queue][consumer][producer] = -1;
      end
      overlap[queue] = 0;
      engine_consumer[queue] = 0;
      configuring[queue] = 0;
      hits[queue] = 0;
      exact[queue] = 1;
      generation[queue]++;
    endfunction

    // Core reset
    function void reset_all();
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        reset_queue(queue);
        base[queue] = (queue / NUM_SLICES) * QUEUE_LINES;
        size[queue] = QUEUE_LINES;
      end
    endfunction

    function logic [127:0] new_line(int producer, int queue);
      logic [127:0] data;
      data = line_data(producer, queue, next_sequence[producer]);
      next_sequence[producer] = (next_sequence[producer] + 1) % (1 << 21);
      return data;
    endfunction

    function int held(int queue);
      int total;
      total = 0;
      for (int producer = 0; producer < NUM_STREAMS; producer++)
        total += lines[queue][producer].size();
      return total;
    endfunction

    function int held_exact(int queue);
      int total;
      total = 0;
      for (int producer = 0; producer < NUM_STREAMS; producer++)
        for (int index = 0; index < lines[queue][producer].size(); index++)
          total += lines[queue][producer][index].lossy ? 0 : 1;
      return total;
    endfunction

    function int total_pushes(int queue);
      int total;
      total = 0;
      for (int producer = 0; producer < NUM_STREAMS; producer++)
        total += pushes[queue][producer];
      return total;
    endfunction

    // Push accepted at a port
    function void push_accepted(int producer, int queue, logic [127:0] data, longint order);
      int line_producer;
      int line_queue;
      int sequence_number;
      entry_t entry;
      if (!line_fields(data, line_producer, line_queue, sequence_number) || line_producer != producer ||
          line_queue != queue) begin
        fail($sformatf("bench pushed a badly formed line to queue %0d", queue));
        return;
      end
      entry.sequence_number = sequence_number;
      entry.order = order;
      entry.accepted = bench_log::now;
      entry.lossy = 0;
      bench_log::trace(queue, $sformatf("push of line %0d by %s accepted", sequence_number, stream_name(producer)));
      lines[queue][producer].push_back(entry);
      pushes[queue][producer]++;
    endfunction

    function void pop_accepted(ref pop_record record);
      int queue;
      queue = record.queue;
      for (int stream = 0; stream < NUM_STREAMS; stream++)
        if (stream != record.stream && outstanding[queue][stream] > 0)
          overlap[queue] = 1;
      outstanding[queue][record.stream]++;
      record.generation = generation[queue];
      record.own_pushes = pushes[queue][record.stream];
      record.overlap = overlap[queue];
    endfunction

    function void pop_retired(int stream, int queue);
      int total;
      outstanding[queue][stream]--;
      total = 0;
      for (int other = 0; other < NUM_STREAMS; other++)
        total += outstanding[queue][other];
      if (total == 0)
        overlap[queue] = 0;
    endfunction

    // With strict set no other consumer had a pop of this queue outstanding,
    // so the line must be its producer's oldest.
    function bit take_line(int consumer, int queue, logic [127:0] data, bit strict, longint order,
                                     string where);
      int producer;
      int line_queue;
      int sequence_number;
      int position;
      if (!line_fields(data, producer, line_queue, sequence_number)) begin
        fail($sformatf("%s: pop of queue %0d returned data that no stream pushed: %h", where, queue, data));
        return 0;
      end
      if (line_queue != queue) begin
        fail($sformatf("%s: pop of queue %0d returned %s", where, queue, line_text(data)));
        return 0;
      end
      position = -1;
      for (int index = 0; index < lines[queue][producer].size(); index++)
        if (position < 0 && lines[queue][producer][index].sequence_number == sequence_number)
          position = index;
      if (position < 0) begin
        fail($sformatf("%s: pop of queue %0d returned %s, which was already popped or never pushed", where,
                       queue, line_text(data)));
        return 0;
      end
      if (producer == consumer && lines[queue][producer][position].order > order) begin
        fail($sformatf("%s: pop of queue %0d returned %s, which its own stream pushed after the pop", where,
                       queue, line_text(data)));
        return 0;
      end
      if (sequence_number <= last_seen[queue][consumer][producer] && last_seen[queue][consumer][producer] >= 0) begin
        fail($sformatf("%s: pop of queue %0d returned %s after line %0d of the same producer", where, queue,
                       line_text(data), last_seen[queue][consumer][producer]));
        return 0;
      end
      if (strict) begin
        for (int index = 0; index < position; index++)
          if (!lines[queue][producer][index].lossy && !configuring[queue]) begin
            fail($sformatf("%s: pop of queue %0d returned %s, expected %s", where, queue, line_text(data),
                           line_text(line_data(producer, queue, lines[queue][producer][index].sequence_number))));
            return 0;
          end
        for (int index = 0; index < position; index++)
          void'(lines[queue][producer].pop_front());
        position = 0;
      end
      bench_log::trace(queue, $sformatf("%s took line %0d of %s", where, sequence_number, stream_name(producer)));
      lines[queue][producer].delete(position);
      last_seen[queue][consumer][producer] = sequence_number;
      hits[queue]++;
      return 1;
    endfunction

    function void pop_response(pop_record record, logic hit, logic [127:0] data);
      string where;
      int queue;
      int lower_bound;
      bit strict;
      queue = record.queue;
      where = $sformatf("%s", stream_name(record.stream));
      strict = !record.overlap && !overlap[queue] && !engine_consumer[queue];
      if ($isunknown(hit)) begin
        fail($sformatf("%s: rsp_hit is unknown for a pop of queue %0d", where, queue));
      end else if (hit) begin
        if (record.expect_hit == 0)
          fail($sformatf("%s: pop of queue %0d returned %s, but the queue must be empty", where, queue,
                         line_text(data)));
        else
          void'(take_line(record.stream, queue, data, strict, record.order, where));
      end else begin
        bench_log::trace(queue, $sformatf("%s: pop accepted at cycle %0d missed", where, record.accept_cycle));
        if (record.op == OP_POP)
          fail($sformatf("%s: pop (not predicated) of queue %0d returned with rsp_hit clear", where, queue));
        else if (record.expect_hit == 1)
          fail($sformatf("%s: predicated pop of queue %0d returned with rsp_hit clear, but it holds a line",
                         where, queue));
        else if (data !== '0)
          fail($sformatf("%s: a pop of queue %0d with rsp_hit clear returned nonzero data %h", where, queue, data));
        lower_bound = record.own_pushes - hits[queue];
        if (strict && record.generation == generation[queue] && lower_bound > 0 && record.expect_hit != 0)
          fail($sformatf("%s: predicated pop of queue %0d missed, but the stream's own earlier pushes leave %0d lines",
                         where, queue, lower_bound));
      end
      pop_retired(record.stream, queue);
    endfunction

    // Egress line on fab_out
    function void egress_line(int engine, int queue, logic [127:0] data);
      bit strict;
      strict = 1;
      for (int stream = 0; stream < NUM_STREAMS; stream++)
        if (stream != FIRST_ENGINE_STREAM + engine && outstanding[queue][stream] > 0)
          strict = 0;
      void'(take_line(FIRST_ENGINE_STREAM + engine, queue, data, strict, 0,
                      $sformatf("fab_out engine %0d", engine)));
    endfunction

    // A QUEUE_CONFIG write is sent. Until its ack, any line held may be lost.
    function void configuring_queue(int queue);
      configuring[queue] = 1;
    endfunction

    // The write was acknowledged at cycle ack: lines accepted up to then may
    // have been lost, every later one must come out.
    function void configured(int queue, int new_base, int new_size, bit quiet, longint ack);
      bench_log::trace(queue, $sformatf("configured, base %0d size %0d, ack at cycle %0d", new_base, new_size, ack));
      for (int producer = 0; producer < NUM_STREAMS; producer++) begin
        for (int index = 0; index < lines[queue][producer].size(); index++)
          if (lines[queue][producer][index].accepted <= ack)
            lines[queue][producer][index].lossy = 1;
        pushes[queue][producer] = 0;
      end
      configuring[queue] = 0;
      if (quiet)
        for (int producer = 0; producer < NUM_STREAMS; producer++)
          lines[queue][producer].delete();
      hits[queue] = 0;
      exact[queue] = quiet;
      generation[queue]++;
      base[queue] = new_base;
      size[queue] = new_size;
    endfunction

    // Leftovers after a drain
    function void drained(int queue);
      for (int producer = 0; producer < NUM_STREAMS; producer++) begin
        for (int index = 0; index < lines[queue][producer].size(); index++)
          if (!lines[queue][producer][index].lossy) begin
            fail($sformatf("queue %0d never returned %s", queue,
                           line_text(line_data(producer, queue, lines[queue][producer][index].sequence_number))));
            break;
          end
        lines[queue][producer].delete();
      end
    endfunction

    function int line_at(int queue, int offset);
      if (size[queue] == 0)
        return base[queue];
      return (base[queue] + (offset % size[queue])) % SLICE_LINES;
    endfunction

    function logic [31:0] pointers_value(int queue);
      logic [31:0] value;
      value = '0;
      value[8:0] = 9'(line_at(queue, hits[queue]));
      value[24:16] = 9'(line_at(queue, total_pushes(queue)));
      return value;
    endfunction

    function logic [31:0] count_value(int queue);
      return 32'(total_pushes(queue) - hits[queue]);
    endfunction
  endclass

  // SLOT AND FABRIC TRAFFIC
  typedef struct {
    logic [1:0] op;
    int queue;
    logic [127:0] data;
    int expect_hit;
    bit expect_latency;
    bit expect_line;
    logic [127:0] expected_data;
  } slot_op;

  typedef struct {
    int engine;
    int queue;
    logic [127:0] data;
  } fabric_line;

  localparam int POP_LATENCY = 7;

  // What the bench has offered, what the ports took, and the counts that keep
  // generated traffic free of deadlock: a push is issued only while its queue
  // surely has room, and a pop that may wait only while lines already issued
  // surely arrive.
  class bench_traffic;
    queue_scoreboard sb;
    bench_random rng;

    slot_op pending[NUM_SLOTS][$];
    pop_record outstanding[NUM_SLOTS][$];
    longint order[NUM_SLOTS];
    longint accepted_ops[NUM_SLOTS];
    longint accepted_pops[NUM_SLOTS];
    longint responses[NUM_SLOTS];
    longint response_hits[NUM_SLOTS];
    longint last_response_edge[NUM_SLOTS];
    longint lines_matched;            // pops that returned exactly their expected line
    longint last_progress;
    int latency_max;
    int latency_samples;
    int rsp_ready_percent[NUM_SLOTS];
    bit rsp_hold[NUM_SLOTS];

    fabric_line fabric_pending[$];
    int fabric_in_accepted[NUM_ENGINES];
    int fabric_gap_percent;
    int fabric_out_ready_percent;
    bit fabric_out_hold;

    bit engine_enable[NUM_ENGINES];
    bit engine_direction[NUM_ENGINES];
    bit engine_run_direction[NUM_ENGINES];  // as last enabled
    int engine_queue[NUM_ENGINES];
    int engine_run_queue[NUM_ENGINES];
    int engine_count[NUM_ENGINES];
    int engine_lines_out[NUM_ENGINES];
    int engine_lines_taken[NUM_ENGINES];    // ingress lines that slot pops returned

    int issued_pushes[NUM_QUEUES];
    int issued_pops[NUM_QUEUES];
    int done_hits[NUM_QUEUES];
    bit uncertain[NUM_QUEUES];

    bit traffic_on;
    int traffic_percent[NUM_SLOTS];
    int push_percent[NUM_SLOTS];
    int produce[NUM_SLOTS][$];
    int consume[NUM_SLOTS][$];
    int fabric_feed[$];
    int fabric_feed_percent;

    // Accesses completed at each edge: a slot push when accepted, a slot pop
    // when its response is taken, an egress line when fab_out takes it. A
    // fab_in line is counted apart, since its push is not seen at a port.
    int edge_slot;
    int edge_out;
    int edge_in;
    longint total_slot;
    longint total_out;
    longint total_in;
    bit measuring;
    int peak_edge;

    function new(int seed);
      rng = new(seed);
      sb = new();
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        order[slot] = 0;
        accepted_ops[slot] = 0;
        accepted_pops[slot] = 0;
        responses[slot] = 0;
        response_hits[slot] = 0;
        last_response_edge[slot] = 0;
        rsp_ready_percent[slot] = 100;
        rsp_hold[slot] = 0;
        traffic_percent[slot] = 0;
        push_percent[slot] = 50;
      end
      last_progress = 0;
      lines_matched = 0;
      latency_max = 0;
      latency_samples = 0;
      fabric_gap_percent = 0;
      fabric_out_ready_percent = 100;
      fabric_out_hold = 0;
      fabric_feed_percent = 0;
      traffic_on = 0;
      edge_slot = 0;
      edge_out = 0;
      edge_in = 0;
      total_slot = 0;
      total_out = 0;
      total_in = 0;
      measuring = 0;
      peak_edge = 0;
      core_state_reset();
    endfunction

    // Core reset
    function void core_state_reset();
      sb.reset_all();
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        issued_pushes[queue] = 0;
        issued_pops[queue] = 0;
        done_hits[queue] = 0;
        uncertain[queue] = 0;
      end
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        engine_enable[engine] = 0;
        engine_direction[engine] = 0;
        engine_run_direction[engine] = 0;
        engine_queue[engine] = 0;
        engine_run_queue[engine] = 0;
        engine_count[engine] = 0;
        engine_lines_out[engine] = 0;
        engine_lines_taken[engine] = 0;
        fabric_in_accepted[engine] = 0;
      end
    endfunction

    function int room(int queue);
      return sb.size[queue] - (issued_pushes[queue] - done_hits[queue]);
    endfunction

    function int sure_lines(int queue);
      return issued_pushes[queue] - issued_pops[queue];
    endfunction

    // OPS
    function void push(int slot, int queue);
      push_data(slot, queue, sb.new_line(slot, queue));
    endfunction

    // A push whose line a later pop names
    function logic [127:0] push_line(int slot, int queue);
      push(slot, queue);
      return pending[slot][$].data;
    endfunction

    // A push of a line made earlier with sb.new_line, so that a pop issued
    // before the push can already name it
    function void push_data(int slot, int queue, logic [127:0] data);
      slot_op item;
      item.op = OP_PUSH;
      item.queue = queue;
      item.data = data;
      item.expect_hit = -1;
      item.expect_latency = 0;
      item.expect_line = 0;
      item.expected_data = '0;
      pending[slot].push_back(item);
      issued_pushes[queue]++;
    endfunction

    function void pop(int slot, int queue, logic [1:0] op = OP_POP, int expect_hit = -1, bit expect_latency = 0);
      slot_op item;
      item.op = op;
      item.queue = queue;
      item.data = '0;
      item.expect_hit = expect_hit;
      item.expect_latency = expect_latency;
      item.expect_line = 0;
      item.expected_data = '0;
      pending[slot].push_back(item);
      issued_pops[queue]++;
    endfunction

    // A pop whose order the ordering rules fix, across producers
    function void pop_line(int slot, int queue, logic [127:0] data, logic [1:0] op = OP_POP);
      pop(slot, queue, op, 1);
      pending[slot][$].expect_line = 1;
      pending[slot][$].expected_data = data;
    endfunction

    // Ops to missing queue numbers
    function void push_missing(int slot, int queue);
      slot_op item;
      item.op = OP_PUSH;
      item.queue = queue;
      item.data = line_data(slot, 0, 0);
      item.expect_hit = -1;
      item.expect_latency = 0;
      item.expect_line = 0;
      item.expected_data = '0;
      pending[slot].push_back(item);
    endfunction

    function void pop_missing(int slot, int queue, logic [1:0] op);
      slot_op item;
      item.op = op;
      item.queue = queue;
      item.data = '0;
      item.expect_hit = 0;
      item.expect_latency = 0;
      item.expect_line = 0;
      item.expected_data = '0;
      pending[slot].push_back(item);
    endfunction

    // A line for an engine that is not enabled yet names the queue it will have.
    function void fabric_send(int engine, int queue = -1);
      fabric_line line;
      line.engine = engine;
      line.queue = queue < 0 ? engine_queue[engine] : queue;
      line.data = sb.new_line(FIRST_ENGINE_STREAM + engine, line.queue);
      fabric_pending.push_back(line);
      issued_pushes[line.queue]++;
    endfunction

    // Drain pops
    function void drain_ops(int queues[$], int slot);
      int consumer;
      foreach (queues[index]) begin
        consumer = slot < 0 ? index % NUM_SLOTS : slot;
        for (int line = 0; line < sb.held(queues[index]); line++)
          pop(consumer, queues[index], OP_POP_PREDICATED);
        pop(consumer, queues[index], OP_POP_PREDICATED, 0);
      end
    endfunction

    function void drained(int queues[$]);
      foreach (queues[index]) begin
        sb.drained(queues[index]);
        issued_pushes[queues[index]] = done_hits[queues[index]];
        issued_pops[queues[index]] = done_hits[queues[index]];
        uncertain[queues[index]] = 0;
      end
    endfunction

    function void held_queues(ref int queues[$]);
      queues.delete();
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        if (sb.held(queue) > 0 && !sb.engine_consumer[queue])
          queues.push_back(queue);
    endfunction

    function void configured(int queue, int base, int size, bit quiet, longint ack);
      sb.configured(queue, base, size, quiet, ack);
      issued_pushes[queue] = 0;
      issued_pops[queue] = 0;
      done_hits[queue] = 0;
      uncertain[queue] = !quiet;
    endfunction

    // Engine register writes
    function void engine_written(int engine, int offset, logic [31:0] value);
      case (offset)
        0: begin
          if (!engine_enable[engine])
            engine_direction[engine] = value[1];
          if (value[0] && !engine_enable[engine]) begin
            engine_lines_out[engine] = 0;
            fabric_in_accepted[engine] = 0;
            engine_run_direction[engine] = engine_direction[engine];
            engine_run_queue[engine] = engine_queue[engine];
          end
          engine_enable[engine] = value[0];
        end
        4: if (!engine_enable[engine])
          engine_queue[engine] = int'(value[QUEUE_WIDTH-1:0]);
        8: if (!engine_enable[engine])
          engine_count[engine] = int'(value[15:0]);
        default: ;
      endcase
    endfunction

    // GENERATED TRAFFIC
    function void generate_traffic();
      int queue;
      int engine;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (pending[slot].size() > 0 || !rng.chance(traffic_percent[slot]))
          continue;
        if (produce[slot].size() > 0 && (consume[slot].size() == 0 || rng.chance(push_percent[slot]))) begin
          queue = produce[slot][rng.below(produce[slot].size())];
          if (room(queue) > 0)
            push(slot, queue);
        end else if (consume[slot].size() > 0) begin
          queue = consume[slot][rng.below(consume[slot].size())];
          if (sure_lines(queue) > 0 && !uncertain[queue] && rng.chance(70))
            pop(slot, queue);
          else
            pop(slot, queue, rng.chance(25) ? 2'd3 : OP_POP_PREDICATED);
        end
      end
      if (fabric_feed.size() > 0 && fabric_pending.size() < 2 && rng.chance(fabric_feed_percent)) begin
        engine = fabric_feed[rng.below(fabric_feed.size())];
        if (room(engine_queue[engine]) > 0)
          fabric_send(engine);
      end
    endfunction

    function void stop_traffic();
      traffic_on = 0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        produce[slot].delete();
        consume[slot].delete();
      end
      fabric_feed.delete();
    endfunction

    function void clear_traffic();
      stop_traffic();
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        pending[slot].delete();
        outstanding[slot].delete();
      end
      fabric_pending.delete();
    endfunction

    function bit slots_idle();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (pending[slot].size() > 0 || outstanding[slot].size() > 0)
          return 0;
      return 1;
    endfunction

    // PORT EVENTS
    function void slot_accepted(int slot, slot_op item);
      pop_record record;
      order[slot]++;
      accepted_ops[slot]++;
      last_progress = bench_log::now;
      if (item.op == OP_PUSH) begin
        sb.push_accepted(slot, item.queue, item.data, order[slot]);
        edge_slot++;
      end else begin
        record.stream = slot;
        record.queue = item.queue;
        record.op = item.op;
        record.accept_cycle = bench_log::now;
        record.order = order[slot];
        record.expect_hit = item.expect_hit;
        record.expect_latency = item.expect_latency;
        record.expect_line = item.expect_line;
        record.expected_data = item.expected_data;
        record.first_seen = -1;
        if (item.queue < NUM_QUEUES)
          sb.pop_accepted(record);
        outstanding[slot].push_back(record);
        accepted_pops[slot]++;
      end
    endfunction

    function void response_seen(int slot);
      if (outstanding[slot].size() == 0)
        fail($sformatf("slot %0d: response offered with no pop outstanding", slot));
      else if (outstanding[slot][0].first_seen < 0)
        outstanding[slot][0].first_seen = bench_log::now;
    endfunction

    function void response_taken(int slot, logic hit, logic [127:0] data);
      pop_record record;
      int latency;
      int producer;
      int line_queue;
      int sequence_number;
      if (outstanding[slot].size() == 0)
        return;
      record = outstanding[slot].pop_front();
      latency = int'(record.first_seen - record.accept_cycle);
      if (record.expect_latency) begin
        latency_samples++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != POP_LATENCY)
          fail($sformatf("slot %0d: uncontended pop of queue %0d returned %0d cycles after acceptance, not %0d",
                         slot, record.queue, latency, POP_LATENCY));
      end
      if (latency < POP_LATENCY)
        fail($sformatf("slot %0d: pop of queue %0d returned after %0d cycles, sooner than the pipeline allows",
                       slot, record.queue, latency));
      if (record.expect_line && (hit !== 1'b1 || data !== record.expected_data))
        fail($sformatf("slot %0d: pop of queue %0d returned %s, expected %s", slot, record.queue,
                       hit === 1'b1 ? line_text(data) : "no line", line_text(record.expected_data)));
      else if (record.expect_line)
        lines_matched++;
      if (record.queue >= NUM_QUEUES) begin
        if (hit !== 1'b0 || data !== '0)
          fail($sformatf("slot %0d: pop of missing queue %0d returned hit %b data %h", slot, record.queue, hit, data));
      end else begin
        sb.pop_response(record, hit, data);
      end
      responses[slot]++;
      if (hit === 1'b1) begin
        response_hits[slot]++;
        if (record.queue < NUM_QUEUES)
          done_hits[record.queue]++;
        if (line_fields(data, producer, line_queue, sequence_number) && producer >= FIRST_ENGINE_STREAM)
          engine_lines_taken[producer - FIRST_ENGINE_STREAM]++;
      end
      last_response_edge[slot] = bench_log::now + 1;
      last_progress = bench_log::now;
    endfunction

    function void fabric_accepted(fabric_line line);
      sb.push_accepted(FIRST_ENGINE_STREAM + line.engine, line.queue, line.data, 0);
      fabric_in_accepted[line.engine]++;
      edge_in++;
      last_progress = bench_log::now;
    endfunction

    function void egress_line(int engine, logic [127:0] data, logic last);
      if (!engine_run_direction[engine])
        fail($sformatf("fab_out carries a line for engine %0d, which is not an egress engine", engine));
      sb.egress_line(engine, engine_run_queue[engine], data);
      done_hits[engine_run_queue[engine]]++;
      engine_lines_out[engine]++;
      if (last !== (engine_count[engine] != 0 && engine_lines_out[engine] == engine_count[engine]))
        fail($sformatf("fab_out_tlast is %b on line %0d of engine %0d, whose count is %0d", last,
                       engine_lines_out[engine], engine, engine_count[engine]));
      last_progress = bench_log::now;
    endfunction

    function void edge_done();
      total_slot += edge_slot;
      total_out += edge_out;
      total_in += edge_in;
      if (measuring && edge_slot + edge_out > peak_edge)
        peak_edge = edge_slot + edge_out;
      edge_slot = 0;
      edge_out = 0;
      edge_in = 0;
    endfunction
  endclass

endpackage
