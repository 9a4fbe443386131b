// Round-robin merge of one port's eight response FIFOs into the port's output register.
module flt_rsp_merge
  import flt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SLICES-1:0]             not_empty,
  input  logic [SLICES-1:0][RSP_W-1:0]  head,
  output logic [SLICES-1:0]             pop,
  output logic                          rsp_valid,
  output logic [RSP_W-1:0]              rsp_data
);

  // ARBITER
  // The mask marks the slices after the last one served. A masked request wins first, else the lowest.
  logic [SLICES-1:0] priority_mask;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] lowest_masked;
  logic [SLICES-1:0] lowest_any;
  logic              found;

  assign masked = not_empty & priority_mask;

  always_comb begin
    lowest_masked = '0;
    lowest_any    = '0;
    for (int i = 0; i < SLICES; i++) begin
      lowest_masked[i] = masked[i] & !(|(masked & ((SLICES'(1) << i) - 1'b1)));
      lowest_any[i]    = not_empty[i] & !(|(not_empty & ((SLICES'(1) << i) - 1'b1)));
    end
  end

  assign pop   = (|masked) ? lowest_masked : lowest_any;
  assign found = |not_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
      rsp_valid     <= 1'b0;
    end else begin
      if (found) begin
        for (int i = 0; i < SLICES; i++) begin
          priority_mask[i] <= |(pop & ((SLICES'(1) << i) - 1'b1));
        end
      end
      rsp_valid <= found;
    end
  end

  // OUTPUT REGISTER (E8)
  logic             data_clk;
  logic [RSP_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < SLICES; i++) begin
      selected = selected | (head[i] & {RSP_W{pop[i]}});
    end
  end

  flt_clock_gate u_data_gate (
    .clk     (clk),
    .en      (found | !rst_n),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= selected;
    end
  end

endmodule
