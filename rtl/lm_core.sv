// ============================================================================
// lm_core.sv
// Node sequencer, sorter and path state
// ============================================================================

module lm_core
  import polar_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // Decode start from the codeword controller
  input  logic                               start,
  input  logic [3:0]                         start_n,
  input  logic [8:0]                         start_leaves,
  input  logic [31:0]                        info_chunks,

  // Node list read port (data two cycles after the request)
  output logic                               node_read,
  output logic [7:0]                         node_addr,
  input  logic [31:0]                        node_data,

  // Channel buffer read, presented with its F or G command
  output logic                               chan_read,
  output logic [5:0]                         chan_word,
  output logic                               chan_release,

  // Command stream and crossbar selects (registered outputs)
  output logic [CMD_BITS-1:0]                cmd_word,
  output logic [3*PATHS-1:0]                 xbar_sel,

  // Leaf candidates, already registered at the partition input
  input  logic [SLICES-1:0]                  cand_valid,
  input  logic [PATHS*CAND_PATH_BITS-1:0]    cand_data,

  // Survivor decisions (registered outputs)
  output logic                               surv_valid,
  output logic [PATHS*SURV_SLOT_BITS-1:0]    surv_data,

  // End of codeword
  output logic                               end_chunk_valid,
  output logic                               end_chunk_out,
  output logic [4:0]                         end_chunk_index,
  output logic                               ut_done,
  output logic [PATHS*PM_BITS-1:0]           path_metric,
  output logic [PATHS-1:0]                   path_valid,
  input  logic                               winner_valid,
  input  logic [2:0]                         winner_slot,
  output logic                               out_done,
  output logic                               busy
);

  // ==========================================================================
  // Node sequencer
  // ==========================================================================

  cmd_t       cmd;
  logic       llr_update;
  logic [2:0] llr_update_index;
  logic       partial_update;
  logic [2:0] partial_update_index;
  logic [3:0] leaf_steps;

  lm_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .start                (start),
    .start_n              (start_n),
    .start_leaves         (start_leaves),
    .info_chunks          (info_chunks),
    .node_read            (node_read),
    .node_addr            (node_addr),
    .node_data            (node_data),
    .winner_valid         (winner_valid),
    .cmd                  (cmd),
    .chan_read            (chan_read),
    .chan_word            (chan_word),
    .chan_release         (chan_release),
    .llr_update           (llr_update),
    .llr_update_index     (llr_update_index),
    .partial_update       (partial_update),
    .partial_update_index (partial_update_index),
    .leaf_steps           (leaf_steps),
    .end_chunk_valid      (end_chunk_valid),
    .end_chunk_out        (end_chunk_out),
    .end_chunk_index      (end_chunk_index),
    .ut_done              (ut_done),
    .out_done             (out_done),
    .busy                 (busy)
  );

  assign cmd_word = cmd;

  // ==========================================================================
  // Sorter
  // ==========================================================================

  logic                       rate0_update;
  logic                       capture;
  logic                       form;
  logic                       advance;
  logic                       arrival_next;
  logic [1:0]                 kind_next;
  logic [1:0]                 sort_kind;
  logic [2:0]                 sort_step;
  logic [2:0]                 next_step;
  logic [2*PATHS*PM_BITS-1:0] key_metric;
  logic [2*PATHS-1:0]         key_valid;
  logic [2*PATHS*PM_BITS-1:0] follow_sum;
  logic                       select;
  logic                       select_last;
  logic [PATHS*PATHS-1:0]     source;
  logic [PATHS*PATHS-1:0]     source_position;
  logic [PATHS-1:0]           choice;
  logic [PATHS-1:0]           slot_valid;
  logic [PATHS*PM_BITS-1:0]   metric;
  logic [PATHS*PM_BITS-1:0]   follow;

  lm_sorter u_sorter (
    .clk             (clk),
    .rst             (rst),
    .leaf_event      (cmd.valid && cmd.leaf_last),
    .leaf_kind       (cmd.leaf_type),
    .leaf_steps      (leaf_steps),
    .cand_valid      (cand_valid),
    .rate0_update    (rate0_update),
    .capture         (capture),
    .form            (form),
    .arrival_next    (arrival_next),
    .kind_next       (kind_next),
    .sort_kind       (sort_kind),
    .sort_step       (sort_step),
    .next_step       (next_step),
    .key_metric      (key_metric),
    .key_valid       (key_valid),
    .follow_sum      (follow_sum),
    .select          (select),
    .select_last     (select_last),
    .advance         (advance),
    .source          (source),
    .source_position (source_position),
    .choice          (choice),
    .slot_valid      (slot_valid),
    .metric          (metric),
    .follow          (follow)
  );

  // ==========================================================================
  // Candidate forming
  // ==========================================================================

  logic [PATHS*PM_BITS-1:0]      pm;
  logic [PATHS-1:0]              pm_valid;
  logic [PATHS-1:0]              parity;
  logic [PATHS*(MAG_BITS+1)-1:0] addend_plus;
  logic [PATHS*(MAG_BITS+1)-1:0] addend_minus;
  logic [PATHS*(MAG_BITS+1)-1:0] follow_zero;
  logic [PATHS*(MAG_BITS+1)-1:0] follow_one;

  lm_candidates u_candidates (
    .clk          (clk),
    .cand_data    (cand_data),
    .capture      (capture),
    .form         (form),
    .advance      (advance),
    .arrival_next (arrival_next),
    .kind_next    (kind_next),
    .sort_kind    (sort_kind),
    .next_step    (next_step),
    .pm           (pm),
    .pm_valid     (pm_valid),
    .follow_zero  (follow_zero),
    .follow_one   (follow_one),
    .next_metric  (metric),
    .next_follow  (follow),
    .next_valid   (slot_valid),
    .addend_plus  (addend_plus),
    .addend_minus (addend_minus),
    .key_metric   (key_metric),
    .key_valid    (key_valid),
    .follow_sum   (follow_sum),
    .parity       (parity)
  );

  // ==========================================================================
  // Path state
  // ==========================================================================

  lm_path_state u_path_state (
    .clk                  (clk),
    .rst                  (rst),
    .start                (start),
    .rate0_update         (rate0_update),
    .key_metric           (key_metric),
    .sort_begin           (capture),
    .select               (select),
    .select_last          (select_last),
    .sort_kind            (sort_kind),
    .sort_step            (sort_step),
    .source               (source),
    .source_position      (source_position),
    .choice               (choice),
    .slot_valid           (slot_valid),
    .metric               (metric),
    .parity               (parity),
    .cand_data            (cand_data),
    .addend_plus          (addend_plus),
    .addend_minus         (addend_minus),
    .llr_update           (llr_update),
    .llr_update_index     (llr_update_index),
    .partial_update       (partial_update),
    .partial_update_index (partial_update_index),
    .cmd_valid            (cmd.valid),
    .cmd_op               (cmd.op),
    .cmd_stage            (cmd.stage),
    .cmd_chan             (cmd.chan),
    .cmd_bypass           (cmd.bypass),
    .pm                   (pm),
    .pm_valid             (pm_valid),
    .follow_zero          (follow_zero),
    .follow_one           (follow_one),
    .xbar_sel             (xbar_sel),
    .surv_valid           (surv_valid),
    .surv_data            (surv_data)
  );

  assign path_metric = pm;
  assign path_valid  = pm_valid;

  // The survivor slot is used by the output logic alone
  logic unused_winner;
  assign unused_winner = ^winner_slot;

endmodule
