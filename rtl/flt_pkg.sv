// Sizes, widths and register addresses shared by the flow table's modules.
package flt_pkg;

  // TABLE GEOMETRY
  localparam int KEY_W    = 112;
  localparam int TAG_W    = 16;
  localparam int INDEX_W  = 15;
  localparam int BUCKET_W = 11;  // buckets of one slice
  localparam int ROW_W    = 8;   // bank rows
  localparam int BANKS    = 8;
  localparam int ENTRY_W  = 128; // {valid, index, key}
  localparam int HOP_ROW_W = 7;  // rows of one bitmap macro
  localparam int SLICES   = 8;
  localparam int PORTS    = 2;
  localparam int RSP_W    = 32;  // {hit, index, tag}

  // QUEUE DEPTHS
  localparam int IN_DEPTH  = 8;  // slice input storage, equal to the request credits of a slice
  localparam int RSP_DEPTH = 8;  // response FIFO of one slice and one port in the top
  localparam int RQ_DEPTH  = 12; // replay queue of a slice, 4 to 12

  // SCAN
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_OWN_CHAINS = 16;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + TOP_OWN_CHAINS;

  // REGISTER ADDRESSES (byte addresses, 32-bit registers)
  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_SEED         = 12'h008;
  localparam logic [11:0] ADDR_FAIL_STATUS  = 12'h00C; // reserved, reads 0
  localparam logic [11:0] ADDR_LOOKUPS      = 12'h010;
  localparam logic [11:0] ADDR_HITS         = 12'h014;
  localparam logic [11:0] ADDR_INSERTS      = 12'h018;
  localparam logic [11:0] ADDR_INSERT_FAILS = 12'h01C;
  localparam logic [11:0] ADDR_DELETES      = 12'h020;
  localparam logic [11:0] ADDR_DELETE_FAILS = 12'h024;
  localparam logic [11:0] ADDR_MOVES        = 12'h028;
  localparam logic [11:0] ADDR_REPLAYS      = 12'h02C;

  localparam logic [31:0] SEED_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLY   = 32'h04C1_1DB7;

endpackage
