// Request credit counters, one per slice.
module flt_credit
  import flt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              zero,          // clear sweep starts
  input  logic [SLICES-1:0] lk_credit,     // straight from the slices
  input  logic [SLICES-1:0] dispatched,
  output logic [SLICES-1:0] credit_avail
);

  localparam int COUNT_W = $clog2(IN_DEPTH + 1);

  // Credits start at zero and arrive from each slice once its sweep is done.
  logic [SLICES-1:0][COUNT_W-1:0] credit;

  // The returned credit comes straight off the strip and the dispatch decision late in the cycle, so
  // both only select between counts formed early.
  logic [SLICES-1:0][COUNT_W-1:0] credit_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      case ({lk_credit[s], dispatched[s]})
        2'b10:   credit_next[s] = credit[s] + 1'b1;
        2'b01:   credit_next[s] = credit[s] - 1'b1;
        default: credit_next[s] = credit[s];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || zero) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_avail[s] = |credit[s];
    end
  end

endmodule
