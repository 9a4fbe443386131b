// Entry of the bank that the engine selected, registered beside the banks.
module flt_move_mux
  import flt_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     engine,  // E4 holds an engine access
  input  logic [2:0]               select,
  input  logic [BANKS*ENTRY_W-1:0] rdata,

  output logic [ENTRY_W-1:0]       rd_entry
);

  logic entry_clk;
  logic [ENTRY_W-1:0] selected;

  assign selected = rdata[ENTRY_W*select +: ENTRY_W];

  flt_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (engine),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    rd_entry <= selected;
  end

endmodule
