// In-order queue of lookups whose head entry is a register of its own.
module flt_lookup_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 140
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             offer,  // a push may come in this cycle
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // The head register plus a ring of RING entries holds DEPTH lookups.
  localparam int RING = DEPTH - 1;
  localparam int COUNT_W = $clog2(RING + 1);

  logic [RING-1:0]            write_select;  // one-hot write pointer
  logic [RING-1:0]            read_select;   // one-hot read pointer
  logic [COUNT_W-1:0]         ring_count;
  logic [RING-1:0][WIDTH-1:0] ring_selected;
  logic [WIDTH-1:0]           ring_head;

  // POINTER CONTROL
  // A push must find the queue not full, even in a cycle with a pop.
  logic               ring_empty;
  logic               ring_full;
  logic               ring_write;
  logic               ring_read;
  logic               head_load;
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;

  assign ring_empty = (ring_count == '0);
  assign ring_full = (ring_count == COUNT_W'(RING));
  assign ring_read = pop & !ring_empty;
  assign ring_write = push & head_valid & !(pop & ring_empty);
  assign head_load = (pop | !head_valid) & (push | !ring_empty);
  assign full = head_valid & ring_full;
  assign count_up = ring_count + 1'b1;
  assign count_down = ring_count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ring_count <= '0;
      write_select <= RING'(1);
      read_select <= RING'(1);
    end else begin
      if (pop) begin
        head_valid <= push | !ring_empty;
      end else begin
        head_valid <= head_valid | push;
      end
      if (ring_write & !ring_read) begin
        ring_count <= count_up;
      end else if (ring_read & !ring_write) begin
        ring_count <= count_down;
      end
      if (ring_write) begin
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      end
      if (ring_read) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
    end
  end

  // RING ENTRIES
  // The free entry at the write pointer loads on every offer, so that the late push decision only
  // moves the pointer and stays off the clock gates.
  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    flt_clock_gate u_gate (
      .clk     (clk),
      .en      (offer & !ring_full & write_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign ring_selected[i] = {WIDTH{read_select[i]}} & entry;
  end

  // RING READ
  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING; i++) begin
      ring_head = ring_head | ring_selected[i];
    end
  end

  // HEAD REGISTER
  logic head_clk;

  flt_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ring_empty ? push_data : ring_head;
  end

endmodule
