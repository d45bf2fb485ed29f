// What the slices and the response crossbar guarantee to a slot port.
module slot_port_rule
  import lsu_pkg::*;
#(
  parameter int INDEX_WIDTH = 4
) (
  input  logic                    replay,
  input  logic [INDEX_WIDTH-1:0]  resolution_index,
  input  logic [WINDOW_DEPTH-1:0] entry_live
);

  // A rejection of the current epoch names a live entry. Its op was issued
  // in this epoch, and an entry is issued once an epoch, so only that op's
  // own acceptance or response could have freed it, and a rejected op gets
  // neither.
  always_comb begin
    if (replay && resolution_index < INDEX_WIDTH'(WINDOW_DEPTH))
      assume (entry_live[resolution_index]);
  end

endmodule

bind slot_port slot_port_rule u_rule (
  .replay           (replay),
  .resolution_index (resolution_index),
  .entry_live       (entry_live)
);
