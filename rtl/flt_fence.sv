// Replay decision for a lookup against the move in flight.
module flt_fence
  import flt_pkg::*;
(
  input  logic [BUCKET_W-1:0] home,
  input  logic                move_active,
  input  logic [BUCKET_W-1:0] move_src,
  input  logic [BUCKET_W-1:0] move_dst,
  output logic                hold
);

endmodule
