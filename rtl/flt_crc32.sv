// Seeded CRC-32 of one 112-bit key, written as one balanced XOR tree per hash bit.
module flt_crc32
  import flt_pkg::*;
(
  input  logic [31:0]      seed_hash,   // CRC of an all-zero key under the seed preset
  input  logic [KEY_W-1:0] key,
  output logic [31:0]      crc
);

  // BIT-SERIAL DEFINITION, KEY BIT 111 FIRST, ZERO PRESET
  function automatic logic [31:0] serial_crc(logic [KEY_W-1:0] data);
    logic [31:0] state;
    logic        feedback;

    state = '0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state    = {state[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'd0);
    end
    return state;
  endfunction

  // TERMS OF EACH HASH BIT
  // The CRC is linear in preset and key. The preset's share comes in as seed_hash, so each tree
  // holds only the key bits of one hash bit and one seed_hash bit.
  typedef logic [31:0][KEY_W-1:0] key_terms_t;

  function automatic key_terms_t key_terms();
    key_terms_t  terms;
    logic [31:0] column;

    terms = '0;
    for (int i = 0; i < KEY_W; i++) begin
      column = serial_crc(KEY_W'(1) << i);
      for (int j = 0; j < 32; j++) begin
        terms[j][i] = column[j];
      end
    end
    return terms;
  endfunction

  localparam key_terms_t KEY_TERMS = key_terms();

  // PARITY TREES
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^{key & KEY_TERMS[j], seed_hash[j]};
    end
  end

endmodule
