// Behavioural model of the kit's clock gate, for the make rule that runs the bench in the simulator
// outside the sign-off command (which brings its own cell models). The enable passes a latch that is
// open while the clock is low, as in the kit's cell: GCLK = CLK & (ENA | SE) latched on CLK low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
