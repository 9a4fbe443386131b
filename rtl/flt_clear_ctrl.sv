// Clear command sequencing and the table-ready state that opens the request ports.
module flt_clear_ctrl
  import flt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear_request,  // CTRL.CLEAR written with 1
  input  logic              pipeline_empty, // input, hash and dispatch stages empty, no update outstanding
  input  logic [SLICES-1:0] slice_idle,
  input  logic [SLICES-1:0] slice_ready,
  output logic              clear_pulse,    // zeroes the request credits
  output logic [SLICES-1:0] slice_clear,    // clear_pulse again, one register for each slice
  output logic              clear_busy,
  output logic              table_ready,
  output logic              accept_open
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP_START,
    SWEEP
  } clear_state_t;

  // DRAIN_CYCLES consecutive quiet cycles cover a dispatch still on the slice buses, the slice's
  // registered idle and the register below.
  localparam int DRAIN_CYCLES = 4;
  localparam int DRAIN_W      = $clog2(DRAIN_CYCLES + 1);

  // SLICE STATUS REGISTERS
  logic [SLICES-1:0] idle_seen;
  logic [SLICES-1:0] ready_seen;

  // The registers that sample the slices' status outputs take no reset. A core reset holds for at
  // least 8 cycles and the slices follow it two cycles later, so their outputs are at their reset
  // values for the last cycles of every reset and these registers hold them by its end. A reset on
  // them crossed the die from the reset synchronizer and missed setup by up to 100 ps at the far
  // strips after the clock tree.
  always_ff @(posedge clk) begin
    idle_seen  <= slice_idle;
    ready_seen <= slice_ready;
  end

  // SEQUENCE
  // Each slice takes the clear from a register of its own, which holds clear_pulse's value in every
  // cycle, so that layout can place each row's copies in that row's strip mouth. One register for
  // both rows stood between them and missed setup by 84 ps to the far slice at global route.
  clear_state_t     state;
  logic [DRAIN_W-1:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      quiet_cycles <= '0;
      clear_pulse  <= 1'b0;
      slice_clear  <= '0;
    end else begin
      clear_pulse <= 1'b0;
      slice_clear <= '0;
      case (state)
        IDLE: begin
          quiet_cycles <= '0;
          if (clear_request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_empty || !(&idle_seen)) begin
            quiet_cycles <= '0;
          end else if (quiet_cycles == DRAIN_W'(DRAIN_CYCLES - 1)) begin
            clear_pulse <= 1'b1;
            slice_clear <= '1;
            state       <= SWEEP_START;
          end else begin
            quiet_cycles <= quiet_cycles + 1'b1;
          end
        end
        SWEEP_START: begin
          if (!(|ready_seen)) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (&ready_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign clear_busy  = (state != IDLE) | clear_request;
  assign table_ready = &ready_seen;
  assign accept_open = (state == IDLE) & !clear_request & table_ready;

endmodule
