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

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each domain synchronizes both resets. The clk copy of rst_n resets the
  // partitions and the top logic, and the crossing uses both copies of its
  // own domain.
  logic rst_n_clk;
  logic reg_rst_n_clk;
  logic rst_n_reg_clk;
  logic reg_rst_n_reg_clk;

  reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_clk)
  );

  reset_sync u_reg_reset_clk (
    .clk        (clk),
    .rst_n_pin  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_rst_n_clk)
  );

  reset_sync u_reset_reg_clk (
    .clk        (reg_clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_reg_clk)
  );

  reset_sync u_reg_reset_reg_clk (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_rst_n_reg_clk)
  );

  // --------------------------------------------------------------------------
  // Partition buses
  // --------------------------------------------------------------------------

  logic [CMD_BITS-1:0]               cmd_word;
  logic [LANE_BITS-1:0]              chan_data;
  logic [3*PATHS-1:0]                xbar_sel;
  logic [PATHS*LANE_BITS-1:0]        xbar_src;
  logic [PATHS*LANE_BITS-1:0]        xbar_dst;
  logic [SLICES-1:0]                 cand_valid;
  logic [PATHS*CAND_PATH_BITS-1:0]   cand_data;
  logic                              surv_valid;
  logic [PATHS*SURV_SLOT_BITS-1:0]   surv_data;
  logic [SLICES-1:0]                 bits_valid;
  logic [PATHS*CHUNK_BITS-1:0]       bits_data;

  logic                              lm_dec_valid;
  logic [63:0]                       lm_dec_data;
  logic                              lm_dec_last;
  logic                              lm_dec_crc_ok;
  logic                              lm_dec_error;
  logic                              dec_credit;

  logic [2:0]                        csr_status;
  logic                              csr_done;
  logic                              csr_error;
  logic                              csr_crc_fail;
  logic [15:0]                       csr_tag;

  logic                              mbist_start_req;
  logic                              mbist_start_grant;
  logic                              mbist_start_refuse;
  logic                              mbist_end;
  logic [MBIST_CMD_BITS-1:0]         mbist_cmd;
  logic [MACROS-1:0]                 mbist_inject;
  logic [MACROS-1:0]                 mbist_fail;

  // --------------------------------------------------------------------------
  // Path slices
  // --------------------------------------------------------------------------

  path_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .cmd_word       (cmd_word),
    .chan_data      (chan_data),
    .xbar_src_lane0 (xbar_src[0*LANE_BITS +: LANE_BITS]),
    .xbar_src_lane1 (xbar_src[1*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane0 (xbar_dst[0*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane1 (xbar_dst[1*LANE_BITS +: LANE_BITS]),
    .cand_valid     (cand_valid[0]),
    .cand_data      (cand_data[0*2*CAND_PATH_BITS +: 2*CAND_PATH_BITS]),
    .surv_valid     (surv_valid),
    .surv_data      (surv_data[0*2*SURV_SLOT_BITS +: 2*SURV_SLOT_BITS]),
    .bits_valid     (bits_valid[0]),
    .bits_data      (bits_data[0*2*CHUNK_BITS +: 2*CHUNK_BITS]),
    .mbist_cmd      (mbist_cmd),
    .mbist_inject   (mbist_inject[0 +: 5]),
    .mbist_fail     (mbist_fail[0 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: SCAN_CHAINS]),
    .scan_out       (scan_out[0 +: SCAN_CHAINS])
  );

  path_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .cmd_word       (cmd_word),
    .chan_data      (chan_data),
    .xbar_src_lane0 (xbar_src[2*LANE_BITS +: LANE_BITS]),
    .xbar_src_lane1 (xbar_src[3*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane0 (xbar_dst[2*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane1 (xbar_dst[3*LANE_BITS +: LANE_BITS]),
    .cand_valid     (cand_valid[1]),
    .cand_data      (cand_data[1*2*CAND_PATH_BITS +: 2*CAND_PATH_BITS]),
    .surv_valid     (surv_valid),
    .surv_data      (surv_data[1*2*SURV_SLOT_BITS +: 2*SURV_SLOT_BITS]),
    .bits_valid     (bits_valid[1]),
    .bits_data      (bits_data[1*2*CHUNK_BITS +: 2*CHUNK_BITS]),
    .mbist_cmd      (mbist_cmd),
    .mbist_inject   (mbist_inject[5 +: 5]),
    .mbist_fail     (mbist_fail[5 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8 +: SCAN_CHAINS]),
    .scan_out       (scan_out[8 +: SCAN_CHAINS])
  );

  path_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .cmd_word       (cmd_word),
    .chan_data      (chan_data),
    .xbar_src_lane0 (xbar_src[4*LANE_BITS +: LANE_BITS]),
    .xbar_src_lane1 (xbar_src[5*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane0 (xbar_dst[4*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane1 (xbar_dst[5*LANE_BITS +: LANE_BITS]),
    .cand_valid     (cand_valid[2]),
    .cand_data      (cand_data[2*2*CAND_PATH_BITS +: 2*CAND_PATH_BITS]),
    .surv_valid     (surv_valid),
    .surv_data      (surv_data[2*2*SURV_SLOT_BITS +: 2*SURV_SLOT_BITS]),
    .bits_valid     (bits_valid[2]),
    .bits_data      (bits_data[2*2*CHUNK_BITS +: 2*CHUNK_BITS]),
    .mbist_cmd      (mbist_cmd),
    .mbist_inject   (mbist_inject[10 +: 5]),
    .mbist_fail     (mbist_fail[10 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[16 +: SCAN_CHAINS]),
    .scan_out       (scan_out[16 +: SCAN_CHAINS])
  );

  path_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .cmd_word       (cmd_word),
    .chan_data      (chan_data),
    .xbar_src_lane0 (xbar_src[6*LANE_BITS +: LANE_BITS]),
    .xbar_src_lane1 (xbar_src[7*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane0 (xbar_dst[6*LANE_BITS +: LANE_BITS]),
    .xbar_dst_lane1 (xbar_dst[7*LANE_BITS +: LANE_BITS]),
    .cand_valid     (cand_valid[3]),
    .cand_data      (cand_data[3*2*CAND_PATH_BITS +: 2*CAND_PATH_BITS]),
    .surv_valid     (surv_valid),
    .surv_data      (surv_data[3*2*SURV_SLOT_BITS +: 2*SURV_SLOT_BITS]),
    .bits_valid     (bits_valid[3]),
    .bits_data      (bits_data[3*2*CHUNK_BITS +: 2*CHUNK_BITS]),
    .mbist_cmd      (mbist_cmd),
    .mbist_inject   (mbist_inject[15 +: 5]),
    .mbist_fail     (mbist_fail[15 +: 5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24 +: SCAN_CHAINS]),
    .scan_out       (scan_out[24 +: SCAN_CHAINS])
  );

  // --------------------------------------------------------------------------
  // List manager
  // --------------------------------------------------------------------------

  list_manager u_list_manager (
    .clk                (clk),
    .rst_n              (rst_n_clk),
    .llr_valid          (llr_valid),
    .llr_ready          (llr_ready),
    .llr_data           (llr_data),
    .llr_last           (llr_last),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .desc_last          (desc_last),
    .dec_valid          (lm_dec_valid),
    .dec_data           (lm_dec_data),
    .dec_last           (lm_dec_last),
    .dec_crc_ok         (lm_dec_crc_ok),
    .dec_error          (lm_dec_error),
    .dec_credit         (dec_credit),
    .cmd_word           (cmd_word),
    .chan_data          (chan_data),
    .xbar_sel           (xbar_sel),
    .cand_valid         (cand_valid),
    .cand_data          (cand_data),
    .surv_valid         (surv_valid),
    .surv_data          (surv_data),
    .bits_valid         (bits_valid),
    .bits_data          (bits_data),
    .csr_status         (csr_status),
    .csr_done           (csr_done),
    .csr_error          (csr_error),
    .csr_crc_fail       (csr_crc_fail),
    .csr_tag            (csr_tag),
    .mbist_start_req    (mbist_start_req),
    .mbist_start_grant  (mbist_start_grant),
    .mbist_start_refuse (mbist_start_refuse),
    .mbist_end          (mbist_end),
    .mbist_cmd          (mbist_cmd),
    .mbist_inject       (mbist_inject[20 +: 3]),
    .mbist_fail         (mbist_fail[20 +: 3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4*SCAN_CHAINS +: LM_SCAN_CHAINS]),
    .scan_out           (scan_out[4*SCAN_CHAINS +: LM_SCAN_CHAINS])
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  // valid is the first field of cmd_t, so it is the top bit of cmd_word
  crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n_clk),
    .scan_en       (scan_en),
    .command_valid (cmd_word[CMD_BITS-1]),
    .source        (xbar_src),
    .select        (xbar_sel),
    .destination   (xbar_dst)
  );

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  output_buffer u_output_buffer (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .in_valid   (lm_dec_valid),
    .in_data    (lm_dec_data),
    .in_last    (lm_dec_last),
    .in_crc_ok  (lm_dec_crc_ok),
    .in_error   (lm_dec_error),
    .credit     (dec_credit),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_crc_ok (dec_crc_ok),
    .dec_error  (dec_error)
  );

  // --------------------------------------------------------------------------
  // Register port and register file
  // --------------------------------------------------------------------------

  logic        crossing_rst_n_reg_clk;
  logic        crossing_rst_n_clk;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  assign crossing_rst_n_reg_clk = reg_rst_n_reg_clk & rst_n_reg_clk;
  assign crossing_rst_n_clk     = rst_n_clk & reg_rst_n_clk;

  register_port u_register_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (crossing_rst_n_reg_clk),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (crossing_rst_n_clk),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  logic              mbist_start;
  logic              mbist_clear_refused;
  logic              mbist_inject_enable;
  logic [4:0]        mbist_inject_macro;
  logic              mbist_running;
  logic              mbist_done;
  logic              mbist_refused;
  logic              mbist_failure;
  logic [MACROS-1:0] mbist_pass;
  logic [11:0]       mbist_cycles;

  register_file u_register_file (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .csr_status          (csr_status),
    .csr_done            (csr_done),
    .csr_error           (csr_error),
    .csr_crc_fail        (csr_crc_fail),
    .csr_tag             (csr_tag),
    .mbist_start         (mbist_start),
    .mbist_clear_refused (mbist_clear_refused),
    .mbist_inject_enable (mbist_inject_enable),
    .mbist_inject_macro  (mbist_inject_macro),
    .mbist_running       (mbist_running),
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_failure       (mbist_failure),
    .mbist_pass          (mbist_pass),
    .mbist_cycles        (mbist_cycles)
  );

  // --------------------------------------------------------------------------
  // MBIST sequencer
  // --------------------------------------------------------------------------

  mbist_sequencer u_mbist_sequencer (
    .clk                (clk),
    .rst_n              (rst_n_clk),
    .start              (mbist_start),
    .clear_refused      (mbist_clear_refused),
    .inject_enable      (mbist_inject_enable),
    .inject_macro       (mbist_inject_macro),
    .running            (mbist_running),
    .done               (mbist_done),
    .refused            (mbist_refused),
    .failure            (mbist_failure),
    .pass               (mbist_pass),
    .cycles             (mbist_cycles),
    .mbist_start_req    (mbist_start_req),
    .mbist_start_grant  (mbist_start_grant),
    .mbist_start_refuse (mbist_start_refuse),
    .mbist_end          (mbist_end),
    .mbist_cmd          (mbist_cmd),
    .mbist_inject       (mbist_inject),
    .mbist_fail         (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------

  // Chains 52 to 59 are stitched after placement. Until then their inputs
  // are left open and their outputs are held low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:4*SCAN_CHAINS+LM_SCAN_CHAINS] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_CHAINS-1:4*SCAN_CHAINS+LM_SCAN_CHAINS];
  assign scan_out[TOP_CHAINS-1:4*SCAN_CHAINS+LM_SCAN_CHAINS] = '0;

endmodule
