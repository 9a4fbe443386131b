// Lookup results from the compare registers to the slice response register.
module flt_response
  import flt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // BANK SAMPLE STAGE (E4)
  input  logic                     e4_lookup,
  input  logic                     e4_engine,
  input  logic                     e4_port,
  input  logic [TAG_W-1:0]         e4_tag,

  // COMPARE REGISTERS (E5)
  input  logic [BANKS-1:0]         match,
  input  logic [BANKS*INDEX_W-1:0] index,

  output logic                     e5_lookup,
  output logic                     rd_valid,

  // RESPONSE REGISTER (E6)
  output logic                     rsp_valid,
  output logic                     rsp_port,
  output logic                     rsp_hit,
  output logic [INDEX_W-1:0]       rsp_index,
  output logic [TAG_W-1:0]         rsp_tag
);

  // COMPARE STAGE CONTROL
  logic             e5_port;
  logic [TAG_W-1:0] e5_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_lookup <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      e5_lookup <= e4_lookup;
      rd_valid <= e4_engine;
    end
  end

  always_ff @(posedge clk) begin
    e5_port <= e4_port;
    e5_tag <= e4_tag;
  end

  // INDEX SELECT
  // Two banks match only while a move leaves two copies of one entry, so an AND-OR tree of the
  // indices is exact, and it gives 0 on a miss.
  logic [INDEX_W-1:0] hit_index;

  always_comb begin
    hit_index = '0;
    for (int i = 0; i < BANKS; i++) begin
      hit_index = hit_index | ({INDEX_W{match[i]}} & index[INDEX_W*i +: INDEX_W]);
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_port <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_index <= '0;
      rsp_tag <= '0;
    end else begin
      rsp_valid <= e5_lookup;
      if (e5_lookup) begin
        rsp_port <= e5_port;
        rsp_hit <= |match;
        rsp_index <= hit_index;
        rsp_tag <= e5_tag;
      end
    end
  end

endmodule
