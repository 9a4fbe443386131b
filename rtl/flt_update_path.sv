// Update port: one outstanding update, hashed and sent to its slice, and the completion back.
module flt_update_path
  import flt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  open,          // port may accept from the next cycle
  input  logic [31:0]           seed_hash,

  // UPDATE PORT
  input  logic                  up_req_valid,
  input  logic                  up_req_op,
  input  logic [KEY_W-1:0]      up_req_key,
  input  logic [INDEX_W-1:0]    up_req_index,
  output logic                  up_req_ready,
  output logic                  up_cpl_valid,
  output logic                  up_cpl_fail,

  // NORTH ROW BUS (SLICES 0 TO 3)
  output logic [3:0]            north_up_valid,
  output logic                  north_up_op,
  output logic [KEY_W-1:0]      north_up_key,
  output logic [INDEX_W-1:0]    north_up_index,
  output logic [BUCKET_W-1:0]   north_up_bucket,

  // SOUTH ROW BUS (SLICES 4 TO 7)
  output logic [3:0]            south_up_valid,
  output logic                  south_up_op,
  output logic [KEY_W-1:0]      south_up_key,
  output logic [INDEX_W-1:0]    south_up_index,
  output logic [BUCKET_W-1:0]   south_up_bucket,

  // COMPLETIONS, ONE NET PER SLICE
  input  logic [SLICES-1:0]     slice_done,
  input  logic [SLICES-1:0]     slice_fail,

  // STATUS AND EVENTS
  output logic                  busy,          // accepted and not yet completed
  output logic                  insert_done,
  output logic                  insert_failed,
  output logic                  delete_done,
  output logic                  delete_failed
);

  // INPUT REGISTER
  logic                 accept;
  logic                 busy_next;
  logic                 held_op;
  logic [KEY_W-1:0]     held_key;
  logic [INDEX_W-1:0]   held_index;
  logic                 hash_pending;
  logic                 held_clk;

  assign accept    = up_req_valid & up_req_ready;
  assign busy_next = accept | (busy & !up_cpl_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      up_req_ready <= 1'b0;
      hash_pending <= 1'b0;
    end else begin
      busy         <= busy_next;
      up_req_ready <= open & !busy_next;
      hash_pending <= accept;
    end
  end

  flt_clock_gate u_held_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_op    <= up_req_op;
    held_key   <= up_req_key;
    held_index <= up_req_index;
  end

  // The south strip register takes the request from copies of its own, so that no net runs from one
  // strip to the other. A shared net was routed down a channel between the slices, where no buffer
  // can stand, and broke the slew limit at the south register.
  logic                 south_held_op;
  logic [KEY_W-1:0]     south_held_key;
  logic [INDEX_W-1:0]   south_held_index;

  always_ff @(posedge held_clk) begin
    south_held_op    <= up_req_op;
    south_held_key   <= up_req_key;
    south_held_index <= up_req_index;
  end

  // HASH REGISTER
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]          hash;             // slice and bucket use bits 13 to 0
  // verilator lint_on UNUSEDSIGNAL
  logic [SLICES-1:0]    route;
  logic [BUCKET_W-1:0]  route_bucket;
  logic [BUCKET_W-1:0]  south_route_bucket;

  flt_crc32 u_crc (
    .seed_hash (seed_hash),
    .key       (held_key),
    .crc       (hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route <= '0;
    end else begin
      route <= hash_pending ? (SLICES'(1) << hash[2:0]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_pending) begin
      route_bucket       <= hash[13:3];
      south_route_bucket <= hash[13:3];
    end
  end

  // STRIP REGISTERS
  // The update bus is routed on the lower layers, so it takes one register in each row.
  logic north_clk;
  logic south_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_up_valid <= '0;
      south_up_valid <= '0;
    end else begin
      north_up_valid <= route[3:0];
      south_up_valid <= route[7:4];
    end
  end

  flt_clock_gate u_north_gate (
    .clk     (clk),
    .en      (|route[3:0]),
    .test_en (scan_en),
    .gclk    (north_clk)
  );

  flt_clock_gate u_south_gate (
    .clk     (clk),
    .en      (|route[7:4]),
    .test_en (scan_en),
    .gclk    (south_clk)
  );

  always_ff @(posedge north_clk) begin
    north_up_op     <= held_op;
    north_up_key    <= held_key;
    north_up_index  <= held_index;
    north_up_bucket <= route_bucket;
  end

  always_ff @(posedge south_clk) begin
    south_up_op     <= south_held_op;
    south_up_key    <= south_held_key;
    south_up_index  <= south_held_index;
    south_up_bucket <= south_route_bucket;
  end

  // COMPLETION
  logic [SLICES-1:0] done_seen;
  logic [SLICES-1:0] fail_seen;

  // The registers that sample the slices' status outputs take no reset. A core reset holds for at
  // least 8 cycles and the slices follow it two cycles later, so their outputs are at their reset
  // values for the last cycles of every reset and these registers hold them by its end. A reset on
  // them crossed the die from the reset synchronizer and missed setup by up to 100 ps at the far
  // strips after the clock tree.
  always_ff @(posedge clk) begin
    done_seen <= slice_done;
    fail_seen <= slice_fail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_cpl_valid <= 1'b0;
      up_cpl_fail  <= 1'b0;
    end else begin
      up_cpl_valid <= |done_seen;
      up_cpl_fail  <= |(done_seen & fail_seen);
    end
  end

  // The operation stays held until the next acceptance, which is never before the cycle after completion.
  assign insert_done   = up_cpl_valid & !up_cpl_fail & !held_op;
  assign insert_failed = up_cpl_valid & up_cpl_fail & !held_op;
  assign delete_done   = up_cpl_valid & !up_cpl_fail & held_op;
  assign delete_failed = up_cpl_valid & up_cpl_fail & held_op;

endmodule
