// Testbench of the flow table's scan outputs, which stay at 0 until scan insertion.
module tb_scan_ports;
  timeunit 1ns;
  timeprecision 1ps;

  import flt_pkg::*;

  localparam realtime CLK_LOW = 0.471;    // 943 ps core period, split to the 1 ps grid
  localparam realtime CLK_HIGH = 0.472;
  localparam realtime SHIFT_HALF = 5.0;   // 10 ns shift period of both clocks
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_START = 1.3;   // pclk phase, unrelated to clk
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 10;
  localparam int READY_LIMIT = 300;       // core cycles after rst_n rises
  localparam int LOOKUPS_PER_PORT = 6;
  localparam int SHIFT_CYCLES = 160;
  localparam int CAPTURE_EVERY = 40;
  localparam realtime RUN_LIMIT = 20000.0; // watchdog, ns

  // PORTS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  pclk = 1'b0;
  logic                  presetn = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;
  logic                  lk0_req_valid = 1'b0;
  logic [KEY_W-1:0]      lk0_req_key = '0;
  logic [TAG_W-1:0]      lk0_req_tag = '0;
  logic                  lk0_req_ready;
  logic                  lk0_rsp_valid;
  logic [RSP_W-1:0]      lk0_rsp_data;
  logic                  lk1_req_valid = 1'b0;
  logic [KEY_W-1:0]      lk1_req_key = '0;
  logic [TAG_W-1:0]      lk1_req_tag = '0;
  logic                  lk1_req_ready;
  logic                  lk1_rsp_valid;
  logic [RSP_W-1:0]      lk1_rsp_data;
  logic                  up_req_valid = 1'b0;
  logic                  up_req_op = 1'b0;
  logic [KEY_W-1:0]      up_req_key = '0;
  logic [INDEX_W-1:0]    up_req_index = '0;
  logic                  up_req_ready;
  logic                  up_cpl_valid;
  logic                  up_cpl_fail;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [11:0]           apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  bit    shift_clocks = 1'b0;
  bit    failed = 1'b0;
  int    checks = 0;
  string phase = "reset";

  ijiraq_flt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lk0_req_valid (lk0_req_valid),
    .lk0_req_key   (lk0_req_key),
    .lk0_req_tag   (lk0_req_tag),
    .lk0_req_ready (lk0_req_ready),
    .lk0_rsp_valid (lk0_rsp_valid),
    .lk0_rsp_data  (lk0_rsp_data),
    .lk1_req_valid (lk1_req_valid),
    .lk1_req_key   (lk1_req_key),
    .lk1_req_tag   (lk1_req_tag),
    .lk1_req_ready (lk1_req_ready),
    .lk1_rsp_valid (lk1_rsp_valid),
    .lk1_rsp_data  (lk1_rsp_data),
    .up_req_valid  (up_req_valid),
    .up_req_op     (up_req_op),
    .up_req_key    (up_req_key),
    .up_req_index  (up_req_index),
    .up_req_ready  (up_req_ready),
    .up_cpl_valid  (up_cpl_valid),
    .up_cpl_fail   (up_cpl_fail),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // CLOCKS
  always begin
    if (shift_clocks) begin
      #(SHIFT_HALF) clk = 1'b1;
      #(SHIFT_HALF) clk = 1'b0;
    end else begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_START);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // SCAN OUTPUT CHECK
  task automatic check_scan_out();
    checks++;
    if (scan_out !== '0 && !failed) begin
      failed = 1'b1;
      $error("scan_out is %h at %0t ns, not 0", scan_out, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(clk or pclk) begin
    check_scan_out();
  end

  // The check waits for the time step's active events to finish, because scan_out is driven in parts
  // (each slice and the top) and a partly updated vector can be seen at time 0.
  always @(scan_out or scan_en or test_mode or scan_in or rst_n or presetn
           or lk0_req_valid or lk0_req_key or lk0_req_tag or lk1_req_valid or lk1_req_key or lk1_req_tag
           or up_req_valid or up_req_op or up_req_key or up_req_index
           or apb_psel or apb_penable or apb_pwrite or apb_paddr or apb_pwdata) begin
    #0;
    check_scan_out();
  end

  // RANDOM SCAN DATA
  function automatic logic [TOP_CHAINS-1:0] random_chains();
    logic [TOP_CHAINS-1:0] value;
    for (int i = 0; i < TOP_CHAINS; i++) begin
      value[i] = 1'($urandom);
    end
    return value;
  endfunction

  always @(posedge clk or posedge pclk) begin
    scan_in <= random_chains();
  end

  // LOOKUPS
  function automatic logic [KEY_W-1:0] random_key();
    logic [KEY_W-1:0] value;
    for (int i = 0; i < KEY_W; i++) begin
      value[i] = 1'($urandom);
    end
    return value;
  endfunction

  // Each port holds its request until it sees ready at a rising edge, then offers the next one.
  task automatic send_lookups(input int count);
    int accepted0 = 0;
    int accepted1 = 0;

    lk0_req_valid <= 1'b1;
    lk0_req_key <= random_key();
    lk0_req_tag <= TAG_W'($urandom);
    lk1_req_valid <= 1'b1;
    lk1_req_key <= random_key();
    lk1_req_tag <= TAG_W'($urandom);
    while (accepted0 < count || accepted1 < count) begin
      @(posedge clk);
      if (lk0_req_valid && lk0_req_ready) begin
        accepted0++;
        lk0_req_valid <= accepted0 < count;
        lk0_req_key <= random_key();
        lk0_req_tag <= TAG_W'($urandom);
      end
      if (lk1_req_valid && lk1_req_ready) begin
        accepted1++;
        lk1_req_valid <= accepted1 < count;
        lk1_req_key <= random_key();
        lk1_req_tag <= TAG_W'($urandom);
      end
    end
  endtask

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // STATUS is read until the core has left reset and TABLE_READY is 1.
  task automatic read_status_until_ready();
    logic [31:0] status;
    logic        error;

    do begin
      apb_read(ADDR_STATUS, status, error);
    end while (error !== 1'b0 || status[0] !== 1'b1);
  endtask

  task automatic wait_for_readies();
    int cycles = 0;

    while (!(lk0_req_ready === 1'b1 && lk1_req_ready === 1'b1)) begin
      @(posedge clk);
      cycles++;
      if (cycles > READY_LIMIT && !failed) begin
        failed = 1'b1;
        $error("lookup readies not back %0d core cycles after reset", READY_LIMIT);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Lookups and STATUS reads after a reset, side by side
  task automatic functional_traffic();
    fork
      begin
        wait_for_readies();
        send_lookups(LOOKUPS_PER_PORT);
      end
      read_status_until_ready();
    join
    repeat (20) @(posedge clk);
  endtask

  // WATCHDOG
  initial begin
    #(RUN_LIMIT);
    if (!failed) begin
      failed = 1'b1;
      $error("run did not end by %0t ns, phase %s", $realtime, phase);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, "", 0);

    // Functional mode with both resets
    phase = "functional";
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    functional_traffic();

    // Enter test mode with resets held
    phase = "shift";
    @(posedge clk);
    test_mode <= 1'b1;
    repeat (4) @(posedge clk);
    shift_clocks = 1'b1;
    repeat (2) @(posedge clk);

    // Shift with capture cycles
    // A capture cycle drops scan_en for one core cycle and keeps test_mode at 1.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_en <= (cycle % CAPTURE_EVERY) != CAPTURE_EVERY - 1;
      @(posedge clk);
    end
    scan_en <= 1'b0;
    @(posedge clk);

    // Back to functional mode
    phase = "functional after shift";
    test_mode <= 1'b0;
    @(posedge clk);
    shift_clocks = 1'b0;
    repeat (4) @(posedge clk);

    // Core reset, then the APB reset during it
    rst_n <= 1'b0;
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    functional_traffic();

    // APB reset alone, then a STATUS read
    phase = "apb reset";
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    read_status_until_ready();
    repeat (4) @(posedge pclk);

    // Result
    check_scan_out();
    if (checks == 0) begin
      $error("scan_out was never checked");
      $display("BENCH FAIL");
      $finish;
    end
    $display("scan_out checked %0d times", checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
