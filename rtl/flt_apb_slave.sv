// APB slave in the APB clock domain, reaching the core registers by a four-phase handshake.
module flt_apb_slave
  import flt_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE WITH THE CORE SIDE
  output logic        apb_req,
  output logic [3:0]  apb_word,      // held while apb_req is set
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic        core_ack,      // from the core clock domain
  input  logic [31:0] core_rdata,    // stable while core_ack is set
  input  logic        core_down,     // from the core clock domain
  output logic        apb_down_seen
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_QUIET,
    WAIT_ACK,
    RESPOND
  } apb_state_t;

  // SYNCHRONIZERS
  logic ack_sync;
  logic down_sync;

  flt_sync u_ack_sync (
    .clk (pclk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  flt_sync u_down_sync (
    .clk (pclk),
    .d   (core_down),
    .q   (down_sync)
  );

  assign apb_down_seen = down_sync;

  // ADDRESS DECODE
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] byte_offset;                // registers are whole words
  logic       enable_phase;
  // verilator lint_on UNUSEDSIGNAL
  logic       start;
  logic       address_ok;

  assign byte_offset  = apb_paddr[1:0];
  assign enable_phase = apb_penable;

  // An access starts on psel in either phase, so one that began while this side was in reset is
  // taken up in its access phase instead of hanging.
  assign start      = apb_psel;
  assign address_ok = (apb_paddr[11:6] == '0) && (apb_paddr[5:2] <= ADDR_REPLAYS[5:2]);

  // ACCESS SEQUENCE
  // Errors are answered in the first access cycle, so pready, pslverr and prdata all come from flops.
  apb_state_t  state;
  logic        respond_load;
  logic        respond_error;
  logic [31:0] respond_data;

  always_comb begin
    respond_load  = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;
    case (state)
      IDLE: begin
        if (start && (!address_ok || down_sync)) begin
          respond_load  = 1'b1;
          respond_error = 1'b1;
        end
      end
      WAIT_QUIET: begin
        if (down_sync) begin
          respond_load  = 1'b1;
          respond_error = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (ack_sync) begin
          respond_load = 1'b1;
          respond_data = apb_write ? '0 : core_rdata;
        end else if (down_sync) begin
          respond_load  = 1'b1;
          respond_error = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      apb_req     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond_load;
      if (respond_load) begin
        apb_pslverr <= respond_error;
        apb_req     <= 1'b0;
        state       <= RESPOND;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state   <= ack_sync ? WAIT_QUIET : WAIT_ACK;
              apb_req <= !ack_sync;
            end
          end
          WAIT_QUIET: begin
            if (!ack_sync) begin
              state   <= WAIT_ACK;
              apb_req <= 1'b1;
            end
          end
          RESPOND: begin
            apb_pslverr <= 1'b0;
            state       <= IDLE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // HELD REQUEST
  logic hold_clk;

  flt_clock_gate u_hold_gate (
    .clk     (pclk),
    .en      ((state == IDLE) & start),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    apb_word  <= apb_paddr[5:2];
    apb_write <= apb_pwrite;
    apb_wdata <= apb_pwdata;
  end

  // READ DATA
  logic prdata_clk;

  flt_clock_gate u_prdata_gate (
    .clk     (pclk),
    .en      (respond_load | !rst_n),
    .test_en (scan_en),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= respond_data;
    end
  end

endmodule
