// Request credits returned to the top and response credits held per port, in one slice.
module flt_slice_credit
  import flt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sweep_done,
  input  logic             dequeue,
  input  logic             lookup_issue,
  input  logic             lookup_port,
  input  logic [PORTS-1:0] rsp_credit,

  output logic             lk_credit,
  output logic             credit_owed,
  output logic [PORTS-1:0] credit_ok
);

  // REQUEST CREDITS
  // A dequeue takes the pulse of its cycle and defers the sweep's credits, so none is lost.
  localparam int OWED_W = $clog2(IN_DEPTH + 1);

  logic [OWED_W-1:0] sweep_owed;

  assign credit_owed = (sweep_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_owed <= '0;
      lk_credit <= 1'b0;
    end else begin
      if (sweep_done) begin
        sweep_owed <= OWED_W'(IN_DEPTH);
      end else if (credit_owed & !dequeue) begin
        sweep_owed <= sweep_owed - 1'b1;
      end
      lk_credit <= dequeue | credit_owed;
    end
  end

  // RESPONSE CREDITS
  // Returned credits are registered at the pin, because the strip leaves too little of the cycle for
  // the counters behind it. The round trip stays within RSP_DEPTH.
  localparam int CREDIT_W = $clog2(RSP_DEPTH + 1);

  logic [PORTS-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= rsp_credit;
    end
  end

  // The issue decision comes late in the cycle, so it only selects among values formed from the count.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [CREDIT_W-1:0] count;
    logic [CREDIT_W-1:0] count_up;
    logic [CREDIT_W-1:0] count_down;
    logic                spend;

    assign spend = lookup_issue & (lookup_port == 1'(p));
    assign count_up = count + 1'b1;
    assign count_down = count - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= CREDIT_W'(RSP_DEPTH);
        credit_ok[p] <= 1'b1;
      end else begin
        if (credit_return[p] & !spend) begin
          count <= count_up;
        end else if (spend & !credit_return[p]) begin
          count <= count_down;
        end
        credit_ok[p] <= credit_return[p] | (spend ? (count > 1) : (count != '0));
      end
    end
  end

endmodule
