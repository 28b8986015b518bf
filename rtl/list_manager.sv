// ============================================================================
// list_manager.sv
// Path metrics, sorter, sequencer and channel buffer
// ============================================================================

module list_manager
  import polar_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Channel LLRs
  input  logic                               llr_valid,
  output logic                               llr_ready,
  input  logic [127:0]                       llr_data,
  input  logic                               llr_last,

  // Descriptor
  input  logic                               desc_valid,
  output logic                               desc_ready,
  input  logic [63:0]                        desc_data,
  input  logic                               desc_last,

  // Decoded beats to the output buffer at the top
  output logic                               dec_valid,
  output logic [63:0]                        dec_data,
  output logic                               dec_last,
  output logic                               dec_crc_ok,
  output logic                               dec_error,
  input  logic                               dec_credit,

  // Commands to the slices
  output logic [CMD_BITS-1:0]                cmd_word,
  output logic [LANE_BITS-1:0]               chan_data,
  output logic [3*PATHS-1:0]                 xbar_sel,

  // Leaf candidates and survivor decisions
  input  logic [SLICES-1:0]                  cand_valid,
  input  logic [PATHS*CAND_PATH_BITS-1:0]    cand_data,
  output logic                               surv_valid,
  output logic [PATHS*SURV_SLOT_BITS-1:0]    surv_data,

  // u chunks from the slices
  input  logic [SLICES-1:0]                  bits_valid,
  input  logic [PATHS*CHUNK_BITS-1:0]        bits_data,

  // Status and events for the register file
  output logic [2:0]                         csr_status,
  output logic                               csr_done,
  output logic                               csr_error,
  output logic                               csr_crc_fail,
  output logic [15:0]                        csr_tag,

  // Memory test
  input  logic                               mbist_start_req,
  output logic                               mbist_start_grant,
  output logic                               mbist_start_refuse,
  input  logic                               mbist_end,
  input  logic [MBIST_CMD_BITS-1:0]          mbist_cmd,
  input  logic [2:0]                         mbist_inject,
  output logic [2:0]                         mbist_fail,

  // Scan
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  output logic [SCAN_CHAINS-1:0]             scan_out
);

endmodule
