// Share of the seed preset in the CRC-32 of a 112-bit key.
module flt_seed_hash
  import flt_pkg::*;
(
  input  logic [31:0] seed,
  output logic [31:0] seed_hash
);

  // BIT-SERIAL DEFINITION OVER AN ALL-ZERO KEY
  function automatic logic [31:0] serial_crc(logic [31:0] preset);
    logic [31:0] state;

    state = preset;
    for (int i = 0; i < KEY_W; i++) begin
      state = {state[30:0], 1'b0} ^ (state[31] ? CRC_POLY : 32'd0);
    end
    return state;
  endfunction

  // TERMS OF EACH HASH BIT
  typedef logic [31:0][31:0] seed_terms_t;

  function automatic seed_terms_t seed_terms();
    seed_terms_t terms;
    logic [31:0] column;

    terms = '0;
    for (int i = 0; i < 32; i++) begin
      column = serial_crc(32'd1 << i);
      for (int j = 0; j < 32; j++) begin
        terms[j][i] = column[j];
      end
    end
    return terms;
  endfunction

  localparam seed_terms_t SEED_TERMS = seed_terms();

  // PARITY TREES
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      seed_hash[j] = ^(seed & SEED_TERMS[j]);
    end
  end

endmodule
