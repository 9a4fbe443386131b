// Ijiraq-FLT top: hashing, dispatch to eight lookup slices, response merge and the APB registers.
module ijiraq_flt
  import flt_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out,

  // LOOKUP PORT 0
  input  logic                   lk0_req_valid,
  input  logic [KEY_W-1:0]       lk0_req_key,
  input  logic [TAG_W-1:0]       lk0_req_tag,
  output logic                   lk0_req_ready,
  output logic                   lk0_rsp_valid,
  output logic [RSP_W-1:0]       lk0_rsp_data,

  // LOOKUP PORT 1
  input  logic                   lk1_req_valid,
  input  logic [KEY_W-1:0]       lk1_req_key,
  input  logic [TAG_W-1:0]       lk1_req_tag,
  output logic                   lk1_req_ready,
  output logic                   lk1_rsp_valid,
  output logic [RSP_W-1:0]       lk1_rsp_data,

  // UPDATE PORT
  input  logic                   up_req_valid,
  input  logic                   up_req_op,
  input  logic [KEY_W-1:0]       up_req_key,
  input  logic [INDEX_W-1:0]     up_req_index,
  output logic                   up_req_ready,
  output logic                   up_cpl_valid,
  output logic                   up_cpl_fail,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);


  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  flt_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  flt_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // The slices enter and leave reset two cycles after the hub, through these registers and one at
  // each slice's pin. The hub is therefore in reset while a slice gives its last outputs, which holds
  // for a core reset of at least 8 cycles.
  logic [3:0] north_rst_n;   // one per slice, in the north strip
  logic [3:0] south_rst_n;   // one per slice, in the south strip

  always_ff @(posedge clk) begin
    north_rst_n <= {4{core_rst_n}};
    south_rst_n <= {4{core_rst_n}};
  end

  // SLICE OUTPUTS
  logic [SLICES-1:0]              slice_lk_credit;
  logic [SLICES-1:0]              slice_rsp_valid;
  logic [SLICES-1:0]              slice_rsp_port;
  logic [SLICES-1:0]              slice_rsp_hit;
  logic [SLICES-1:0][INDEX_W-1:0] slice_rsp_index;
  logic [SLICES-1:0][TAG_W-1:0]   slice_rsp_tag;
  logic [SLICES-1:0][PORTS-1:0]   slice_rsp_credit;
  logic [SLICES-1:0]              slice_up_done;
  logic [SLICES-1:0]              slice_up_fail;
  logic [SLICES-1:0]              slice_table_ready;
  logic [SLICES-1:0]              slice_idle;
  logic [SLICES-1:0]              slice_ev_move;
  logic [SLICES-1:0]              slice_ev_replay;

  // CONTROL
  logic        accept_open;
  logic        clear_pulse;
  logic [SLICES-1:0] slice_clear;
  logic        clear_busy;
  logic        clear_request;
  logic        table_ready;
  logic        pipeline_empty;
  logic [31:0] seed_hash;

  // LOOKUP INPUT BUFFERS (E0) AND HASH
  logic [PORTS-1:0]            lookup_valid;
  logic [PORTS-1:0][KEY_W-1:0] lookup_key;
  logic [PORTS-1:0][TAG_W-1:0] lookup_tag;
  logic [PORTS-1:0][31:0]      lookup_hash;
  logic [PORTS-1:0]            lookup_take;
  logic [PORTS-1:0]            lookup_accepted;
  logic [PORTS-1:0]            lookup_empty;

  flt_lookup_in u_lookup_in0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .open      (accept_open),
    .req_valid (lk0_req_valid),
    .req_key   (lk0_req_key),
    .req_tag   (lk0_req_tag),
    .req_ready (lk0_req_ready),
    .out_valid (lookup_valid[0]),
    .out_key   (lookup_key[0]),
    .out_tag   (lookup_tag[0]),
    .out_take  (lookup_take[0]),
    .accepted  (lookup_accepted[0]),
    .empty     (lookup_empty[0])
  );

  flt_lookup_in u_lookup_in1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .open      (accept_open),
    .req_valid (lk1_req_valid),
    .req_key   (lk1_req_key),
    .req_tag   (lk1_req_tag),
    .req_ready (lk1_req_ready),
    .out_valid (lookup_valid[1]),
    .out_key   (lookup_key[1]),
    .out_tag   (lookup_tag[1]),
    .out_take  (lookup_take[1]),
    .accepted  (lookup_accepted[1]),
    .empty     (lookup_empty[1])
  );

  flt_crc32 u_crc_lk0 (
    .seed_hash (seed_hash),
    .key       (lookup_key[0]),
    .crc       (lookup_hash[0])
  );

  flt_crc32 u_crc_lk1 (
    .seed_hash (seed_hash),
    .key       (lookup_key[1]),
    .crc       (lookup_hash[1])
  );

  // DISPATCH (E1, E2) AND REQUEST CREDITS
  logic [SLICES-1:0]               credit_avail;
  logic [SLICES-1:0]               dispatched;
  logic                            dispatch_empty;
  logic [PORTS-1:0][3:0]           north_valid;
  logic [PORTS-1:0][KEY_W-1:0]     north_key;
  logic [PORTS-1:0][TAG_W-1:0]     north_tag;
  logic [PORTS-1:0][BUCKET_W-1:0]  north_bucket;
  logic [PORTS-1:0][3:0]           south_valid;
  logic [PORTS-1:0][KEY_W-1:0]     south_key;
  logic [PORTS-1:0][TAG_W-1:0]     south_tag;
  logic [PORTS-1:0][BUCKET_W-1:0]  south_bucket;

  flt_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (lookup_valid),
    .in_key       (lookup_key),
    .in_tag       (lookup_tag),
    .in_hash      (lookup_hash),
    .in_take      (lookup_take),
    .credit_avail (credit_avail),
    .dispatched   (dispatched),
    .north_valid  (north_valid),
    .north_key    (north_key),
    .north_tag    (north_tag),
    .north_bucket (north_bucket),
    .south_valid  (south_valid),
    .south_key    (south_key),
    .south_tag    (south_tag),
    .south_bucket (south_bucket),
    .empty        (dispatch_empty)
  );

  flt_credit u_credit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .zero         (clear_pulse),
    .lk_credit    (slice_lk_credit),
    .dispatched   (dispatched),
    .credit_avail (credit_avail)
  );

  // UPDATE PATH
  logic [3:0]          north_up_valid;
  logic                north_up_op;
  logic [KEY_W-1:0]    north_up_key;
  logic [INDEX_W-1:0]  north_up_index;
  logic [BUCKET_W-1:0] north_up_bucket;
  logic [3:0]          south_up_valid;
  logic                south_up_op;
  logic [KEY_W-1:0]    south_up_key;
  logic [INDEX_W-1:0]  south_up_index;
  logic [BUCKET_W-1:0] south_up_bucket;
  logic                update_busy;
  logic                insert_done;
  logic                insert_failed;
  logic                delete_done;
  logic                delete_failed;

  flt_update_path u_update_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .open            (accept_open),
    .seed_hash       (seed_hash),
    .up_req_valid    (up_req_valid),
    .up_req_op       (up_req_op),
    .up_req_key      (up_req_key),
    .up_req_index    (up_req_index),
    .up_req_ready    (up_req_ready),
    .up_cpl_valid    (up_cpl_valid),
    .up_cpl_fail     (up_cpl_fail),
    .north_up_valid  (north_up_valid),
    .north_up_op     (north_up_op),
    .north_up_key    (north_up_key),
    .north_up_index  (north_up_index),
    .north_up_bucket (north_up_bucket),
    .south_up_valid  (south_up_valid),
    .south_up_op     (south_up_op),
    .south_up_key    (south_up_key),
    .south_up_index  (south_up_index),
    .south_up_bucket (south_up_bucket),
    .slice_done      (slice_up_done),
    .slice_fail      (slice_up_fail),
    .busy            (update_busy),
    .insert_done     (insert_done),
    .insert_failed   (insert_failed),
    .delete_done     (delete_done),
    .delete_failed   (delete_failed)
  );

  // SLICES
  flt_slice u_slice0 (
    .clk           (clk),
    .rst_sync_n    (north_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .lk0_in_valid  (north_valid[0][0]),
    .lk0_in_key    (north_key[0]),
    .lk0_in_tag    (north_tag[0]),
    .lk0_in_bucket (north_bucket[0]),
    .lk1_in_valid  (north_valid[1][0]),
    .lk1_in_key    (north_key[1]),
    .lk1_in_tag    (north_tag[1]),
    .lk1_in_bucket (north_bucket[1]),
    .lk_credit     (slice_lk_credit[0]),
    .rsp_valid     (slice_rsp_valid[0]),
    .rsp_port      (slice_rsp_port[0]),
    .rsp_hit       (slice_rsp_hit[0]),
    .rsp_index     (slice_rsp_index[0]),
    .rsp_tag       (slice_rsp_tag[0]),
    .rsp_credit    (slice_rsp_credit[0]),
    .up_in_valid   (north_up_valid[0]),
    .up_in_op      (north_up_op),
    .up_in_key     (north_up_key),
    .up_in_index   (north_up_index),
    .up_in_bucket  (north_up_bucket),
    .up_done       (slice_up_done[0]),
    .up_fail       (slice_up_fail[0]),
    .clear         (slice_clear[0]),
    .table_ready   (slice_table_ready[0]),
    .idle          (slice_idle[0]),
    .ev_move       (slice_ev_move[0]),
    .ev_replay     (slice_ev_replay[0])
  );

  flt_slice u_slice1 (
    .clk           (clk),
    .rst_sync_n    (north_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .lk0_in_valid  (north_valid[0][1]),
    .lk0_in_key    (north_key[0]),
    .lk0_in_tag    (north_tag[0]),
    .lk0_in_bucket (north_bucket[0]),
    .lk1_in_valid  (north_valid[1][1]),
    .lk1_in_key    (north_key[1]),
    .lk1_in_tag    (north_tag[1]),
    .lk1_in_bucket (north_bucket[1]),
    .lk_credit     (slice_lk_credit[1]),
    .rsp_valid     (slice_rsp_valid[1]),
    .rsp_port      (slice_rsp_port[1]),
    .rsp_hit       (slice_rsp_hit[1]),
    .rsp_index     (slice_rsp_index[1]),
    .rsp_tag       (slice_rsp_tag[1]),
    .rsp_credit    (slice_rsp_credit[1]),
    .up_in_valid   (north_up_valid[1]),
    .up_in_op      (north_up_op),
    .up_in_key     (north_up_key),
    .up_in_index   (north_up_index),
    .up_in_bucket  (north_up_bucket),
    .up_done       (slice_up_done[1]),
    .up_fail       (slice_up_fail[1]),
    .clear         (slice_clear[1]),
    .table_ready   (slice_table_ready[1]),
    .idle          (slice_idle[1]),
    .ev_move       (slice_ev_move[1]),
    .ev_replay     (slice_ev_replay[1])
  );

  flt_slice u_slice2 (
    .clk           (clk),
    .rst_sync_n    (north_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .lk0_in_valid  (north_valid[0][2]),
    .lk0_in_key    (north_key[0]),
    .lk0_in_tag    (north_tag[0]),
    .lk0_in_bucket (north_bucket[0]),
    .lk1_in_valid  (north_valid[1][2]),
    .lk1_in_key    (north_key[1]),
    .lk1_in_tag    (north_tag[1]),
    .lk1_in_bucket (north_bucket[1]),
    .lk_credit     (slice_lk_credit[2]),
    .rsp_valid     (slice_rsp_valid[2]),
    .rsp_port      (slice_rsp_port[2]),
    .rsp_hit       (slice_rsp_hit[2]),
    .rsp_index     (slice_rsp_index[2]),
    .rsp_tag       (slice_rsp_tag[2]),
    .rsp_credit    (slice_rsp_credit[2]),
    .up_in_valid   (north_up_valid[2]),
    .up_in_op      (north_up_op),
    .up_in_key     (north_up_key),
    .up_in_index   (north_up_index),
    .up_in_bucket  (north_up_bucket),
    .up_done       (slice_up_done[2]),
    .up_fail       (slice_up_fail[2]),
    .clear         (slice_clear[2]),
    .table_ready   (slice_table_ready[2]),
    .idle          (slice_idle[2]),
    .ev_move       (slice_ev_move[2]),
    .ev_replay     (slice_ev_replay[2])
  );

  flt_slice u_slice3 (
    .clk           (clk),
    .rst_sync_n    (north_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .lk0_in_valid  (north_valid[0][3]),
    .lk0_in_key    (north_key[0]),
    .lk0_in_tag    (north_tag[0]),
    .lk0_in_bucket (north_bucket[0]),
    .lk1_in_valid  (north_valid[1][3]),
    .lk1_in_key    (north_key[1]),
    .lk1_in_tag    (north_tag[1]),
    .lk1_in_bucket (north_bucket[1]),
    .lk_credit     (slice_lk_credit[3]),
    .rsp_valid     (slice_rsp_valid[3]),
    .rsp_port      (slice_rsp_port[3]),
    .rsp_hit       (slice_rsp_hit[3]),
    .rsp_index     (slice_rsp_index[3]),
    .rsp_tag       (slice_rsp_tag[3]),
    .rsp_credit    (slice_rsp_credit[3]),
    .up_in_valid   (north_up_valid[3]),
    .up_in_op      (north_up_op),
    .up_in_key     (north_up_key),
    .up_in_index   (north_up_index),
    .up_in_bucket  (north_up_bucket),
    .up_done       (slice_up_done[3]),
    .up_fail       (slice_up_fail[3]),
    .clear         (slice_clear[3]),
    .table_ready   (slice_table_ready[3]),
    .idle          (slice_idle[3]),
    .ev_move       (slice_ev_move[3]),
    .ev_replay     (slice_ev_replay[3])
  );

  flt_slice u_slice4 (
    .clk           (clk),
    .rst_sync_n    (south_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .lk0_in_valid  (south_valid[0][0]),
    .lk0_in_key    (south_key[0]),
    .lk0_in_tag    (south_tag[0]),
    .lk0_in_bucket (south_bucket[0]),
    .lk1_in_valid  (south_valid[1][0]),
    .lk1_in_key    (south_key[1]),
    .lk1_in_tag    (south_tag[1]),
    .lk1_in_bucket (south_bucket[1]),
    .lk_credit     (slice_lk_credit[4]),
    .rsp_valid     (slice_rsp_valid[4]),
    .rsp_port      (slice_rsp_port[4]),
    .rsp_hit       (slice_rsp_hit[4]),
    .rsp_index     (slice_rsp_index[4]),
    .rsp_tag       (slice_rsp_tag[4]),
    .rsp_credit    (slice_rsp_credit[4]),
    .up_in_valid   (south_up_valid[0]),
    .up_in_op      (south_up_op),
    .up_in_key     (south_up_key),
    .up_in_index   (south_up_index),
    .up_in_bucket  (south_up_bucket),
    .up_done       (slice_up_done[4]),
    .up_fail       (slice_up_fail[4]),
    .clear         (slice_clear[4]),
    .table_ready   (slice_table_ready[4]),
    .idle          (slice_idle[4]),
    .ev_move       (slice_ev_move[4]),
    .ev_replay     (slice_ev_replay[4])
  );

  flt_slice u_slice5 (
    .clk           (clk),
    .rst_sync_n    (south_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
    .lk0_in_valid  (south_valid[0][1]),
    .lk0_in_key    (south_key[0]),
    .lk0_in_tag    (south_tag[0]),
    .lk0_in_bucket (south_bucket[0]),
    .lk1_in_valid  (south_valid[1][1]),
    .lk1_in_key    (south_key[1]),
    .lk1_in_tag    (south_tag[1]),
    .lk1_in_bucket (south_bucket[1]),
    .lk_credit     (slice_lk_credit[5]),
    .rsp_valid     (slice_rsp_valid[5]),
    .rsp_port      (slice_rsp_port[5]),
    .rsp_hit       (slice_rsp_hit[5]),
    .rsp_index     (slice_rsp_index[5]),
    .rsp_tag       (slice_rsp_tag[5]),
    .rsp_credit    (slice_rsp_credit[5]),
    .up_in_valid   (south_up_valid[1]),
    .up_in_op      (south_up_op),
    .up_in_key     (south_up_key),
    .up_in_index   (south_up_index),
    .up_in_bucket  (south_up_bucket),
    .up_done       (slice_up_done[5]),
    .up_fail       (slice_up_fail[5]),
    .clear         (slice_clear[5]),
    .table_ready   (slice_table_ready[5]),
    .idle          (slice_idle[5]),
    .ev_move       (slice_ev_move[5]),
    .ev_replay     (slice_ev_replay[5])
  );

  flt_slice u_slice6 (
    .clk           (clk),
    .rst_sync_n    (south_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48]),
    .lk0_in_valid  (south_valid[0][2]),
    .lk0_in_key    (south_key[0]),
    .lk0_in_tag    (south_tag[0]),
    .lk0_in_bucket (south_bucket[0]),
    .lk1_in_valid  (south_valid[1][2]),
    .lk1_in_key    (south_key[1]),
    .lk1_in_tag    (south_tag[1]),
    .lk1_in_bucket (south_bucket[1]),
    .lk_credit     (slice_lk_credit[6]),
    .rsp_valid     (slice_rsp_valid[6]),
    .rsp_port      (slice_rsp_port[6]),
    .rsp_hit       (slice_rsp_hit[6]),
    .rsp_index     (slice_rsp_index[6]),
    .rsp_tag       (slice_rsp_tag[6]),
    .rsp_credit    (slice_rsp_credit[6]),
    .up_in_valid   (south_up_valid[2]),
    .up_in_op      (south_up_op),
    .up_in_key     (south_up_key),
    .up_in_index   (south_up_index),
    .up_in_bucket  (south_up_bucket),
    .up_done       (slice_up_done[6]),
    .up_fail       (slice_up_fail[6]),
    .clear         (slice_clear[6]),
    .table_ready   (slice_table_ready[6]),
    .idle          (slice_idle[6]),
    .ev_move       (slice_ev_move[6]),
    .ev_replay     (slice_ev_replay[6])
  );

  flt_slice u_slice7 (
    .clk           (clk),
    .rst_sync_n    (south_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56]),
    .lk0_in_valid  (south_valid[0][3]),
    .lk0_in_key    (south_key[0]),
    .lk0_in_tag    (south_tag[0]),
    .lk0_in_bucket (south_bucket[0]),
    .lk1_in_valid  (south_valid[1][3]),
    .lk1_in_key    (south_key[1]),
    .lk1_in_tag    (south_tag[1]),
    .lk1_in_bucket (south_bucket[1]),
    .lk_credit     (slice_lk_credit[7]),
    .rsp_valid     (slice_rsp_valid[7]),
    .rsp_port      (slice_rsp_port[7]),
    .rsp_hit       (slice_rsp_hit[7]),
    .rsp_index     (slice_rsp_index[7]),
    .rsp_tag       (slice_rsp_tag[7]),
    .rsp_credit    (slice_rsp_credit[7]),
    .up_in_valid   (south_up_valid[3]),
    .up_in_op      (south_up_op),
    .up_in_key     (south_up_key),
    .up_in_index   (south_up_index),
    .up_in_bucket  (south_up_bucket),
    .up_done       (slice_up_done[7]),
    .up_fail       (slice_up_fail[7]),
    .clear         (slice_clear[7]),
    .table_ready   (slice_table_ready[7]),
    .idle          (slice_idle[7]),
    .ev_move       (slice_ev_move[7]),
    .ev_replay     (slice_ev_replay[7])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the flow, so their ends are open here.
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_OWN_CHAINS-1:0] own_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign own_scan_in = scan_in[TOP_CHAINS-1:SLICES*SLICE_CHAINS];
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // RESPONSE FIFOS (E7), ONE PER SLICE AND PORT
  logic [PORTS-1:0][SLICES-1:0]            fifo_not_empty;
  logic [PORTS-1:0][SLICES-1:0][RSP_W-1:0] fifo_head;
  logic [PORTS-1:0][SLICES-1:0]            fifo_pop;

  for (genvar s = 0; s < SLICES; s++) begin : gen_rsp_slice
    logic [RSP_W-1:0] push_data;

    assign push_data = {slice_rsp_hit[s], slice_rsp_index[s], slice_rsp_tag[s]};

    for (genvar p = 0; p < PORTS; p++) begin : gen_rsp_port
      flt_rsp_fifo u_rsp_fifo (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .push      (slice_rsp_valid[s] & (slice_rsp_port[s] == 1'(p))),
        .push_data (push_data),
        .pop       (fifo_pop[p][s]),
        .not_empty (fifo_not_empty[p][s]),
        .head      (fifo_head[p][s]),
        .credit    (slice_rsp_credit[s][p])
      );
    end
  end

  // RESPONSE MERGE AND OUTPUT REGISTERS (E8)
  flt_rsp_merge u_rsp_merge0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .not_empty (fifo_not_empty[0]),
    .head      (fifo_head[0]),
    .pop       (fifo_pop[0]),
    .rsp_valid (lk0_rsp_valid),
    .rsp_data  (lk0_rsp_data)
  );

  flt_rsp_merge u_rsp_merge1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .not_empty (fifo_not_empty[1]),
    .head      (fifo_head[1]),
    .pop       (fifo_pop[1]),
    .rsp_valid (lk1_rsp_valid),
    .rsp_data  (lk1_rsp_data)
  );

  // CLEAR COMMAND
  assign pipeline_empty = (&lookup_empty) & dispatch_empty & !update_busy;

  flt_clear_ctrl u_clear_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear_request  (clear_request),
    .pipeline_empty (pipeline_empty),
    .slice_idle     (slice_idle),
    .slice_ready    (slice_table_ready),
    .clear_pulse    (clear_pulse),
    .slice_clear    (slice_clear),
    .clear_busy     (clear_busy),
    .table_ready    (table_ready),
    .accept_open    (accept_open)
  );

  // REGISTERS
  logic        apb_req;
  logic [3:0]  apb_word;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_down;
  logic        apb_down_seen;
  logic [PORTS-1:0] response_hit;

  assign response_hit[0] = lk0_rsp_valid & lk0_rsp_data[RSP_W-1];
  assign response_hit[1] = lk1_rsp_valid & lk1_rsp_data[RSP_W-1];

  flt_apb_slave u_apb_slave (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_req       (apb_req),
    .apb_word      (apb_word),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_down     (core_down),
    .apb_down_seen (apb_down_seen)
  );

  flt_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .apb_req         (apb_req),
    .apb_word        (apb_word),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .apb_down_seen   (apb_down_seen),
    .core_down       (core_down),
    .seed_hash       (seed_hash),
    .clear_request   (clear_request),
    .table_ready     (table_ready),
    .clear_busy      (clear_busy),
    .lookup_accepted (lookup_accepted),
    .response_hit    (response_hit),
    .insert_done     (insert_done),
    .insert_failed   (insert_failed),
    .delete_done     (delete_done),
    .delete_failed   (delete_failed),
    .slice_move      (slice_ev_move),
    .slice_replay    (slice_ev_replay)
  );

endmodule
