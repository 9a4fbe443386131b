// Key compare and result registers beside one bank.
module flt_bank_compare
  import flt_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  input  logic               lookup,  // E4 holds a lookup
  input  logic               write,   // the bank is written at E4 and returns no data
  input  logic [KEY_W-1:0]   key,
  input  logic [ENTRY_W-1:0] rdata,

  output logic               match,
  output logic               used,
  output logic [INDEX_W-1:0] index
);

  localparam int VALID_BIT = ENTRY_W - 1;

  // MATCH AND VALID
  logic entry_valid;
  logic key_equal;

  assign entry_valid = rdata[VALID_BIT] & !write;
  assign key_equal = (rdata[KEY_W-1:0] == key);

  always_ff @(posedge clk) begin
    match <= entry_valid & key_equal;
    used <= entry_valid;
  end

  // FLOW INDEX
  logic index_clk;

  flt_clock_gate u_index_gate (
    .clk     (clk),
    .en      (lookup),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index <= rdata[KEY_W +: INDEX_W];
  end

endmodule
