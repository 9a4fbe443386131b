// Response FIFO of one slice and one port, returning a credit to the slice on each pop.
module flt_rsp_fifo
  import flt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [RSP_W-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [RSP_W-1:0] head,
  output logic             credit        // one cycle after each pop
);

  localparam int PTR_W   = $clog2(RSP_DEPTH);
  localparam int COUNT_W = $clog2(RSP_DEPTH + 1);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;

  // POINTERS
  // not_empty has its own register, because it feeds the merge arbiter early in the cycle.
  logic not_empty_next;

  assign not_empty_next = push | (count > COUNT_W'(1)) | (not_empty & !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      not_empty <= 1'b0;
      credit    <= 1'b0;
    end else begin
      not_empty <= not_empty_next;
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count  <= count + COUNT_W'(push) - COUNT_W'(pop);
      credit <= pop;
    end
  end

  // ENTRIES
  logic [RSP_DEPTH-1:0][RSP_W-1:0] entry;

  for (genvar i = 0; i < RSP_DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [RSP_W-1:0] data;

    flt_clock_gate u_gate (
      .clk     (clk),
      .en      (push & (write_ptr == PTR_W'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign head = entry[read_ptr];

endmodule
