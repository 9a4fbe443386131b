// Ijiraq-FLT top: hashing, dispatch to eight lookup slices, response merge and the APB registers.
module ijiraq_flt
  import flt_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out,

  // LOOKUP PORT 0
  input  logic                   lk0_req_valid,
  input  logic [KEY_W-1:0]       lk0_req_key,
  input  logic [TAG_W-1:0]       lk0_req_tag,
  output logic                   lk0_req_ready,
  output logic                   lk0_rsp_valid,
  output logic [RSP_W-1:0]       lk0_rsp_data,

  // LOOKUP PORT 1
  input  logic                   lk1_req_valid,
  input  logic [KEY_W-1:0]       lk1_req_key,
  input  logic [TAG_W-1:0]       lk1_req_tag,
  output logic                   lk1_req_ready,
  output logic                   lk1_rsp_valid,
  output logic [RSP_W-1:0]       lk1_rsp_data,

  // UPDATE PORT
  input  logic                   up_req_valid,
  input  logic                   up_req_op,
  input  logic [KEY_W-1:0]       up_req_key,
  input  logic [INDEX_W-1:0]     up_req_index,
  output logic                   up_req_ready,
  output logic                   up_cpl_valid,
  output logic                   up_cpl_fail,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

endmodule
