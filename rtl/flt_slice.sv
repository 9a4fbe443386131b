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

  // RESET
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
  end

  // SCAN
  // Chains are stitched in the flow, so the scan inputs have no load in the RTL.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = test_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // LOOKUP FIELDS
  // A queue entry is {port, home bucket, tag, key}.
  localparam int LOOKUP_W = 1 + BUCKET_W + TAG_W + KEY_W;
  localparam int TAG_LSB = KEY_W;
  localparam int HOME_LSB = KEY_W + TAG_W;
  localparam int PORT_BIT = LOOKUP_W - 1;

  // ENGINE INTERFACE
  logic                   engine_up_done;
  logic                   engine_up_fail;
  logic                   engine_table_ready;
  logic                   engine_busy;
  logic                   engine_ev_move;
  logic                   bank_req;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS*ROW_W-1:0] bank_row;
  logic [ENTRY_W-1:0]     bank_wdata;
  logic [2:0]             bank_sel;
  logic [KEY_W-1:0]       cmp_key;
  logic                   rd_valid;
  logic [BANKS-1:0]       rd_match;
  logic [BANKS-1:0]       rd_used;
  logic [ENTRY_W-1:0]     rd_entry;
  logic                   move_active;
  logic [BUCKET_W-1:0]    move_src;
  logic [BUCKET_W-1:0]    move_dst;

  // INPUT STORAGE (E3)
  logic                input_valid;
  logic [LOOKUP_W-1:0] input_data;
  logic                input_pop;

  flt_in_queue #(
    .DEPTH (IN_DEPTH),
    .WIDTH (LOOKUP_W)
  ) u_in_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lk0_valid  (lk0_in_valid),
    .lk0_lookup ({lk0_in_bucket, lk0_in_tag, lk0_in_key}),
    .lk1_valid  (lk1_in_valid),
    .lk1_lookup ({lk1_in_bucket, lk1_in_tag, lk1_in_key}),
    .pop        (input_pop),
    .head_valid (input_valid),
    .head_data  (input_data)
  );

  // REPLAY QUEUE
  logic                replay_valid;
  logic [LOOKUP_W-1:0] replay_data;
  logic                replay_full;
  logic                replay_push;
  logic                issue_replay;
  logic                issue_input;

  flt_lookup_queue #(
    .DEPTH (RQ_DEPTH),
    .WIDTH (LOOKUP_W)
  ) u_replay_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .offer      (input_valid),
    .push       (replay_push),
    .push_data  (input_data),
    .pop        (issue_replay),
    .head_valid (replay_valid),
    .head_data  (replay_data),
    .full       (replay_full)
  );

  assign input_pop = issue_input | replay_push;

  // FENCE
  // Both heads are checked in every cycle, because a new lookup may issue while the replay head is held.
  logic input_hold;
  logic replay_hold;

  flt_fence u_fence (
    .home        (input_data[HOME_LSB +: BUCKET_W]),
    .move_active (move_active),
    .move_src    (move_src),
    .move_dst    (move_dst),
    .hold        (input_hold)
  );

  flt_fence u_fence_replay (
    .home        (replay_data[HOME_LSB +: BUCKET_W]),
    .move_active (move_active),
    .move_src    (move_src),
    .move_dst    (move_dst),
    .hold        (replay_hold)
  );

  // ISSUE AND BANK SAMPLE STAGE (E4)
  // The slice keeps its own copy of table_ready, so that the output flop drives the pin alone.
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= engine_table_ready;
    end
  end

  logic [PORTS-1:0]       credit_ok;
  logic                   lookup_issue;
  logic                   lookup_port;
  logic [BANKS-1:0]       ram_ce;
  logic [BANKS-1:0]       ram_we;
  logic [BANKS*ROW_W-1:0] ram_addr;
  logic                   e4_lookup;
  logic                   e4_engine;
  logic                   e4_port;
  logic [TAG_W-1:0]       e4_tag;
  logic [KEY_W-1:0]       e4_key_low;
  logic [KEY_W-1:0]       e4_key_high;
  logic [2:0]             e4_sel;
  logic [BANKS-1:0]       e4_write;

  flt_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .table_ready  (ready),
    .bank_req     (bank_req),
    .bank_we      (bank_we),
    .bank_row     (bank_row),
    .bank_sel     (bank_sel),
    .cmp_key      (cmp_key),
    .input_valid  (input_valid),
    .input_key    (input_data[KEY_W-1:0]),
    .input_tag    (input_data[TAG_LSB +: TAG_W]),
    .input_home   (input_data[HOME_LSB +: BUCKET_W]),
    .input_port   (input_data[PORT_BIT]),
    .input_hold   (input_hold),
    .replay_valid (replay_valid),
    .replay_key   (replay_data[KEY_W-1:0]),
    .replay_tag   (replay_data[TAG_LSB +: TAG_W]),
    .replay_home  (replay_data[HOME_LSB +: BUCKET_W]),
    .replay_port  (replay_data[PORT_BIT]),
    .replay_hold  (replay_hold),
    .replay_full  (replay_full),
    .credit_ok    (credit_ok),
    .issue_input  (issue_input),
    .issue_replay (issue_replay),
    .replay_push  (replay_push),
    .lookup_issue (lookup_issue),
    .lookup_port  (lookup_port),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .e4_lookup    (e4_lookup),
    .e4_engine    (e4_engine),
    .e4_port      (e4_port),
    .e4_tag       (e4_tag),
    .e4_key_low   (e4_key_low),
    .e4_key_high  (e4_key_high),
    .e4_sel       (e4_sel),
    .e4_write     (e4_write)
  );

  // CREDITS
  logic sweep_done;
  logic credit_owed;

  assign sweep_done = engine_table_ready & !ready;

  flt_slice_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_done   (sweep_done),
    .dequeue      (input_pop),
    .lookup_issue (lookup_issue),
    .lookup_port  (lookup_port),
    .rsp_credit   (rsp_credit),
    .lk_credit    (lk_credit),
    .credit_owed  (credit_owed),
    .credit_ok    (credit_ok)
  );

  // ENTRY BANKS
  logic [BANKS*ENTRY_W-1:0] bank_rdata;

  flt_bank_ram u_bank0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[ROW_W*0 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*0 +: ENTRY_W])
  );

  flt_bank_ram u_bank1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[ROW_W*1 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*1 +: ENTRY_W])
  );

  flt_bank_ram u_bank2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[ROW_W*2 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*2 +: ENTRY_W])
  );

  flt_bank_ram u_bank3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[ROW_W*3 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*3 +: ENTRY_W])
  );

  flt_bank_ram u_bank4 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[ROW_W*4 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*4 +: ENTRY_W])
  );

  flt_bank_ram u_bank5 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[ROW_W*5 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*5 +: ENTRY_W])
  );

  flt_bank_ram u_bank6 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[ROW_W*6 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*6 +: ENTRY_W])
  );

  flt_bank_ram u_bank7 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[ROW_W*7 +: ROW_W]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[ENTRY_W*7 +: ENTRY_W])
  );

  // COMPARE REGISTERS (E5)
  logic [BANKS*INDEX_W-1:0] match_index;

  flt_bank_compare u_compare0 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[0]),
    .key     (e4_key_low),
    .rdata   (bank_rdata[ENTRY_W*0 +: ENTRY_W]),
    .match   (rd_match[0]),
    .used    (rd_used[0]),
    .index   (match_index[INDEX_W*0 +: INDEX_W])
  );

  flt_bank_compare u_compare1 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[1]),
    .key     (e4_key_low),
    .rdata   (bank_rdata[ENTRY_W*1 +: ENTRY_W]),
    .match   (rd_match[1]),
    .used    (rd_used[1]),
    .index   (match_index[INDEX_W*1 +: INDEX_W])
  );

  flt_bank_compare u_compare2 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[2]),
    .key     (e4_key_low),
    .rdata   (bank_rdata[ENTRY_W*2 +: ENTRY_W]),
    .match   (rd_match[2]),
    .used    (rd_used[2]),
    .index   (match_index[INDEX_W*2 +: INDEX_W])
  );

  flt_bank_compare u_compare3 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[3]),
    .key     (e4_key_low),
    .rdata   (bank_rdata[ENTRY_W*3 +: ENTRY_W]),
    .match   (rd_match[3]),
    .used    (rd_used[3]),
    .index   (match_index[INDEX_W*3 +: INDEX_W])
  );

  flt_bank_compare u_compare4 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[4]),
    .key     (e4_key_high),
    .rdata   (bank_rdata[ENTRY_W*4 +: ENTRY_W]),
    .match   (rd_match[4]),
    .used    (rd_used[4]),
    .index   (match_index[INDEX_W*4 +: INDEX_W])
  );

  flt_bank_compare u_compare5 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[5]),
    .key     (e4_key_high),
    .rdata   (bank_rdata[ENTRY_W*5 +: ENTRY_W]),
    .match   (rd_match[5]),
    .used    (rd_used[5]),
    .index   (match_index[INDEX_W*5 +: INDEX_W])
  );

  flt_bank_compare u_compare6 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[6]),
    .key     (e4_key_high),
    .rdata   (bank_rdata[ENTRY_W*6 +: ENTRY_W]),
    .match   (rd_match[6]),
    .used    (rd_used[6]),
    .index   (match_index[INDEX_W*6 +: INDEX_W])
  );

  flt_bank_compare u_compare7 (
    .clk     (clk),
    .scan_en (scan_en),
    .lookup  (e4_lookup),
    .write   (e4_write[7]),
    .key     (e4_key_high),
    .rdata   (bank_rdata[ENTRY_W*7 +: ENTRY_W]),
    .match   (rd_match[7]),
    .used    (rd_used[7]),
    .index   (match_index[INDEX_W*7 +: INDEX_W])
  );

  // MOVE MUX (E5)
  flt_move_mux u_move_mux (
    .clk      (clk),
    .scan_en  (scan_en),
    .engine   (e4_engine),
    .select   (e4_sel),
    .rdata    (bank_rdata),
    .rd_entry (rd_entry)
  );

  // RESPONSE REGISTER (E6)
  logic e5_lookup;

  flt_response u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .e4_lookup (e4_lookup),
    .e4_engine (e4_engine),
    .e4_port   (e4_port),
    .e4_tag    (e4_tag),
    .match     (rd_match),
    .index     (match_index),
    .e5_lookup (e5_lookup),
    .rd_valid  (rd_valid),
    .rsp_valid (rsp_valid),
    .rsp_port  (rsp_port),
    .rsp_hit   (rsp_hit),
    .rsp_index (rsp_index),
    .rsp_tag   (rsp_tag)
  );

  // UPDATE REGISTER
  // The request is held for the engine from the up_in_valid pulse until its completion.
  logic                up_valid;
  logic                up_op;
  logic [KEY_W-1:0]    up_key;
  logic [INDEX_W-1:0]  up_index;
  logic [BUCKET_W-1:0] up_bucket;
  logic                update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else if (up_in_valid) begin
      up_valid <= 1'b1;
    end else if (engine_up_done) begin
      up_valid <= 1'b0;
    end
  end

  flt_clock_gate u_update_gate (
    .clk     (clk),
    .en      (up_in_valid),
    .test_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    up_op <= up_in_op;
    up_key <= up_in_key;
    up_index <= up_in_index;
    up_bucket <= up_in_bucket;
  end

  // INSERT ENGINE
  logic                 hop_ren;
  logic [HOP_ROW_W-1:0] hop_even_raddr;
  logic [HOP_ROW_W-1:0] hop_odd_raddr;
  logic [63:0]          hop_even_rdata;
  logic [63:0]          hop_odd_rdata;
  logic                 hop_even_wen;
  logic [HOP_ROW_W-1:0] hop_even_waddr;
  logic [63:0]          hop_even_wdata;
  logic [63:0]          hop_even_wmask;
  logic                 hop_odd_wen;
  logic [HOP_ROW_W-1:0] hop_odd_waddr;
  logic [63:0]          hop_odd_wdata;
  logic [63:0]          hop_odd_wmask;

  flt_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .up_valid       (up_valid),
    .up_op          (up_op),
    .up_key         (up_key),
    .up_index       (up_index),
    .up_bucket      (up_bucket),
    .up_done        (engine_up_done),
    .up_fail        (engine_up_fail),
    .clear          (clear),
    .table_ready    (engine_table_ready),
    .busy           (engine_busy),
    .bank_req       (bank_req),
    .bank_we        (bank_we),
    .bank_row       (bank_row),
    .bank_wdata     (bank_wdata),
    .bank_sel       (bank_sel),
    .cmp_key        (cmp_key),
    .rd_valid       (rd_valid),
    .rd_match       (rd_match),
    .rd_used        (rd_used),
    .rd_entry       (rd_entry),
    .hop_ren        (hop_ren),
    .hop_even_raddr (hop_even_raddr),
    .hop_odd_raddr  (hop_odd_raddr),
    .hop_even_rdata (hop_even_rdata),
    .hop_odd_rdata  (hop_odd_rdata),
    .hop_even_wen   (hop_even_wen),
    .hop_even_waddr (hop_even_waddr),
    .hop_even_wdata (hop_even_wdata),
    .hop_even_wmask (hop_even_wmask),
    .hop_odd_wen    (hop_odd_wen),
    .hop_odd_waddr  (hop_odd_waddr),
    .hop_odd_wdata  (hop_odd_wdata),
    .hop_odd_wmask  (hop_odd_wmask),
    .move_active    (move_active),
    .move_src       (move_src),
    .move_dst       (move_dst),
    .ev_move        (engine_ev_move)
  );

  // HOP BITMAPS
  flt_hop_ram u_hop_even (
    .clk   (clk),
    .ren   (hop_ren),
    .raddr (hop_even_raddr),
    .rdata (hop_even_rdata),
    .wen   (hop_even_wen),
    .waddr (hop_even_waddr),
    .wdata (hop_even_wdata),
    .wmask (hop_even_wmask)
  );

  flt_hop_ram u_hop_odd (
    .clk   (clk),
    .ren   (hop_ren),
    .raddr (hop_odd_raddr),
    .rdata (hop_odd_rdata),
    .wen   (hop_odd_wen),
    .waddr (hop_odd_waddr),
    .wdata (hop_odd_wdata),
    .wmask (hop_odd_wmask)
  );

  // STATUS AND EVENT OUTPUTS
  // Every output leaves from a flop at the pin edge, whatever the engine drives.
  logic idle_next;

  assign idle_next = !input_valid & !replay_valid & !e4_lookup & !e5_lookup & !rsp_valid
                   & !engine_busy & !up_valid & !credit_owed & !lk_credit
                   & !lk0_in_valid & !lk1_in_valid & !up_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ready <= 1'b0;
      up_done <= 1'b0;
      up_fail <= 1'b0;
      ev_move <= 1'b0;
      ev_replay <= 1'b0;
      idle <= 1'b0;
    end else begin
      table_ready <= engine_table_ready;
      up_done <= engine_up_done;
      up_fail <= engine_up_done & engine_up_fail;
      ev_move <= engine_ev_move;
      ev_replay <= replay_push;
      idle <= idle_next;
    end
  end

endmodule
