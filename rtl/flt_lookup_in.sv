// Elastic input buffer of one lookup port, with a ready that is registered one entry early.
module flt_lookup_in
  import flt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,        // ports may accept from the next cycle

  // REQUEST PORT
  input  logic             req_valid,
  input  logic [KEY_W-1:0] req_key,
  input  logic [TAG_W-1:0] req_tag,
  output logic             req_ready,

  // TO THE HASH STAGE
  output logic             out_valid,
  output logic [KEY_W-1:0] out_key,
  output logic [TAG_W-1:0] out_tag,
  input  logic             out_take,

  output logic             accepted,    // one cycle after each transfer
  output logic             empty
);

  logic             main_valid;
  logic [KEY_W-1:0] main_key;
  logic [TAG_W-1:0] main_tag;
  logic             skid_valid;
  logic [KEY_W-1:0] skid_key;
  logic [TAG_W-1:0] skid_tag;

  logic in_fire;
  logic main_load;
  logic skid_valid_next;

  assign in_fire   = req_valid & req_ready;
  assign main_load = !main_valid | out_take;

  // VALIDS AND READY
  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
      accepted   <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      req_ready  <= open & !skid_valid_next;
      accepted   <= in_fire;
    end
  end

  // DATA REGISTERS
  // Both enables depend on internal state only, so the late port inputs see at most one mux.
  logic main_clk;
  logic skid_clk;

  flt_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_load),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  flt_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (!main_load & !skid_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_key <= skid_key;
      main_tag <= skid_tag;
    end else begin
      main_key <= req_key;
      main_tag <= req_tag;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_key <= req_key;
    skid_tag <= req_tag;
  end

  assign out_valid = main_valid;
  assign out_key   = main_key;
  assign out_tag   = main_tag;
  assign empty     = !main_valid & !skid_valid;

endmodule
