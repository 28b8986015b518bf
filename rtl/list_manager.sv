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
  input  logic [LM_SCAN_CHAINS-1:0]          scan_in,
  output logic [LM_SCAN_CHAINS-1:0]          scan_out
);

  // Port registers
  logic                            rst;
  logic                            llr_fire_q;
  logic                            llr_last_q;
  logic [127:0]                    llr_data_q;
  logic                            desc_fire_q;
  logic                            desc_last_q;
  logic [63:0]                     desc_data_q;
  logic                            dec_credit_q;
  logic [SLICES-1:0]               cand_valid_q;
  logic [PATHS*CAND_PATH_BITS-1:0] cand_data_q;
  logic                            mbist_end_q;
  logic [MBIST_CMD_BITS-1:0]       mbist_cmd_q;
  logic [2:0]                      mbist_inject_q;
  logic [2:0]                      mbist_fail_raw;
  logic                            gate_test;

  // Input control
  logic                            quiet;
  logic                            fill_free;
  logic                            other_full;
  logic                            desc_open;
  logic [1:0]                      slot_full;
  logic                            loading;
  logic                            write_en;
  logic                            write_slot;
  logic [5:0]                      write_beat;

  // Descriptor and mask
  logic                            header;
  logic                            header_ok;
  logic [3:0]                      code_n;
  logic [10:0]                     info_k;
  logic [15:0]                     tag;
  logic                            desc_end;
  logic                            mask_clear;
  logic                            mask_write;
  logic [3:0]                      mask_row;
  logic [63:0]                     mask_data;
  logic                            build_read;
  logic [3:0]                      build_row_next;
  logic [3:0]                      row_index;
  logic [63:0]                     row_data;
  logic [15:0]                     row_zero;
  logic [15:0]                     row_ones;
  logic [15:0]                     row_rep;
  logic [15:0]                     row_spc;
  logic                            mask_read;
  logic [3:0]                      mask_row_next;
  logic [31:0]                     info_chunks;

  // Build and codeword control
  logic                            build_start;
  logic                            build_done;
  logic                            build_overflow;
  logic [8:0]                      leaf_count;
  logic [10:0]                     info_count;
  logic                            node_write;
  logic [7:0]                      node_waddr;
  logic [31:0]                     node_wdata;
  logic                            decode_slot;
  logic                            refuse;
  logic                            core_start;
  logic                            in_flight;
  logic                            open;
  logic                            discard_full;
  logic                            header_open;
  logic                            last_sent;
  logic                            credits_home;

  // Core
  logic                            node_read;
  logic [7:0]                      node_addr;
  logic [31:0]                     node_data;
  logic                            chan_read;
  logic [5:0]                      chan_word;
  logic                            chan_release;
  logic                            end_chunk_valid;
  logic                            end_chunk_out;
  logic [4:0]                      end_chunk_index;
  logic                            ut_done;
  logic [PATHS*PM_BITS-1:0]        path_metric;
  logic [PATHS-1:0]                path_valid;
  logic                            winner_valid;
  logic [2:0]                      winner_slot;
  logic                            winner_pass;
  logic                            core_out_done;
  logic                            core_busy;

  // Chunk stages
  logic [12:0]                     ut_stage;
  logic                            out_chunk;
  logic [31:0]                     chunk_mask;
  logic [PATHS*CHUNK_BITS-1:0]     chunk_bits;

  // ==========================================================================
  // Reset, port registers and test
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst            <= ~rst_n;
    llr_fire_q     <= llr_valid & llr_ready;
    llr_last_q     <= llr_last;
    llr_data_q     <= llr_data;
    desc_fire_q    <= desc_valid & desc_ready;
    desc_last_q    <= desc_last;
    desc_data_q    <= desc_data;
    dec_credit_q   <= dec_credit;
    cand_valid_q   <= cand_valid;
    cand_data_q    <= cand_data;
    mbist_end_q    <= mbist_end;
    mbist_cmd_q    <= mbist_cmd;
    mbist_inject_q <= mbist_inject;
    mbist_fail     <= mbist_fail_raw;
  end

  assign gate_test  = test_mode & scan_en;
  assign scan_out   = '0;

  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [LM_SCAN_CHAINS-1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL
  assign csr_status = {slot_full, in_flight};

  // ==========================================================================
  // Input ready and memory test start
  // ==========================================================================

  assign quiet = ~in_flight & ~|slot_full & ~loading & ~llr_fire_q & ~desc_fire_q;

  lm_mbist_gate u_mbist_gate (
    .clk        (clk),
    .rst        (rst),
    .rst_n      (rst_n),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .desc_valid (desc_valid),
    .desc_last  (desc_last),
    .desc_ready (desc_ready),
    .start_req  (mbist_start_req),
    .end_pulse  (mbist_end_q),
    .grant      (mbist_start_grant),
    .refuse     (mbist_start_refuse),
    .quiet      (quiet),
    .fill_free  (fill_free),
    .other_full (other_full),
    .desc_open  (desc_open)
  );

  // ==========================================================================
  // Channel LLRs
  // ==========================================================================

  lm_llr_intake u_llr_intake (
    .clk          (clk),
    .rst          (rst),
    .beat_fire    (llr_fire_q),
    .beat_last    (llr_last_q),
    .release_slot (chan_release),
    .refuse       (refuse),
    .decode_slot  (decode_slot),
    .slot_full    (slot_full),
    .fill_free    (fill_free),
    .other_full   (other_full),
    .loading      (loading),
    .write_en     (write_en),
    .write_slot   (write_slot),
    .write_beat   (write_beat),
    .discard_full (discard_full)
  );

  lm_channel_buffer u_channel_buffer (
    .clk          (clk),
    .rst          (rst),
    .write_en     (write_en),
    .write_slot   (write_slot),
    .write_beat   (write_beat),
    .write_data   (llr_data_q),
    .read_en      (chan_read),
    .read_word    (chan_word),
    .read_slot    (decode_slot),
    .read_n       (code_n),
    .chan_data    (chan_data),
    .mbist_cmd    (mbist_cmd_q),
    .mbist_inject (mbist_inject_q[1:0]),
    .mbist_fail   (mbist_fail_raw[1:0])
  );

  // ==========================================================================
  // Descriptor, mask and node list
  // ==========================================================================

  // A header also waits while 255 refused descriptors are owed codewords
  assign header_open = open & ~discard_full;

  lm_desc_intake u_desc_intake (
    .clk        (clk),
    .rst        (rst),
    .beat_fire  (desc_fire_q),
    .beat_last  (desc_last_q),
    .beat_data  (desc_data_q),
    .open       (header_open),
    .desc_open  (desc_open),
    .header     (header),
    .header_ok  (header_ok),
    .code_n     (code_n),
    .info_k     (info_k),
    .tag        (tag),
    .desc_end   (desc_end),
    .mask_clear (mask_clear),
    .mask_write (mask_write),
    .mask_row   (mask_row),
    .mask_data  (mask_data)
  );

  lm_mask_store u_mask_store (
    .clk         (clk),
    .gate_test   (gate_test),
    .clear       (mask_clear),
    .write       (mask_write),
    .write_row   (mask_row),
    .write_data  (mask_data),
    .row_index   (row_index),
    .row_data    (row_data),
    .row_zero    (row_zero),
    .row_ones    (row_ones),
    .row_rep     (row_rep),
    .row_spc     (row_spc),
    .info_chunks (info_chunks)
  );

  // The builder reads the mask only before decoding and chunk lookups come
  // only at its end, and both share the row mux. Its index has a register
  // of its own to keep the select fanout off the builder's loop.
  always_ff @(posedge clk) begin
    row_index <= build_read ? build_row_next : mask_row_next;
  end

  lm_node_builder u_node_builder (
    .clk        (clk),
    .rst        (rst),
    .start      (build_start),
    .code_n     (code_n),
    .row_read   (build_read),
    .row_next   (build_row_next),
    .row_data   (row_data),
    .row_zero   (row_zero),
    .row_ones   (row_ones),
    .row_rep    (row_rep),
    .row_spc    (row_spc),
    .node_write (node_write),
    .node_addr  (node_waddr),
    .node_data  (node_wdata),
    .done       (build_done),
    .overflow   (build_overflow),
    .leaf_count (leaf_count),
    .info_count (info_count)
  );

  // The builder writes only before the core starts and the core reads only
  // while it runs. The single port needs no arbitration.
  sram_1rw_256x32 u_node_list (
    .clk          (clk),
    .en           (node_write | node_read),
    .we           (node_write),
    .addr         (node_write ? node_waddr : node_addr),
    .wdata        (node_wdata),
    .rdata        (node_data),
    .mbist_cmd    (mbist_cmd_q),
    .mbist_inject (mbist_inject_q[2]),
    .mbist_fail   (mbist_fail_raw[2])
  );

  // ==========================================================================
  // Codeword control
  // ==========================================================================

  lm_codeword_control u_codeword_control (
    .clk            (clk),
    .rst            (rst),
    .header         (header),
    .header_ok      (header_ok),
    .desc_end       (desc_end),
    .info_k         (info_k),
    .build_start    (build_start),
    .build_done     (build_done),
    .build_overflow (build_overflow),
    .build_info     (info_count),
    .slot_full      (slot_full),
    .decode_slot    (decode_slot),
    .refuse         (refuse),
    .core_start     (core_start),
    .core_busy      (core_busy),
    .core_out_done  (core_out_done),
    .last_sent      (last_sent),
    .credits_home   (credits_home),
    .in_flight      (in_flight),
    .open           (open)
  );

  // ==========================================================================
  // Sequencer, sorter and path state
  // ==========================================================================

  lm_core u_core (
    .clk             (clk),
    .rst             (rst),
    .start           (core_start),
    .start_n         (code_n),
    .start_leaves    (leaf_count),
    .info_chunks     (info_chunks),
    .node_read       (node_read),
    .node_addr       (node_addr),
    .node_data       (node_data),
    .chan_read       (chan_read),
    .chan_word       (chan_word),
    .chan_release    (chan_release),
    .cmd_word        (cmd_word),
    .xbar_sel        (xbar_sel),
    .cand_valid      (cand_valid_q),
    .cand_data       (cand_data_q),
    .surv_valid      (surv_valid),
    .surv_data       (surv_data),
    .end_chunk_valid (end_chunk_valid),
    .end_chunk_out   (end_chunk_out),
    .end_chunk_index (end_chunk_index),
    .ut_done         (ut_done),
    .path_metric     (path_metric),
    .path_valid      (path_valid),
    .winner_valid    (winner_valid),
    .winner_slot     (winner_slot),
    .out_done        (core_out_done),
    .busy            (core_busy)
  );

  // ==========================================================================
  // End of codeword
  // ==========================================================================

  lm_chunk_track u_chunk_track (
    .clk            (clk),
    .rst            (rst),
    .gate_test      (gate_test),
    .chunk_valid    (end_chunk_valid),
    .chunk_out      (end_chunk_out),
    .chunk_index    (end_chunk_index),
    .mask_read      (mask_read),
    .mask_row_next  (mask_row_next),
    .mask_row       (row_data),
    .bits_valid     (bits_valid),
    .bits_data      (bits_data),
    .ut_stage       (ut_stage),
    .out_chunk      (out_chunk),
    .chunk_mask     (chunk_mask),
    .chunk_bits     (chunk_bits)
  );

  // Checks
  assert property (@(posedge clk) disable iff (rst) !(build_read && mask_read));
  assert property (@(posedge clk) disable iff (rst) !(node_write && node_read));

  lm_survivor u_survivor (
    .clk          (clk),
    .rst          (rst),
    .init         (core_start),
    .ut_stage     (ut_stage),
    .chunk_mask   (chunk_mask),
    .chunk_bits   (chunk_bits),
    .ut_done      (ut_done),
    .path_metric  (path_metric),
    .path_valid   (path_valid),
    .winner_valid (winner_valid),
    .winner_slot  (winner_slot),
    .winner_pass  (winner_pass)
  );

  lm_output u_output (
    .clk          (clk),
    .rst          (rst),
    .gate_test    (gate_test),
    .header       (header),
    .init         (core_start),
    .info_k       (info_k),
    .tag          (tag),
    .refuse       (refuse),
    .out_chunk    (out_chunk),
    .chunk_mask   (chunk_mask),
    .chunk_bits   (chunk_bits),
    .winner_slot  (winner_slot),
    .winner_pass  (winner_pass),
    .dec_credit   (dec_credit_q),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_last     (dec_last),
    .dec_crc_ok   (dec_crc_ok),
    .dec_error    (dec_error),
    .csr_done     (csr_done),
    .csr_error    (csr_error),
    .csr_crc_fail (csr_crc_fail),
    .csr_tag      (csr_tag),
    .last_sent    (last_sent),
    .credits_home (credits_home)
  );

endmodule
