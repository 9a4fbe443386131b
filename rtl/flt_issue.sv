// Bank arbitration between the engine, the replay head and the input head, and the bank sample stage.
module flt_issue
  import flt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   table_ready,

  // ENGINE ACCESS
  input  logic                   bank_req,
  input  logic [BANKS-1:0]       bank_we,
  input  logic [BANKS*ROW_W-1:0] bank_row,
  input  logic [2:0]             bank_sel,
  input  logic [KEY_W-1:0]       cmp_key,

  // INPUT HEAD
  input  logic                   input_valid,
  input  logic [KEY_W-1:0]       input_key,
  input  logic [TAG_W-1:0]       input_tag,
  input  logic [BUCKET_W-1:0]    input_home,
  input  logic                   input_port,
  input  logic                   input_hold,

  // REPLAY HEAD
  input  logic                   replay_valid,
  input  logic [KEY_W-1:0]       replay_key,
  input  logic [TAG_W-1:0]       replay_tag,
  input  logic [BUCKET_W-1:0]    replay_home,
  input  logic                   replay_port,
  input  logic                   replay_hold,
  input  logic                   replay_full,

  input  logic [PORTS-1:0]       credit_ok,

  // DECISION
  output logic                   issue_input,
  output logic                   issue_replay,
  output logic                   replay_push,
  output logic                   lookup_issue,
  output logic                   lookup_port,

  // BANK PINS
  output logic [BANKS-1:0]       ram_ce,
  output logic [BANKS-1:0]       ram_we,
  output logic [BANKS*ROW_W-1:0] ram_addr,

  // BANK SAMPLE STAGE (E4)
  output logic                   e4_lookup,
  output logic                   e4_engine,
  output logic                   e4_port,
  output logic [TAG_W-1:0]       e4_tag,
  output logic [KEY_W-1:0]       e4_key_low,
  output logic [KEY_W-1:0]       e4_key_high,
  output logic [2:0]             e4_sel,
  output logic [BANKS-1:0]       e4_write
);

  // DECISION
  logic lookup_slot;
  logic replay_ready;
  logic input_ready;

  assign lookup_slot = !bank_req & table_ready;
  assign replay_ready = replay_valid & !replay_hold & credit_ok[replay_port];
  assign input_ready = input_valid & !input_hold & credit_ok[input_port];

  assign issue_replay = lookup_slot & replay_ready;
  assign issue_input = lookup_slot & !replay_ready & input_ready;
  assign replay_push = lookup_slot & !replay_ready & input_valid & input_hold & !replay_full;
  assign lookup_issue = issue_replay | issue_input;
  assign lookup_port = replay_ready ? replay_port : input_port;

  // WINDOW ROWS
  // Banks below home[2:0] read the row after the home row.
  logic [ROW_W-1:0] input_row;
  logic [ROW_W-1:0] input_row_next;
  logic [BANKS-1:0] input_wrap;
  logic [ROW_W-1:0] replay_row;
  logic [ROW_W-1:0] replay_row_next;
  logic [BANKS-1:0] replay_wrap;

  assign input_row = input_home[BUCKET_W-1:3];
  assign input_row_next = input_row + 1'b1;
  assign input_wrap = (BANKS'(1) << input_home[2:0]) - 1'b1;
  assign replay_row = replay_home[BUCKET_W-1:3];
  assign replay_row_next = replay_row + 1'b1;
  assign replay_wrap = (BANKS'(1) << replay_home[2:0]) - 1'b1;

  // BANK ADDRESS AND ENABLES
  // The row buses are not gated by lookup_issue, because the chip enables already are. The replay
  // head's rows are selected last, since replay_ready is the latest of the selects.
  logic replay_select;

  assign replay_select = replay_ready & !bank_req;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic [ROW_W-1:0] input_bank_row;
    logic [ROW_W-1:0] replay_bank_row;
    logic [ROW_W-1:0] other_row;

    assign input_bank_row = input_wrap[i] ? input_row_next : input_row;
    assign replay_bank_row = replay_wrap[i] ? replay_row_next : replay_row;
    assign other_row = bank_req ? bank_row[ROW_W*i +: ROW_W] : input_bank_row;

    assign ram_addr[ROW_W*i +: ROW_W] = replay_select ? replay_bank_row : other_row;
    assign ram_ce[i] = bank_req | lookup_issue;
    assign ram_we[i] = bank_req & bank_we[i];
  end

  // BANK SAMPLE STAGE
  logic stage_clk;
  logic [KEY_W-1:0] key_next;

  flt_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (bank_req | input_valid | replay_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_comb begin
    if (bank_req) begin
      key_next = cmp_key;
    end else if (replay_ready) begin
      key_next = replay_key;
    end else begin
      key_next = input_key;
    end
  end

  // Two equal copies of the compare key, one for banks 0 to 3 and one for banks 4 to 7, halve the
  // load and the wire of each key bit. Synthesis must keep both.
  always_ff @(posedge stage_clk) begin
    e4_key_low <= key_next;
    e4_key_high <= key_next;
    e4_tag <= replay_ready ? replay_tag : input_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_lookup <= 1'b0;
      e4_engine <= 1'b0;
      e4_write <= '0;
    end else begin
      e4_lookup <= lookup_issue;
      e4_engine <= bank_req;
      e4_write <= bank_req ? bank_we : '0;
    end
  end

  always_ff @(posedge clk) begin
    e4_port <= lookup_port;
    e4_sel <= bank_sel;
  end

endmodule
