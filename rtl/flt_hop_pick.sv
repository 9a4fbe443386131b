// Displacement candidate from the two bitmap rows that cover the homes below a free bucket.
module flt_hop_pick (
  input  logic [3:0]          free_low,     // free bucket bits 3 to 0
  input  logic [63:0]         row_even,
  input  logic [63:0]         row_odd,
  output logic                found,
  output logic [7:1]          home_select,  // one-hot e, the chosen home is free_bucket - e
  output logic [6:0]          hop_select,   // one-hot k, the hop bit of the chosen home
  output logic [7:1]          step_select   // one-hot e - k, the source is free_bucket - (e - k)
);

  // HOME BITMAPS
  // Homes free_bucket-7 to free_bucket-1 lie in the row of free_bucket-1 and the row below it.
  // With both rows in bucket order, home free_bucket-e starts at byte 9 + q - e, where q is the
  // place of free_bucket-1 in its row, so a shift by q + 2 bytes puts it at byte 7 - e.
  logic [2:0]   top_place;
  logic         top_odd;
  logic [111:0] row_upper;
  logic [111:0] row_shifted;

  assign top_place = free_low[2:0] - 1'b1;
  assign top_odd = free_low[3] ^ (free_low[2:0] == 3'd0);
  assign row_upper = top_odd ? {row_odd, row_even[63:16]} : {row_even, row_odd[63:16]};
  assign row_shifted = row_upper >> {top_place, 3'b000};

  // CANDIDATES PER HOME
  // Only bits k < e count, because bit k of home free_bucket-e points below the free bucket.
  logic [6:0] candidate [1:7];
  logic [6:0] lowest [1:7];
  logic [7:1] has_candidate;

  always_comb begin
    for (int e = 1; e <= 7; e++) begin
      candidate[e] = row_shifted[8*(7-e) +: 7] & 7'((1 << e) - 1);
      lowest[e] = candidate[e] & (~candidate[e] + 1'b1);
      has_candidate[e] = |candidate[e];
    end
  end

  // LARGEST E, THEN SMALLEST K
  always_comb begin
    for (int e = 1; e <= 7; e++) begin
      home_select[e] = has_candidate[e];
      for (int above = e + 1; above <= 7; above++) begin
        home_select[e] = home_select[e] & !has_candidate[above];
      end
    end
  end

  always_comb begin
    hop_select = '0;
    step_select = '0;
    for (int e = 1; e <= 7; e++) begin
      hop_select = hop_select | ({7{home_select[e]}} & lowest[e]);
      for (int k = 0; k < e; k++) begin
        step_select[e-k] = step_select[e-k] | (home_select[e] & lowest[e][k]);
      end
    end
  end

  assign found = |has_candidate;

endmodule
