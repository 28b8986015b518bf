// ============================================================================
// polar_decoder.sv
// Decoder top level
// ============================================================================

module polar_decoder
  import polar_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,

  // Channel LLRs
  input  logic                    llr_valid,
  output logic                    llr_ready,
  input  logic [127:0]            llr_data,
  input  logic                    llr_last,

  // Descriptor
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [63:0]             desc_data,
  input  logic                    desc_last,

  // Decoded bits
  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [63:0]             dec_data,
  output logic                    dec_last,
  output logic                    dec_crc_ok,
  output logic                    dec_error,

  // Register port
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

endmodule
