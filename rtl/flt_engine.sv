// Insert engine: probe, displacement chain, delete and the table sweep of one slice.
module flt_engine
  import flt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // UPDATE REQUEST, HELD UNTIL DONE
  input  logic                      up_valid,
  input  logic                      up_op,
  input  logic [KEY_W-1:0]          up_key,
  input  logic [INDEX_W-1:0]        up_index,
  input  logic [BUCKET_W-1:0]       up_bucket,
  output logic                      up_done,
  output logic                      up_fail,

  // SWEEP
  input  logic                      clear,
  output logic                      table_ready,
  output logic                      busy,

  // BANK ACCESS, DRIVEN FROM REGISTERS
  output logic                      bank_req,
  output logic [BANKS-1:0]          bank_we,
  output logic [BANKS*ROW_W-1:0]    bank_row,
  output logic [ENTRY_W-1:0]        bank_wdata,
  output logic [2:0]                bank_sel,
  output logic [KEY_W-1:0]          cmp_key,

  // READ RESULTS, TWO CYCLES AFTER THE ACCESS
  input  logic                      rd_valid,
  input  logic [BANKS-1:0]          rd_match,
  input  logic [BANKS-1:0]          rd_used,
  input  logic [ENTRY_W-1:0]        rd_entry,

  // HOP BITMAPS, EVEN AND ODD ROWS
  output logic                      hop_ren,
  output logic [HOP_ROW_W-1:0]      hop_even_raddr,
  output logic [HOP_ROW_W-1:0]      hop_odd_raddr,
  input  logic [63:0]               hop_even_rdata,
  input  logic [63:0]               hop_odd_rdata,
  output logic                      hop_even_wen,
  output logic [HOP_ROW_W-1:0]      hop_even_waddr,
  output logic [63:0]               hop_even_wdata,
  output logic [63:0]               hop_even_wmask,
  output logic                      hop_odd_wen,
  output logic [HOP_ROW_W-1:0]      hop_odd_waddr,
  output logic [63:0]               hop_odd_wdata,
  output logic [63:0]               hop_odd_wmask,

  // MOVE IN FLIGHT, FOR THE FENCE
  output logic                      move_active,
  output logic [BUCKET_W-1:0]       move_src,
  output logic [BUCKET_W-1:0]       move_dst,
  output logic                      ev_move
);

endmodule
