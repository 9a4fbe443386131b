// APB master of the flow table's testbench, with the bus protocol checks.
module tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;
  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  int          errors = 0;
  int          accesses = 0;
  bit          abort = 0;             // ends the access in progress without a response
  bit          checks_on = 0;         // outputs are judged from the first APB reset on
  int          reset_edges = 0;

  // REQUEST FROM THE TASKS
  bit          pending = 0;
  bit          request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  int          done_count = 0;
  logic [31:0] result_data = '0;
  logic        result_error = 0;
  int          result_waits = 0;
  int          state = IDLE;
  bit          follow = 0;            // a second request that starts in the cycle after the first ends
  bit          follow_write = 0;
  logic [11:0] follow_address = '0;
  logic [31:0] follow_data = '0;
  logic [31:0] first_data = '0;
  logic        first_error = 0;
  int          first_waits = 0;
  bit          in_use = 0;            // one task call at a time owns the bus
  int          waits = 0;

  function automatic void complain(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0t %s", $realtime, message);
  endfunction

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = '0;
    pwdata  = '0;
  end

  // BUS CHECKS
  always @(posedge pclk) begin
    if (!presetn) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 4 && checks_on && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0))
        complain($sformatf("apb outputs not 0 in APB reset (pready %b pslverr %b prdata %h)", pready, pslverr, prdata));
    end else begin
      reset_edges <= 0;
      if (reset_edges != 0)
        checks_on <= 1;
      if (checks_on && ($isunknown(pready) || $isunknown(pslverr)))
        complain($sformatf("apb control output unknown (pready %b pslverr %b)", pready, pslverr));
      if (checks_on && pready === 1'b1 && !(psel && penable))
        complain($sformatf("pready high outside an access phase (psel %b penable %b)", psel, penable));
    end
  end

  // BUS DRIVER
  // A static block drives with nonblocking assignments, so the slave sees this edge's old values.
  always @(posedge pclk) begin
    case (state)
      IDLE: begin
        if (pending) begin
          pending = 0;
          psel    <= 1'b1;
          penable <= 1'b0;
          pwrite  <= request_write;
          paddr   <= request_address;
          pwdata  <= request_data;
          state = SETUP;
        end
      end
      SETUP: begin
        penable <= 1'b1;
        waits = 0;
        state = ACCESS;
      end
      default: begin
        if (presetn)
          waits++;
        if (abort || (presetn && pready === 1'b1) || waits >= WAIT_LIMIT) begin
          result_data = prdata;
          result_error = pslverr;
          result_waits = waits;
          if (abort) begin
            result_waits = -1;
          end else if (!(presetn && pready === 1'b1)) begin
            complain($sformatf("apb access to %h hangs", paddr));
            result_waits = -1;
          end
          accesses++;
          done_count++;
          if (follow) begin
            follow = 0;
            first_data = result_data;
            first_error = result_error;
            first_waits = result_waits;
            penable <= 1'b0;
            pwrite  <= follow_write;
            paddr   <= follow_address;
            pwdata  <= follow_data;
            state = SETUP;
          end else begin
            psel    <= 1'b0;
            penable <= 1'b0;
            pwdata  <= $urandom;
            state = IDLE;
          end
        end
      end
    endcase
  end

  // ONE ACCESS
  // The setup phase starts at the first edge after the call; waits counts the access-phase cycles.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output int access_waits);
    int seen;
    while (in_use)
      @(posedge pclk);
    in_use = 1;
    seen = done_count;
    request_write = write;
    request_address = address;
    request_data = wdata;
    pending = 1;
    while (done_count == seen)
      @(posedge pclk);
    rdata = result_data;
    error = result_error;
    access_waits = result_waits;
    in_use = 0;
  endtask

  // Two accesses with no idle cycle between them
  task automatic back_to_back(input bit write1, input logic [11:0] address1, input logic [31:0] wdata1,
                              input bit write2, input logic [11:0] address2, input logic [31:0] wdata2,
                              output logic [31:0] rdata1, output logic error1, output int waits1,
                              output logic [31:0] rdata2, output logic error2, output int waits2);
    int seen;
    while (in_use)
      @(posedge pclk);
    in_use = 1;
    seen = done_count;
    follow_write = write2;
    follow_address = address2;
    follow_data = wdata2;
    follow = 1;
    request_write = write1;
    request_address = address1;
    request_data = wdata1;
    pending = 1;
    while (done_count < seen + 2)
      @(posedge pclk);
    rdata1 = first_data;
    error1 = first_error;
    waits1 = first_waits;
    rdata2 = result_data;
    error2 = result_error;
    waits2 = result_waits;
    in_use = 0;
  endtask

endmodule
