// Lookup slice: 2,048 hopscotch buckets in eight banks, with the insert engine and the replay queue.
module flt_slice
  import flt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,

  // SCAN
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // LOOKUP REQUESTS, PORT 0 AND PORT 1
  input  logic                    lk0_in_valid,
  input  logic [KEY_W-1:0]        lk0_in_key,
  input  logic [TAG_W-1:0]        lk0_in_tag,
  input  logic [BUCKET_W-1:0]     lk0_in_bucket,
  input  logic                    lk1_in_valid,
  input  logic [KEY_W-1:0]        lk1_in_key,
  input  logic [TAG_W-1:0]        lk1_in_tag,
  input  logic [BUCKET_W-1:0]     lk1_in_bucket,
  output logic                    lk_credit,

  // LOOKUP RESPONSES
  output logic                    rsp_valid,
  output logic                    rsp_port,
  output logic                    rsp_hit,
  output logic [INDEX_W-1:0]      rsp_index,
  output logic [TAG_W-1:0]        rsp_tag,
  input  logic [PORTS-1:0]        rsp_credit,

  // UPDATES
  input  logic                    up_in_valid,
  input  logic                    up_in_op,
  input  logic [KEY_W-1:0]        up_in_key,
  input  logic [INDEX_W-1:0]      up_in_index,
  input  logic [BUCKET_W-1:0]     up_in_bucket,
  output logic                    up_done,
  output logic                    up_fail,

  // CONTROL AND EVENTS
  input  logic                    clear,
  output logic                    table_ready,
  output logic                    idle,
  output logic                    ev_move,
  output logic                    ev_replay
);

endmodule
