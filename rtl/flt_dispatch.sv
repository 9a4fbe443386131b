// Hash register and dispatch register of both lookup ports, with one bus copy for each slice row.
module flt_dispatch
  import flt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // FROM THE INPUT BUFFERS AND THE HASH
  input  logic [PORTS-1:0]               in_valid,
  input  logic [PORTS-1:0][KEY_W-1:0]    in_key,
  input  logic [PORTS-1:0][TAG_W-1:0]    in_tag,
  input  logic [PORTS-1:0][31:0]         in_hash,
  output logic [PORTS-1:0]               in_take,

  // REQUEST CREDITS
  input  logic [SLICES-1:0]              credit_avail,
  output logic [SLICES-1:0]              dispatched,

  // NORTH ROW BUSES (SLICES 0 TO 3)
  output logic [PORTS-1:0][3:0]          north_valid,
  output logic [PORTS-1:0][KEY_W-1:0]    north_key,
  output logic [PORTS-1:0][TAG_W-1:0]    north_tag,
  output logic [PORTS-1:0][BUCKET_W-1:0] north_bucket,

  // SOUTH ROW BUSES (SLICES 4 TO 7)
  output logic [PORTS-1:0][3:0]          south_valid,
  output logic [PORTS-1:0][KEY_W-1:0]    south_key,
  output logic [PORTS-1:0][TAG_W-1:0]    south_tag,
  output logic [PORTS-1:0][BUCKET_W-1:0] south_bucket,

  output logic                           empty
);

  // HASH REGISTER (E1)
  logic [PORTS-1:0]               hash_valid;
  logic [PORTS-1:0][KEY_W-1:0]    hash_key;
  logic [PORTS-1:0][TAG_W-1:0]    hash_tag;
  logic [PORTS-1:0][2:0]          hash_slice;
  logic [PORTS-1:0][BUCKET_W-1:0] hash_bucket;

  logic [PORTS-1:0] hash_load;
  logic [PORTS-1:0] grant;

  for (genvar p = 0; p < PORTS; p++) begin : gen_hash
    logic hash_clk;

    assign hash_load[p] = !hash_valid[p] | grant[p];
    assign in_take[p]   = in_valid[p] & hash_load[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hash_valid[p] <= 1'b0;
      end else if (hash_load[p]) begin
        hash_valid[p] <= in_valid[p];
      end
    end

    flt_clock_gate u_hash_gate (
      .clk     (clk),
      .en      (in_take[p]),
      .test_en (scan_en),
      .gclk    (hash_clk)
    );

    logic [KEY_W-1:0]    key_q;
    logic [TAG_W-1:0]    tag_q;
    logic [2:0]          slice_q;
    logic [BUCKET_W-1:0] bucket_q;

    always_ff @(posedge hash_clk) begin
      key_q    <= in_key[p];
      tag_q    <= in_tag[p];
      slice_q  <= in_hash[p][2:0];
      bucket_q <= in_hash[p][13:3];
    end

    assign hash_key[p]    = key_q;
    assign hash_tag[p]    = tag_q;
    assign hash_slice[p]  = slice_q;
    assign hash_bucket[p] = bucket_q;
  end

  // GRANT AGAINST CREDITS
  // When both ports want one slice, the port named by priority wins and priority passes to the other.
  logic [PORTS-1:0] want;
  logic             conflict;
  logic             priority_port;

  assign want[0]  = hash_valid[0] & credit_avail[hash_slice[0]];
  assign want[1]  = hash_valid[1] & credit_avail[hash_slice[1]];
  assign conflict = want[0] & want[1] & (hash_slice[0] == hash_slice[1]);
  assign grant[0] = want[0] & (!conflict | !priority_port);
  assign grant[1] = want[1] & (!conflict | priority_port);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_port <= 1'b0;
    end else if (conflict) begin
      priority_port <= !priority_port;
    end
  end

  always_comb begin
    dispatched = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        dispatched[hash_slice[p]] = 1'b1;
      end
    end
  end

  // DISPATCH REGISTERS (E2), ONE COPY PER ROW
  for (genvar p = 0; p < PORTS; p++) begin : gen_bus
    logic north_clk;
    logic south_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        north_valid[p] <= '0;
        south_valid[p] <= '0;
      end else begin
        for (int s = 0; s < 4; s++) begin
          north_valid[p][s] <= grant[p] & (hash_slice[p] == 3'(s));
          south_valid[p][s] <= grant[p] & (hash_slice[p] == 3'(s + 4));
        end
      end
    end

    flt_clock_gate u_north_gate (
      .clk     (clk),
      .en      (grant[p] & !hash_slice[p][2]),
      .test_en (scan_en),
      .gclk    (north_clk)
    );

    flt_clock_gate u_south_gate (
      .clk     (clk),
      .en      (grant[p] & hash_slice[p][2]),
      .test_en (scan_en),
      .gclk    (south_clk)
    );

    logic [KEY_W-1:0]    north_key_q;
    logic [TAG_W-1:0]    north_tag_q;
    logic [BUCKET_W-1:0] north_bucket_q;
    logic [KEY_W-1:0]    south_key_q;
    logic [TAG_W-1:0]    south_tag_q;
    logic [BUCKET_W-1:0] south_bucket_q;

    always_ff @(posedge north_clk) begin
      north_key_q    <= hash_key[p];
      north_tag_q    <= hash_tag[p];
      north_bucket_q <= hash_bucket[p];
    end

    always_ff @(posedge south_clk) begin
      south_key_q    <= hash_key[p];
      south_tag_q    <= hash_tag[p];
      south_bucket_q <= hash_bucket[p];
    end

    assign north_key[p]    = north_key_q;
    assign north_tag[p]    = north_tag_q;
    assign north_bucket[p] = north_bucket_q;
    assign south_key[p]    = south_key_q;
    assign south_tag[p]    = south_tag_q;
    assign south_bucket[p] = south_bucket_q;
  end

  assign empty = !(|hash_valid) & !(|north_valid) & !(|south_valid);

endmodule
