// Shift bench that drives a stored pattern into every scan input and records every scan output.

// The generated header defines SCAN_CHAINS, SCAN_CYCLES, FREE_BITS, PATTERN_FILE and
// RECORD_FILE, and dut.svh holds the design's instance.
`include "bench_settings.svh"

module scan_shift_bench;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Cycles = `SCAN_CYCLES;
  localparam int FreeBits = `FREE_BITS;

  logic                shift_clock;
  logic [Chains-1:0]   scan_in = '0;
  logic [Chains-1:0]   scan_out;
  logic [FreeBits-1:0] free_inputs = '0;
  logic [Chains-1:0]   pattern [Cycles];

  `include "dut.svh"

  // SHIFT CLOCK
  // 10 ns period, rising at 5 ns into each cycle.
  initial begin
    shift_clock = 1'b0;
    forever #5 shift_clock = ~shift_clock;
  end

  // STIMULUS AND RECORD
  // Inputs change on the falling edge and the outputs are recorded 2 ns later, before the
  // rising edge. Every other input takes a new random value each cycle, so a flop that does not
  // shift captures noise.
  initial begin
    int record;
    $readmemh(`PATTERN_FILE, pattern);
    record = $fopen(`RECORD_FILE, "w");
    if (record == 0) begin
      $fatal(1, "cannot open %s", `RECORD_FILE);
    end
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = pattern[cycle];
      for (int bit_index = 0; bit_index < FreeBits; bit_index++) begin
        free_inputs[bit_index] = 1'($urandom);
      end
      #2;
      $fwrite(record, "%h\n", scan_out);
      #8;
    end
    $fclose(record);
    $finish;
  end

endmodule
