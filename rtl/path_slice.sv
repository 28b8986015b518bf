// ============================================================================
// path_slice.sv
// Two list paths with their banks and f/g array
// ============================================================================

module path_slice
  import polar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Commands from the list manager
  input  logic [CMD_BITS-1:0]          cmd_word,
  input  logic [LANE_BITS-1:0]         chan_data,

  // Bank lanes to and from the crossbar
  output logic [LANE_BITS-1:0]         xbar_src_lane0,
  output logic [LANE_BITS-1:0]         xbar_src_lane1,
  input  logic [LANE_BITS-1:0]         xbar_dst_lane0,
  input  logic [LANE_BITS-1:0]         xbar_dst_lane1,

  // Leaf candidates and survivor decisions
  output logic                         cand_valid,
  output logic [2*CAND_PATH_BITS-1:0]  cand_data,
  input  logic                         surv_valid,
  input  logic [2*SURV_SLOT_BITS-1:0]  surv_data,

  // u chunks at the end of a codeword
  output logic                         bits_valid,
  output logic [2*CHUNK_BITS-1:0]      bits_data,

  // Memory test
  input  logic [MBIST_CMD_BITS-1:0]    mbist_cmd,
  input  logic [4:0]                   mbist_inject,
  output logic [4:0]                   mbist_fail,

  // Scan
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
