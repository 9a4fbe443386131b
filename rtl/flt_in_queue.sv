// Slice input storage: one input register per lookup bus at the pin edge, with a FIFO behind them.
module flt_in_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 140  // {port, lookup}
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lk0_valid,
  input  logic [WIDTH-2:0] lk0_lookup,
  input  logic             lk1_valid,
  input  logic [WIDTH-2:0] lk1_lookup,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // INPUT REGISTERS (E3)
  // Each bus loads its own register straight from the pins, so no port select sits in the strip's
  // share of the cycle. The top sends at most one lookup to a slice in a cycle.
  logic             in0_valid;
  logic             in1_valid;
  logic [WIDTH-2:0] in0_lookup;
  logic [WIDTH-2:0] in1_lookup;
  logic             in0_clk;
  logic             in1_clk;

  flt_clock_gate u_in0_gate (
    .clk     (clk),
    .en      (lk0_valid),
    .test_en (scan_en),
    .gclk    (in0_clk)
  );

  flt_clock_gate u_in1_gate (
    .clk     (clk),
    .en      (lk1_valid),
    .test_en (scan_en),
    .gclk    (in1_clk)
  );

  always_ff @(posedge in0_clk) begin
    in0_lookup <= lk0_lookup;
  end

  always_ff @(posedge in1_clk) begin
    in1_lookup <= lk1_lookup;
  end

  logic             in_valid;
  logic [WIDTH-1:0] in_entry;

  assign in_valid = in0_valid | in1_valid;
  assign in_entry = in1_valid ? {1'b1, in1_lookup} : {1'b0, in0_lookup};

  // FIFO
  logic             fifo_valid;
  logic [WIDTH-1:0] fifo_data;
  logic             fifo_full;
  logic             fifo_push;
  logic             fifo_pop;
  logic             in_direct;
  logic             in_leaves;

  assign in_direct = pop & !fifo_valid;
  assign fifo_pop = pop & fifo_valid;
  assign fifo_push = in_valid & !in_direct & !fifo_full;
  assign in_leaves = in_direct | fifo_push;

  flt_lookup_queue #(
    .DEPTH (DEPTH - 1),
    .WIDTH (WIDTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .offer      (in_valid),
    .push       (fifo_push),
    .push_data  (in_entry),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_data),
    .full       (fifo_full)
  );

  // An input register keeps its lookup only while the FIFO is full. The credits then hold the top
  // back, so no new lookup arrives behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in0_valid <= 1'b0;
      in1_valid <= 1'b0;
    end else begin
      in0_valid <= lk0_valid | (in0_valid & !in_leaves);
      in1_valid <= lk1_valid | (in1_valid & !in_leaves);
    end
  end

  // HEAD
  assign head_valid = fifo_valid | in_valid;
  assign head_data = fifo_valid ? fifo_data : in_entry;

endmodule
