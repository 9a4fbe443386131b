// Reset synchronizer with a synchronous pipeline behind it and a test-mode bypass.
module flt_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Two plain stages, so that assertion also reaches the synchronous logic on a clock edge.
  logic [1:0] pipe_stage;

  always_ff @(posedge clk) begin
    pipe_stage <= {pipe_stage[0], sync_stage[1]};
  end

  // The port drives the reset directly in test mode, so that scan controls it.
  assign rst_n = test_mode ? arst_n : pipe_stage[1];

endmodule
