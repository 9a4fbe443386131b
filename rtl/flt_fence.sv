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

  // NEXT-ROW COMPARE
  // The window's last bucket lies in the home row, or in the next row when home[2:0] is not 0.
  // row + 1 == other is checked bit by bit without an adder, because an increment would put a
  // carry chain on the issue decision: the two rows differ in bit 0, and in bit i exactly when
  // they differ in bit i-1 and bit i-1 of the row is 1.
  function automatic logic next_row(input logic [ROW_W-1:0] row, input logic [ROW_W-1:0] other);
    logic [ROW_W-1:0] differ;
    logic [ROW_W-1:1] carry;
    differ = row ^ other;
    carry = differ[ROW_W-2:0] & row[ROW_W-2:0];
    return differ[0] & (&(differ[ROW_W-1:1] ~^ carry));
  endfunction

  // ROW MATCH
  logic [ROW_W-1:0] home_row;
  logic [ROW_W-1:0] src_row;
  logic [ROW_W-1:0] dst_row;
  logic             spans_rows;
  logic             first_row_hit;
  logic             last_row_hit;

  assign home_row = home[BUCKET_W-1:3];
  assign src_row = move_src[BUCKET_W-1:3];
  assign dst_row = move_dst[BUCKET_W-1:3];
  assign spans_rows = |home[2:0];

  assign first_row_hit = (home_row == src_row) | (home_row == dst_row);
  assign last_row_hit = spans_rows & (next_row(home_row, src_row) | next_row(home_row, dst_row));

  assign hold = move_active & (first_row_hit | last_row_hit);

  // The base rule compares rows only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic bank_unused;
  assign bank_unused = ^{move_src[2:0], move_dst[2:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
