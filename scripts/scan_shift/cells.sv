// Behavioural models of the ASAP7 sequential cells for two-state simulation.

// The kit's own models of these cells are written with UDP tables, which Verilator does not read.
// Each model keeps the kit cell's pin names and output polarity. Flops update with nonblocking
// assignments and clock gates drive their output continuously, so a flop behind a gate samples the
// same edge as a flop on the ungated clock.

// CELL KINDS
`define SCAN_FLOP_RISE(name) \
module name (output logic QN, input logic D, SE, SI, CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define SCAN_FLOP_FALL(name) \
module name (output logic QN, input logic D, SE, SI, CLK); \
  always @(negedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP_RISE_QN(name) \
module name (output logic QN, input logic D, CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define FLOP_RISE_Q(name) \
module name (output logic Q, input logic D, CLK); \
  always @(posedge CLK) Q <= D; \
endmodule

`define FLOP_FALL_QN(name) \
module name (output logic QN, input logic D, CLK); \
  always @(negedge CLK) QN <= ~D; \
endmodule

`define FLOP_FALL_Q(name) \
module name (output logic Q, input logic D, CLK); \
  always @(negedge CLK) Q <= D; \
endmodule

// RESETN drives QN high and SETN drives it low, as in the kit's model.
`define FLOP_SET_RESET(name) \
module name (output logic QN, input logic D, RESETN, SETN, CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= 1'b1; \
    else if (!SETN) QN <= 1'b0; \
    else QN <= ~D; \
endmodule

`define LATCH_HIGH(name) \
module name (output logic Q, input logic D, CLK); \
  always_latch if (CLK) Q = D; \
endmodule

`define LATCH_LOW(name) \
module name (output logic Q, input logic D, CLK); \
  always_latch if (!CLK) Q = D; \
endmodule

`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, SE, CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// THRESHOLD FLAVOURS
`define FLAVOURS(kind, cell) \
  `kind(cell``_ASAP7_75t_R) \
  `kind(cell``_ASAP7_75t_L) \
  `kind(cell``_ASAP7_75t_SL)

// SCAN FLOPS
`FLAVOURS(SCAN_FLOP_RISE, SDFHx1)
`FLAVOURS(SCAN_FLOP_RISE, SDFHx2)
`FLAVOURS(SCAN_FLOP_RISE, SDFHx3)
`FLAVOURS(SCAN_FLOP_RISE, SDFHx4)
`FLAVOURS(SCAN_FLOP_FALL, SDFLx1)
`FLAVOURS(SCAN_FLOP_FALL, SDFLx2)
`FLAVOURS(SCAN_FLOP_FALL, SDFLx3)
`FLAVOURS(SCAN_FLOP_FALL, SDFLx4)

// PLAIN FLOPS
`FLAVOURS(FLOP_RISE_QN, DFFHQNx1)
`FLAVOURS(FLOP_RISE_QN, DFFHQNx2)
`FLAVOURS(FLOP_RISE_QN, DFFHQNx3)
`FLAVOURS(FLOP_RISE_Q, DFFHQx4)
`FLAVOURS(FLOP_FALL_QN, DFFLQNx1)
`FLAVOURS(FLOP_FALL_QN, DFFLQNx2)
`FLAVOURS(FLOP_FALL_QN, DFFLQNx3)
`FLAVOURS(FLOP_FALL_Q, DFFLQx4)
`FLAVOURS(FLOP_SET_RESET, DFFASRHQNx1)

// LATCHES
`FLAVOURS(LATCH_HIGH, DHLx1)
`FLAVOURS(LATCH_HIGH, DHLx2)
`FLAVOURS(LATCH_HIGH, DHLx3)
`FLAVOURS(LATCH_LOW, DLLx1)
`FLAVOURS(LATCH_LOW, DLLx2)
`FLAVOURS(LATCH_LOW, DLLx3)

// CLOCK GATES
`FLAVOURS(CLOCK_GATE, ICGx1)
`FLAVOURS(CLOCK_GATE, ICGx2)
`FLAVOURS(CLOCK_GATE, ICGx2p67DC)
`FLAVOURS(CLOCK_GATE, ICGx3)
`FLAVOURS(CLOCK_GATE, ICGx4)
`FLAVOURS(CLOCK_GATE, ICGx4DC)
`FLAVOURS(CLOCK_GATE, ICGx5)
`FLAVOURS(CLOCK_GATE, ICGx5p33DC)
`FLAVOURS(CLOCK_GATE, ICGx6p67DC)
`FLAVOURS(CLOCK_GATE, ICGx8DC)
