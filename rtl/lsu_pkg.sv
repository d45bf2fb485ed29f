// Sizes, op codes and lane fields shared by the top and the slices.
package lsu_pkg;

  // SIZES
  localparam int NUM_SLICES = 4;
  localparam int QUEUES_PER_SLICE = 32;
  localparam int NUM_QUEUES = NUM_SLICES * QUEUES_PER_SLICE;
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES);
  localparam int LOCAL_QUEUE_WIDTH = $clog2(QUEUES_PER_SLICE);
  localparam int SLICE_LINES = 512;
  localparam int LINE_WIDTH = 9;                      // line number in a slice
  localparam int COUNT_WIDTH = 10;                    // 0 to 512 lines
  localparam int QUEUE_LINES = SLICE_LINES / QUEUES_PER_SLICE;
  localparam int DATA_WIDTH = 128;

  // REQUESTERS AND STREAMS
  localparam int NUM_SLOTS = 4;
  localparam int NUM_ENGINES = 4;
  localparam int NUM_REQUESTERS = NUM_SLOTS + 1;      // the stream arbiter is the fifth
  localparam int NUM_STREAMS = NUM_SLOTS + NUM_ENGINES;
  localparam int STREAM_WIDTH = 3;
  localparam int EPOCH_WIDTH = 2;
  localparam int TAG_WIDTH = 5;
  localparam int WINDOW_DEPTH = 10;
  localparam int REGION_LINES = 32;                   // fabric buffer lines per engine
  localparam int SQUASH_LANES = 2 * (NUM_SLICES - 1);

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1;

  // OP CODES
  localparam logic [1:0] OP_PUSH = 2'd0;
  localparam logic [1:0] OP_POP = 2'd1;
  localparam logic [1:0] OP_POP_PREDICATED = 2'd2;    // 2'd3 is reserved and runs as a predicated pop

endpackage
